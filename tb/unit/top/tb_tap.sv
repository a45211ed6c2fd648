// ----------------------------------------------------------------------
// tb_tap.sv                 TAP reset, instructions and registers
// ----------------------------------------------------------------------

module tb_tap;
  import bex_pkg::*;

  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        bist_mode;
  logic        bist_run;
  logic        bist_done;
  logic [69:0] bist_fail;

  bex_tap u_dut (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .bist_mode (bist_mode),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // One TCK cycle: TMS and TDI set while TCK is low, TDO sampled at the
  // rising edge
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    tdo_value = tdo;
    #10 tck = 1'b0;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle. The
  // instruction and the modes must hold over the rising edge into
  // Update-IR and change on the falling edge that follows.
  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    bit         out;
    logic [6:0] previous;
    move(1); move(1); move(0); move(0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], out);
      captured[i] = out;
    end
    previous = {u_dut.instruction, test_mode, bist_mode, bist_run};
    tms = 1'b1;
    #10 tck = 1'b1;
    #5;
    check(u_dut.state == u_dut.UPDATE_IR, "not in Update-IR");
    check({u_dut.instruction, test_mode, bist_mode, bist_run} == previous,
          $sformatf("instruction or modes changed on the rising edge into Update-IR (%b)", code));
    #5 tck = 1'b0;
    #1;
    check(u_dut.instruction == code, $sformatf("instruction %b not updated on the falling edge", code));
    move(0);
  endtask

  // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle
  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    move(1); move(0); move(0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    move(1); move(0);
  endtask

  logic [3:0]   captured;
  logic [127:0] data_out;

  initial begin
    errors    = 0;
    tck       = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;
    trst_n    = 1'b1;
    bist_done = 1'b0;
    bist_fail = '0;

    // All-ones start with TCK stopped, then trst_n alone
    force u_dut.state       = u_dut.SHIFT_DR;
    force u_dut.instruction = 4'hF;
    force u_dut.test_mode   = 1'b1;
    force u_dut.bist_mode   = 1'b1;
    force u_dut.bist_run    = 1'b1;
    #1;
    release u_dut.state;
    release u_dut.instruction;
    release u_dut.test_mode;
    release u_dut.bist_mode;
    release u_dut.bist_run;
    #50;
    check(test_mode && bist_mode, "all-ones start not applied");
    trst_n = 1'b0;
    #5;
    check(!test_mode && !bist_mode && !bist_run, "modes not cleared by trst_n with TCK stopped");
    check(u_dut.state == u_dut.TEST_LOGIC_RESET, "controller not in Test-Logic-Reset");
    check(u_dut.instruction == 4'b0001, "instruction not IDCODE");
    #100 trst_n = 1'b1;
    #10;

    // Instruction load from the first TCK edge after trst_n rises
    move(0);
    load_ir(4'b0010, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
    check(test_mode && !bist_mode, "SCAN_MODE not selected");

    // BYPASS and IDCODE
    load_ir(4'b1111, captured);
    check(!test_mode, "test mode kept after BYPASS");
    scan_dr(8, 128'hA5, data_out);
    check(data_out[7:0] == 8'h4A, $sformatf("bypass gave %h", data_out[7:0]));
    load_ir(4'b0001, captured);
    scan_dr(32, '0, data_out);
    check(data_out[31:0] == {REVISION[3:0], 28'h0BE_0001}, $sformatf("IDCODE %h", data_out[31:0]));

    // IDCODE again after a TAP reset through TMS
    load_ir(4'b1111, captured);
    for (int i = 0; i < 5; i++) move(1);
    move(0);
    scan_dr(32, '0, data_out);
    check(data_out[31:0] == {REVISION[3:0], 28'h0BE_0001}, $sformatf("IDCODE after TMS reset %h", data_out[31:0]));

    // BIST run and status
    load_ir(4'b0011, captured);
    check(bist_mode && bist_run, "BIST_RUN did not start a run");
    bist_fail = 70'h2_0000_0000_0000_0005;
    bist_done = 1'b1;
    load_ir(4'b0100, captured);
    check(bist_mode && !bist_run, "BIST_STATUS mode wrong");
    scan_dr(71, '0, data_out);
    check(data_out[70:0] == {bist_fail, 1'b1}, $sformatf("BIST_STATUS %h", data_out[70:0]));
    load_ir(4'b0000, captured);
    check(!bist_mode && !test_mode, "unlisted code did not clear BIST mode");

    // trst_n in the middle of an instruction scan, TCK stopped
    load_ir(4'b0010, captured);
    move(1); move(1); move(0); move(0);
    trst_n = 1'b0;
    #5;
    check(!test_mode && u_dut.state == u_dut.TEST_LOGIC_RESET, "trst_n in Shift-IR");
    #50 trst_n = 1'b1;
    #10;
    move(0);
    scan_dr(32, '0, data_out);
    check(data_out[31:0] == {REVISION[3:0], 28'h0BE_0001}, "IDCODE after trst_n in Shift-IR");

    $display("errors %0d", errors);
    if (errors == 0) $display("PASS tb_tap");
    else $error("FAIL tb_tap");
    $finish;
  end

endmodule
