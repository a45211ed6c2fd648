// ----------------------------------------------------------------------
// bex_out_stage.sv          Strip output registers at the north pins
// ----------------------------------------------------------------------

module bex_out_stage
  import bex_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_pin_n,
  input  logic                         bist_mode,

  input  logic [LANES-1:0]             trap_valid,
  output logic [LANES-1:0]             trap_ready,
  input  logic [LANES-1:0]             trap_last,
  input  logic [LANES-1:0][TRAP_W-1:0] trap_data,

  output logic [LANES-1:0]             out_valid,
  input  logic [LANES-1:0]             out_ready,
  output logic [LANES-1:0]             out_last,
  output logic [LANES-1:0][TRAP_W-1:0] out_data
);

  // The raw reset pin, the synchronized reset and BIST mode hide a waiting
  // record. The synchronized reset holds the outputs low until the
  // releasing edge, because a pulse between two edges has left the pin
  // high by the edge that clears the registers. Only BIST mode keeps the
  // record for later.
  logic open;

  assign open = rst_pin_n & rst_n & !bist_mode;

  // Last is low while no record is offered, so that it is known from reset
  for (genvar k = 0; k < LANES; k++) begin : g_strip
    logic held_valid;
    logic held_last;

    // The strip's ready pin reaches only the read select and valid bits
    bex_skid_select #(
      .WIDTH (TRAP_W + 1)
    ) u_pins (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (trap_valid[k]),
      .in_ready  (trap_ready[k]),
      .in_data   ({trap_last[k], trap_data[k]}),
      .out_valid (held_valid),
      .out_ready (out_ready[k] & !bist_mode),
      .out_data  ({held_last, out_data[k]})
    );

    assign out_valid[k] = held_valid & open;
    assign out_last[k]  = held_last & out_valid[k];
  end

endmodule
