`timescale 1ns/1ps
// ----------------------------------------------------------------------
// bex_xcheck_lane.sv        Unknown-output check of one lane
// ----------------------------------------------------------------------

module bex_xcheck_lane;

  // ==================================================================
  // Clock and sizes
  // ==================================================================
  localparam real PERIOD     = 0.714;
  localparam int  MAX_WORDS  = 4096;
  localparam int  LANE       = 3;

  logic clk_core = 1'b0;

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  longint cycle = 0;

  always @(posedge clk_core)
    cycle++;

  // ==================================================================
  // Lane
  // ==================================================================
  // Every input starts unknown and the idle data inputs stay so
  logic           rst_n          = 1'bx;
  logic           ref_valid      = 1'bx;
  logic [139:0]   ref_data       = 'x;
  logic           xout_ready;
  logic           xin_valid;
  logic [132:0]   xin_data;
  logic           trap_ready     = 1'bx;
  logic           bist_mode      = 1'bx;
  logic           bist_cmd_valid = 1'bx;
  logic [11:0]    bist_cmd       = 'x;
  logic           scan_en        = 1'bx;
  logic           scan_test_mode = 1'bx;
  logic [14:0]    scan_in        = 'x;

  wire            ref_ready;
  wire            xout_valid;
  wire  [132:0]   xout_data;
  wire            xin_ready;
  wire  [1:0]     xin_open_band;
  wire            trap_valid;
  wire            trap_last;
  wire  [127:0]   trap_data;
  wire  [15:0]    stat_overflow_count;
  wire            stat_init_done;
  wire  [16:0]    bist_fail;
  wire            bist_done;
  wire  [14:0]    scan_out;

  bex_lane dut (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .lane_id             (2'(LANE)),
    .ref_valid           (ref_valid),
    .ref_ready           (ref_ready),
    .ref_data            (ref_data),
    .xout_valid          (xout_valid),
    .xout_ready          (xout_ready),
    .xout_data           (xout_data),
    .xin_valid           (xin_valid),
    .xin_ready           (xin_ready),
    .xin_data            (xin_data),
    .xin_open_band       (xin_open_band),
    .trap_valid          (trap_valid),
    .trap_ready          (trap_ready),
    .trap_last           (trap_last),
    .trap_data           (trap_data),
    .stat_overflow_count (stat_overflow_count),
    .stat_init_done      (stat_init_done),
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

  // ==================================================================
  // Crossbar stand-in
  // ==================================================================
  // Every item comes back unchanged, so its destination field is read as
  // its source. With all strip edges at 0 the lane of strip 3 owns every
  // column and every piece is addressed to strip 3, while the band-end
  // markers to strips 0 to 3 arrive as if from all four sources, which
  // completes each band. Items of a band that the sorter cannot take yet
  // wait, as in the crossbar.
  bit         started = 1'b0;
  bit         looping = 1'b0;
  logic [1:0] item_band;
  logic       band_open;
  logic       loop;

  assign item_band = xout_data[129:128];
  assign band_open = ((item_band - xin_open_band) == 2'd0) || ((item_band - xin_open_band) == 2'd3);
  assign loop      = looping & xout_valid & band_open;

  always_comb begin
    if (!started) begin
      xin_valid  = 1'bx;
      xout_ready = 1'bx;
      xin_data   = 'x;
    end else if (looping) begin
      xin_valid  = loop;
      xout_ready = xin_ready & band_open;
      xin_data   = loop ? xout_data : 'x;
    end else begin
      xin_valid  = 1'b0;
      xout_ready = 1'b1;
      xin_data   = 'x;
    end
  end

  // ==================================================================
  // Unknown checks
  // ==================================================================
  // Control and status outputs always, data only while its valid is high
  bex_xcheck_tally u_tally ();

  bit checking = 1'b0;

  always @(negedge clk_core)
    if (checking) begin
      u_tally.note("ref_ready",           $isunknown(ref_ready));
      u_tally.note("xout_valid",          $isunknown(xout_valid));
      u_tally.note("xin_ready",           $isunknown(xin_ready));
      u_tally.note("xin_open_band",       $isunknown(xin_open_band));
      u_tally.note("trap_valid",          $isunknown(trap_valid));
      u_tally.note("trap_last",           $isunknown(trap_last));
      u_tally.note("stat_overflow_count", $isunknown(stat_overflow_count));
      u_tally.note("stat_init_done",      $isunknown(stat_init_done));
      u_tally.note("bist_fail",           $isunknown(bist_fail));
      u_tally.note("bist_done",           $isunknown(bist_done));
      if (xout_valid === 1'b1)
        u_tally.note("xout_data",         $isunknown(xout_data));
      if (trap_valid === 1'b1)
        u_tally.note("trap_data",         $isunknown(trap_data));
    end

  // ==================================================================
  // Stimulus
  // ==================================================================
  logic [255:0] words [0:MAX_WORDS];
  int           word_count = 0;
  int           taken      = 0;
  int           records    = 0;
  int           ready_percent = 70;

  // Words go in mid-cycle. ref_ready comes from a register, so the value
  // seen here holds at the next rising edge, where the word moves. Swath
  // starts are left out to keep the edges at 0, and the dealer passes no
  // other opcode to a lane.
  task automatic drive_words();
    int index;
    bit moves;
    index = 1;
    while (index <= word_count) begin
      if (words[index][255:252] inside {4'h1, 4'h2, 4'h3}) begin
        ref_valid = 1'b1;
        ref_data  = {words[index][255:252], words[index][135:0]};
        moves = ref_ready === 1'b1;
        @(negedge clk_core);
        if (moves) begin
          index++;
          taken++;
        end
      end else begin
        index++;
      end
    end
    ref_valid = 1'b0;
    ref_data  = 'x;
  endtask

  // Ready is set mid-cycle, and a record seen valid with it moves at the
  // next rising edge
  always @(negedge clk_core) begin
    if (looping)
      trap_ready = ($urandom_range(99) < ready_percent);
    if (trap_valid === 1'b1 && trap_ready === 1'b1)
      records++;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ==================================================================
  // Main
  // ==================================================================
  initial begin
    int    idle_cycles;
    int    burst_cycles;
    int    reset_cycles;
    int    seed;
    int    lane_words;
    string path;

    idle_cycles  = 3000;
    burst_cycles = 3000;
    reset_cycles = 8;
    seed         = 1;
    path         = "tests/cases/fence/words.hex";
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("burst_cycles=%d", burst_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%s", path));
    void'($urandom(seed));

    words[0] = '0;
    $readmemh(path, words);
    word_count = int'(words[0]);
    lane_words = 0;
    for (int i = 1; i <= word_count && i <= MAX_WORDS; i++)
      if (words[i][255:252] inside {4'h1, 4'h2, 4'h3})
        lane_words++;
    if (word_count <= 0 || word_count > MAX_WORDS) begin
      $display("XCHECK FAIL: no words in %s", path);
      $error("no stimulus");
      $finish;
    end

    // Reset with the inputs idle. rst_n is synchronous, so the release is
    // the first rising edge that samples it high, and checks start in the
    // cycle after that edge.
    #(PERIOD / 4.0);
    started        = 1'b1;
    rst_n          = 1'b0;
    ref_valid      = 1'b0;
    trap_ready     = 1'b1;
    bist_mode      = 1'b0;
    bist_cmd_valid = 1'b0;
    scan_en        = 1'b0;
    scan_test_mode = 1'b0;
    idle(reset_cycles);
    @(posedge clk_core);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;
    $display("rst_n released at the rising edge at %0.3f ns", $realtime);

    // Idle, then a short burst through the loop
    idle(idle_cycles);
    $display("idle done at cycle %0d: stat_init_done %b ref_ready %b xin_ready %b", cycle,
             stat_init_done, ref_ready, xin_ready);
    looping = 1'b1;
    fork
      drive_words();
      idle(burst_cycles);
    join
    looping = 1'b0;
    trap_ready = 1'b1;
    idle(200);

    $display("%0d of %0d words taken, %0d records out", taken, lane_words, records);
    $display("scan_out, not checked: %b", scan_out);
    u_tally.verdict(taken == lane_words && records != 0);
    $finish;
  end

endmodule
