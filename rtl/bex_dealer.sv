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

  // Registered a cycle late to keep it off the input ready path. The
  // swath start taken in the previous cycle clears it at once, so one
  // configuration never serves two swath starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= request_sync & (request_age == 2'd3) & !cfg_acknowledge & !swath_taken;
    end
  end

  // ==================================================================
  // Decode
  // ==================================================================
  // The filter stages move together on the registered queue flag. A
  // swath start that waits for its configuration stays in the decode
  // register and sends bubbles down, so the words ahead of it still
  // reach the lanes. The flag is kept twice, so that the stage enables
  // do not load the copy that drives the input ready.
  logic                 held_valid;
  logic                 held_word;
  logic                 held_swath;
  logic [3:0]           held_opcode;
  logic [REF_W-5:0]     held_payload;
  logic                 advance;
  logic                 stage_advance;
  logic                 consume;
  logic                 queue_full;
  logic                 stage_full;
  logic [REF_W-1:0]     link_word;

  assign advance       = !queue_full;
  assign stage_advance = !stage_full;

  // The opcode class is decoded as the word is taken, so the input
  // ready sees flops and one gate level.
  assign swath_taken = held_valid & held_swath & advance & cfg_ready;
  assign consume     = held_valid & ((held_word & advance) | swath_taken | !(held_word | held_swath));

  assign word_ready = !held_valid | consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (word_ready) begin
      held_valid <= word_valid;
    end
  end

  // The extent fields are held a second time beside the products, so
  // the decode register's wide fan-out stays off the multiplier inputs.
  array_ref_t           word_reference;
  logic [11:0]          extent_columns;
  coord_t               extent_pitch;
  coord_t               extent_origin;

  assign word_reference = array_ref_t'(word_data[REF_W-5:0]);

  always_ff @(posedge clk) begin
    if (word_ready && word_valid) begin
      held_opcode    <= word_data[REF_W-1:REF_W-4];
      held_payload   <= word_data[REF_W-5:0];
      held_word      <= word_data[REF_W-1:REF_W-4] inside {OP_DEF_LOAD, OP_ARRAY_REF, OP_BAND_END};
      held_swath     <= (word_data[REF_W-1:REF_W-4] == OP_SWATH_START);
      extent_columns <= word_reference.columns;
      extent_pitch   <= word_reference.column_pitch;
      extent_origin  <= word_reference.origin_x;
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
  // Reference extent
  // ==================================================================
  // The last column lies at origin + (columns - 1) x pitch. The first
  // stage forms the 12 x 20 product as three 4 x 20 parts and, beside
  // them, the origin less one pitch. The second stage sums the four.
  // Each stage thus holds one carry chain.
  array_ref_t           held_reference;
  logic                 pass_valid  [2];
  logic [REF_W-1:0]     pass_word   [2];
  logic                 pass_array  [2];
  logic                 pass_empty;
  logic [23:0]          product_low;
  logic [23:0]          product_mid;
  logic [23:0]          product_high;
  logic [COORD_W:0]     base_x;
  array_ref_t           pass_reference;
  logic [32:0]          last_sum;
  logic                 last_beyond;

  assign held_reference    = array_ref_t'(held_payload);
  assign pass_reference    = array_ref_t'(pass_word[1][REF_W-5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid[0] <= 1'b0;
      pass_valid[1] <= 1'b0;
    end else if (stage_advance) begin
      pass_valid[0] <= consume & (held_word | held_swath);
      pass_valid[1] <= pass_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_advance) begin
      pass_word[0]  <= link_word;
      pass_array[0] <= (held_opcode == OP_ARRAY_REF);
      pass_empty    <= (held_reference.columns == 12'd0) | (held_reference.rows == 12'd0)
                     | (held_reference.cell_count == 9'd0);
      product_low   <= 24'(extent_columns[3:0]) * 24'(extent_pitch);
      product_mid   <= 24'(extent_columns[7:4]) * 24'(extent_pitch);
      product_high  <= 24'(extent_columns[11:8]) * 24'(extent_pitch);
      base_x        <= {1'b0, extent_origin} - {1'b0, extent_pitch};

      pass_word[1]  <= pass_word[0];
      pass_array[1] <= pass_array[0] & !pass_empty;
      last_sum      <= {{(32-COORD_W){base_x[COORD_W]}}, base_x} + 33'(product_low)
                     + 33'({product_mid, 4'd0}) + {1'b0, product_high, 8'd0};
    end
  end

  // A sum past the coordinate range is taken as the top of the range, so
  // the filter never drops a lane that the lane's own walk would reach.
  assign last_beyond = |last_sum[32:20];

  // ==================================================================
  // Lane filter
  // ==================================================================
  // An array reference goes to each lane whose strip [edge k, edge k+1)
  // meets [origin x, last x], using the edges of the latest swath start
  // that has passed this stage. Every other word goes to every lane, and
  // a reference that produces nothing goes to none.
  coord_t               filter_edge [LANES+1];
  coord_t               pass_origin;
  logic [LANES-1:0]     lane_mask;
  logic                 write;
  logic [3:0]           pass_opcode;

  assign pass_opcode = pass_word[1][REF_W-1:REF_W-4];
  assign pass_origin = pass_reference.origin_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_edge[1] <= '0;
      filter_edge[2] <= '0;
      filter_edge[3] <= '0;
    end else if (stage_advance && pass_valid[1] && pass_opcode == OP_SWATH_START) begin
      filter_edge[1] <= pass_word[1][19:0];
      filter_edge[2] <= pass_word[1][39:20];
      filter_edge[3] <= pass_word[1][59:40];
    end
  end

  assign filter_edge[0] = '0;

  // A saturated sum reaches every edge, so the compare takes the sum
  // itself and no saturation mux lies ahead of the queue's full flag.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic reach_low;
      logic reach_high;
      reach_low  = last_beyond | (last_sum[COORD_W-1:0] >= filter_edge[k]);
      reach_high = 1'b1;
      if (k < LANES - 1) begin
        reach_high = (pass_origin < filter_edge[k+1]) & (filter_edge[k] < filter_edge[k+1]);
      end
      lane_mask[k] = pass_opcode == OP_ARRAY_REF ? pass_array[1] & reach_low & reach_high : 1'b1;
    end
  end

  assign write = stage_advance & pass_valid[1] & (|lane_mask);

  // ==================================================================
  // Broadcast queue
  // ==================================================================
  // One queue with a read pointer per lane lets the lanes run up to
  // QUEUE_DEPTH words apart at the cost of one copy of each word. Each
  // word keeps its lane mask, and a lane passes a word that is not its
  // own in one cycle without offering it. A word leaves when the last
  // lane has passed it. The full flag is registered, so the input
  // handshake does not wait for the pointer compare. The flag is found
  // for both outcomes of the write, which the lane filter decides last.
  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_W   = $clog2(QUEUE_DEPTH) + 1;

  logic [REF_W-1:0]                 queue_word [QUEUE_DEPTH];
  logic [LANES-1:0]                 queue_mask [QUEUE_DEPTH];
  logic [POINTER_W-1:0]             write_pointer;
  logic [POINTER_W-1:0]             write_next;
  logic [LANES-1:0][POINTER_W-1:0]  read_pointer;
  logic [LANES-1:0][POINTER_W-1:0]  read_next;
  logic                             full_next;
  logic                             full_hold;
  logic                             full_push;
  logic [LANES-1:0]                 lane_waiting;
  logic [LANES-1:0]                 lane_own;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0]                 lane_pass;
  logic [LANES-1:0]                 skid_ready;

  always_comb begin
    write_next = write_pointer + POINTER_W'(write);
    full_hold  = 1'b0;
    full_push  = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_waiting[k] = (write_pointer != read_pointer[k]);
      lane_own[k]     = queue_mask[read_pointer[k][POINTER_W-2:0]][k];
      lane_valid[k]   = lane_waiting[k] & lane_own[k];
      lane_pass[k]    = lane_waiting[k] & (skid_ready[k] | !lane_own[k]);
      read_next[k]    = read_pointer[k] + POINTER_W'(lane_pass[k]);
      full_hold       = full_hold | ((write_pointer - read_next[k]) == POINTER_W'(QUEUE_DEPTH));
      full_push       = full_push | ((write_pointer + POINTER_W'(1) - read_next[k]) == POINTER_W'(QUEUE_DEPTH));
    end
    full_next = write ? full_push : full_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_full    <= 1'b0;
      stage_full    <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      queue_full    <= full_next;
      stage_full    <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      queue_word[write_pointer[POINTER_W-2:0]] <= pass_word[1];
      queue_mask[write_pointer[POINTER_W-2:0]] <= lane_mask;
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
