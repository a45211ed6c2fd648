// ----------------------------------------------------------------------
// bex_skid_select.sv        Two-entry skid buffer read through a select
// ----------------------------------------------------------------------

// The entries are written and read in turn, so the output ready moves
// only the read select and the valid bits, never the data registers. An
// empty entry takes the input word on every cycle, which keeps the
// input valid off the data enables too; its word counts only once the
// entry is marked valid.

module bex_skid_select #(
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

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_valid;
  logic             write_slot;
  logic             read_slot;
  logic             take;
  logic             give;

  assign in_ready  = ~&entry_valid;
  assign take      = in_valid & in_ready;
  assign out_valid = entry_valid[read_slot];
  assign give      = out_valid & out_ready;
  assign out_data  = entry_data[read_slot];

  // Occupancy
  // Written as expressions, so that an unknown handshake stays unknown
  // in a four-state run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ give;
      for (int slot = 0; slot < 2; slot++) begin
        entry_valid[slot] <= (take & (write_slot == slot[0]))
                           | (entry_valid[slot] & ~(give & (read_slot == slot[0])));
      end
    end
  end

  // Data path
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[slot] && write_slot == slot[0]) begin
        entry_data[slot] <= in_data;
      end
    end
  end

endmodule
