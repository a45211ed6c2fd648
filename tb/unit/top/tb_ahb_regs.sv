// ----------------------------------------------------------------------
// tb_ahb_regs.sv            Register map, ERROR cases and fabric reset
// ----------------------------------------------------------------------

module tb_ahb_regs;
  import bex_pkg::*;

  logic clk = 1'b0;
  logic core_clk = 1'b0;

  always #625 clk = ~clk;
  always #357 core_clk = ~core_clk;

  // Fabric reset pin and its synchronizer
  logic rst_pin_n;
  logic rst_n;
  logic core_pin_n;
  logic core_rst_n;

  bex_reset_sync u_fabric_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  bex_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  logic                         hsel;
  logic [11:0]                  haddr;
  logic [1:0]                   htrans;
  logic                         hwrite;
  logic [2:0]                   hsize;
  logic [31:0]                  hwdata;
  logic                         hready;
  logic                         hreadyout;
  logic [31:0]                  hrdata;
  logic                         hresp;
  logic                         irq;
  logic                         cfg_request;
  logic [3*COORD_W-1:0]         cfg_edges;
  logic                         cfg_acknowledge;
  logic                         status_request;
  logic [LANES*COUNT_W-1:0]     status_counts;
  logic                         status_acknowledge;
  logic [LANES-1:0][COUNT_W-1:0] overflow_count;

  bex_ahb_regs u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_pin_n          (rst_pin_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .irq                (irq),
    .cfg_request        (cfg_request),
    .cfg_edges          (cfg_edges),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_counts      (status_counts),
    .status_acknowledge (status_acknowledge),
    .core_ready         (core_pin_n)
  );

  bex_status_snap u_snap (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .overflow_count     (overflow_count),
    .status_request     (status_request),
    .status_counts      (status_counts),
    .status_acknowledge (status_acknowledge)
  );

  // Core side of the configuration handshake: takes every request
  logic request_meta;
  logic request_sync;
  bit   consume;

  always @(posedge core_clk) begin
    request_meta <= cfg_request;
    request_sync <= request_meta;
    if (!core_rst_n) begin
      cfg_acknowledge <= 1'b0;
    end else if (request_sync && consume) begin
      cfg_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  // Bus ready: this slave's ready during its own data phase, or always
  // this slave's ready on a single-slave bus
  logic our_data_phase;
  logic single_slave;

  assign hready = (single_slave | our_data_phase) ? hreadyout : 1'b1;

  always @(posedge clk) begin
    if (hready) begin
      our_data_phase <= hsel;
    end
  end

  // ==================================================================
  // Master
  // ==================================================================
  int errors;

  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(negedge clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    while (!hready) @(negedge clk);
    @(negedge clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error  = 1'b0;
    wait_cycles = 0;
    while (!hready) begin
      if (hresp) error = 1'b1;
      wait_cycles++;
      @(negedge clk);
    end
    rdata = hrdata;
    if (hresp && !error) begin
      $display("ERROR ERROR response without its first cycle at %h", addr);
      errors++;
    end
    if (error && !hresp) begin
      $display("ERROR response not two cycles at %h", addr);
      errors++;
    end
    error = error | hresp;
    if (error && wait_cycles != 1) begin
      $display("ERROR ERROR response took %0d low cycles at %h", wait_cycles, addr);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, addr, data, 3'b010, rdata, error);
    check(error == expect_error, $sformatf("write %h: error %b", addr, error));
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          error;
    access(1'b0, addr, 32'd0, 3'b010, rdata, error);
    check(!error && rdata === expected, $sformatf("read %h: %h, expected %h", addr, rdata, expected));
  endtask

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  logic [31:0] rdata;
  bit          error;

  initial begin
    errors         = 0;
    checks         = 0;
    consume        = 1'b0;
    rst_pin_n      = 1'b0;
    core_pin_n     = 1'b0;
    hsel           = 1'b0;
    htrans         = 2'b00;
    haddr          = '0;
    hwrite         = 1'b0;
    hsize          = 3'b010;
    hwdata         = '0;
    overflow_count = '0;
    our_data_phase = 1'b0;
    single_slave   = 1'b1;

    // Power-up on a single-slave bus: hready is hreadyout, so it stays low
    // through both resets. A four-state simulator starts the pending flag
    // unknown. A two-state one starts it at 0, so it is set here instead.
    #1;
    if (!$isunknown(u_dut.phase_pending)) begin
      force u_dut.phase_pending = 1'b1;
      #1;
      release u_dut.phase_pending;
    end
    step(8);
    check(u_dut.phase_pending === 1'b0, "pending flag not cleared with both resets asserted");
    check(hreadyout === 1'b0 && hresp === 1'b0, "hreadyout or hresp not low in the reset");
    rst_pin_n  = 1'b1;
    core_pin_n = 1'b1;

    // First access in the first cycle after the release
    @(posedge rst_n);
    #1;
    check(hreadyout === 1'b1 && hresp === 1'b0, "not OKAY in the first cycle after power-up");
    check(!$isunknown({hreadyout, hresp, irq, u_dut.phase_pending}), "control output unknown after power-up");
    read(12'h000, {24'h42_4558, REVISION});
    single_slave = 1'b0;

    // Register map
    write(12'h008, 32'hFFF1_2345, 1'b0);
    write(12'h00C, 32'h0002_3456, 1'b0);
    write(12'h010, 32'h0003_4567, 1'b0);
    read(12'h008, 32'h0001_2345);
    read(12'h00C, 32'h0002_3456);
    read(12'h010, 32'h0003_4567);
    read(12'h004, 32'h0);
    write(12'h01C, 32'h1, 1'b0);
    read(12'h01C, 32'h1);
    write(12'h100, 32'hDEAD_BEEF, 1'b0);
    read(12'h100, 32'h0);
    read(12'h000, {24'h42_4558, REVISION});
    write(12'h000, 32'h0, 1'b0);
    read(12'h000, {24'h42_4558, REVISION});

    // Size and alignment errors
    access(1'b0, 12'h000, 32'h0, 3'b001, rdata, error);
    check(error, "halfword read not refused");
    access(1'b1, 12'h008, 32'h5, 3'b000, rdata, error);
    check(error, "byte write not refused");
    access(1'b1, 12'h00A, 32'h5, 3'b010, rdata, error);
    check(error, "unaligned write not refused");
    read(12'h008, 32'h0001_2345);

    // Edges locked while CFG_VALID is set
    write(12'h004, 32'h1, 1'b0);
    read(12'h004, 32'h1);
    write(12'h008, 32'h0000_0777, 1'b1);
    write(12'h010, 32'h0000_0777, 1'b1);
    read(12'h008, 32'h0001_2345);
    read(12'h010, 32'h0003_4567);
    check(cfg_request === 1'b1 && cfg_edges == {20'h34567, 20'h23456, 20'h12345}, "request or edges wrong");

    // The core takes the configuration, CFG_VALID clears
    consume = 1'b1;
    for (int i = 0; i < 30 && u_dut.cfg_valid; i++) @(negedge clk);
    check(!u_dut.cfg_valid, "CFG_VALID not cleared");
    consume = 1'b0;
    read(12'h004, 32'h0);
    step(10);
    write(12'h008, 32'h0000_0888, 1'b0);
    read(12'h008, 32'h0000_0888);

    // CTRL set in one data phase, edge write in the next address phase
    @(negedge clk);
    hsel = 1'b1; htrans = 2'b10; haddr = 12'h004; hwrite = 1'b1; hsize = 3'b010;
    @(negedge clk);
    hwdata = 32'h1; haddr = 12'h00C;
    @(negedge clk);
    hsel = 1'b0; htrans = 2'b00; hwdata = 32'h999;
    check(!hreadyout && hresp, "edge write behind the CTRL write not refused");
    @(negedge clk);
    check(hreadyout && hresp, "second ERROR cycle missing");
    read(12'h00C, 32'h0002_3456);
    consume = 1'b1;
    step(30);
    consume = 1'b0;

    // Overflow status and interrupt
    write(12'h01C, 32'h1, 1'b0);
    overflow_count[2] = 16'd5;
    step(40);
    read(12'h028, 32'd5);
    read(12'h014, 32'h0000_0004);
    read(12'h018, 32'h1);
    check(irq, "irq not raised");
    write(12'h018, 32'h1, 1'b0);
    read(12'h018, 32'h0);
    step(2);
    check(!irq, "irq not cleared");
    overflow_count[0] = 16'd1;
    overflow_count[3] = 16'd65535;
    step(40);
    read(12'h020, 32'd1);
    read(12'h02C, 32'd65535);
    check(irq, "irq not raised again");
    write(12'h018, 32'h1, 1'b0);

    // Core reset alone: status bit 8, core fields read zero
    core_pin_n = 1'b0;
    overflow_count = '0;
    step(6);
    read(12'h014, 32'h0000_0100);
    read(12'h02C, 32'h0);
    read(12'h008, 32'h0000_0888);
    core_pin_n = 1'b1;
    step(40);
    read(12'h014, 32'h0);
    check(!irq, "irq after a core reset");

    // Fabric reset alone: an address phase accepted during the reset
    // gets ERROR after the release and changes nothing
    write(12'h004, 32'h1, 1'b0);
    @(negedge clk);
    rst_pin_n = 1'b0;
    #1;
    check(!hreadyout, "hreadyout high in the fabric reset");
    @(negedge clk);
    hsel = 1'b1; htrans = 2'b10; haddr = 12'h01C; hwrite = 1'b1; hsize = 3'b010;
    @(negedge clk);
    hsel = 1'b0; htrans = 2'b00; hwdata = 32'h1;
    for (int i = 0; i < 4; i++) begin
      check(!hreadyout && !hresp, "hreadyout or hresp high in the fabric reset");
      @(negedge clk);
    end
    rst_pin_n = 1'b1;
    for (int i = 0; i < 20 && !(rst_n && hresp); i++) begin
      check(!hreadyout, "OKAY for the data phase held over the reset");
      @(negedge clk);
    end
    check(!hreadyout, "first ERROR cycle missing after the reset");
    @(negedge clk);
    check(hreadyout && hresp, "second ERROR cycle missing after the reset");
    read(12'h01C, 32'h0);
    read(12'h004, 32'h0);
    read(12'h008, 32'h0);

    // Plain fabric reset, then an access in the first cycle after it
    @(negedge clk);
    rst_pin_n = 1'b0;
    step(3);
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    @(negedge clk);
    check(hreadyout && !hresp, "not ready in the first cycle after the release");
    write(12'h010, 32'h0000_0042, 1'b0);
    read(12'h010, 32'h0000_0042);

    // Fabric reset in the first cycle of an ERROR response: hresp falls
    // with the pin, and the cut data phase ends with ERROR after the release
    @(negedge clk);
    hsel = 1'b1; htrans = 2'b10; haddr = 12'h008; hwrite = 1'b1; hsize = 3'b001;
    @(negedge clk);
    hsel = 1'b0; htrans = 2'b00; hwdata = 32'h77;
    check(!hreadyout && hresp, "first ERROR cycle missing for a halfword write");
    #100 rst_pin_n = 1'b0;
    #1;
    check(!hreadyout && !hresp, "hresp not low at once in the fabric reset");
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      check(!hreadyout && !hresp, "hreadyout or hresp high in the fabric reset");
      @(negedge clk);
    end
    rst_pin_n = 1'b1;
    for (int i = 0; i < 20 && !(rst_n && hresp); i++) @(negedge clk);
    check(!hreadyout && hresp, "cut data phase not ended with ERROR");
    @(negedge clk);
    check(hreadyout && hresp, "second ERROR cycle missing after the cut");
    read(12'h008, 32'h0);

    // Both resets over a pending phase, as at power-up: the flag clears
    // and the first cycle after the release is OKAY
    @(negedge clk);
    rst_pin_n = 1'b0;
    @(negedge clk);
    hsel = 1'b1; htrans = 2'b10; haddr = 12'h01C; hwrite = 1'b1; hsize = 3'b010;
    @(negedge clk);
    hsel = 1'b0; htrans = 2'b00; hwdata = 32'h1;
    check(u_dut.phase_pending === 1'b1, "address phase in the fabric reset not recorded");
    core_pin_n = 1'b0;
    step(6);
    check(u_dut.phase_pending === 1'b0, "pending flag kept with both resets asserted");
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    #1;
    check(hreadyout && !hresp, "not OKAY after both resets");
    core_pin_n = 1'b1;
    step(10);
    read(12'h01C, 32'h0);

    // The first snapshot after a fabric reset alone sets no interrupt
    write(12'h01C, 32'h1, 1'b0);
    overflow_count[1] = 16'd7;
    step(40);
    read(12'h018, 32'h1);
    write(12'h018, 32'h1, 1'b0);
    @(negedge clk);
    rst_pin_n = 1'b0;
    step(3);
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    step(40);
    read(12'h024, 32'd7);
    read(12'h018, 32'h0);
    write(12'h01C, 32'h1, 1'b0);
    overflow_count[1] = 16'd8;
    step(40);
    read(12'h024, 32'd8);
    read(12'h018, 32'h1);
    check(irq, "irq not raised after the baseline");

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) $display("PASS tb_ahb_regs");
    else $error("FAIL tb_ahb_regs");
    $finish;
  end

endmodule
