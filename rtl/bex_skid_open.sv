// ----------------------------------------------------------------------
// bex_skid_open.sv          Skid buffer that loads while empty
// ----------------------------------------------------------------------

// The handshake of bex_skid. An empty register takes the input word
// whether or not it is valid, which keeps in_valid off the data enables;
// the word counts only once its valid bit is set. Only ports whose valid
// arrives late use it, since the empty registers follow every change of
// the input.

module bex_skid_open #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Output register and spare entry
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_valid;
  logic             spare_valid;

  logic take;
  logic give;

  assign take = in_valid & in_ready;
  assign give = main_valid & out_ready;

  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign in_ready  = ~spare_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (give || !main_valid) begin
        main_valid  <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Data path
  always_ff @(posedge clk) begin
    if (give || !main_valid) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    if (main_valid && !give && !spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
