// ----------------------------------------------------------------------
// bex_sram_sp.sv            Single-port SRAM wrapper with BIST collar
// ----------------------------------------------------------------------

module bex_sram_sp
  import bex_pkg::*;
#(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  ce,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [WIDTH-1:0]      wdata,
  output logic [WIDTH-1:0]      rdata,
  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail
);

  logic             bist_read;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_background;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic             macro_clk;

  // ==================================================================
  // Collar
  // ==================================================================
  bex_bist_collar #(
    .DEPTH       (DEPTH),
    .WIDTH       (WIDTH),
    .SINGLE_PORT (1'b1)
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

  assign macro_ce    = bist_mode ? (bist_read | bist_write) : ce;
  assign macro_we    = bist_mode ? bist_write               : we;
  assign macro_addr  = bist_mode ? bist_address             : addr;
  assign macro_wdata = bist_mode ? {WIDTH{bist_background}} : wdata;

  // ==================================================================
  // Clock gate
  // ==================================================================
  bex_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // ==================================================================
  // Macro
  // ==================================================================
  if (WIDTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end

endmodule
