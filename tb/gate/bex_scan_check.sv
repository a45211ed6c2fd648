// ----------------------------------------------------------------------
// bex_scan_check.sv         Scan flush driver and chain checker
// ----------------------------------------------------------------------

module bex_scan_check #(
  parameter int CHAINS = 15
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 1 << 14;

  logic [CHAINS-1:0] drive    [0:MAX_CYCLES];
  logic [CHAINS-1:0] expected [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] checked  [0:MAX_CYCLES-1];

  initial scan_in = '0;

  // Line 0 of the drive file holds the cycle count. Each scan_in changes a
  // quarter period after the rising edge, and each scan_out is compared a
  // quarter period before the next one, while the lockup latches are open.
  task automatic flush(input string folder, input real period, output int failed);
    int cycles;
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int first_bad  [CHAINS];
    int last_good  [CHAINS];

    $readmemh({folder, "/scan_in.hex"}, drive);
    $readmemh({folder, "/scan_expect.hex"}, expected);
    $readmemh({folder, "/scan_check.hex"}, checked);
    cycles = int'(drive[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("scan flush: %s holds %0d cycles", folder, cycles);
      failed = CHAINS;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      last_good[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period / 4.0);
      scan_in = drive[cycle + 1];
      @(negedge clk);
      #(period / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        if (checked[cycle][chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
          else if (first_bad[chain] < 0)
            last_good[chain] = cycle;
        end
    end

    failed = 0;
    $display("chain  compared  mismatches  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed++;
      $display("%5d  %8d  %10d  %s", chain, compared[chain], mismatches[chain],
               first_bad[chain] < 0 ? "-" : $sformatf("cycle %0d", first_bad[chain]));
    end
    $display("scan flush: %0d chains, %0d shift cycles, %0d chains pass, %0d fail",
             CHAINS, cycles, CHAINS - failed, failed);
  endtask

endmodule
