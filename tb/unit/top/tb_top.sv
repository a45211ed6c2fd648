// ----------------------------------------------------------------------
// tb_top.sv                 Top-level connection and reset smoke run
// ----------------------------------------------------------------------

module tb_top;
  import bex_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #357 clk_core = ~clk_core;
  always #625 clk_fabric = ~clk_fabric;

  logic                   rst_core_n;
  logic                   rst_fabric_n;
  logic                   in_valid;
  logic                   in_ready;
  logic [WORD_W-1:0]      in_data;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready;
  logic [LANES-1:0]       out_last;
  logic [TRAP_W-1:0]      out_data [LANES];
  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   irq;
  logic                   tck;
  logic                   trst_n;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   scan_en;
  logic [TOP_CHAINS-1:0]  scan_in;
  logic [TOP_CHAINS-1:0]  scan_out;

  bex_top u_dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out0_valid    (out_valid[0]),
    .out0_ready    (out_ready[0]),
    .out0_last     (out_last[0]),
    .out0_data     (out_data[0]),
    .out1_valid    (out_valid[1]),
    .out1_ready    (out_ready[1]),
    .out1_last     (out_last[1]),
    .out1_data     (out_data[1]),
    .out2_valid    (out_valid[2]),
    .out2_ready    (out_ready[2]),
    .out2_last     (out_last[2]),
    .out2_data     (out_data[2]),
    .out3_valid    (out_valid[3]),
    .out3_ready    (out_ready[3]),
    .out3_last     (out_last[3]),
    .out3_data     (out_data[3]),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .irq           (irq),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // ==================================================================
  // AHB-Lite master, one slave
  // ==================================================================
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_fabric);
    hsel = 1'b1; htrans = 2'b10; haddr = addr; hwrite = 1'b1; hsize = 3'b010;
    while (!hreadyout) @(negedge clk_fabric);
    @(negedge clk_fabric);
    hsel = 1'b0; htrans = 2'b00; hwdata = data;
    while (!hreadyout) @(negedge clk_fabric);
    check(!hresp, $sformatf("write %h refused", addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_fabric);
    hsel = 1'b1; htrans = 2'b10; haddr = addr; hwrite = 1'b0; hsize = 3'b010;
    while (!hreadyout) @(negedge clk_fabric);
    @(negedge clk_fabric);
    hsel = 1'b0; htrans = 2'b00;
    while (!hreadyout) @(negedge clk_fabric);
    data = hrdata;
  endtask

  // ==================================================================
  // TAP
  // ==================================================================
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10000 tck = 1'b1;
    tdo_value = tdo;
    #10000 tck = 1'b0;
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit unused;
    tap_move(1); tap_move(1); tap_move(0); tap_move(0);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], unused);
    tap_move(1); tap_move(0);
  endtask

  task automatic tap_dr(input int length, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_move(1); tap_move(0); tap_move(0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, 1'b0, out);
      data_out[i] = out;
    end
    tap_move(1); tap_move(0);
  endtask

  // ==================================================================
  // Input stream and outputs
  // ==================================================================
  logic [WORD_W-1:0] stream [$];
  logic [TRAP_W:0]   expected [LANES][$];
  int                records [LANES];
  int                swath_starts;

  always @(negedge clk_core) begin
    in_valid = (stream.size() != 0);
    in_data  = (stream.size() != 0) ? stream[0] : '0;
  end

  always @(posedge clk_core) begin
    if (in_valid && in_ready) void'(stream.pop_front());
    for (int k = 0; k < LANES; k++) begin
      if (out_valid[k] && out_ready[k]) begin
        records[k]++;
        if (expected[k].size() == 0) begin
          $display("ERROR strip %0d: unexpected record %h last %b", k, out_data[k], out_last[k]);
          errors++;
        end else begin
          if ({out_last[k], out_data[k]} !== expected[k][0]) begin
            $display("ERROR strip %0d: record %h last %b, expected %h", k, out_data[k], out_last[k],
                     expected[k][0]);
            errors++;
          end
          void'(expected[k].pop_front());
        end
      end
    end
    if (u_dut.lane_ref_valid[1] && u_dut.lane_ref_ready[1]
        && u_dut.lane_ref_data[1][139:136] == OP_SWATH_START) begin
      swath_starts++;
      check(u_dut.lane_ref_data[1][59:0] == {20'h30000, 20'h20000, 20'h10000},
            $sformatf("swath start edges %h", u_dut.lane_ref_data[1][59:0]));
    end
  end

  // A 100 x 100 square at the cell origin, placed once at (x, y)
  localparam logic [TRAP_W-1:0] SQUARE = {8'h5A, 20'd0, 20'd100, 20'd0, 20'd100, 20'd0, 20'd100};

  function automatic logic [WORD_W-1:0] reference(input int x, input int y);
    reference = '0;
    reference[255:252] = OP_ARRAY_REF;
    reference[16:8]    = 9'd1;
    reference[39:20]   = 20'(x);
    reference[59:40]   = 20'(y);
    reference[71:60]   = 12'd1;
    reference[83:72]   = 12'd1;
  endfunction

  function automatic logic [TRAP_W:0] placed(input int x, input int y, input bit last);
    placed = {last, 8'h5A, 20'(y), 20'(y + 100), 20'(x), 20'(x + 100), 20'(x), 20'(x + 100)};
  endfunction

  task automatic expect_empty(input int k);
    expected[k].push_back({1'b1, EMPTY_BAND_RECORD});
  endtask

  function automatic bit drained();
    drained = (stream.size() == 0);
    for (int k = 0; k < LANES; k++) drained &= (expected[k].size() == 0);
  endfunction

  // ==================================================================
  // BIST mode crossing into the core
  // ==================================================================
  // Every core user of BIST mode must see the TAP's level only on the
  // second rising edge of clk_core after it changes.
  function automatic logic [5:0] core_modes();
    core_modes = {u_dut.u_in_buffer.bist_mode, u_dut.u_out_stage.bist_mode, u_dut.u_lane0.bist_mode,
                  u_dut.u_lane1.bist_mode, u_dut.u_lane2.bist_mode, u_dut.u_lane3.bist_mode};
  endfunction

  task automatic check_mode_crossing(input bit value);
    wait (u_dut.u_tap.bist_mode == value);
    #1;
    check(core_modes() == {6{!value}} && (!value || in_ready),
          $sformatf("BIST mode %b reached the core without a synchronizer", value));
    @(posedge clk_core);
    #1;
    check(core_modes() == {6{!value}} && (!value || in_ready),
          $sformatf("BIST mode %b reached the core after one flop", value));
    @(posedge clk_core);
    #1;
    check(core_modes() == {6{value}} && (!value || !in_ready),
          $sformatf("BIST mode %b not in the core two edges after the TAP", value));
  endtask

  logic [31:0]  rdata;
  logic [127:0] status;

  initial begin
    errors       = 0;
    swath_starts = 0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    tck          = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    hsel         = 1'b0;
    htrans       = 2'b00;
    haddr        = '0;
    hwrite       = 1'b0;
    hsize        = 3'b010;
    hwdata       = '0;
    out_ready    = '1;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int k = 0; k < LANES; k++) records[k] = 0;

    // trst_n falls after time 0 so that its edge is seen with TCK stopped
    trst_n       = 1'b1;
    #100 trst_n  = 1'b0;
    #5000;
    trst_n       = 1'b1;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;

    // Input opens only after every lane has cleared its heaps
    repeat (3) @(posedge clk_core);
    #1 check(!in_ready, "in_ready before the lanes finished their clear");
    repeat (300) @(posedge clk_core);
    #1 check(in_ready, "in_ready not raised after the lanes' clear");
    check(!$isunknown({in_ready, out_valid, out_last, hreadyout, hresp, irq, tdo}),
          "control output unknown after reset");

    // Swath start waits for the configuration. Band 0 holds one square
    // in strip 0 and one in strip 2, band 1 is empty.
    stream.push_back({OP_SWATH_START, 252'd0});
    stream.push_back({OP_DEF_LOAD, 116'd0, 8'd0, SQUARE});
    stream.push_back(reference(1000, 1000));
    stream.push_back(reference(32'h20100, 2000));
    stream.push_back({OP_BAND_END, 252'd0});
    stream.push_back({OP_BAND_END, 252'd0});
    expected[0].push_back(placed(1000, 1000, 1'b1));
    expect_empty(1);
    expected[2].push_back(placed(32'h20100, 2000, 1'b1));
    expect_empty(3);
    for (int k = 0; k < LANES; k++) expect_empty(k);
    repeat (100) @(posedge clk_core);
    check(swath_starts == 0 && records[0] == 0, "swath start left before CFG_VALID");
    ahb_write(12'h008, 32'h10000);
    ahb_write(12'h00C, 32'h20000);
    ahb_write(12'h010, 32'h30000);
    ahb_write(12'h004, 32'h1);
    for (int i = 0; i < 2000 && !drained(); i++) @(posedge clk_core);
    check(drained(), "records missing after two bands");
    ahb_read(12'h004, rdata);
    check(rdata == 32'h0, "CFG_VALID not cleared");
    check(swath_starts == 1, "swath start not delivered");
    $display("records per strip %0d %0d %0d %0d", records[0], records[1], records[2], records[3]);
    ahb_read(12'h014, rdata);
    check(rdata == 32'h0, $sformatf("STATUS %h", rdata));

    // Core reset between clock edges closes the ports at once
    for (int i = 0; i < 200; i++) stream.push_back(reference(1000 + 8 * i, 3000));
    stream.push_back({OP_BAND_END, 252'd0});
    out_ready = '0;
    repeat (300) @(posedge clk_core);
    #100 rst_core_n = 1'b0;
    #1;
    check(!in_ready && out_valid == '0, "ports open in the core reset");
    repeat (4) @(posedge clk_fabric);
    ahb_read(12'h014, rdata);
    check(rdata == 32'h100, $sformatf("STATUS %h in the core reset", rdata));
    stream.delete();
    for (int k = 0; k < LANES; k++) expected[k].delete();
    #3000 rst_core_n = 1'b1;
    out_ready = '1;
    repeat (300) @(posedge clk_core);
    check(in_ready, "in_ready after the core reset");
    check(out_valid == '0, "records left after the core reset");

    // Scan ports reach every lane chain through its lockup latches
    tap_move(0);
    tap_ir(4'b0010);
    check(u_dut.test_mode, "SCAN_MODE not set");
    scan_en = 1'b1;
    scan_in = {4{15'h5A5A}};
    @(negedge clk_core);
    #1;
    check(scan_out == scan_in, "scan chains not connected through the lanes");
    scan_en = 1'b0;

    // BIST through the TAP
    check(in_ready, "in_ready low before BIST mode");
    fork
      tap_ir(4'b0011);
      check_mode_crossing(1'b1);
    join
    #1;
    check(!in_ready && out_valid == '0, "ports open in BIST mode");
    repeat (3200) @(posedge clk_core);
    tap_ir(4'b0100);
    tap_dr(71, status);
    $display("BIST_STATUS %h", status[70:0]);
    check(status[0] == 1'b1 && status[70:1] == '0, "BIST run did not finish clean");

    // A second run loaded in BIST mode, with one word of lane 1's cache
    // spoiled, reports that macro alone. Its clear command drops the done
    // of every lane and of the input buffer.
    fork
      tap_ir(4'b0011);
      begin
        @(posedge u_dut.u_mbist_ctrl.start);
        repeat (20) @(posedge clk_core);
        check(u_dut.lane_bist_done == '0, "lane done kept past the clear command");
        check(!u_dut.buffer_bist_done, "input buffer done kept past the clear command");
        repeat (680) @(posedge clk_core);
        u_dut.u_lane1.u_def_cache.u_sram.g_256x128.u_macro.memory[77] = '0;
      end
    join
    repeat (3200) @(posedge clk_core);
    tap_ir(4'b0100);
    tap_dr(71, status);
    $display("BIST_STATUS %h", status[70:0]);
    check(status[0] == 1'b1 && status[70:1] == 70'(1) << 19, "second run did not report lane 1's cache alone");

    // A third, clean run in BIST mode reports no fail
    tap_ir(4'b0011);
    repeat (3200) @(posedge clk_core);
    tap_ir(4'b0100);
    tap_dr(71, status);
    $display("BIST_STATUS %h", status[70:0]);
    check(status[0] == 1'b1 && status[70:1] == '0, "third run kept the second run's fail");

    fork
      tap_ir(4'b0001);
      check_mode_crossing(1'b0);
    join
    tap_dr(32, status);
    check(status[31:0] == 32'h10BE_0001, "IDCODE");

    $display("errors %0d", errors);
    if (errors == 0) $display("PASS tb_top");
    else $error("FAIL tb_top");
    $finish;
  end

endmodule
