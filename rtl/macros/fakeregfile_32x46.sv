// ----------------------------------------------------------------------
// fakeregfile_32x46.sv      Two-port register file simulation model
// ----------------------------------------------------------------------

// Read data is registered and holds while ren_in is low. A wmask_in bit at
// one writes its data bit and a zero keeps the stored bit. Both ports are
// clocked by the same clock in this design. A read and a write of one
// address on the same edge return the word held before that edge, and the
// write takes effect for reads on later edges.

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
