`timescale 1ns/1ps
// ----------------------------------------------------------------------
// bex_lane_scan_tb.sv       Scan flush of the lane netlist alone
// ----------------------------------------------------------------------

module bex_lane_scan_tb;

  localparam real PERIOD = 5.0;

  logic        clk_core = 1'b0;
  wire  [14:0] scan_in;
  wire  [14:0] scan_out;

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  // Functional inputs idle, reset released, shift mode
  bex_lane dut (
    .clk_core       (clk_core),
    .rst_n          (1'b1),
    .lane_id        (2'd0),
    .ref_valid      (1'b0),
    .ref_ready      (),
    .ref_data       (140'h0),
    .xout_valid     (),
    .xout_ready     (1'b0),
    .xout_data      (),
    .xin_valid      (1'b0),
    .xin_ready      (),
    .xin_data       (133'h0),
    .xin_open_band  (),
    .trap_valid     (),
    .trap_ready     (1'b0),
    .trap_last      (),
    .trap_data      (),
    .stat_overflow_count (),
    .stat_init_done (),
    .bist_mode      (1'b0),
    .bist_cmd_valid (1'b0),
    .bist_cmd       (12'h0),
    .bist_fail      (),
    .bist_done      (),
    .scan_en        (1'b1),
    .scan_test_mode (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bex_scan_check #(.CHAINS(15)) u_check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    string folder;
    int    failed;
    folder = "build/gate/lane";
    void'($value$plusargs("vectors=%s", folder));
    u_check.flush(folder, PERIOD, failed);
    if (failed != 0)
      $error("SCAN FAIL: %0d of 15 lane chains", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
