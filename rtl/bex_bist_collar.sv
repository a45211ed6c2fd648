// ----------------------------------------------------------------------
// bex_bist_collar.sv        Memory BIST command decode and compare
// ----------------------------------------------------------------------

// The collar is cleared while bist_mode is low, which also serves as its
// reset, so it takes no rst_n. Every output is zero outside BIST mode,
// which lets a macro wrapper OR the outputs into its functional inputs.
// A clear command follows the compare pipeline, so it clears the fail bit
// in command order.

module bex_bist_collar
  import bex_pkg::*;
#(
  parameter int DEPTH         = 256,
  parameter int WIDTH         = 128,
  parameter bit SINGLE_PORT   = 1'b1,
  localparam int ADDR_W       = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  read,
  output logic                  write,
  output logic [ADDR_W-1:0]     address,
  output logic                  background,
  input  logic [WIDTH-1:0]      rdata,
  output logic                  bist_fail
);

  logic                  apply;
  logic                  clear;
  logic                  clear_issued;
  logic                  clear_compare;
  logic                  capture;
  logic                  capture_level;
  logic                  clear_capture;
  logic [WIDTH-1:0]      read_data;
  logic                  compare;
  logic                  expected;
  logic                  mismatch;
  logic [7:0]            command_address;

  // Command decode
  assign command_address = bist_cmd[BC_ADDR_MSB:0];
  assign apply           = bist_mode
                         & bist_cmd_valid
                         & ~bist_cmd[BC_END]
                         & (int'(command_address) < DEPTH);
  assign clear           = bist_cmd_valid & (bist_cmd[BC_END:BC_READ] == 3'b000);

  // A single-port macro cannot read and write in one cycle, so a command
  // with both bits set only writes there.
  always_ff @(posedge clk) begin
    if (!bist_mode) begin
      read         <= 1'b0;
      write        <= 1'b0;
      address      <= '0;
      background   <= 1'b0;
      clear_issued <= 1'b0;
    end else begin
      read         <= apply & bist_cmd[BC_READ] & ~(SINGLE_PORT & bist_cmd[BC_WRITE]);
      write        <= apply & bist_cmd[BC_WRITE];
      address      <= apply ? command_address[ADDR_W-1:0] : '0;
      background   <= apply & bist_cmd[BC_DATA];
      clear_issued <= clear;
    end
  end

  // Read data register
  // The macro's clock to output leaves no time for a wide compare, so
  // the read data is registered first and compared a cycle later.
  always_ff @(posedge clk) begin
    if (!bist_mode) begin
      capture       <= 1'b0;
      capture_level <= 1'b0;
      clear_capture <= 1'b0;
    end else begin
      capture       <= read;
      capture_level <= background;
      clear_capture <= clear_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= rdata;
    end
  end

  // Compare
  always_ff @(posedge clk) begin
    if (!bist_mode) begin
      compare       <= 1'b0;
      expected      <= 1'b0;
      clear_compare <= 1'b0;
    end else begin
      compare       <= capture;
      expected      <= capture_level;
      clear_compare <= clear_capture;
    end
  end

  assign mismatch = |(read_data ^ {WIDTH{expected}});

  always_ff @(posedge clk) begin
    if (!bist_mode || clear_compare) begin
      bist_fail <= 1'b0;
    end else if (compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
