`timescale 1ns/1ps
// ----------------------------------------------------------------------
// bex_cgate_report.sv       Memory clock gate report
// ----------------------------------------------------------------------

module bex_cgate_report (
  input logic clk_core
);

  import bex_pkg::*;

  // ==================================================================
  // Strobe
  // ==================================================================
  // A quarter period after the falling edge, clear of the bench's own
  // mid-cycle drive and of any edge of a gated clock
  logic   strobe  = 1'b0;
  longint strobes = 0;

  initial
    forever begin
      @(negedge clk_core);
      strobe = 1'b0;
      #(bex_tb.core_period / 4.0);
      strobe = 1'b1;
      strobes++;
    end

  // ==================================================================
  // Bad inputs
  // ==================================================================
  // The gate's latch input is forced rather than its ENA pin, because a
  // four-state simulator may merge ENA with the net that also reaches the
  // macro's enable, and would force that as well
`ifdef CGATE_OPEN_GATE
  initial
    force `CGATE_OPEN_GATE .int_fwire_test = 1'b1;
`endif
`ifdef CGATE_SHUT_GATE
  initial
    force `CGATE_SHUT_GATE .int_fwire_test = 1'b0;
`endif

  // ==================================================================
  // Report
  // ==================================================================
  localparam int KINDS = 5;

  string macro_name  [KINDS] = '{"fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64",
                                 "fakeram_256x128", "fakeram7_256x256"};
  int    macro_pins  [KINDS] = '{2, 2, 2, 1, 1};
  int    macro_count [KINDS] = '{2 * HEAPS * LANES, 2 * HEAPS * LANES, 2 * HEAPS * LANES,
                                 (1 + 2 * HEAPS) * LANES, 2};

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  final begin
    string  path;
    string  verdict;
    int     file;
    int     found [KINDS];
    int     pins;
    int     macros;
    int     faults;
    longint cycles;
    longint mismatches;
    longint unknown;
    bex_cgate_pkg::tally_t entry;

    path = "cgate_report.txt";
    void'($value$plusargs("cgate_report=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $display("CGATE FAIL: cannot write %s", path);

    cycles = strobes - 1;
    found = '{0, 0, 0, 0, 0};
    mismatches = 0;
    unknown = 0;
    faults = 0;

    // One line a clock pin
    $fdisplay(file, "%s %s %8s %8s %8s %8s %8s %8s %8s", padded("macro", 112), padded("pin", 4), "cycles",
              "settling", "accesses", "edges", "open", "shut", "unknown");
    foreach (bex_cgate_pkg::tallies[i]) begin
      entry = bex_cgate_pkg::tallies[i];
      $fdisplay(file, "%s %s %8d %8d %8d %8d %8d %8d %8d", padded(entry.path, 112), padded(entry.pin, 4),
                entry.cycles, entry.settling, entry.accesses, entry.edges, entry.opened, entry.shut,
                entry.unknown);
      mismatches += entry.opened + entry.shut;
      unknown += entry.unknown;
      for (int k = 0; k < KINDS; k++)
        if (entry.macro == macro_name[k])
          found[k]++;
      if (entry.cycles != cycles) begin
        faults++;
        $display("CGATE: %s %s tallied %0d of %0d cycles", entry.path, entry.pin, entry.cycles, cycles);
      end
    end

    // Probe count
    pins = 0;
    macros = 0;
    for (int k = 0; k < KINDS; k++) begin
      $fdisplay(file, "probes %s %3d pins, %3d expected", padded(macro_name[k], 20), found[k],
                macro_count[k] * macro_pins[k]);
      if (found[k] != macro_count[k] * macro_pins[k])
        faults++;
      pins += found[k];
      macros += found[k] / macro_pins[k];
    end
    if (pins != bex_cgate_pkg::tallies.size())
      faults++;

    // Verdict
    if (faults == 0 && mismatches == 0 && unknown == 0 && cycles > 0)
      $sformat(verdict, "CGATE PASS: %0d clock pins of %0d macros over %0d cycles, 0 mismatches",
               pins, macros, cycles);
    else
      $sformat(verdict, "CGATE FAIL: %0d clock pins of %0d macros over %0d cycles, %0d mismatches, %0d unknown, %0d probe faults",
               pins, macros, cycles, mismatches, unknown, faults);
    $fdisplay(file, "%s", verdict);
    $display("%s", verdict);
    $fclose(file);
  end

endmodule
