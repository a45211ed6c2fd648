// ----------------------------------------------------------------------
// bex_cgate_probe.sv        Gated clock pin of one macro
// ----------------------------------------------------------------------

module bex_cgate_probe #(
  parameter string MACRO = "",
  parameter string PIN   = ""
) (
  input logic clock,
  input logic enable
);

  string  path    = $sformatf("%m");
  int     index;
  longint edges   = 0;
  longint seen    = 0;
  logic   due     = 1'bx;
  bit     armed   = 1'b0;
  bit     settled = 1'b0;

  // Macro instance path, without this probe's own name
  initial begin
    int cut;
    cut = path.len() - 1;
    while (cut > 0 && path.getc(cut) != ".")
      cut--;
    index = bex_cgate_pkg::enroll(path.substr(0, cut - 1), MACRO, PIN);
  end

  always @(posedge clock)
    edges++;

  // The enable taken at one strobe is the one that the macro samples at
  // the next rising edge, and that edge falls before the next strobe even
  // without cell delays. Cycles ahead of the enable's first known value
  // are power-up, tallied apart and left out of the comparison.
  always @(posedge bex_tb.u_cgate.strobe) begin
    longint count;
    count = edges - seen;
    seen = edges;
    if (armed) begin
      bex_cgate_pkg::tallies[index].cycles++;
      if (!settled)
        bex_cgate_pkg::tallies[index].settling++;
      else if (due !== 1'b0 && due !== 1'b1)
        bex_cgate_pkg::tallies[index].unknown++;
      else begin
        bex_cgate_pkg::tallies[index].edges += count;
        if (due === 1'b1)
          bex_cgate_pkg::tallies[index].accesses++;
        if (due === 1'b0 && count != 0)
          bex_cgate_pkg::tallies[index].opened++;
        if (due === 1'b1 && count == 0)
          bex_cgate_pkg::tallies[index].shut++;
      end
    end
    armed = 1'b1;
    due = enable;
    if (due === 1'b0 || due === 1'b1)
      settled = 1'b1;
  end

endmodule
