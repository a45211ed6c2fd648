`timescale 1ns/1ps
// ----------------------------------------------------------------------
// bex_tb.sv                 Top-level self-checking testbench
// ----------------------------------------------------------------------

module bex_tb;

  import bex_pkg::*;

  // ==================================================================
  // Sizes, registers and codes
  // ==================================================================
  localparam int  MAX_WORDS     = 1 << 17;
  localparam int  MAX_SWATHS    = 64;
  localparam int  STALL_CYCLES  = 40000;
  localparam real FABRIC_HALF   = 0.625;
  localparam real TCK_HALF      = 10.0;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_EDGE1      = 12'h008;
  localparam logic [11:0] REG_EDGE2      = 12'h00C;
  localparam logic [11:0] REG_EDGE3      = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_OVERFLOW0  = 12'h020;

  // The revision is the ECO level, in the ID's low byte and the IDCODE's
  // version field
  localparam logic [31:0] ID_VALUE     = {24'h42_4558, 8'(ECO_LEVEL)};
  localparam logic [31:0] IDCODE_VALUE = {4'(ECO_LEVEL), 28'h0BE_0001};

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // ==================================================================
  // Clocks
  // ==================================================================
  real  core_period = 0.714;
  logic clk_core    = 1'b0;
  logic clk_fabric  = 1'b0;
  logic tck         = 1'b0;

  // Each rising edge is stamped before clk_core rises, in the same
  // process, so that a change caused by the edge always follows its stamp
  real core_rise      = 0.0;
  real core_rise_last = 0.0;
  real core_edge      = 0.0;

  // A stopped core clock finishes its high phase and then stays low
  bit  core_clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_stopped) begin
        if (!clk_core) begin
          core_rise_last = core_rise;
          core_rise      = $realtime;
        end
        core_edge = $realtime;
        clk_core = ~clk_core;
      end
    end
  end

  // Started off the core's edges so that the two stay unrelated
  initial begin
    #0.173;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // In shift both functional clocks are one waveform, as a tester drives
  // them, so that the chains that end in fabric registers shift on the
  // core's edges too
  bit  shift_clocks   = 1'b0;
  wire clk_fabric_pin = shift_clocks ? clk_core : clk_fabric;

  longint core_edges   = 0;
  longint fabric_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_fabric)
    fabric_edges++;

  // ==================================================================
  // Design
  // ==================================================================
  // Reset pins start high, so that every reset begins with a falling edge
  logic         rst_core_n   = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         trst_n       = 1'b1;
  logic         tms          = 1'b1;
  logic         tdi          = 1'b0;
  wire          tdo;

  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [255:0] in_data  = '0;

  wire  [3:0]   out_valid;
  wire  [3:0]   out_ready;
  wire  [3:0]   out_last;
  wire  [127:0] out_data [4];

  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = 2'b00;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'd2;
  logic [2:0]   ahb_hburst   = 3'd0;
  logic [3:0]   ahb_hprot    = 4'b0011;
  logic [31:0]  ahb_hwdata   = '0;
  logic         hready_force = 1'b0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;

  logic         scan_en = 1'b0;
  logic [59:0]  scan_in = '0;
  wire  [59:0]  scan_out;

  // A single slave, so the bus ready is the slave's own
  assign ahb_hready = hready_force | ahb_hreadyout;

  bex_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric_pin),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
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

  // ==================================================================
  // Strip monitors
  // ==================================================================
  // A scan shift leaves every port undefined, so the monitors see no valid
  // while one runs
  wire       out_quiet;
  bit        scan_shifting = 1'b0;
  wire [3:0] out_judged    = out_valid & {4{~scan_shifting}};

  bex_tb_strip #(.STRIP(0)) u_strip0 (
    .clk(clk_core), .valid(out_judged[0]), .ready(out_ready[0]), .last(out_last[0]), .data(out_data[0]), .quiet(out_quiet));
  bex_tb_strip #(.STRIP(1)) u_strip1 (
    .clk(clk_core), .valid(out_judged[1]), .ready(out_ready[1]), .last(out_last[1]), .data(out_data[1]), .quiet(out_quiet));
  bex_tb_strip #(.STRIP(2)) u_strip2 (
    .clk(clk_core), .valid(out_judged[2]), .ready(out_ready[2]), .last(out_last[2]), .data(out_data[2]), .quiet(out_quiet));
  bex_tb_strip #(.STRIP(3)) u_strip3 (
    .clk(clk_core), .valid(out_judged[3]), .ready(out_ready[3]), .last(out_last[3]), .data(out_data[3]), .quiet(out_quiet));

  // ==================================================================
  // Traces
  // ==================================================================
  // Control outputs now and then, for four-state runs
  initial
    if ($test$plusargs("trace_ports"))
      forever begin
        #100.0;
        $display("%0.1f ns: rst_core_n %b in_ready %b valids %b last %b hreadyout %b hresp %b irq %b tdo %b",
                 $realtime, rst_core_n, in_ready, out_valid, out_last, ahb_hreadyout, ahb_hresp, irq, tdo);
      end

  logic in_ready_seen = 1'b0;
  always @(negedge clk_core)
    if (in_ready !== in_ready_seen) begin
      in_ready_seen = in_ready;
      if ($test$plusargs("trace_ports"))
        $display("in_ready %b at core cycle %0d, %0d cycles after rst_core_n rose", in_ready, core_edges,
                 core_edges - core_release_edge);
    end

  logic irq_seen = 1'b0;
  always @(negedge clk_fabric)
    if (irq !== irq_seen) begin
      irq_seen = irq;
      if ($test$plusargs("trace_irq"))
        $display("irq %0d at %0.3f ns", irq, $realtime);
    end

  // ==================================================================
  // Verdict
  // ==================================================================
  string test_name = "workload";
  int    errors    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_edges, text);
  endfunction

  function automatic int strip_errors();
    return u_strip0.errors + u_strip1.errors + u_strip2.errors + u_strip3.errors;
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + strip_errors();
    $display("test %s: %0d errors at %0.1f ns", test_name, total, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endtask

  // ==================================================================
  // Reset and BIST windows
  // ==================================================================
  // From the fall of rst_core_n until in_ready rises again, and while BIST
  // mode is high, no input word may be taken and no strip may be valid.
  bit     core_resetting     = 1'b1;
  bit     bist_quiet         = 1'b0;
  longint core_release_edge  = 0;

  assign out_quiet = core_resetting | bist_quiet;

  always @(negedge clk_core) begin
    if (core_resetting && in_ready && !scan_shifting) begin
      if (!rst_core_n)
        fail("in_ready high while rst_core_n is low");
      else if (core_edges - core_release_edge < 130)
        fail($sformatf("in_ready rose %0d cycles after rst_core_n, before the heaps can be cleared",
                       core_edges - core_release_edge));
      core_resetting = 1'b0;
    end
    if (bist_quiet && in_ready && !scan_shifting)
      fail("in_ready high in BIST mode");
  end

  // ==================================================================
  // Scan outputs
  // ==================================================================
  // The tester strobes every scan_out in the last quarter of the scan
  // period, up to and including the rising edge of clk_core that shifts the
  // chains, so no bit may change there. The period is taken from the last
  // two rising edges. A change in the time step of a rising edge counts as
  // after that edge only if it runs after the edge's stamp in the clock
  // process. Every consequence of the edge does, and a change that the
  // simulator runs ahead of the edge is judged a full period late.
  //
  // No scan_out follows scan_in or scan_en without a register or latch in
  // between, so every change comes within an eighth of a period of an edge
  // of clk_core, rising or falling (at the edge itself without cell delays).
  bit scan_watch             = 1'b0;
  int scan_changes           = 0;
  int scan_late_changes      = 0;
  int scan_unclocked_changes = 0;

  always @(scan_out)
    if (scan_watch) begin
      real period;
      real since_rise;
      period     = core_rise - core_rise_last;
      since_rise = $realtime - core_rise;
      scan_changes++;
      if (core_rise_last <= 0.0 || period <= 0.0)
        fail($sformatf("scan_out changed to %015h before two rising edges of clk_core", scan_out));
      else begin
        if (since_rise >= 0.75 * period) begin
          scan_late_changes++;
          fail($sformatf("scan_out changed to %015h %0.3f ns after the rising edge, in the strobe window (%0.3f to %0.3f ns)",
                         scan_out, since_rise, 0.75 * period, period));
        end
        if ($realtime - core_edge > 0.125 * period) begin
          scan_unclocked_changes++;
          fail($sformatf("scan_out changed to %015h %0.3f ns after the last edge of clk_core, not clocked by it",
                         scan_out, $realtime - core_edge));
        end
      end
    end

  // ==================================================================
  // Progress watchdog
  // ==================================================================
  bit     traffic        = 1'b0;
  bit     abort_traffic  = 1'b0;
  longint words_taken    = 0;
  longint progress_mark  = 0;
  longint progress_edge  = 0;

  always @(negedge clk_core) begin
    longint now;
    now = words_taken + longint'(u_strip0.records + u_strip1.records + u_strip2.records + u_strip3.records);
    if (!traffic || now != progress_mark) begin
      progress_mark = now;
      progress_edge = core_edges;
    end
    else if (core_edges - progress_edge > longint'(STALL_CYCLES)) begin
      fail($sformatf("no word taken and no record sent for %0d cycles (strip bands done %0d %0d %0d %0d)",
                     STALL_CYCLES, u_strip0.band_now, u_strip1.band_now, u_strip2.band_now, u_strip3.band_now));
      finish_bench();
    end
  end

  initial begin
    longint limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit_us));
    finish_bench();
  end

  // ==================================================================
  // Case data
  // ==================================================================
  logic [255:0] words [0:MAX_WORDS];
  int           word_count  = 0;
  logic [59:0]  edge_lines [0:MAX_SWATHS];
  int           swath_count = 0;
  int           swath_word [MAX_SWATHS];
  logic [31:0]  overflow_lines [0:3];
  logic [31:0]  overflow_since_reset [4] = '{0, 0, 0, 0};
  bit           irq_expected = 1'b0;
  bit           case_overflows = 1'b0;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string root;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    folder = {root, "/", name};
    word_count = 0;
    swath_count = 0;
    if (!readable({folder, "/words.hex"}) || !readable({folder, "/edges.hex"}) ||
        !readable({folder, "/overflow.hex"})) begin
      finish_bench();
    end

    words[0] = '0;
    $readmemh({folder, "/words.hex"}, words);
    word_count = int'(words[0]);
    edge_lines[0] = '0;
    $readmemh({folder, "/edges.hex"}, edge_lines);
    swath_count = int'(edge_lines[0]);
    $readmemh({folder, "/overflow.hex"}, overflow_lines);
    if (word_count <= 0 || word_count > MAX_WORDS || swath_count > MAX_SWATHS) begin
      fail($sformatf("case %s: %0d words, %0d swaths", name, word_count, swath_count));
      finish_bench();
    end

    begin
      int swath;
      swath = 0;
      for (int i = 1; i <= word_count; i++)
        if (words[i][255:252] == OP_SWATH_START && swath < MAX_SWATHS) begin
          swath_word[swath] = i;
          swath++;
        end
      if (swath != swath_count)
        fail($sformatf("case %s: %0d swath starts against %0d edge lines", name, swath, swath_count));
    end

    u_strip0.load({folder, "/strip0.hex"});
    u_strip1.load({folder, "/strip1.hex"});
    u_strip2.load({folder, "/strip2.hex"});
    u_strip3.load({folder, "/strip3.hex"});
    case_overflows = 1'b0;
    for (int k = 0; k < 4; k++)
      case_overflows |= overflow_lines[k] != 0;
    for (int k = 0; k < 4; k++)
      overflow_since_reset[k] = (overflow_since_reset[k] + overflow_lines[k] > 65535) ?
                                65535 : overflow_since_reset[k] + overflow_lines[k];
    $display("case %s: %0d words, %0d swaths, bands per strip %0d", name, word_count, swath_count,
             u_strip0.band_total);
  endtask

  function automatic bit strips_done();
    return u_strip0.done() && u_strip1.done() && u_strip2.done() && u_strip3.done();
  endfunction

  task automatic set_ready(input int percent);
    u_strip0.ready_percent = percent;
    u_strip1.ready_percent = percent;
    u_strip2.ready_percent = percent;
    u_strip3.ready_percent = percent;
  endtask

  function automatic int min_bands_done();
    int least;
    least = u_strip0.band_now;
    if (u_strip1.band_now < least) least = u_strip1.band_now;
    if (u_strip2.band_now < least) least = u_strip2.band_now;
    if (u_strip3.band_now < least) least = u_strip3.band_now;
    return least;
  endfunction

  // ==================================================================
  // Input word driver
  // ==================================================================
  // Bits [251:136] of every word and the reserved bits of a reference are
  // ignored, so all runs but the workload fill them with noise
  bit scramble_ignored = 1'b0;

  function automatic logic [255:0] scrambled(input logic [255:0] word);
    logic [255:0] noisy;
    noisy = word;
    for (int i = 136; i < 252; i += 29)
      noisy[i +: 29] = 29'($urandom);
    if (word[255:252] == OP_ARRAY_REF)
      noisy[135:124] = 12'($urandom);
    return noisy;
  endfunction

  // Words are offered mid-cycle. in_ready comes from a register, so the
  // value seen here holds at the next rising edge, where the word moves.
  task automatic drive_words(input int first, input int stop, input int gap_percent);
    int  index;
    bit  moves;
    index = first;
    @(negedge clk_core);
    while (index < stop && !abort_traffic) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
      end
      else begin
        in_valid = 1'b1;
        in_data = words[index];
        if (scramble_ignored)
          in_data = scrambled(in_data);
      end
      moves = in_valid && in_ready;
      @(negedge clk_core);
      if (moves) begin
        index++;
        words_taken++;
      end
    end
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // ==================================================================
  // Words built by the bench
  // ==================================================================
  function automatic logic [127:0] trapezoid(input logic [7:0] tag, input logic [19:0] y_bottom,
                                             input logic [19:0] y_top, input logic [19:0] x_bottom_left,
                                             input logic [19:0] x_bottom_right, input logic [19:0] x_top_left,
                                             input logic [19:0] x_top_right);
    return {tag, y_bottom, y_top, x_bottom_left, x_bottom_right, x_top_left, x_top_right};
  endfunction

  function automatic logic [255:0] definition_word(input logic [7:0] address, input logic [127:0] record);
    return {OP_DEF_LOAD, 116'h0, address, record};
  endfunction

  function automatic logic [255:0] reference_word(input logic [7:0] cell_start, input logic [8:0] cell_count,
                                                  input logic [2:0] orientation, input logic [19:0] origin_x,
                                                  input logic [19:0] origin_y, input logic [11:0] columns,
                                                  input logic [11:0] rows, input logic [19:0] column_pitch,
                                                  input logic [19:0] row_pitch);
    return {OP_ARRAY_REF, 116'h0, 12'h0, row_pitch, column_pitch, rows, columns, origin_y, origin_x,
            orientation, cell_count, cell_start};
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // ==================================================================
  // AHB-Lite master
  // ==================================================================
  // One transfer at a time, driven mid-cycle on the fabric clock
  bit     ahb_check_waits    = 1'b1;
  longint ahb_accept_edge    = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits);
    bit accepted;
    bit error_first;

    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      accepted = ahb_hready;
      @(negedge clk_fabric);
      if (accepted)
        break;
    end
    ahb_accept_edge = fabric_edges;

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    error_first = 1'b0;
    forever begin
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      error_first = ahb_hresp;
      waits++;
      if (waits > 100000) begin
        fail("AHB data phase never ends");
        error = 1'b1;
        break;
      end
      @(negedge clk_fabric);
    end
    if (error && !error_first)
      fail($sformatf("ERROR response at %03h without its first cycle", address));
    if ($test$plusargs("trace_ahb"))
      $display("ahb %s %03h %08h size %0d error %0d waits %0d at %0.3f ns", write ? "write" : "read ",
               address, write ? wdata : rdata, size, error, waits, $realtime);
    @(negedge clk_fabric);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits);
    if (error)
      fail($sformatf("write of %08h to %03h got ERROR", data, address));
    if (ahb_check_waits && waits != 0)
      fail($sformatf("write to %03h took %0d wait states", address, waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, waits);
    if (error)
      fail($sformatf("read of %03h got ERROR", address));
    if (ahb_check_waits && waits != 0)
      fail($sformatf("read of %03h took %0d wait states", address, waits));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // A write that must be refused with the two-cycle ERROR response
  task automatic ahb_write_refused(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1'b1, address, data, size, unused, error, waits);
    if (!error)
      fail($sformatf("write to %03h with size %0d was not refused", address, size));
    else if (waits != 1)
      fail($sformatf("ERROR response at %03h took %0d cycles, not 2", address, waits + 1));
  endtask

  // Back-to-back transfers, each address phase in the data phase of the one
  // before, as a pipelined master issues them
  bit          burst_write   [16];
  logic [11:0] burst_address [16];
  logic [31:0] burst_wdata   [16];
  logic [31:0] burst_rdata   [16];
  bit          burst_error   [16];
  logic [1:0]  burst_trans   [16] = '{default: 2'b10};

  task automatic ahb_burst(input int count);
    int issued;
    int pending;
    bit ready_now;
    issued = 0;
    pending = -1;
    @(negedge clk_fabric);
    forever begin
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = burst_trans[issued];
        ahb_haddr = burst_address[issued];
        ahb_hwrite = burst_write[issued];
        ahb_hsize = 3'd2;
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (pending >= 0)
        ahb_hwdata = burst_write[pending] ? burst_wdata[pending] : 32'h0;
      ready_now = ahb_hready;
      if (ready_now && pending >= 0) begin
        burst_rdata[pending] = ahb_hrdata;
        burst_error[pending] = ahb_hresp;
      end
      @(negedge clk_fabric);
      if (ready_now) begin
        if (pending >= 0 && issued >= count)
          break;
        pending = issued;
        issued++;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic write_edges(input logic [59:0] line);
    ahb_write(REG_EDGE1, {12'h0, line[19:0]});
    ahb_write(REG_EDGE2, {12'h0, line[39:20]});
    ahb_write(REG_EDGE3, {12'h0, line[59:40]});
  endtask

  task automatic set_cfg_valid();
    ahb_write(REG_CTRL, 32'h1);
  endtask

  // Edges and CFG_VALID ahead of every swath start, from swath first on
  task automatic configure_swaths(input int first, input int stop);
    logic [31:0] value;
    for (int s = first; s < stop && !abort_traffic; s++) begin
      forever begin
        ahb_read(REG_CTRL, value);
        if (!value[0] || abort_traffic)
          break;
        wait_fabric(16);
      end
      if (abort_traffic)
        break;
      write_edges(edge_lines[s+1]);
      set_cfg_valid();
    end
  endtask

  task automatic wait_cfg_taken();
    logic [31:0] value;
    forever begin
      ahb_read(REG_CTRL, value);
      if (!value[0])
        break;
      wait_fabric(2);
    end
  endtask

  // Overflow counts, drop flags and interrupt against the cases since reset
  task automatic check_status();
    logic [31:0] value;
    $display("records checked per strip: %0d %0d %0d %0d, bands %0d %0d %0d %0d at %0.1f ns",
             u_strip0.records, u_strip1.records, u_strip2.records, u_strip3.records,
             u_strip0.band_now, u_strip1.band_now, u_strip2.band_now, u_strip3.band_now, $realtime);
    wait_core(120);
    wait_fabric(16);
    for (int k = 0; k < 4; k++)
      ahb_expect(REG_OVERFLOW0 + 12'(4 * k), 32'h0000_FFFF, overflow_since_reset[k]);
    ahb_read(REG_STATUS, value);
    for (int k = 0; k < 4; k++)
      if (value[k] != (overflow_since_reset[k] != 0))
        fail($sformatf("STATUS[%0d] is %0d with %0d pieces dropped", k, value[k], overflow_since_reset[k]));
    if (value[8])
      fail("STATUS[8] set with the core out of reset");
    irq_expected |= case_overflows;
    case_overflows = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 32'h1, {31'h0, irq_expected});
  endtask

  // ==================================================================
  // Stream replay
  // ==================================================================
  task automatic wait_strips();
    while (!strips_done() && !abort_traffic)
      @(negedge clk_core);
  endtask

  task automatic replay(input string name, input int gap_percent, input int ready_percent);
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    load_case(name);
    set_ready(ready_percent);
    traffic = 1'b1;
    fork
      configure_swaths(0, swath_count);
      drive_words(1, word_count + 1, gap_percent);
      wait_strips();
    join
    wait_core(200);
    traffic = 1'b0;
    set_ready(100);
    check_status();
  endtask

  // ==================================================================
  // TAP master
  // ==================================================================
  // TMS and TDI change with TCK low and TDO is taken just before the rise
  task automatic tap_step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    out = tdo;
    tck = 1'b1;
    #(TCK_HALF - 1.0);
    if (tdo !== out && trst_n)
      fail("TDO changed on a rising edge of TCK");
    #1.0;
    tck = 1'b0;
  endtask

  task automatic tap_steps(input bit mode, input int count);
    bit unused;
    repeat (count) tap_step(mode, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. The new instruction and
  // its modes take effect on the falling edge of TCK that ends Update-IR.
  event ir_updated;

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_steps(1'b1, 1);
    -> ir_updated;
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_dr(input int bits, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // The same with a stop in Pause-DR after the first split bits
  task automatic tap_dr_paused(input int bits, input int split, input logic [127:0] data_in,
                               output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < split; i++) begin
      tap_step(i == split - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_steps(1'b0, 3);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    for (int i = split; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // The controller's less used arcs: Select-IR to Test-Logic-Reset, an
  // instruction shifted in two halves around Pause-IR, Update-IR straight to
  // Select-DR, Capture-DR to Exit1-DR, and Exit2-DR to Update-DR
  task automatic tap_tour(input logic [3:0] code);
    logic [3:0] captured;
    bit out;
    tap_steps(1'b1, 3);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 2; i++) begin
      tap_step(i == 1, code[i], out);
      captured[i] = out;
    end
    tap_steps(1'b0, 2);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    for (int i = 2; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b around Pause-IR", captured));
  endtask

  // Capture-DR to Exit1-DR and on to Update-DR with no shift, which
  // leaves the selected register as it was
  task automatic tap_skip_dr();
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
  endtask

  // Capture-IR to Exit1-IR and on to Update-IR with no shift, which
  // loads the captured 0001, so IDCODE
  task automatic tap_skip_ir();
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b, not 0001", captured));
  endtask

  task automatic tap_expect_idcode(input string where);
    logic [127:0] out;
    tap_dr(32, 128'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h", where, out[31:0]));
  endtask

  // A one-bit register: a 0 captured, then TDI one shift late
  task automatic tap_expect_bypass(input string where);
    logic [127:0] pattern;
    logic [127:0] out;
    pattern = 128'h0000_0000_0000_0000_0000_0000_B5C3_9A6D;
    tap_dr(33, pattern, out);
    if (out[0] != 1'b0 || out[32:1] != pattern[31:0])
      fail($sformatf("%s: bypass shifted %09h for %08h", where, out[32:0], pattern[31:0]));
  endtask

  // ==================================================================
  // Resets
  // ==================================================================
  // Pins change a quarter period after a rising edge, between the edges
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period / 4.0);
    $display("core reset asserted at %0.3f ns with in_ready %b and strip valids %b", $realtime, in_ready, out_valid);
    rst_core_n = 1'b0;
    core_resetting = 1'b1;
    for (int k = 0; k < 4; k++)
      overflow_since_reset[k] = 0;
    #0.02;
    if (in_ready)
      fail("in_ready still high after rst_core_n fell");
    if (out_valid != 4'b0)
      fail($sformatf("strip valids %04b still high after rst_core_n fell", out_valid));
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  task automatic wait_in_ready();
    int cycles;
    cycles = 0;
    while (core_resetting) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("in_ready never rose after the core reset (in_ready %b, strip valids %b)", in_ready, out_valid));
        finish_bench();
      end
    end
  endtask

  task automatic fabric_reset_assert();
    @(posedge clk_fabric);
    #(FABRIC_HALF / 2.0);
    rst_fabric_n = 1'b0;
    fabric_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    irq_expected = 1'b0;
    #0.02;
    if (ahb_hreadyout)
      fail("ahb_hreadyout still high after rst_fabric_n fell");
    if (irq)
      fail("irq high after rst_fabric_n fell");
  endtask

  // Returns the rising edge at which the slave is released
  task automatic fabric_reset_release(output longint release_edge);
    @(posedge clk_fabric);
    #(FABRIC_HALF / 2.0);
    rst_fabric_n = 1'b1;
    release_edge = fabric_edges + 2;
    fabric_release_edge = release_edge;
  endtask

  // TCK stands still while trst_n pulses
  task automatic tap_reset_pin();
    tck = 1'b0;
    #3.1;
    trst_n = 1'b0;
    #27.0;
    trst_n = 1'b1;
    #3.0;
  endtask

  task automatic power_on();
    longint release_edge;
    in_valid = 1'b0;
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    core_resetting = 1'b1;
    #27.0;
    trst_n = 1'b1;
    #20.0;
    fabric_reset_release(release_edge);
    wait_fabric(12);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0100);
    core_reset_release();
    wait_in_ready();
    wait_fabric(4);
  endtask

  // ==================================================================
  // Tests
  // ==================================================================
  task automatic test_workload();
    real worst;
    real figure;
    int  steady;
    replay("workload", 0, 100);
    worst = 0.0;
    figure = u_strip0.steady_cycles_per_record(steady);
    $display("strip 0: %0.3f cycles per trapezoid over %0d steady records", figure, steady);
    if (figure > worst) worst = figure;
    figure = u_strip1.steady_cycles_per_record(steady);
    $display("strip 1: %0.3f cycles per trapezoid over %0d steady records", figure, steady);
    if (figure > worst) worst = figure;
    figure = u_strip2.steady_cycles_per_record(steady);
    $display("strip 2: %0.3f cycles per trapezoid over %0d steady records", figure, steady);
    if (figure > worst) worst = figure;
    figure = u_strip3.steady_cycles_per_record(steady);
    $display("strip 3: %0.3f cycles per trapezoid over %0d steady records", figure, steady);
    if (figure > worst) worst = figure;
    // Band by band, for the record
    for (int b = 1; b < u_strip0.band_now; b++)
      $display("band %0d: %0d %0d %0d %0d records, %0d %0d %0d %0d cycles", b,
               u_strip0.band_received[b], u_strip1.band_received[b], u_strip2.band_received[b],
               u_strip3.band_received[b],
               u_strip0.band_end_cycle[b] - u_strip0.band_end_cycle[b-1],
               u_strip1.band_end_cycle[b] - u_strip1.band_end_cycle[b-1],
               u_strip2.band_end_cycle[b] - u_strip2.band_end_cycle[b-1],
               u_strip3.band_end_cycle[b] - u_strip3.band_end_cycle[b-1]);

    // Bands drain in step across the strips, so a strip can only go as fast
    // as the largest band of its step allows
    begin
      int largest;
      int sum_largest;
      int sum_own [4];
      sum_largest = 0;
      sum_own = '{0, 0, 0, 0};
      for (int b = 1; b < u_strip0.band_now - 1; b++) begin
        largest = u_strip0.band_received[b];
        if (u_strip1.band_received[b] > largest) largest = u_strip1.band_received[b];
        if (u_strip2.band_received[b] > largest) largest = u_strip2.band_received[b];
        if (u_strip3.band_received[b] > largest) largest = u_strip3.band_received[b];
        sum_largest += largest;
        sum_own[0] += u_strip0.band_received[b];
        sum_own[1] += u_strip1.band_received[b];
        sum_own[2] += u_strip2.band_received[b];
        sum_own[3] += u_strip3.band_received[b];
      end
      for (int k = 0; k < 4; k++)
        if (sum_own[k] != 0)
          $display("strip %0d: %0.3f cycles per trapezoid with every band step at two cycles per record of its largest band",
                   k, 2.0 * real'(sum_largest) / real'(sum_own[k]));
    end
    $display("FIGURE cycles_per_trapezoid %0.3f", worst);
    if (worst == 0.0)
      fail("the workload has no steady state to measure");
    if (worst > 2.0)
      fail($sformatf("%0.3f cycles per trapezoid, above 2.0", worst));
  endtask

  // One reference to cache word 7, with its definition load ahead of it or
  // without. Before the first swath start after a core reset all three
  // edges are 0, so strips 0 to 2 have no width and a placed rectangle goes
  // to strip 3. A word of zeros has no height and gives no piece.
  task automatic probe_definition(input bit with_load);
    words[1] = {OP_DEF_LOAD, 116'h0, 8'd7, 8'h5A, 20'h00010, 20'h00020, 20'h00000, 20'h00040,
                20'h00000, 20'h00040};
    words[2] = {OP_ARRAY_REF, 116'h0, 12'h0, 20'h0, 20'h0, 12'd1, 12'd1, 20'h02000, 20'h01000,
                ORIENT_R0, 9'd1, 8'd7};
    words[3] = {OP_BAND_END, 252'h0};
    u_strip0.load_empty(1);
    u_strip1.load_empty(1);
    u_strip2.load_empty(1);
    if (with_load)
      u_strip3.load_single({8'h5A, 20'h02010, 20'h02020, 20'h01000, 20'h01040, 20'h01000, 20'h01040});
    else
      u_strip3.load_empty(1);
    traffic = 1'b1;
    drive_words(with_load ? 1 : 2, 4, 0);
    wait_strips();
    traffic = 1'b0;
  endtask

  task automatic test_overflow();
    longint release_edge;
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    if (irq)
      fail("irq high before any overflow");
    replay("overflow", 0, 100);
    if (!irq_expected)
      fail("the overflow case drops no piece");
    wait_fabric(2);
    if (irq !== irq_expected)
      fail($sformatf("irq is %0d with IRQ_STATUS expected %0d", irq, irq_expected));

    // Masked, then cleared
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    wait_fabric(2);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    ahb_write(REG_IRQ_STATUS, 32'h1);
    irq_expected = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    wait_fabric(2);
    if (irq)
      fail("irq high after IRQ_STATUS was cleared");
    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'h1);

    // The counts grow again and the interrupt comes back
    replay("overflow", 5, 80);
    wait_fabric(2);
    if (!irq)
      fail("irq low after the counts grew again");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    irq_expected = 1'b0;
    wait_fabric(2);
    if (irq)
      fail("irq high after IRQ_STATUS was cleared");

    // A fabric reset takes the counts as its baseline and raises no interrupt
    fabric_reset_assert();
    wait_fabric(6);
    fabric_reset_release(release_edge);
    wait_fabric(3);
    wait_core(120);
    wait_fabric(16);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    wait_fabric(2);
    if (irq)
      fail("irq raised by the first snapshot after a fabric reset");
    ahb_write(REG_IRQ_STATUS, 32'h1);

    // Counts stay until a core reset, then read zero
    check_status();
    core_reset_assert();
    wait_core(20);
    core_reset_release();
    wait_core(20);
    ahb_expect(REG_STATUS, 32'h100, 32'h100);
    wait_in_ready();
    wait_core(120);
    wait_fabric(16);
    for (int k = 0; k < 4; k++)
      ahb_expect(REG_OVERFLOW0 + 12'(4 * k), 32'h0000_FFFF, 32'h0);
    ahb_expect(REG_STATUS, 32'h10F, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    if (irq)
      fail("irq raised by the counts returning to zero");

    probe_definition(1'b1);
  endtask

  // Random back-pressure, then one strip held for a long time. The others
  // may go on for at most two bands, the input then stops, and nothing is
  // lost when the strip is released.
  task automatic test_backpressure();
    replay("random", 25, 40);

    // No-operation words behind the case fill the input buffer
    load_case("random");
    for (int i = word_count + 1; i <= word_count + 600; i++)
      words[i] = {OP_NOP, 252'h0};
    set_ready(100);
    u_strip2.ready_percent = 0;
    traffic = 1'b1;
    fork
      configure_swaths(0, swath_count);
      drive_words(1, word_count + 601, 0);
      begin
        int blocked;
        blocked = 0;
        repeat (8000) begin
          @(negedge clk_core);
          blocked = (in_valid && !in_ready) ? blocked + 1 : 0;
        end
        if (u_strip2.records != 0)
          fail("strip 2 sent a record while held");
        if (u_strip0.band_now == 0 || u_strip1.band_now == 0 || u_strip3.band_now == 0)
          fail($sformatf("strips 0, 1 and 3 stopped at once with strip 2 held (bands done %0d %0d %0d)",
                         u_strip0.band_now, u_strip1.band_now, u_strip3.band_now));
        if (u_strip0.band_now > 2 || u_strip1.band_now > 2 || u_strip3.band_now > 2)
          fail($sformatf("strips 0, 1 and 3 ran more than two bands ahead of held strip 2 (bands done %0d %0d %0d)",
                         u_strip0.band_now, u_strip1.band_now, u_strip3.band_now));
        if (blocked < 1000)
          fail("in_ready did not stay low with strip 2 held");
        $display("strip 2 held: bands done %0d %0d %0d, in_ready low for %0d cycles",
                 u_strip0.band_now, u_strip1.band_now, u_strip3.band_now, blocked);
        u_strip2.ready_percent = 100;
      end
      wait_strips();
    join
    wait_core(200);
    traffic = 1'b0;
    check_status();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    longint      start;

    // Reset values
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    ahb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0);
    ahb_expect(REG_EDGE2, 32'h000F_FFFF, 32'h0);
    ahb_expect(REG_EDGE3, 32'h000F_FFFF, 32'h0);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
    for (int k = 0; k < 4; k++)
      ahb_expect(REG_OVERFLOW0 + 12'(4 * k), 32'hFFFF_FFFF, 32'h0);
    ahb_expect(12'h030, 32'hFFFF_FFFF, 32'h0);
    ahb_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0);

    // Read-write and read-only fields
    ahb_write(12'h030, 32'hFFFF_FFFF);
    ahb_expect(12'h030, 32'hFFFF_FFFF, 32'h0);
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    ahb_write(REG_OVERFLOW0, 32'hFFFF);
    ahb_expect(REG_OVERFLOW0, 32'h0000_FFFF, 32'h0);
    ahb_write(REG_EDGE1, 32'h0000_5A5A);
    ahb_write(REG_EDGE2, 32'h0005_A5A5);
    ahb_write(REG_EDGE3, 32'h000F_FFFF);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_5A5A);
    ahb_expect(REG_EDGE2, 32'h000F_FFFF, 32'h0005_A5A5);
    ahb_expect(REG_EDGE3, 32'h000F_FFFF, 32'h000F_FFFF);
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h1, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'h1);
    wait_fabric(2);
    if (irq)
      fail("irq high with IRQ_STATUS clear");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'h0);

    // Pipelined transfers, reads straight after writes to the same register
    burst_write   = '{1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0};
    burst_address = '{REG_EDGE1, REG_EDGE1, REG_EDGE2, REG_EDGE3, REG_EDGE2, REG_EDGE3, REG_ID,
                      REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_EDGE1,
                      12'h0, 12'h0, 12'h0, 12'h0};
    burst_wdata   = '{32'h0001_0100, 0, 32'h0002_0200, 32'h0003_0300, 0, 0, 0, 32'h1, 0, 32'h0, 0, 0,
                      0, 0, 0, 0};
    ahb_burst(12);
    begin
      logic [31:0] wanted [12];
      wanted = '{0, 32'h0001_0100, 0, 0, 32'h0002_0200, 32'h0003_0300, ID_VALUE, 0, 32'h1, 0, 32'h0,
                 32'h0001_0100};
      for (int i = 0; i < 12; i++) begin
        if (burst_error[i])
          fail($sformatf("pipelined transfer %0d to %03h got ERROR", i, burst_address[i]));
        else if (!burst_write[i] && burst_rdata[i] != wanted[i])
          fail($sformatf("pipelined read %0d of %03h gave %08h, expected %08h", i, burst_address[i],
                         burst_rdata[i], wanted[i]));
      end
    end
    // An incrementing burst, SEQ after the first beat
    ahb_hburst = 3'd1;
    burst_write   = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    burst_trans   = '{0: 2'b10, 1: 2'b11, 2: 2'b11, 3: 2'b10, 4: 2'b11, 5: 2'b11, default: 2'b10};
    burst_address = '{0: REG_EDGE1, 1: REG_EDGE2, 2: REG_EDGE3, 3: REG_EDGE1, 4: REG_EDGE2, 5: REG_EDGE3,
                      default: 12'h0};
    burst_wdata   = '{0: 32'h0000_5A5A, 1: 32'h0005_A5A5, 2: 32'h000F_FFFF, default: 32'h0};
    ahb_burst(6);
    ahb_hburst = 3'd0;
    burst_trans = '{default: 2'b10};
    if (burst_error[0] || burst_error[1] || burst_error[2] || burst_error[3] || burst_error[4] ||
        burst_error[5])
      fail("burst beat got ERROR");
    if (burst_rdata[3][19:0] != 20'h05A5A || burst_rdata[4][19:0] != 20'h5A5A5 ||
        burst_rdata[5][19:0] != 20'hFFFFF)
      fail($sformatf("burst read back %08h %08h %08h", burst_rdata[3], burst_rdata[4], burst_rdata[5]));

    // A selected IDLE cycle is no transfer
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_EDGE1;
    ahb_hwrite = 1'b1;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_hwdata = 32'h0000_0DEA;
    if (!ahb_hreadyout || ahb_hresp)
      fail("IDLE transfer answered with a wait or ERROR");
    @(negedge clk_fabric);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_5A5A);

    // Other sizes and misaligned addresses are refused and change nothing
    ahb_write_refused(REG_EDGE1, 32'h0000_0011, 3'd0);
    ahb_write_refused(REG_EDGE2, 32'h0000_2222, 3'd1);
    ahb_write_refused(REG_CTRL, 32'h0000_0001, 3'd0);
    ahb_write_refused(REG_IRQ_ENABLE, 32'h0000_0001, 3'd3);
    begin
      bit error;
      int waits;
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd1, value, error, waits);
      if (!error)
        fail("halfword read was not refused");
    end
    ahb_write_refused(REG_EDGE1 + 12'h2, 32'h0000_0033, 3'd2);
    ahb_write_refused(REG_CTRL + 12'h1, 32'h0000_0001, 3'd2);
    begin
      bit error;
      int waits;
      ahb_transfer(1'b0, REG_ID + 12'h2, 32'h0, 3'd2, value, error, waits);
      if (!error)
        fail("misaligned read was not refused");
    end
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_5A5A);
    ahb_expect(REG_EDGE2, 32'h000F_FFFF, 32'h0005_A5A5);
    ahb_expect(REG_CTRL, 32'h1, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'h0);

    // Bursts are single transfers
    ahb_hburst = 3'd1;
    ahb_write(REG_EDGE3, 32'h000C_0000);
    ahb_expect(REG_EDGE3, 32'h000F_FFFF, 32'h000C_0000);
    ahb_hburst = 3'd0;

    // Edges are locked while CFG_VALID is set, also for an edge write whose
    // address phase meets the data phase of the CTRL write
    burst_write   = '{0: 1'b1, 1: 1'b1, 2: 1'b0, 3: 1'b0, default: 1'b0};
    burst_address = '{0: REG_CTRL, 1: REG_EDGE2, 2: REG_EDGE2, 3: REG_CTRL, default: 12'h0};
    burst_wdata   = '{0: 32'h1, 1: 32'h0000_0077, default: 32'h0};
    ahb_burst(4);
    if (burst_error[0])
      fail("CTRL write in a burst got ERROR");
    if (!burst_error[1])
      fail("edge write pipelined behind the CFG_VALID write was not refused");
    if (burst_rdata[2][19:0] != 20'h5A5A5 || !burst_rdata[3][0])
      fail($sformatf("after the locked edge write EDGE2 reads %08h and CTRL %08h", burst_rdata[2],
                     burst_rdata[3]));
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1);
    ahb_write_refused(REG_EDGE1, 32'h0000_0001, 3'd2);
    ahb_write_refused(REG_EDGE2, 32'h0000_0002, 3'd2);
    ahb_write_refused(REG_EDGE3, 32'h0000_0003, 3'd2);
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h1, 32'h1);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_5A5A);
    ahb_expect(REG_EDGE2, 32'h000F_FFFF, 32'h0005_A5A5);
    ahb_expect(REG_EDGE3, 32'h000F_FFFF, 32'h000C_0000);

    // A swath start takes CFG_VALID and two band ends give two empty bands
    // on every strip. A second swath start then waits for the next
    // CFG_VALID, and the words behind it wait too.
    words[1] = {OP_NOP, 252'h0};
    words[2] = {OP_SWATH_START, 252'h0};
    words[3] = {OP_BAND_END, 252'h0};
    words[4] = {4'hB, 252'h0};
    words[5] = {OP_BAND_END, 252'h0};
    words[6] = {OP_SWATH_START, 252'h0};
    words[7] = {OP_BAND_END, 252'h0};
    for (int i = 8; i < 1208; i++)
      words[i] = {OP_NOP, 252'h0};
    words[1208] = {OP_BAND_END, 252'h0};
    u_strip0.load_empty(4);
    u_strip1.load_empty(4);
    u_strip2.load_empty(4);
    u_strip3.load_empty(4);
    traffic = 1'b1;
    drive_words(1, 3, 0);
    start = fabric_edges;
    wait_cfg_taken();
    if (fabric_edges - start > 200)
      fail($sformatf("CFG_VALID cleared %0d fabric cycles after the swath start", fabric_edges - start));
    ahb_write(REG_EDGE1, 32'h0000_1000);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_1000);
    drive_words(3, 6, 0);
    while (min_bands_done() < 2)
      @(negedge clk_core);

    fork
      drive_words(6, 1209, 0);
      begin
        int held;
        held = 0;
        while (held < 200 && words_taken < 1200) begin
          @(negedge clk_core);
          held = (in_valid && !in_ready) ? held + 1 : 0;
        end
        if (held < 200)
          fail("all words behind a waiting swath start were taken");
        if (min_bands_done() != 2 || u_strip0.band_now != 2)
          fail("the band behind a waiting swath start left");
        ahb_expect(REG_CTRL, 32'h1, 32'h0);
        set_cfg_valid();
        start = fabric_edges;
        wait_cfg_taken();
        if (fabric_edges - start > 40)
          fail($sformatf("CFG_VALID taken by a waiting swath start only after %0d fabric cycles",
                         fabric_edges - start));
      end
    join
    wait_strips();
    traffic = 1'b0;
    check_status();
  endtask

  // ==================================================================
  // Planted macro faults
  // ==================================================================
  // +macro_fault=all makes every macro model fail, and +macro_fault=one the
  // model of BIST_STATUS bit 1 + (seed mod 70) alone. A faulty model stores
  // one bit as 0 in a word written as all ones, which only the BIST's ones
  // background does, so the rest of a run is unchanged. Every BIST run must
  // then fail exactly the planted macros, and a run other than tap_bist ends
  // with two BIST runs for this.
  logic [70:1] planted = '0;

  function automatic void plant_faults(input int unsigned seed);
    string mode;
    planted = '0;
    if (!$value$plusargs("macro_fault=%s", mode))
      return;
    if (mode == "all")
      planted = '1;
    else if (mode == "one")
      planted[1 + seed % 70] = 1'b1;
    else
      fail($sformatf("unknown +macro_fault=%s", mode));
    $display("macro faults planted for BIST_STATUS %018h", {planted, 1'b0});
  endfunction

  // STATUS[9] follows BIST mode through the fabric's synchronizer from
  // ECO level 2 on, and reads 0 at level 1
  task automatic expect_bist_mode_bit(input bit high, input string where);
    logic [31:0] value;
    bit          wanted;
    wanted = high && ECO_LEVEL >= 2;
    ahb_read(REG_STATUS, value);
    if (value[9] != wanted)
      fail($sformatf("%s: STATUS reads %08h, BIST_MODE should be %0d", where, value, wanted));
  endtask

  // March C- takes ten operations on each of 256 words at one command a
  // cycle, so a run cannot be done 2,300 cycles after its start, and it must
  // be done 3,000 cycles after it
  task automatic expect_bist(input longint start, input string which);
    logic [127:0] out;
    tap_load(IR_BIST_STATUS);
    tap_dr(71, 128'h0, out);
    if (out[0])
      fail($sformatf("%s: BIST done %0d core cycles after its start", which, core_edges - start));
    if (out[70:1] != 70'h0)
      fail($sformatf("%s: BIST_STATUS %018h before the ones background was read", which, out[70:0]));
    while (core_edges - start < 2300)
      @(negedge clk_core);
    tap_dr(1, 128'h0, out);
    if (out[0])
      fail($sformatf("%s: BIST done %0d core cycles after its start, before 2,560 commands", which,
                     core_edges - start));
    while (core_edges - start < 3000)
      @(negedge clk_core);
    tap_dr(71, 128'h0, out);
    if (!out[0])
      fail($sformatf("%s: BIST not done within 3000 core cycles", which));
    for (int bit_index = 1; bit_index <= 70; bit_index++)
      if (out[bit_index] != planted[bit_index])
        fail($sformatf("%s: BIST_STATUS bit %0d is %0d, expected %0d", which, bit_index, out[bit_index],
                       planted[bit_index]));
    $display("%s: BIST_STATUS %018h", which, out[70:0]);
    tap_dr(71, 128'h0, out);
    if (!out[0] || out[70:1] != planted)
      fail($sformatf("%s: BIST_STATUS read again gives %018h", which, out[70:0]));
  endtask

  // The ones background is first read in the third March element, from
  // command 769 at address 0, so every planted macro has failed 900 cycles
  // into a run. The capture comes well before command 1025, where a collar
  // that took the commands of addresses 128 and up would first compare.
  task automatic expect_bist_midway(input longint start, input string which);
    logic [127:0] out;
    tap_load(IR_BIST_STATUS);
    while (core_edges - start < 820)
      @(negedge clk_core);
    tap_dr(71, 128'h0, out);
    if (out[0] || out[70:1] != planted)
      fail($sformatf("%s: BIST_STATUS %018h some 900 cycles into the run", which, out[70:0]));
    while (core_edges - start < 3000)
      @(negedge clk_core);
    tap_dr(71, 128'h0, out);
    if (!out[0] || out[70:1] != planted)
      fail($sformatf("%s: BIST_STATUS %018h at the end of the run", which, out[70:0]));
    $display("%s: BIST_STATUS %018h", which, out[70:0]);
  endtask

  // Two BIST runs at the end of a run with planted faults, with STATUS[9]
  // read within six fabric cycles of BIST mode's rise and fall
  task automatic test_planted_bist();
    longint start;

    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    fork
      tap_load(IR_BIST_RUN);
      begin
        @(ir_updated);
        wait_fabric(4);
        expect_bist_mode_bit(1'b1, "BIST_RUN loaded");
      end
    join
    start = core_edges;
    wait_core(8);
    bist_quiet = 1'b1;
    in_valid = 1'b1;
    in_data = {OP_NOP, 252'h0};
    expect_bist(start, "planted faults");
    expect_bist_mode_bit(1'b1, "BIST_STATUS loaded");
    tap_load(IR_BIST_RUN);
    start = core_edges;
    expect_bist_midway(start, "planted faults, second run");

    in_valid = 1'b0;
    bist_quiet = 1'b0;
    fork
      tap_load(IR_IDCODE);
      begin
        @(ir_updated);
        wait_fabric(4);
        expect_bist_mode_bit(1'b0, "BIST mode left");
      end
    join
  endtask

  // Scan shift with new scan_in bits a quarter period after every rising
  // edge, inside their input window. With +scan_late they change again at
  // seven eighths of the period, which the RTL's lockup latches pass
  // straight to scan_out, inside the strobe window.
  task automatic scan_shift_check();
    bit late;
    late = $test$plusargs("scan_late");
    @(negedge clk_core);
    shift_clocks = 1'b1;
    @(posedge clk_core);
    #(core_period / 4.0);
    scan_en = 1'b1;
    scan_changes = 0;
    scan_late_changes = 0;
    scan_unclocked_changes = 0;
    scan_watch = 1'b1;
    repeat (64) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      scan_in = {28'($urandom), 32'($urandom)};
      if (late) begin
        #(core_period * 5.0 / 8.0);
        scan_in = {28'($urandom), 32'($urandom)};
      end
    end
    @(posedge clk_core);
    #(core_period / 4.0);
    scan_watch = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Back to the fabric's own clock while it is low
    @(negedge clk_fabric);
    shift_clocks = 1'b0;
    $display("scan shift: scan_out changed %0d times, %0d of them in the strobe window, %0d away from a clock edge",
             scan_changes, scan_late_changes, scan_unclocked_changes);
  endtask

  task automatic test_tap_bist();
    logic [127:0] out;
    longint       start;

    // Instructions
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_expect_idcode("after reset");
    tap_dr_paused(32, 13, 128'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE read with a pause gives %08h", out[31:0]));
    tap_load(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    tap_load(4'b0101);
    tap_expect_bypass("unlisted code");
    tap_load(IR_IDCODE);
    tap_tour(IR_BYPASS);
    tap_expect_bypass("BYPASS loaded around Pause-IR");
    tap_load(IR_IDCODE);
    tap_expect_idcode("IDCODE");
    tap_load(IR_SCAN_MODE);
    tap_expect_bypass("SCAN_MODE");
    tap_load(IR_IDCODE);
    tap_expect_idcode("after SCAN_MODE");
    tap_skip_dr();
    tap_load(IR_BYPASS);
    tap_expect_bypass("BYPASS after Capture-DR, Exit1-DR and Update-DR");
    tap_load(IR_IDCODE);
    tap_skip_dr();
    tap_expect_idcode("IDCODE after Capture-DR, Exit1-DR and Update-DR");
    tap_load(IR_BYPASS);
    tap_skip_ir();
    tap_expect_idcode("after Capture-IR, Exit1-IR and Update-IR");

    // A definition for the runs below to overwrite
    probe_definition(1'b1);

    // One BIST run, with the functional ports idle
    expect_bist_mode_bit(1'b0, "before BIST");
    tap_load(IR_BIST_RUN);
    start = core_edges;
    wait_core(8);
    bist_quiet = 1'b1;
    in_valid = 1'b1;
    in_data = {OP_NOP, 252'h0};
    expect_bist_mode_bit(1'b1, "first run");
    expect_bist(start, "first run");

    // A second run loaded while BIST mode is still high starts clean
    tap_load(IR_BIST_RUN);
    start = core_edges;
    expect_bist(start, "second run");

    // Leaving BIST mode clears done, and BIST_STATUS alone starts no run
    in_valid = 1'b0;
    bist_quiet = 1'b0;
    tap_load(IR_IDCODE);
    expect_bist_mode_bit(1'b0, "BIST mode left");
    wait_core(40);

    // A complete run leaves every macro word at zero, so after the core
    // reset that BIST calls for, the definition loaded before it is gone
    core_reset_assert();
    wait_core(16);
    core_reset_release();
    wait_in_ready();
    probe_definition(1'b0);

    tap_load(IR_BIST_STATUS);
    start = core_edges;
    wait_core(8);
    bist_quiet = 1'b1;
    in_valid = 1'b1;
    while (core_edges - start < 3000)
      @(negedge clk_core);
    tap_dr(71, 128'h0, out);
    if (out[70:0] != 71'h0)
      fail($sformatf("BIST_STATUS %018h after BIST mode was left and entered again without a run",
                     out[70:0]));
    expect_bist_mode_bit(1'b1, "BIST_STATUS alone");

    // A core reset ends a run with done low, and BIST mode stays high
    tap_load(IR_BIST_RUN);
    start = core_edges;
    wait_core(500);
    core_reset_assert();
    wait_core(16);
    expect_bist_mode_bit(1'b1, "core reset in BIST mode");
    core_reset_release();
    while (core_edges - start < 3200)
      @(negedge clk_core);
    tap_load(IR_BIST_STATUS);
    tap_dr(71, 128'h0, out);
    if (out[0])
      fail("BIST done after a core reset cut its run");
    in_valid = 1'b0;
    bist_quiet = 1'b0;
    tap_load(IR_IDCODE);
    tap_expect_idcode("after BIST");

    // Scan shift on every chain. It loads every chained register, so no
    // port is judged until both domains have been reset after it.
    scan_shifting = 1'b1;
    tap_load(IR_SCAN_MODE);
    scan_shift_check();
    tap_load(IR_IDCODE);
    reset_after_scan();

    // The core sorts again
    replay_after_reset("stale/part2");
  endtask

  // Both resets together for four fabric cycles, as at power-up, which also
  // clears the flag of an address phase taken during a fabric reset. The
  // fabric pin falls here without the port checks of fabric_reset_assert,
  // because irq after a shift clears only on the next fabric edge. The core
  // stays in reset for the replay to release.
  task automatic reset_after_scan();
    longint release_edge;
    core_reset_assert();
    scan_shifting = 1'b0;
    @(posedge clk_fabric);
    #(FABRIC_HALF / 2.0);
    rst_fabric_n = 1'b0;
    fabric_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    irq_expected = 1'b0;
    wait_fabric(4);
    if (ahb_hreadyout || irq)
      fail($sformatf("hreadyout %b irq %b with both domains in reset", ahb_hreadyout, irq));
    fabric_reset_release(release_edge);
    wait_fabric(12);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0100);
  endtask

  // Words of a stream up to its second swath start, where its second part begins
  function automatic int first_part_end();
    return (swath_count >= 2) ? swath_word[1] : word_count + 1;
  endfunction

  // No-operation words until the traffic is cut off
  task automatic drive_idle_words();
    words[0] = {OP_NOP, 252'h0};
    while (!abort_traffic)
      drive_words(0, 1, 10);
  endtask

  // Second part of a stream after a core reset, its first word waiting at
  // the input through the release
  task automatic replay_after_reset(input string name);
    load_case(name);
    set_ready(100);
    traffic = 1'b1;
    fork
      configure_swaths(0, swath_count);
      drive_words(1, word_count + 1, 0);
      begin
        wait_core(16);
        core_reset_release();
      end
      wait_strips();
    join
    wait_core(200);
    traffic = 1'b0;
    check_status();
  endtask

  task automatic disarm_strips();
    u_strip0.disarm();
    u_strip1.disarm();
    u_strip2.disarm();
    u_strip3.disarm();
  endtask

  // Core reset in mid-traffic, with words offered and records leaving
  task automatic core_reset_in_traffic();
    bit hit;
    bit configured;
    int waited;

    load_case("reset");
    set_ready(70);
    traffic = 1'b1;
    abort_traffic = 1'b0;
    hit = 1'b0;
    configured = 1'b0;
    fork
      begin
        configure_swaths(0, 1);
        configured = 1'b1;
      end
      begin
        drive_words(1, first_part_end(), 10);
        drive_idle_words();
      end
      begin
        wait (configured);
        wait_cfg_taken();
        waited = 0;
        while (!hit && waited < STALL_CYCLES) begin
          @(negedge clk_core);
          waited++;
          if (in_valid && in_ready && out_valid != 4'b0 &&
              (u_strip0.records + u_strip1.records + u_strip2.records + u_strip3.records) > 8)
            hit = 1'b1;
        end
        if (!hit)
          fail("bench: the reset case never had input and output moving together");
        core_reset_assert();
        abort_traffic = 1'b1;
      end
    join
    abort_traffic = 1'b0;
    disarm_strips();

    // Status during the reset, after its crossing
    wait_fabric(8);
    ahb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0100);
    for (int k = 0; k < 4; k++)
      ahb_expect(REG_OVERFLOW0 + 12'(4 * k), 32'hFFFF_FFFF, 32'h0);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);

    replay_after_reset("reset/part2");
  endtask

  // A band held in a heap by back-pressure when the core is reset, then a
  // smaller band that a stale valid bit would spoil
  task automatic core_reset_stale();
    load_case("stale");
    set_ready(0);
    traffic = 1'b1;
    fork
      configure_swaths(0, 1);
      drive_words(1, first_part_end(), 0);
    join
    wait_cfg_taken();
    while (out_valid == 4'b0)
      @(negedge clk_core);
    wait_core(100);
    if (u_strip0.records + u_strip1.records + u_strip2.records + u_strip3.records != 0)
      fail("a record left while every strip was held");
    core_reset_assert();
    disarm_strips();
    wait_core(20);
    replay_after_reset("stale/part2");
  endtask

  // A data phase held through a fabric reset ends with the two-cycle ERROR in
  // the first two cycles after the release
  longint fabric_release_edge = 0;

  task automatic expect_reset_error();
    while (!rst_fabric_n || fabric_edges < fabric_release_edge) begin
      if (!rst_fabric_n && (ahb_hreadyout || ahb_hresp))
        fail($sformatf("hreadyout %b hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      @(negedge clk_fabric);
    end
    if (ahb_hreadyout || !ahb_hresp)
      fail($sformatf("first cycle after the fabric reset: hreadyout %b hresp %b, not the first ERROR cycle",
                     ahb_hreadyout, ahb_hresp));
    @(negedge clk_fabric);
    if (!ahb_hreadyout || !ahb_hresp)
      fail($sformatf("second cycle after the fabric reset: hreadyout %b hresp %b, not the last ERROR cycle",
                     ahb_hreadyout, ahb_hresp));
    @(negedge clk_fabric);
  endtask

  // Fabric reset in mid-traffic, with the second swath start fed during it
  task automatic fabric_reset_in_traffic();
    longint release_edge;
    int     second;
    int     first_bands;
    bit     first_part_fed;
    bit     fabric_down;

    load_case("swaths");
    if (swath_count < 2) begin
      fail("the swaths case needs two swaths");
      return;
    end
    second = swath_word[1];
    set_ready(100);
    traffic = 1'b1;
    first_part_fed = 1'b0;
    fabric_down = 1'b0;

    first_bands = 0;
    for (int i = swath_word[0]; i < second; i++)
      if (words[i][255:252] == OP_BAND_END)
        first_bands++;

    fork
      begin
        drive_words(1, second, 0);
        first_part_fed = 1'b1;
        wait (fabric_down);
        drive_words(second, word_count + 1, 0);
      end
      begin
        // The second swath's edges are valid before the reset
        configure_swaths(0, 1);
        wait_cfg_taken();
        write_edges(edge_lines[2]);
        set_cfg_valid();
        wait (first_part_fed);
        while (u_strip0.records + u_strip1.records + u_strip2.records + u_strip3.records == 0)
          @(negedge clk_fabric);
        if (min_bands_done() >= first_bands)
          fail("bench: the first swath ended before the fabric reset");

        // Reset, and a write to CTRL accepted in its address phase during it
        fabric_reset_assert();
        fabric_down = 1'b1;
        wait_fabric(3);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_CTRL;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        hready_force = 1'b1;
        @(negedge clk_fabric);
        hready_force = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h1;
        fork
          begin
            wait_fabric(12);
            fabric_reset_release(release_edge);
          end
          expect_reset_error();
        join
        ahb_expect(REG_CTRL, 32'h1, 32'h0);
        ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0);
        ahb_expect(REG_EDGE2, 32'h000F_FFFF, 32'h0);
        ahb_expect(REG_EDGE3, 32'h000F_FFFF, 32'h0);

        // The first swath drains, and the second must wait for CFG_VALID
        while (min_bands_done() < first_bands)
          @(negedge clk_core);
        wait_core(3000);
        if (u_strip0.band_now > first_bands || u_strip1.band_now > first_bands ||
            u_strip2.band_now > first_bands || u_strip3.band_now > first_bands ||
            u_strip0.received.size() + u_strip1.received.size() + u_strip2.received.size() +
            u_strip3.received.size() != 0)
          fail("the second swath started without CFG_VALID");
        ahb_expect(REG_CTRL, 32'h1, 32'h0);
        write_edges(edge_lines[2]);
        set_cfg_valid();
      end
      wait_strips();
    join
    wait_core(200);
    traffic = 1'b0;
    check_status();
  endtask

  // Fabric reset on an idle bus, with a read waiting for the release
  task automatic fabric_reset_first_cycle();
    logic [31:0] value;
    longint      release_edge;
    bit          error;
    int          waits;

    ahb_write(REG_EDGE1, 32'h0000_0123);
    fabric_reset_assert();
    fork
      begin
        wait_fabric(10);
        fabric_reset_release(release_edge);
      end
      begin
        wait_fabric(1);
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, value, error, waits);
      end
    join
    if (error || value != ID_VALUE)
      fail($sformatf("first read after the fabric reset gave %08h, error %0d", value, error));
    if (ahb_accept_edge != release_edge + 1)
      fail($sformatf("first address phase taken at fabric edge %0d, the release edge is %0d",
                     ahb_accept_edge, release_edge));
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0);
    ahb_write(REG_EDGE1, 32'h0000_0123);

    // A write whose data phase is cut by the reset changes nothing
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_EDGE1;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    if (!ahb_hready)
      fail("bus not ready before the cut write");
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0789;
    #(FABRIC_HALF / 2.0);
    rst_fabric_n = 1'b0;
    fabric_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    @(negedge clk_fabric);
    fork
      begin
        wait_fabric(6);
        fabric_reset_release(release_edge);
      end
      expect_reset_error();
    join
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0);

    // An address phase sampled on the releasing edge is refused too
    fabric_reset_assert();
    wait_fabric(4);
    fabric_reset_release(release_edge);
    while (fabric_edges < release_edge - 1)
      @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hready_force = 1'b1;
    @(negedge clk_fabric);
    hready_force = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    expect_reset_error();
    ahb_expect(REG_CTRL, 32'h1, 32'h0);
    ahb_write(REG_EDGE1, 32'h0000_0456);
    ahb_expect(REG_EDGE1, 32'h000F_FFFF, 32'h0000_0456);
  endtask

  // Fabric reset at eight phases around the handover of CFG_VALID to a
  // waiting swath start. The swath must run on the written edges, either
  // at once or after CFG_VALID is set again.
  task automatic fabric_reset_handover();
    longint release_edge;
    bit     taken;
    for (int phase = 0; phase < 8; phase++) begin
      load_case("fence");
      set_ready(100);
      traffic = 1'b1;
      wait_cfg_taken();
      fork
        drive_words(1, word_count + 1, 0);
        begin
          write_edges(edge_lines[1]);
          while (words_taken == 0 || u_strip0.records != 0)
            @(negedge clk_core);
          wait_core(40);
          set_cfg_valid();
          #(real'(phase) * 0.55 + 0.05);
          rst_fabric_n = 1'b0;
          fabric_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
          wait_fabric(8);
          fabric_reset_release(release_edge);
          wait_fabric(3);
          taken = 1'b0;
          for (int cycle = 0; cycle < 1500 && !taken; cycle++) begin
            @(negedge clk_core);
            taken = (u_strip0.records + u_strip1.records + u_strip2.records + u_strip3.records) != 0;
          end
          if (!taken) begin
            ahb_expect(REG_CTRL, 32'h1, 32'h0);
            write_edges(edge_lines[1]);
            set_cfg_valid();
          end
          if (taken)
            $display("fabric reset %0.2f ns after CFG_VALID: swath already running", real'(phase) * 0.55 + 0.05);
          else
            $display("fabric reset %0.2f ns after CFG_VALID: swath waited for CFG_VALID again",
                     real'(phase) * 0.55 + 0.05);
        end
        wait_strips();
      join
      traffic = 1'b0;
    end
    check_status();
  endtask

  // TAP reset with TCK stopped, and an instruction from the first TCK edge
  task automatic tap_reset_alone();
    bit unused;

    // Leave the TAP in Shift-DR under SCAN_MODE, then reset it
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_load(IR_SCAN_MODE);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    tap_reset_pin();
    tap_steps(1'b0, 1);
    tap_expect_idcode("after trst_n with TCK stopped");

    // TCK runs while trst_n is low: nothing is loaded
    tap_steps(1'b0, 1);
    trst_n = 1'b0;
    #7.0;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, 1'b1, unused);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    trst_n = 1'b1;
    #3.0;
    tap_steps(1'b0, 1);
    tap_expect_idcode("after TCK ran in trst_n");

    // Instruction load starting on the first edge after trst_n rises
    tap_step(1'b1, 1'b0, unused);
    tck = 1'b0;
    #5.0;
    trst_n = 1'b0;
    #11.0;
    trst_n = 1'b1;
    #4.0;
    tap_steps(1'b0, 1);
    tap_load(IR_BYPASS);
    tap_expect_bypass("BYPASS loaded from the first TCK edge");
    tap_load(IR_IDCODE);
  endtask

  // A reset pin low across one rising edge alone. The input must stay
  // closed through the release and the clearing, then the case must pass.
  task automatic core_reset_short();
    core_reset_assert();
    core_reset_release();
    wait_in_ready();
    replay("fence", 0, 100);
  endtask

  task automatic test_resets();
    $display("TAP reset with TCK stopped");
    tap_reset_alone();
    $display("core reset in mid-traffic");
    core_reset_in_traffic();
    $display("core reset with a held band");
    core_reset_stale();
    $display("fabric reset in mid-traffic");
    fabric_reset_in_traffic();
    $display("fabric reset on an idle bus");
    fabric_reset_first_cycle();
    $display("fabric reset around the CFG_VALID handover");
    fabric_reset_handover();
    $display("core reset across a single clock edge");
    core_reset_short();
  endtask

  // ==================================================================
  // Core reset pulse between two edges
  // ==================================================================
  // From the fall of rst_core_n through the second rising edge after it,
  // and on into the heap clear, in_ready and every strip valid stay low
  bit       closed_watch    = 1'b0;
  bit       in_ready_opened = 1'b0;
  bit [3:0] valid_opened    = 4'b0;

  always @(in_ready or out_valid or closed_watch)
    if (closed_watch) begin
      if (in_ready !== 1'b0 && !in_ready_opened) begin
        in_ready_opened = 1'b1;
        fail($sformatf("in_ready %b in a core reset, %0.3f ns after the last rising edge of clk_core (rst_core_n %b)",
                       in_ready, $realtime - core_rise, rst_core_n));
      end
      for (int k = 0; k < 4; k++)
        if (out_valid[k] !== 1'b0 && !valid_opened[k]) begin
          valid_opened[k] = 1'b1;
          fail($sformatf("strip %0d valid %b in a core reset, %0.3f ns after the last rising edge of clk_core (rst_core_n %b)",
                         k, out_valid[k], $realtime - core_rise, rst_core_n));
        end
    end

  // Levels just ahead of a rising edge, which hold at the edge
  task automatic expect_closed_at(input string edge_name);
    string outcome;
    if (in_ready !== 1'b0) begin
      outcome = (in_valid === 1'b1) ? string'(", so the word offered is taken") : string'("");
      fail($sformatf("in_ready %b at %s with the core in reset%s", in_ready, edge_name, outcome));
    end
    for (int k = 0; k < 4; k++)
      if (out_valid[k] !== 1'b0) begin
        outcome = (out_ready[k] === 1'b1) ? string'(" and ready high, so its record moves") : string'("");
        fail($sformatf("strip %0d valid %b at %s with the core in reset%s", k, out_valid[k], edge_name, outcome));
      end
  endtask

  task automatic test_reset_pulse();
    longint edge0;
    int     cycles;

    // An empty band waiting on every strip, the strips held
    words[1] = {OP_BAND_END, 252'h0};
    u_strip0.load_empty(1);
    u_strip1.load_empty(1);
    u_strip2.load_empty(1);
    u_strip3.load_empty(1);
    set_ready(0);
    drive_words(1, 2, 0);
    cycles = 0;
    while (out_valid != 4'b1111 && cycles < 2000) begin
      @(negedge clk_core);
      cycles++;
    end
    wait_core(4);
    if (out_valid != 4'b1111 || !in_ready)
      fail($sformatf("bench: strip valids %04b and in_ready %b before the pulse", out_valid, in_ready));

    // The pin falls and rises between rising edges E0 and E1, with a band
    // end offered from E0 on. The core is released at E2.
    @(posedge clk_core);
    edge0 = core_edges;
    #(core_period / 40.0);
    in_valid = 1'b1;
    in_data = {OP_BAND_END, 252'h0};
    #(core_period / 40.0);
    $display("core reset pulse from %0.3f ns with in_ready %b and strip valids %b", $realtime, in_ready, out_valid);
    rst_core_n = 1'b0;
    core_resetting = 1'b1;
    for (int k = 0; k < 4; k++)
      overflow_since_reset[k] = 0;
    closed_watch = 1'b1;
    #(core_period * 3.0 / 20.0);
    rst_core_n = 1'b1;
    core_release_edge = core_edges;

    // Every strip ready from mid-cycle, so that a waiting record would move at E1
    #(core_period * 0.4);
    u_strip0.drive_ready(1'b1);
    u_strip1.drive_ready(1'b1);
    u_strip2.drive_ready(1'b1);
    u_strip3.drive_ready(1'b1);
    #(core_period * 0.3);
    expect_closed_at("E1 (the first rising edge after the pulse)");
    @(posedge clk_core);
    #(core_period * 0.9);
    expect_closed_at("E2 (the releasing edge)");
    while (core_edges < edge0 + 64)
      @(negedge clk_core);
    closed_watch = 1'b0;

    // The band end offered through the reset is the first word taken after
    // the clear, and gives one empty band on every strip
    disarm_strips();
    u_strip0.load_empty(1);
    u_strip1.load_empty(1);
    u_strip2.load_empty(1);
    u_strip3.load_empty(1);
    set_ready(100);
    cycles = 0;
    while (in_ready !== 1'b1 && cycles < 2000) begin
      @(negedge clk_core);
      cycles++;
    end
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready never rose after the pulse (in_ready %b)", in_ready));
      finish_bench();
    end

    // Taken at the next rising edge, so withdrawn at the falling edge after it
    @(negedge clk_core);
    in_valid = 1'b0;
    in_data = '0;
    words_taken++;
    traffic = 1'b1;
    wait_strips();
    traffic = 1'b0;
    check_status();
  endtask

  // ==================================================================
  // Bus after both resets
  // ==================================================================
  // An address phase that the slave takes while its reset holds the bus
  // ready low, as the ready of another slave on a shared bus would allow
  task automatic take_phase_in_reset(input logic [11:0] address, input logic [31:0] wdata);
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hready_force = 1'b1;
    @(negedge clk_fabric);
    hready_force = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
  endtask

  task automatic expect_okay_cycles(input string where, input longint release_edge, input int cycles);
    int faults;
    faults = 0;
    while (fabric_edges < release_edge)
      @(negedge clk_fabric);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if ((ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && faults < 4) begin
        faults++;
        fail($sformatf("%s: cycle %0d after the fabric release has hreadyout %b hresp %b, not a zero-wait OKAY",
                       where, cycle, ahb_hreadyout, ahb_hresp));
      end
      @(negedge clk_fabric);
    end
  endtask

  // A read presented from the first cycle after the release, with every
  // wait bounded because the four-state slave may never be ready
  task automatic read_after_release(input string where, input longint release_edge);
    int          waits;
    bit          accepted;
    longint      accept_edge;
    logic [31:0] wanted;

    wanted = {24'h42_4558, REVISION};
    while (fabric_edges < release_edge)
      @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waits = 0;
    forever begin
      accepted = ahb_hready === 1'b1;
      @(negedge clk_fabric);
      if (accepted || waits == 16)
        break;
      waits++;
    end
    accept_edge = fabric_edges;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!accepted) begin
      fail($sformatf("%s: read of ID not taken in 16 cycles after the release (hready %b)", where, ahb_hready));
      return;
    end
    if (accept_edge != release_edge + 1)
      fail($sformatf("%s: read of ID taken at fabric edge %0d, not at %0d, the first after the release",
                     where, accept_edge, release_edge + 1));

    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(negedge clk_fabric);
      waits++;
    end
    if (waits != 0 || ahb_hresp !== 1'b0 || ahb_hrdata !== wanted)
      fail($sformatf("%s: read of ID gave %08h with hresp %b after %0d wait states, expected %08h OKAY",
                     where, ahb_hrdata, ahb_hresp, waits, wanted));
    @(negedge clk_fabric);
  endtask

  // Both resets low together for 20 fabric cycles from start, then the
  // fabric's release and a read of ID straight after it
  task automatic bus_after_both_resets(input string where, input longint start);
    longint release_edge;
    bit     seen;
    seen = 1'b0;
    while (fabric_edges - start < 20) begin
      @(negedge clk_fabric);
      if ((ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) && !seen) begin
        seen = 1'b1;
        fail($sformatf("%s: hreadyout %b hresp %b with both resets asserted", where, ahb_hreadyout, ahb_hresp));
      end
    end
    fabric_reset_release(release_edge);
    fork
      expect_okay_cycles(where, release_edge, 32);
      read_after_release(where, release_edge);
    join
  endtask

  // Reads with rst_core_n low and clk_core stopped, then STATUS polled from
  // the start of clk_core until in_ready rises. A polled read is held to
  // 00000100 only if in_ready is still low when it returns, a fabric cycle
  // after its data was taken, and the read that meets the rise may find
  // bit 8 either way.
  task automatic status_in_reset(input string where);
    logic [11:0] addresses [7];
    logic [31:0] wanted;
    logic [31:0] value;
    bit          error;
    int          waits;
    int          faults;
    int          judged;
    bit          wrong;
    string       expected;
    string       moment;
    longint      start;

    faults = 0;

    // Core clock stopped
    moment = "with clk_core stopped";
    addresses = '{REG_ID, REG_STATUS, REG_OVERFLOW0, REG_STATUS, REG_OVERFLOW0, REG_STATUS, REG_OVERFLOW0};
    foreach (addresses[i]) begin
      case (addresses[i])
        REG_ID:     wanted = ID_VALUE;
        REG_STATUS: wanted = 32'h0000_0100;
        default:    wanted = 32'h0;
      endcase
      ahb_transfer(1'b0, addresses[i], 32'h0, 3'd2, value, error, waits);
      if ((value !== wanted || error || waits != 0) && faults < 4) begin
        faults++;
        fail($sformatf("status_in_reset, %s: %03h reads %08h (hresp %b, %0d waits) %s, expected %08h",
                       where, addresses[i], value, error, waits, moment, wanted));
      end
    end

    // Clock start and core release
    start = core_edges;
    judged = 0;
    fork
      begin
        core_clock_stopped = 1'b0;
        wait_core(16);
        core_reset_release();
        wait_in_ready();
      end
      while (core_resetting) begin
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, value, error, waits);
        if (core_resetting) begin
          judged++;
          wrong = value !== 32'h0000_0100;
          expected = "00000100";
        end
        else begin
          wrong = (value & ~32'h0000_0100) !== 32'h0;
          expected = "00000100 or 00000000";
        end
        if ((wrong || error || waits != 0) && faults < 4) begin
          faults++;
          moment = $sformatf("%0d cycles after clk_core started", core_edges - start);
          fail($sformatf("status_in_reset, %s: %03h reads %08h (hresp %b, %0d waits) %s, expected %s",
                         where, REG_STATUS, value, error, waits, moment, expected));
        end
      end
    join
    if (judged == 0)
      fail($sformatf("status_in_reset, %s: no STATUS read ended before in_ready rose", where));
  endtask

  task automatic test_powerup_bus();
    longint start;
    logic [31:0] value;

    // Power-up with the core clock still and TCK running
    core_clock_stopped = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    core_resetting = 1'b1;
    fabric_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    start = fabric_edges;
    fork
      begin
        #10.0;
        trst_n = 1'b1;
        tap_steps(1'b1, 5);
      end
      bus_after_both_resets("power-up", start);
    join

    // A slave left unknown answers no later transfer, so the run ends here
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      finish_bench();

    // STATUS in the core reset, through the clock start and the release
    status_in_reset("power-up");
    wait_fabric(4);
    ahb_read(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %08h after power-up", value));

    // The same clear after the core has run, with its clock stopped again,
    // over a phase taken in the fabric reset alone and one in both resets
    fabric_reset_assert();
    wait_fabric(3);
    take_phase_in_reset(REG_CTRL, 32'h1);
    core_clock_stopped = 1'b1;
    #(core_period);
    rst_core_n = 1'b0;
    core_resetting = 1'b1;
    start = fabric_edges;
    wait_fabric(8);
    take_phase_in_reset(REG_CTRL, 32'h1);
    bus_after_both_resets("core clock stopped", start);
    ahb_expect(REG_CTRL, 32'h1, 32'h0);
    status_in_reset("core clock stopped");
    check_status();
  endtask

  // ==================================================================
  // Overflow counts across BIST mode
  // ==================================================================
  bit irq_watch  = 1'b0;
  bit irq_raised = 1'b0;

  always @(negedge clk_fabric)
    if (irq_watch && irq !== 1'b0 && !irq_raised) begin
      irq_raised = 1'b1;
      fail($sformatf("irq %b with IRQ_STATUS cleared and no overflow count grown since", irq));
    end

  // Count and STATUS faults wait until the interrupt's own checks have
  // been reported, so that those lead the log
  string count_faults [$];

  function automatic void note_count_fault(input string text);
    if (count_faults.size() < 8)
      count_faults.push_back($sformatf("%s (core cycle %0d)", text, core_edges));
  endfunction

  task automatic expect_counts(input string where, input logic [31:0] counts [4], input bit bist_high);
    logic [31:0] value;
    string       wanted;
    for (int k = 0; k < 4; k++) begin
      ahb_read(REG_OVERFLOW0 + 12'(4 * k), value);
      if (value[15:0] != counts[k][15:0])
        note_count_fault($sformatf("%s: OVERFLOW%0d reads %0d, %0d before BIST mode", where, k, value[15:0],
                                   counts[k][15:0]));
    end
    ahb_read(REG_STATUS, value);
    wanted = (bist_high && ECO_LEVEL >= 2) ? string'("00000202") : string'("00000002 with bit 9 free");
    if (value[8] || value[3:0] != 4'b0010 || (bist_high && ECO_LEVEL >= 2 && !value[9]))
      note_count_fault($sformatf("%s: STATUS reads %08h, expected %s", where, value, wanted));
  endtask

  task automatic test_bist_counts();
    logic [143:0] lines [$];
    logic [31:0]  counts [4];
    logic [31:0]  value;
    longint       start;
    longint       left;
    bit           status_set;

    // One band of 520 pieces on strip 1, so nine are dropped
    edge_lines[1] = {20'hC0000, 20'h80000, 20'h40000};
    words[1] = {OP_SWATH_START, 252'h0};
    words[2] = definition_word(8'd0, trapezoid(8'h3C, 20'h0, 20'h4, 20'h0, 20'h8, 20'h0, 20'h8));
    words[3] = reference_word(8'd0, 9'd1, ORIENT_R0, 20'h41000, 20'h00100, 12'd1, 12'd520, 20'h0, 20'h8);
    words[4] = {OP_BAND_END, 252'h0};
    for (int r = 0; r < 520; r++)
      lines.push_back({16'd0, trapezoid(8'h3C, 20'h100 + 20'(8 * r), 20'h104 + 20'(8 * r), 20'h41000, 20'h41008,
                                        20'h41000, 20'h41008)});
    u_strip0.load_empty(1);
    u_strip1.load_lines(lines);
    u_strip2.load_empty(1);
    u_strip3.load_empty(1);
    set_ready(100);
    traffic = 1'b1;
    fork
      configure_swaths(0, 1);
      drive_words(1, 5, 0);
      wait_strips();
    join
    wait_core(200);
    traffic = 1'b0;
    overflow_since_reset[1] = 9;
    case_overflows = 1'b1;
    check_status();

    // Interrupt cleared and enabled
    ahb_write(REG_IRQ_STATUS, 32'h1);
    irq_expected = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    wait_fabric(2);
    if (irq)
      fail("irq high with IRQ_STATUS clear");
    for (int k = 0; k < 4; k++)
      ahb_read(REG_OVERFLOW0 + 12'(4 * k), counts[k]);
    irq_watch = 1'b1;

    // A BIST run with the functional ports idle
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_load(IR_BIST_RUN);
    start = core_edges;
    wait_core(8);
    bist_quiet = 1'b1;
    wait_fabric(8);
    expect_counts("in BIST mode", counts, 1'b1);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h0);
    expect_bist(start, "BIST run after an overflow");
    expect_counts("at the end of the BIST run", counts, 1'b1);

    // BIST mode falls with no core reset, and the heaps clear
    bist_quiet = 1'b0;
    fork
      tap_load(IR_IDCODE);
      begin
        @(ir_updated);
        left = core_edges;
      end
    join
    status_set = 1'b0;
    while (core_edges - left < 600) begin
      ahb_read(REG_IRQ_STATUS, value);
      if (value[0] && !status_set) begin
        status_set = 1'b1;
        fail($sformatf("IRQ_STATUS[0] set %0d core cycles after BIST mode fell, with no count grown",
                       core_edges - left));
      end
      expect_counts("after BIST mode", counts, 1'b0);
    end
    irq_watch = 1'b0;
    foreach (count_faults[i])
      fail(count_faults[i]);
  endtask

  // ==================================================================
  // Definitions of zero height
  // ==================================================================
  // A definition with both bases at y 5 has no area. Placed in the four
  // orientations that keep its bases horizontal, one reference a band, it
  // must give only empty bands.
  task automatic test_zero_height();
    logic [2:0] orientations [4];
    orientations = '{ORIENT_R0, ORIENT_R180, ORIENT_MX, ORIENT_MY};
    words[1] = definition_word(8'd0, trapezoid(8'h11, 20'd5, 20'd5, 20'd0, 20'd10, 20'd0, 20'd10));
    words[2] = {OP_BAND_END, 252'h0};
    for (int i = 0; i < 4; i++) begin
      words[3 + 2 * i] = reference_word(8'd0, 9'd1, orientations[i], 20'd1000, 20'd500, 12'd1, 12'd1, 20'd0,
                                        20'd0);
      words[4 + 2 * i] = {OP_BAND_END, 252'h0};
    end
    u_strip0.load_empty(5);
    u_strip1.load_empty(5);
    u_strip2.load_empty(5);
    u_strip3.load_empty(5);
    set_ready(100);
    traffic = 1'b1;
    drive_words(1, 11, 0);
    wait_strips();
    wait_core(200);
    traffic = 1'b0;
    check_status();
  endtask

  // ==================================================================
  // First slice of a quarter turn
  // ==================================================================
  // The definition is 2^18 high, so R90 turns it into a shape 2^18 wide
  // whose bottom corners lie at y 2000 and 264144. The two levels differ
  // in bit 18 alone, which the compare that marks the first slice valid
  // must still see. Edge 1 cuts the shape, so strips 0 and 1 both carry
  // parts of that slice.
  task automatic test_quarter_slice();
    logic [143:0] strip0_lines [$];
    logic [143:0] strip1_lines [$];

    words[1] = {OP_SWATH_START, 252'h0};
    words[2] = definition_word(8'd0, trapezoid(8'h5A, 20'd0, 20'd262144, 20'd262144, 20'd263144, 20'd0,
                                               20'd263144));
    words[3] = reference_word(8'd0, 9'd1, ORIENT_R90, 20'd266144, 20'd2000, 12'd1, 12'd1, 20'd0, 20'd0);
    words[4] = {OP_BAND_END, 252'h0};

    // Expected pieces, first slice split at edge 1
    strip0_lines.push_back({16'd0, trapezoid(8'h5A, 20'd2000, 20'd98000, 20'd4000, 20'd4000, 20'd4000,
                                             20'd100000)});
    strip0_lines.push_back({16'd0, trapezoid(8'h5A, 20'd98000, 20'd264144, 20'd4000, 20'd100000, 20'd4000,
                                             20'd100000)});
    strip0_lines.push_back({16'd0, trapezoid(8'h5A, 20'd264144, 20'd265144, 20'd4000, 20'd100000, 20'd4000,
                                             20'd100000)});
    strip1_lines.push_back({16'd0, trapezoid(8'h5A, 20'd98000, 20'd264144, 20'd100000, 20'd100000, 20'd100000,
                                             20'd266144)});
    strip1_lines.push_back({16'd0, trapezoid(8'h5A, 20'd264144, 20'd265144, 20'd100000, 20'd266144, 20'd100000,
                                             20'd266144)});
    u_strip0.load_lines(strip0_lines);
    u_strip1.load_lines(strip1_lines);
    u_strip2.load_empty(1);
    u_strip3.load_empty(1);

    // Edges 100000, 300000 and 600000
    wait_cfg_taken();
    write_edges({20'd600000, 20'd300000, 20'd100000});
    set_cfg_valid();
    set_ready(100);
    traffic = 1'b1;
    drive_words(1, 5, 0);
    wait_strips();
    wait_core(200);
    traffic = 1'b0;
    check_status();
  endtask

  // ==================================================================
  // Main
  // ==================================================================
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    plant_faults(seed);

    // The ahb run starts from power-up with the bus check, then powers on
    if (test_name == "powerup_bus" || test_name == "ahb")
      test_powerup_bus();
    if (test_name != "powerup_bus")
      power_on();
    scramble_ignored = test_name != "workload";
    case (test_name)
      "workload":     test_workload();
      "random":       begin
                        replay("heap", 0, 100);
                        replay("random", 0, 100);
                      end
      "orient":       begin
                        replay("orient", 0, 100);
                        test_quarter_slice();
                      end
      "crossing":     begin
                        replay("crossing", 0, 100);
                        replay("keys", 0, 100);
                      end
      "swaths":       replay("swaths", 0, 100);
      "longref":      replay("longref", 0, 100);
      "overflow":     begin
                        test_overflow();
                        test_bist_counts();
                      end
      "backpressure": test_backpressure();
      "fence":        begin
                        replay("fence", 10, 50);
                        test_zero_height();
                      end
      "resets":       begin
                        test_resets();
                        test_reset_pulse();
                      end
      "ahb":          test_ahb();
      "tap_bist":     test_tap_bist();
      "reset_pulse":  test_reset_pulse();
      "powerup_bus":  test_powerup_bus();
      "bist_counts":  test_bist_counts();
      "zero_height":  test_zero_height();
      "quarter_slice": test_quarter_slice();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (planted != '0 && test_name != "tap_bist")
      test_planted_bist();
    finish_bench();
  end

endmodule
