// ----------------------------------------------------------------------
// tb_lane_ports.sv          Lane reset, BIST, scan and pass-through ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lane_ports;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [139:0] ref_data = '0;
  logic         xout_valid;
  logic         xout_ready = 1'b1;
  logic [132:0] xout_data;
  logic         xin_valid = 1'b0;
  logic         xin_ready;
  logic [132:0] xin_data = '0;
  logic [1:0]   open_band;
  logic         trap_valid;
  logic         trap_ready = 1'b1;
  logic         trap_last;
  logic [127:0] trap_data;
  logic [15:0]  overflow;
  logic         init_done;
  logic         bist_mode = 1'b0;
  logic         bist_cmd_valid = 1'b0;
  logic [11:0]  bist_cmd = '0;
  logic [16:0]  bist_fail;
  logic         bist_done;
  logic         scan_en = 1'b0;
  logic         scan_test_mode = 1'b0;
  logic [14:0]  scan_in = '0;
  logic [14:0]  scan_out;

  bex_lane u_lane (
    .clk_core            (clk),
    .rst_n               (rst_n),
    .lane_id             (2'd0),
    .ref_valid           (ref_valid),
    .ref_ready           (ref_ready),
    .ref_data            (ref_data),
    .xout_valid          (xout_valid),
    .xout_ready          (xout_ready),
    .xout_data           (xout_data),
    .xin_valid           (xin_valid),
    .xin_ready           (xin_ready),
    .xin_data            (xin_data),
    .xin_open_band       (open_band),
    .trap_valid          (trap_valid),
    .trap_ready          (trap_ready),
    .trap_last           (trap_last),
    .trap_data           (trap_data),
    .stat_overflow_count (overflow),
    .stat_init_done      (init_done),
    .bist_mode           (bist_mode),
    .bist_cmd_valid      (bist_cmd_valid),
    .bist_cmd            (bist_cmd),
    .bist_fail           (bist_fail),
    .bist_done           (bist_done),
    .scan_en             (scan_en),
    .scan_test_mode      (scan_test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("error: %s", what);
    errors++;
  endtask

  // ==================================================================
  // Reference link words
  // ==================================================================
  function automatic logic [139:0] swath_word(input logic [19:0] e1, input logic [19:0] e2, input logic [19:0] e3);
    return {4'h4, 76'd0, e3, e2, e1};
  endfunction

  function automatic logic [139:0] def_word(input logic [7:0] address, input logic [127:0] record);
    return {4'h1, address, record};
  endfunction

  function automatic logic [139:0] ref_word(input logic [7:0] start, input logic [8:0] count, input logic [19:0] x,
                                            input logic [19:0] y, input logic [11:0] columns, input logic [19:0] pitch);
    return {4'h2, 12'd0, 20'd0, pitch, 12'd1, columns, y, x, 3'd0, count, start};
  endfunction

  function automatic logic [139:0] band_word();
    return {4'h3, 136'd0};
  endfunction

  task automatic send(input logic [139:0] word);
    logic took;
    @(negedge clk);
    ref_valid = 1'b1;
    ref_data  = word;
    do begin
      took = ref_ready;
      @(negedge clk);
    end while (!took);
    ref_valid = 1'b0;
  endtask

  task automatic xin_send(input logic [132:0] item);
    logic took;
    @(negedge clk);
    xin_valid = 1'b1;
    xin_data  = item;
    do begin
      took = xin_ready;
      @(negedge clk);
    end while (!took);
    xin_valid = 1'b0;
  endtask

  // Square of side 8 with its origin at (x, y)
  function automatic logic [132:0] square_piece(input logic [7:0] tag, input logic [19:0] x, input logic [19:0] y,
                                                input logic [1:0] band);
    return {2'd0, 1'b0, band, tag, y, y + 20'd8, x, x + 20'd8, x, x + 20'd8};
  endfunction

  // ==================================================================
  // Output collection
  // ==================================================================
  logic [132:0] seen [$];

  always @(posedge clk) begin
    if (xout_valid && xout_ready) begin
      seen.push_back(xout_data);
    end
  end

  task automatic expect_items(input logic [132:0] items [$], input string what);
    for (int t = 0; t < 2000 && seen.size() < items.size(); t++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (seen.size() != items.size()) begin
      fail($sformatf("%s: %0d items, expected %0d", what, seen.size(), items.size()));
    end
    for (int i = 0; i < items.size() && i < seen.size(); i++) begin
      if (seen[i] !== items[i]) begin
        fail($sformatf("%s item %0d: %h, expected %h", what, i, seen[i], items[i]));
      end
    end
    seen.delete();
  endtask

  // ==================================================================
  // BIST commands
  // ==================================================================
  task automatic bist_send(input logic end_run, input logic write, input logic read, input logic data,
                           input logic [7:0] address);
    @(negedge clk);
    bist_cmd_valid = 1'b1;
    bist_cmd       = {end_run, write, read, data, address};
    @(negedge clk);
    bist_cmd_valid = 1'b0;
  endtask

  task automatic bist_pass(input logic data);
    for (int a = 0; a < 256; a++) begin
      bist_send(1'b0, 1'b1, 1'b0, data, 8'(a));
    end
    for (int a = 0; a < 256; a++) begin
      bist_send(1'b0, 1'b0, 1'b1, data, 8'(a));
    end
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================
  initial begin
    logic [132:0] items [$];
    int           wait_cycles;
    logic         took;

    // reset: no port ready, no output valid
    repeat (6) begin
      @(negedge clk);
      #1;
      if (ref_ready || xin_ready || xout_valid || trap_valid) begin
        fail("port active in reset");
      end
    end
    rst_n = 1'b1;

    // first word in the first cycle that ref_ready is high
    wait_cycles = 0;
    while (!ref_ready) begin
      @(negedge clk);
      #1;
      wait_cycles++;
    end
    $display("ref_ready rose %0d cycles after reset release", wait_cycles);
    send(swath_word(20'h1000, 20'h2000, 20'h3000));
    send(def_word(8'd3, {8'hA5, 20'd0, 20'd8, 20'd0, 20'd8, 20'd0, 20'd8}));
    send(ref_word(8'd3, 9'd1, 20'h100, 20'h200, 12'd1, 20'd0));
    send(band_word());
    items.delete();
    items.push_back(square_piece(8'hA5, 20'h100, 20'h200, 2'd0));
    for (int d = 0; d < 4; d++) begin
      items.push_back({2'(d), 1'b1, 2'd0, 128'd0});
    end
    expect_items(items, "after reset");

    // reset in mid-traffic: a long reference is cut short and nothing
    // of it may leave after the release
    xout_ready = 1'b0;
    send(ref_word(8'd3, 9'd1, 20'h100, 20'h300, 12'd64, 20'h10));
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    xout_ready = 1'b1;
    repeat (3) @(negedge clk);
    seen.delete();
    rst_n = 1'b1;
    while (!ref_ready) begin
      @(negedge clk);
      #1;
    end
    send(swath_word(20'h1000, 20'h2000, 20'h3000));
    send(def_word(8'd4, {8'h5A, 20'd0, 20'd8, 20'd0, 20'd8, 20'd0, 20'd8}));
    send(ref_word(8'd4, 9'd1, 20'h180, 20'h400, 12'd2, 20'h20));
    send(band_word());
    items.delete();
    items.push_back(square_piece(8'h5A, 20'h180, 20'h400, 2'd0));
    items.push_back(square_piece(8'h5A, 20'h1A0, 20'h400, 2'd0));
    for (int d = 0; d < 4; d++) begin
      items.push_back({2'(d), 1'b1, 2'd0, 128'd0});
    end
    expect_items(items, "after mid-traffic reset");

    // crossbar input to strip output and status: one piece of band 0
    // and the band-0 markers of all four sources
    wait_cycles = 0;
    while (!init_done && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
    end
    $display("stat_init_done %0d cycles after the second release", wait_cycles);
    if (!init_done || open_band !== 2'd1 || overflow !== 16'd0) begin
      fail($sformatf("status ports: init_done %b, open_band %0d, overflow %0d", init_done, open_band, overflow));
    end
    trap_ready = 1'b0;
    xin_send({2'd2, 1'b0, 2'd0, 128'h7700_0400_0000_0080_0000_0800_0000_0880});
    for (int source = 0; source < 4; source++) begin
      xin_send({2'(source), 1'b1, 2'd0, 128'd0});
    end
    wait_cycles = 0;
    while (!trap_valid && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!trap_valid || !trap_last || trap_data !== 128'h7700_0400_0000_0080_0000_0800_0000_0880) begin
      fail($sformatf("strip output: valid %b last %b data %h", trap_valid, trap_last, trap_data));
    end
    trap_ready = 1'b1;
    @(negedge clk);
    if (trap_valid) begin
      fail("second record on the strip output");
    end

    // BIST: the reference link stops and the cache passes March-like
    // passes of zeros and ones
    bist_mode = 1'b1;
    @(negedge clk);
    @(negedge clk);
    #1;
    if (ref_ready || xin_ready) begin
      fail("ports ready in BIST mode");
    end
    bist_pass(1'b0);
    bist_pass(1'b1);
    bist_send(1'b1, 1'b0, 1'b0, 1'b0, 8'd0);
    wait_cycles = 0;
    while (!bist_done && wait_cycles < 40) begin
      @(negedge clk);
      #1;
      wait_cycles++;
    end
    $display("bist_done %0d cycles after the end command", wait_cycles);
    if (!bist_done) begin
      fail("bist_done did not rise");
    end
    if (bist_fail !== 17'd0) begin
      fail($sformatf("bist_fail %h on a clean run", bist_fail));
    end
    repeat (5) @(negedge clk);
    if (!bist_done) begin
      fail("bist_done fell in BIST mode");
    end

    // second run with one cache word spoiled between write and read
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);
    #1;
    if (bist_done || bist_fail !== 17'd0) begin
      fail("BIST status not cleared outside BIST mode");
    end
    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    for (int a = 0; a < 256; a++) begin
      bist_send(1'b0, 1'b1, 1'b0, 1'b1, 8'(a));
    end
    repeat (4) @(negedge clk);
    u_lane.u_def_cache.u_sram.g_256x128.u_macro.memory[77] = 128'd1;
    for (int a = 0; a < 256; a++) begin
      bist_send(1'b0, 1'b0, 1'b1, 1'b1, 8'(a));
    end
    bist_send(1'b1, 1'b0, 1'b0, 1'b0, 8'd0);
    repeat (20) @(negedge clk);
    #1;
    if (bist_fail !== 17'd1 || !bist_done) begin
      fail($sformatf("spoiled word: bist_fail %h, done %b", bist_fail, bist_done));
    end
    bist_mode = 1'b0;
    repeat (4) @(negedge clk);

    // reset in test mode: the pin reaches the lane through its register
    // alone, so the ports fall on the second edge and reopen after the
    // clear as in functional mode
    scan_test_mode = 1'b1;
    repeat (200) @(negedge clk);
    #1;
    if (!ref_ready) begin
      fail("ref_ready low before the reset in test mode");
    end
    rst_n = 1'b0;
    @(negedge clk);
    #1;
    if (!ref_ready) begin
      fail("test mode reset reached a port without the reset register");
    end
    @(negedge clk);
    #1;
    if (ref_ready || xin_ready || xout_valid || trap_valid) begin
      fail("port active on the second edge of a test mode reset");
    end
    rst_n = 1'b1;
    wait_cycles = 0;
    while (!xin_ready && wait_cycles < 300) begin
      @(negedge clk);
      #1;
      wait_cycles++;
    end
    if (!ref_ready || !xin_ready) begin
      fail("ports closed after a test mode reset");
    end

    // scan ports pass through the lockup latches while the clock is low
    scan_test_mode = 1'b1;
    scan_en        = 1'b1;
    @(negedge clk);
    scan_in = 15'h5A3C;
    #1;
    if (scan_out !== 15'h5A3C) begin
      fail("lockup latch not transparent while clk is low");
    end
    @(posedge clk);
    scan_in = 15'h0F0F;
    #1;
    if (scan_out !== 15'h5A3C) begin
      fail("lockup latch not holding while clk is high");
    end
    scan_test_mode = 1'b0;
    scan_en        = 1'b0;

    if (errors == 0) begin
      $display("PASS lane ports");
    end else begin
      $display("FAIL lane ports: %0d errors", errors);
    end
    $finish;
  end

endmodule
