// ----------------------------------------------------------------------
// fakeregfile_64x64_fault.sv  Register file model with a stuck data bit
// ----------------------------------------------------------------------

// Behaves as the project's model of this macro. The one instance whose
// path ends in +fault_macro=PATH stores bit +fault_bit=N of every word
// stuck at +fault_value=V, so every March C- pass over it reads wrong.

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];
  logic [63:0] stuck_mask  = '0;
  logic [63:0] stuck_value = '0;

  // Path of this instance against the fault's
  initial begin
    string path;
    string here;
    int    bit_index;
    int    value;
    here = $sformatf("%m");
    bit_index = 0;
    value = 0;
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_value=%d", value));
    if ($value$plusargs("fault_macro=%s", path) && path.len() <= here.len() &&
        here.substr(here.len() - path.len(), here.len() - 1) == path) begin
      stuck_mask[bit_index] = 1'b1;
      stuck_value[bit_index] = value[0];
      $display("fault: %s bit %0d stuck at %0d", here, bit_index, value[0]);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & ~stuck_mask) |
                          stuck_value;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
