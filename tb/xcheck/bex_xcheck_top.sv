`timescale 1ns/1ps
// ----------------------------------------------------------------------
// bex_xcheck_top.sv         Unknown-output check of the top level
// ----------------------------------------------------------------------

module bex_xcheck_top;

  // ==================================================================
  // Clocks, sizes and registers
  // ==================================================================
  localparam real CORE_HALF   = 0.357;
  localparam real FABRIC_HALF = 0.625;
  localparam real TCK_HALF    = 10.0;
  localparam int  MAX_WORDS   = 4096;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_EDGE1      = 12'h008;
  localparam logic [11:0] REG_EDGE2      = 12'h00C;
  localparam logic [11:0] REG_EDGE3      = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_OVERFLOW0  = 12'h020;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck        = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  // Started off the core's edges so that the two stay unrelated
  initial begin
    #0.173;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  always #(TCK_HALF) tck = ~tck;

  // ==================================================================
  // Design
  // ==================================================================
  // Every input starts unknown. Data inputs stay unknown whenever their
  // qualifier is low, and the unused AHB-Lite inputs stay unknown always.
  logic         rst_core_n   = 1'bx;
  logic         rst_fabric_n = 1'bx;
  logic         trst_n       = 1'bx;
  logic         tms          = 1'bx;
  logic         tdi          = 1'bx;
  wire          tdo;

  logic         in_valid = 1'bx;
  wire          in_ready;
  logic [255:0] in_data  = 'x;

  wire  [3:0]   out_valid;
  logic [3:0]   out_ready = 'x;
  wire  [3:0]   out_last;
  wire  [127:0] out_data [4];

  logic         ahb_hsel   = 1'bx;
  logic [11:0]  ahb_haddr  = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize  = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot  = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;

  logic         scan_en = 1'bx;
  logic [59:0]  scan_in = 'x;
  wire  [59:0]  scan_out;

  bex_top dut (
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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
  // Unknown checks
  // ==================================================================
  bex_xcheck_tally u_tally ();

  bit core_checking   = 1'b0;
  bit fabric_checking = 1'b0;
  bit tap_checking    = 1'b0;

  // The ready and valid outputs of a domain are low from the fall of its
  // reset pin, so they are checked as 0 while the pin is low
  always @(negedge clk_core)
    if (rst_core_n === 1'b0) begin
      u_tally.note("in_ready low in reset", in_ready !== 1'b0);
      u_tally.note("outN_valid low in reset", out_valid !== 4'b0);
    end

  always @(negedge clk_fabric)
    if (rst_fabric_n === 1'b0) begin
      u_tally.note("ahb_hreadyout low in reset", ahb_hreadyout !== 1'b0);
      u_tally.note("ahb_hresp low in reset", ahb_hresp !== 1'b0);
    end

  // Core outputs, data only while its valid is high
  always @(negedge clk_core)
    if (core_checking) begin
      u_tally.note("in_ready", $isunknown(in_ready));
      for (int k = 0; k < 4; k++) begin
        u_tally.note($sformatf("out%0d_valid", k), $isunknown(out_valid[k]));
        u_tally.note($sformatf("out%0d_last", k), $isunknown(out_last[k]));
        if (out_valid[k] === 1'b1)
          u_tally.note($sformatf("out%0d_data", k), $isunknown(out_data[k]));
      end
    end

  // Fabric outputs; read data is checked by the master in its data phase
  always @(negedge clk_fabric)
    if (fabric_checking) begin
      u_tally.note("ahb_hreadyout", $isunknown(ahb_hreadyout));
      u_tally.note("ahb_hresp", $isunknown(ahb_hresp));
      u_tally.note("irq", $isunknown(irq));
    end

  // TDO is taken where the TAP master takes it, before the rise of TCK
  always @(posedge tck)
    if (tap_checking)
      u_tally.note("tdo", $isunknown(tdo));

  // ==================================================================
  // Resets
  // ==================================================================
  // Each pin rises a quarter period after an edge of its own clock. The
  // release is the second rising edge after that, and checks start in
  // the cycle that follows it.
  task automatic release_core();
    @(posedge clk_core);
    #(CORE_HALF / 2.0);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    core_checking = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  endtask

  task automatic release_fabric();
    @(posedge clk_fabric);
    #(FABRIC_HALF / 2.0);
    rst_fabric_n = 1'b1;
    repeat (2) @(posedge clk_fabric);
    fabric_checking = 1'b1;
    $display("fabric reset released at %0.3f ns", $realtime);
  endtask

  // trst_n acts without TCK, so its checks start at the next rise of TCK
  task automatic release_tap();
    @(negedge tck);
    #(TCK_HALF / 2.0);
    trst_n = 1'b1;
    tap_checking = 1'b1;
    $display("TAP reset released at %0.3f ns", $realtime);
  endtask

  // ==================================================================
  // AHB-Lite master
  // ==================================================================
  // One transfer at a time, driven mid-cycle
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    bit accepted;
    int waits;
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    forever begin
      accepted = ahb_hreadyout === 1'b1;
      @(negedge clk_fabric);
      if (accepted)
        break;
    end

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = write ? wdata : 'x;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(negedge clk_fabric);
      waits++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write)
      u_tally.note("ahb_hrdata", $isunknown(ahb_hrdata));
    @(negedge clk_fabric);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    $display("read %03h: %08h", address, data);
  endtask

  // ==================================================================
  // TAP master
  // ==================================================================
  // TMS and TDI change with TCK low
  task automatic tap_step(input bit mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  // IDCODE read from Test-Logic-Reset, back to Run-Test/Idle
  task automatic tap_idcode();
    tap_step(1'b0, 1'bx);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
    tap_step(1'b0, 1'bx);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0);
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
    tap_step(1'b1, 1'bx);
    tap_step(1'b1, 1'bx);
    tap_step(1'b1, 1'bx);
    tdi = 1'bx;
  endtask

  // ==================================================================
  // Input words and strip outputs
  // ==================================================================
  logic [255:0] words [0:MAX_WORDS];
  logic [59:0]  edge_lines [0:15];
  int           word_count = 0;
  int           taken      = 0;
  int           records [4] = '{0, 0, 0, 0};
  int           expected [4] = '{0, 0, 0, 0};
  bit           flowing    = 1'b0;
  int           ready_percent = 70;

  // in_ready comes from a register, so the value seen mid-cycle holds at
  // the next rising edge, where the word moves
  task automatic drive_words();
    int index;
    bit moves;
    index = 1;
    @(negedge clk_core);
    while (index <= word_count) begin
      in_valid = 1'b1;
      in_data  = words[index];
      moves = in_ready === 1'b1;
      @(negedge clk_core);
      if (moves) begin
        index++;
        taken++;
      end
    end
    in_valid = 1'b0;
    in_data  = 'x;
  endtask

  // Ready is set mid-cycle, and a record seen valid with it moves at the
  // next rising edge
  always @(negedge clk_core)
    for (int k = 0; k < 4; k++) begin
      if (flowing)
        out_ready[k] = ($urandom_range(99) < ready_percent);
      if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1)
        records[k]++;
    end

  // Line 0 of a strip file holds its record count
  function automatic int record_count(input string path);
    int handle;
    int count;
    count = 0;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      void'($fscanf(handle, "%h", count));
      $fclose(handle);
    end
    return count;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ==================================================================
  // Main
  // ==================================================================
  initial begin
    int          idle_cycles;
    int          burst_cycles;
    int          seed;
    string       folder;
    logic [31:0] value;

    idle_cycles  = 3000;
    burst_cycles = 3000;
    seed         = 1;
    folder       = "tests/cases/fence";
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("burst_cycles=%d", burst_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", folder));
    void'($urandom(seed));

    words[0] = '0;
    $readmemh({folder, "/words.hex"}, words);
    word_count = int'(words[0]);
    edge_lines[0] = '0;
    $readmemh({folder, "/edges.hex"}, edge_lines);
    for (int k = 0; k < 4; k++)
      expected[k] = record_count($sformatf("%s/strip%0d.hex", folder, k));
    if (word_count <= 0 || word_count > MAX_WORDS || edge_lines[0] != 60'd1) begin
      $display("XCHECK FAIL: %s is not a one-swath case", folder);
      $error("no stimulus");
      $finish;
    end

    // All three resets together with the inputs idle, as at power-up
    #0.1;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n       = 1'b0;
    tms          = 1'b1;
    in_valid     = 1'b0;
    out_ready    = 4'hF;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    scan_en      = 1'b0;
    #30.0;
    release_tap();
    release_fabric();
    release_core();

    // Idle
    wait_core(idle_cycles);
    $display("idle done at %0.3f ns: in_ready %b", $realtime, in_ready);

    // Burst: edges and CFG_VALID, the case's words, an IDCODE read
    flowing = 1'b1;
    fork
      begin
        ahb_read(REG_ID, value);
        ahb_write(REG_IRQ_ENABLE, 32'h1);
        ahb_write(REG_EDGE1, {12'h0, edge_lines[1][19:0]});
        ahb_write(REG_EDGE2, {12'h0, edge_lines[1][39:20]});
        ahb_write(REG_EDGE3, {12'h0, edge_lines[1][59:40]});
        ahb_write(REG_CTRL, 32'h1);
      end
      drive_words();
      tap_idcode();
      wait_core(burst_cycles);
    join
    flowing = 1'b0;
    out_ready = 4'hF;
    wait_core(200);
    ahb_read(REG_CTRL, value);
    ahb_read(REG_STATUS, value);
    ahb_read(REG_IRQ_STATUS, value);
    for (int k = 0; k < 4; k++)
      ahb_read(REG_OVERFLOW0 + 12'(4 * k), value);
    wait_core(200);

    $display("%0d of %0d words taken, records out %0d %0d %0d %0d of %0d %0d %0d %0d", taken, word_count,
             records[0], records[1], records[2], records[3], expected[0], expected[1], expected[2], expected[3]);
    $display("scan_out, not checked: %b", scan_out);
    u_tally.verdict(taken == word_count && records == expected);
    $finish;
  end

endmodule
