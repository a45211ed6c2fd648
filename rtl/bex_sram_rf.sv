// ----------------------------------------------------------------------
// bex_sram_rf.sv            Register file wrapper with BIST collar
// ----------------------------------------------------------------------

// With MERGE_BIST set the wrapper passes the functional inputs straight to
// the macro and offers the collar's drive on the bist_* outputs instead.
// The user then ORs them into its own input logic, which keeps the collar
// multiplexer off the heap's compare path. Those outputs are zero outside
// BIST mode, and the functional inputs must be zero inside it.
//
// The read and write clocks are gated on the macro's own read and write
// enables, after the BIST drive is merged in, so each clock pin sees an
// edge exactly on the cycles with an access (specification, section
// 10.1). test_enable holds both gates open while the chains shift.

module bex_sram_rf
  import bex_pkg::*;
#(
  parameter int  DEPTH      = 32,
  parameter int  WIDTH      = 46,
  parameter bit  MERGE_BIST = 1'b0,
  localparam int ADDR_W     = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  wen,
  input  logic [ADDR_W-1:0]     waddr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic                  ren,
  input  logic [ADDR_W-1:0]     raddr,
  output logic [WIDTH-1:0]      rdata,
  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail,
  output logic                  bist_read,
  output logic                  bist_write,
  output logic [ADDR_W-1:0]     bist_address,
  output logic [WIDTH-1:0]      bist_wdata
);

  logic              bist_background;
  logic              macro_wen;
  logic              macro_ren;
  logic [ADDR_W-1:0] macro_waddr;
  logic [ADDR_W-1:0] macro_raddr;
  logic [WIDTH-1:0]  macro_wdata;
  logic              read_clk;
  logic              write_clk;

  // ==================================================================
  // Collar
  // ==================================================================
  bex_bist_collar #(
    .DEPTH       (DEPTH),
    .WIDTH       (WIDTH),
    .SINGLE_PORT (1'b0)
  ) u_collar (
    .clk            (clk),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd       (bist_cmd),
    .read           (bist_read),
    .write          (bist_write),
    .address        (bist_address),
    .background     (bist_background),
    .rdata          (rdata),
    .bist_fail      (bist_fail)
  );

  assign bist_wdata = {WIDTH{bist_background}};

  if (MERGE_BIST) begin : g_merged
    assign macro_wen   = wen;
    assign macro_ren   = ren;
    assign macro_waddr = waddr;
    assign macro_raddr = raddr;
    assign macro_wdata = wdata;
  end else begin : g_muxed
    assign macro_wen   = bist_mode ? bist_write   : wen;
    assign macro_ren   = bist_mode ? bist_read    : ren;
    assign macro_waddr = bist_mode ? bist_address : waddr;
    assign macro_raddr = bist_mode ? bist_address : raddr;
    assign macro_wdata = bist_mode ? bist_wdata   : wdata;
  end

  // ==================================================================
  // Clock gates
  // ==================================================================
  bex_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  bex_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // ==================================================================
  // Macro
  // ==================================================================
  if (DEPTH == 32) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({WIDTH{1'b1}}),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata)
    );
  end else if (DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({WIDTH{1'b1}}),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata)
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (macro_wen),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  ({WIDTH{1'b1}}),
      .ren_in    (macro_ren),
      .raddr_in  (macro_raddr),
      .rdata_out (rdata)
    );
  end

endmodule
