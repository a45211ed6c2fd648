// ----------------------------------------------------------------------
// bex_dealer.sv             Word decode and broadcast to the lanes
// ----------------------------------------------------------------------

module bex_dealer
  import bex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    word_valid,
  output logic                    word_ready,
  input  logic [REF_W-1:0]        word_data,

  // Configuration from the fabric domain
  input  logic                    cfg_request,
  input  logic [3*COORD_W-1:0]    cfg_edges,
  output logic                    cfg_acknowledge,

  output logic [LANES-1:0]        ref_valid,
  input  logic [LANES-1:0]        ref_ready,
  output logic [LANES-1:0][REF_W-1:0] ref_data
);

  // ==================================================================
  // Configuration request
  // ==================================================================
  // The request must stay high for three cycles after the edges are
  // sampled. A fabric reset clears the request and the edges on one
  // fabric edge, so a request that survives that long proves that the
  // sampled edges were written by the host.
  logic                 request_sync;
  logic [1:0]           request_age;
  logic [3*COORD_W-1:0] edge_shadow;
  logic                 cfg_ready;
  logic                 swath_taken;

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_age     <= '0;
      cfg_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_age <= '0;
      end else if (request_age != 2'd3) begin
        request_age <= request_age + 2'd1;
      end
      if (swath_taken) begin
        cfg_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        cfg_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && request_age == 2'd0) begin
      edge_shadow <= cfg_edges;
    end
  end

  assign cfg_ready = request_sync & (request_age == 2'd3) & !cfg_acknowledge;

  // ==================================================================
  // Decode
  // ==================================================================
  logic                 held_valid;
  logic [3:0]           held_opcode;
  logic [REF_W-5:0]     held_payload;
  logic                 broadcast;
  logic                 consume;
  logic                 all_ready;
  logic [REF_W-1:0]     link_word;

  always_comb begin
    broadcast   = 1'b0;
    consume     = 1'b0;
    swath_taken = 1'b0;
    case (held_opcode)
      OP_DEF_LOAD, OP_ARRAY_REF, OP_BAND_END: begin
        broadcast = held_valid & all_ready;
        consume   = broadcast;
      end
      OP_SWATH_START: begin
        broadcast   = held_valid & all_ready & cfg_ready;
        consume     = broadcast;
        swath_taken = broadcast;
      end
      default: begin
        consume = held_valid;
      end
    endcase
  end

  assign word_ready = !held_valid | consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (word_ready) begin
      held_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready && word_valid) begin
      held_opcode  <= word_data[REF_W-1:REF_W-4];
      held_payload <= word_data[REF_W-5:0];
    end
  end

  // Swath start takes its edges here
  always_comb begin
    link_word = {held_opcode, held_payload};
    if (held_opcode == OP_SWATH_START) begin
      link_word = {OP_SWATH_START, {(REF_W-4-3*COORD_W){1'b0}}, edge_shadow};
    end
  end

  // ==================================================================
  // Broadcast queue
  // ==================================================================
  // One queue with a read pointer per lane lets the lanes run up to
  // QUEUE_DEPTH words apart at the cost of one copy of each word. A word
  // leaves when the last lane has read it. The full flag is registered,
  // so the input handshake does not wait for the pointer compare.
  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_W   = $clog2(QUEUE_DEPTH) + 1;

  logic [REF_W-1:0]                 queue_word [QUEUE_DEPTH];
  logic [POINTER_W-1:0]             write_pointer;
  logic [POINTER_W-1:0]             write_next;
  logic [LANES-1:0][POINTER_W-1:0]  read_pointer;
  logic [LANES-1:0][POINTER_W-1:0]  read_next;
  logic                             queue_full;
  logic                             full_next;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0]                 skid_ready;

  assign all_ready = !queue_full;

  always_comb begin
    write_next = write_pointer + POINTER_W'(broadcast);
    full_next  = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = (write_pointer != read_pointer[k]);
      read_next[k]  = read_pointer[k] + POINTER_W'(lane_valid[k] & skid_ready[k]);
      full_next     = full_next | ((write_next - read_next[k]) == POINTER_W'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_full    <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      queue_full    <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      queue_word[write_pointer[POINTER_W-2:0]] <= link_word;
    end
  end

  // Lane registers at the dealer
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bex_skid #(
      .WIDTH (REF_W)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[k]),
      .in_ready  (skid_ready[k]),
      .in_data   (queue_word[read_pointer[k][POINTER_W-2:0]]),
      .out_valid (ref_valid[k]),
      .out_ready (ref_ready[k]),
      .out_data  (ref_data[k])
    );
  end

endmodule
