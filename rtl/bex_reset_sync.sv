// ----------------------------------------------------------------------
// bex_reset_sync.sv         Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module bex_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Asserts at once, releases on the second rising edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls reset directly in test mode. The bypass is one kit
  // AND-OR cell, because synthesis otherwise adds a consensus term that
  // keeps the raw pin live in functional mode.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (rst_out_n)
  );

endmodule
