// ----------------------------------------------------------------------
// bex_heap.sv               One 511-entry min-heap
// ----------------------------------------------------------------------

module bex_heap
  import bex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  insert_valid,
  input  logic [KEY_W-1:0]      insert_key,
  input  logic [TRAP_W-1:0]     insert_record,

  input  logic                  pop,
  output logic                  pop_ready,
  output logic [TRAP_W-1:0]     pop_record,

  output logic [8:0]            size,
  output logic                  init_done,

  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [7:0]            bist_fail
);

  // ==================================================================
  // Entry format
  // ==================================================================
  localparam int LEVELS   = 9;
  localparam int FLOP_TOP = 5;
  localparam int ENTRY_W  = KEY_W + 10;
  localparam int VALID    = ENTRY_W - 1;
  localparam int SLOT_W   = 9;

  typedef logic [ENTRY_W-1:0] entry_t;

  // An invalid entry compares above every key.
  function automatic logic less(input entry_t a, input entry_t b);
    less = a[VALID] & (~b[VALID] | (a[VALID-1:SLOT_W] < b[VALID-1:SLOT_W]));
  endfunction

  // ==================================================================
  // Pipeline state
  // ==================================================================
  // Stage m of an insert compares its carried entry with the node on its
  // path at level m. Stage m of a pop holds the hole at level m and lifts
  // the smaller valid child from level m+1 into it.
  logic [LEVELS-1:0]      insert_go;
  entry_t [LEVELS-1:0]    insert_entry;
  logic [LEVELS-1:0][7:0] insert_path;
  logic [LEVELS-1:0][3:0] insert_depth;
  logic [LEVELS-1:0][7:0] insert_index;
  logic [LEVELS-1:0]      insert_continue;
  entry_t [LEVELS-1:0]    insert_write;
  entry_t [LEVELS-1:0]    insert_down;

  logic [LEVELS-1:0]         pop_go;
  logic [LEVELS-1:0][7:0]    pop_hole;
  logic [FLOP_TOP-1:0][31:0] pop_onehot;

  entry_t [LEVELS:0] lift_entry;
  logic [LEVELS:0]   lift_right;

  logic [LEVELS-1:0]      level_wen;
  logic [LEVELS-1:0][7:0] level_node;
  entry_t [LEVELS-1:0]    level_wdata;

  logic                 soft_reset;
  logic                 sweep;
  logic [6:0]           sweep_count;
  logic                 sweep_write;
  logic                 inserted;
  logic                 popped;
  logic                 start_insert;
  logic [8:0]           new_path;
  logic [3:0]           new_depth;
  logic [7:0]           new_aligned;
  logic [SLOT_W-1:0]    root_slot;
  logic                 record_high;

  assign soft_reset = ~rst_n | bist_mode;

  // ==================================================================
  // Register-file clear sweep
  // ==================================================================
  // After reset and after BIST the register-file levels may hold stale
  // valid bits, so every word is written with zero before the first insert.
  always_ff @(posedge clk) begin
    if (soft_reset) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 7'd1;
      if (sweep_count == 7'd127) begin
        sweep <= 1'b0;
      end
    end
  end

  assign sweep_write = sweep & ~bist_mode;
  assign init_done   = ~sweep;

  // ==================================================================
  // Size and issue spacing
  // ==================================================================
  assign start_insert = insert_valid & ~sweep;

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      size     <= '0;
      inserted <= 1'b0;
      popped   <= 1'b0;
    end else begin
      inserted <= start_insert;
      popped   <= pop;
      if (start_insert) begin
        size <= size + 9'd1;
      end else if (pop) begin
        size <= size - 9'd1;
      end
    end
  end

  // A pop may follow a pop or an insert only after one free cycle.
  assign pop_ready = ~sweep & ~inserted & ~popped;

  // ==================================================================
  // Insert path
  // ==================================================================
  // Node n+1 of the one-based heap order receives insert n. Its path is
  // kept left-aligned below the leading one, so level m takes the top m
  // bits as the node index.
  assign new_path = size + 9'd1;

  always_comb begin
    new_depth = '0;
    for (int b = 0; b < 9; b++) begin
      if (new_path[b]) begin
        new_depth = 4'(b);
      end
    end
  end

  assign new_aligned = 8'(new_path << (4'd8 - new_depth));

  assign insert_go[0]    = start_insert;
  assign insert_entry[0] = {1'b1, insert_key, size};
  assign insert_path[0]  = new_aligned;
  assign insert_depth[0] = new_depth;

  assign pop_go[0]     = pop;
  assign pop_hole[0]   = '0;
  assign pop_onehot[0] = 32'd1;

  for (genvar m = 0; m < LEVELS; m++) begin : g_index
    if (m == 0) begin : g_root
      assign insert_index[m] = '0;
    end else begin : g_inner
      assign insert_index[m] = 8'(insert_path[m] >> (8 - m));
    end
    assign insert_continue[m] = insert_go[m] & (insert_depth[m] > 4'(m));
  end

  // ==================================================================
  // Stage registers
  // ==================================================================
  for (genvar m = 1; m < LEVELS; m++) begin : g_stage
    always_ff @(posedge clk) begin
      if (soft_reset) begin
        insert_go[m] <= 1'b0;
        pop_go[m]    <= 1'b0;
      end else begin
        insert_go[m] <= insert_continue[m-1];
        pop_go[m]    <= pop_go[m-1];
      end
    end

    always_ff @(posedge clk) begin
      insert_entry[m] <= insert_down[m-1];
      insert_path[m]  <= insert_path[m-1];
      insert_depth[m] <= insert_depth[m-1];
      pop_hole[m]     <= {pop_hole[m-1][6:0], lift_right[m]};
    end
  end

  // The hole is also kept one-hot on the flop levels, so that the pair
  // read of the next level needs no decoder ahead of its compare.
  for (genvar m = 1; m < FLOP_TOP; m++) begin : g_onehot
    always_ff @(posedge clk) begin
      pop_onehot[m] <= '0;
      for (int i = 0; i < (1 << (m - 1)); i++) begin
        pop_onehot[m][2*i]   <= pop_onehot[m-1][i] & ~lift_right[m];
        pop_onehot[m][2*i+1] <= pop_onehot[m-1][i] &  lift_right[m];
      end
    end
  end

  assign lift_entry[LEVELS] = '0;
  assign lift_right[LEVELS] = 1'b0;

  // ==================================================================
  // Level write select
  // ==================================================================
  // Inserts and pops never meet at one level in one cycle, so the select
  // is a plain AND-OR. Every term is zero while idle and in BIST mode.
  for (genvar m = 0; m < LEVELS; m++) begin : g_write
    assign level_wen[m]   = insert_go[m] | pop_go[m];
    assign level_node[m]  = ({8{insert_go[m]}} & insert_index[m])
                          | ({8{pop_go[m]}}    & pop_hole[m]);
    assign level_wdata[m] = ({ENTRY_W{insert_go[m]}} & insert_write[m])
                          | ({ENTRY_W{pop_go[m]}}    & lift_entry[m+1]);
  end

  // ==================================================================
  // Levels 0 to 5 in flops
  // ==================================================================
  for (genvar m = 0; m <= FLOP_TOP; m++) begin : g_flop_level
    localparam int NODES = 1 << m;
    localparam int IDX_W = (m == 0) ? 1 : m;

    logic                          level_clk;
    logic                          level_enable;
    logic [NODES-1:0]              node_valid;
    logic [NODES-1:0][ENTRY_W-2:0] node_data;
    entry_t [NODES-1:0]            node_entry;
    entry_t                        insert_node;
    logic                          insert_keep;

    assign level_enable = level_wen[m] | sweep | ~rst_n;

    bex_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (level_enable),
      .test_enable (test_enable),
      .gated_clk   (level_clk)
    );

    // Storage
    always_ff @(posedge level_clk) begin
      for (int j = 0; j < NODES; j++) begin
        if (sweep || !rst_n) begin
          node_valid[j] <= 1'b0;
        end else if (level_wen[m] && level_node[m] == 8'(j)) begin
          node_valid[j] <= level_wdata[m][VALID];
        end
      end
    end

    always_ff @(posedge level_clk) begin
      for (int j = 0; j < NODES; j++) begin
        if (level_wen[m] && level_node[m] == 8'(j)) begin
          node_data[j] <= level_wdata[m][ENTRY_W-2:0];
        end
      end
    end

    for (genvar j = 0; j < NODES; j++) begin : g_node
      assign node_entry[j] = {node_valid[j], node_data[j]};
    end

    // Insert compare
    if (m == 0) begin : g_root_read
      assign insert_node = node_entry[0];
      assign insert_keep = less(insert_entry[m], insert_node);
    end else begin : g_prefetch
      // The insert's path is known a level early, so its node is read into
      // a register then. The entry written to this level on that same edge
      // is kept beside it and picked by a registered match after the
      // compare, which keeps the node multiplexer off the compare path.
      logic [IDX_W-1:0] next_at;
      logic             next_hit;
      entry_t           prefetch_entry;
      logic             prefetch_hit;
      entry_t           written_entry;
      logic             keep_prefetch;
      logic             keep_written;

      assign next_at  = IDX_W'(insert_path[m-1] >> (8 - m));
      assign next_hit = level_wen[m] & (level_node[m] == 8'(next_at));

      always_ff @(posedge clk) begin
        if (soft_reset) begin
          prefetch_hit <= 1'b0;
        end else begin
          prefetch_hit <= next_hit;
        end
      end

      always_ff @(posedge clk) begin
        prefetch_entry <= node_entry[next_at];
        written_entry  <= level_wdata[m];
      end

      assign keep_prefetch = less(insert_entry[m], prefetch_entry);
      assign keep_written  = less(insert_entry[m], written_entry);
      assign insert_keep   = prefetch_hit ? keep_written : keep_prefetch;
      assign insert_node   = prefetch_hit ? written_entry : prefetch_entry;
    end

    assign insert_write[m] = insert_keep ? insert_entry[m] : insert_node;
    assign insert_down[m]  = insert_keep ? insert_node : insert_entry[m];

    // Child lift for the pop one level up
    if (m > 0) begin : g_lift
      entry_t           left_entry;
      entry_t           right_entry;

      always_comb begin
        left_entry  = '0;
        right_entry = '0;
        for (int i = 0; i < NODES / 2; i++) begin
          left_entry  = left_entry  | ({ENTRY_W{pop_onehot[m-1][i]}} & node_entry[2*i]);
          right_entry = right_entry | ({ENTRY_W{pop_onehot[m-1][i]}} & node_entry[2*i+1]);
        end
      end

      assign lift_right[m] = less(right_entry, left_entry);
      assign lift_entry[m] = lift_right[m] ? right_entry : left_entry;
    end else begin : g_root_slot
      assign root_slot = node_data[0][SLOT_W-1:0];
    end
  end

  assign lift_entry[0] = '0;
  assign lift_right[0] = 1'b0;

  // ==================================================================
  // Levels 6 to 8 in register files
  // ==================================================================
  // Each level is a pair of macros holding the left and right siblings at
  // one pair address. A read issued on the edge that writes the same pair
  // returns the old word, so the written entry is kept in a bypass register
  // and a registered match picks it after the compare.
  for (genvar m = FLOP_TOP + 1; m < LEVELS; m++) begin : g_macro_level
    localparam int DEPTH  = 1 << (m - 1);
    localparam int WIDTH  = (m == 6) ? 46 : 64;
    localparam int ADDR_W = m - 1;

    logic [ADDR_W-1:0] write_pair;
    logic              write_side;
    logic              insert_read;
    logic              pop_read;
    logic [ADDR_W-1:0] insert_pair;
    logic [ADDR_W-1:0] pop_left_pair;
    logic [ADDR_W-1:0] pop_right_pair;
    logic [ADDR_W-1:0] read_pair;
    logic              read_enable;
    logic              insert_match;
    logic              pop_left_match;
    logic              pop_right_match;
    logic              bypass_next;
    logic              bypass_hit;
    logic              bypass_side;
    entry_t            bypass_entry;
    logic [ADDR_W-1:0] sweep_pair;

    logic [1:0]             macro_wen;
    logic [1:0][ADDR_W-1:0] macro_waddr;
    logic [1:0][WIDTH-1:0]  macro_wdata;
    logic [1:0]             macro_ren;
    logic [1:0][ADDR_W-1:0] macro_raddr;
    logic [1:0][WIDTH-1:0]  macro_rdata;
    logic [1:0]             bist_read;
    logic [1:0]             bist_write;
    logic [1:0][ADDR_W-1:0] bist_address;
    logic [1:0][WIDTH-1:0]  bist_wdata;

    entry_t            read_left;
    entry_t            read_right;
    logic              hit_left;
    logic              hit_right;
    logic              right_below_left;
    logic              bypass_below_left;
    logic              right_below_bypass;
    logic              insert_side;
    logic              insert_bypass;
    logic              keep_left;
    logic              keep_right;
    logic              keep_bypass;
    logic              insert_keep;
    entry_t            insert_node;

    // Write port
    assign write_pair = ADDR_W'(level_node[m] >> 1);
    assign write_side = level_node[m][0];
    assign sweep_pair = ADDR_W'(sweep_count);

    // Read port, insert from stage m-1 and pop from stage m-2
    assign insert_read    = insert_continue[m-1];
    assign pop_read       = pop_go[m-2];
    assign insert_pair    = ADDR_W'(insert_path[m-1] >> (9 - m));
    assign pop_left_pair  = ADDR_W'({pop_hole[m-2], 1'b0});
    assign pop_right_pair = ADDR_W'({pop_hole[m-2], 1'b1});
    assign read_enable    = insert_read | pop_read;
    assign read_pair      = ({ADDR_W{insert_read}} & insert_pair)
                          | ({ADDR_W{pop_read}}    & (lift_right[m-1] ? pop_right_pair
                                                                      : pop_left_pair));

    // Bypass match, prepared for both pop candidates
    assign insert_match    = insert_read & (write_pair == insert_pair);
    assign pop_left_match  = pop_read & (write_pair == pop_left_pair);
    assign pop_right_match = pop_read & (write_pair == pop_right_pair);
    assign bypass_next     = level_wen[m]
                           & (insert_match
                              | (lift_right[m-1] ? pop_right_match : pop_left_match));

    always_ff @(posedge clk) begin
      if (soft_reset) begin
        bypass_hit <= 1'b0;
      end else begin
        bypass_hit <= bypass_next;
      end
    end

    always_ff @(posedge clk) begin
      bypass_side  <= write_side;
      bypass_entry <= level_wdata[m];
    end

    // Macro pair
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic side_write;

      assign side_write = level_wen[m] & (write_side == side[0]);

      assign macro_wen[side]   = side_write | sweep_write | bist_write[side];
      assign macro_waddr[side] = ({ADDR_W{side_write}}  & write_pair)
                               | ({ADDR_W{sweep_write}} & sweep_pair)
                               | bist_address[side];
      assign macro_wdata[side] = {{(WIDTH-ENTRY_W){1'b0}},
                                  {ENTRY_W{side_write}} & level_wdata[m]}
                               | bist_wdata[side];
      assign macro_ren[side]   = read_enable | bist_read[side];
      assign macro_raddr[side] = read_pair | bist_address[side];

      bex_sram_rf #(
        .DEPTH      (DEPTH),
        .WIDTH      (WIDTH),
        .MERGE_BIST (1'b1)
      ) u_sram (
        .clk            (clk),
        .test_enable    (test_enable),
        .wen            (macro_wen[side]),
        .waddr          (macro_waddr[side]),
        .wdata          (macro_wdata[side]),
        .ren            (macro_ren[side]),
        .raddr          (macro_raddr[side]),
        .rdata          (macro_rdata[side]),
        .bist_mode      (bist_mode),
        .bist_cmd_valid (bist_cmd_valid),
        .bist_cmd       (bist_cmd),
        .bist_fail      (bist_fail[2 + (m - 6) * 2 + side]),
        .bist_read      (bist_read[side]),
        .bist_write     (bist_write[side]),
        .bist_address   (bist_address[side]),
        .bist_wdata     (bist_wdata[side])
      );
    end

    assign read_left  = macro_rdata[0][ENTRY_W-1:0];
    assign read_right = macro_rdata[1][ENTRY_W-1:0];
    assign hit_left   = bypass_hit & ~bypass_side;
    assign hit_right  = bypass_hit &  bypass_side;

    // Child lift for the pop one level up, all three pairings compared
    assign right_below_left   = less(read_right, read_left);
    assign bypass_below_left  = less(bypass_entry, read_left);
    assign right_below_bypass = less(read_right, bypass_entry);

    assign lift_right[m] = hit_right ? bypass_below_left
                         : hit_left  ? right_below_bypass
                         :             right_below_left;

    assign lift_entry[m] = ({ENTRY_W{~lift_right[m] & ~hit_left}} & read_left)
                         | ({ENTRY_W{ lift_right[m] & ~hit_right}} & read_right)
                         | ({ENTRY_W{(lift_right[m] & hit_right)
                                     | (~lift_right[m] & hit_left)}} & bypass_entry);

    // Insert compare, all three candidates compared
    assign insert_side   = insert_index[m][0];
    assign insert_bypass = bypass_hit & (bypass_side == insert_side);
    assign keep_left     = less(insert_entry[m], read_left);
    assign keep_right    = less(insert_entry[m], read_right);
    assign keep_bypass   = less(insert_entry[m], bypass_entry);

    assign insert_keep = insert_bypass ? keep_bypass
                       : insert_side   ? keep_right
                       :                 keep_left;
    assign insert_node = insert_bypass ? bypass_entry
                       : insert_side   ? read_right
                       :                 read_left;

    assign insert_write[m] = insert_keep ? insert_entry[m] : insert_node;
    assign insert_down[m]  = insert_keep ? insert_node : insert_entry[m];
  end

  // ==================================================================
  // Payload
  // ==================================================================
  // A record is written at the slot numbered by the fill count and read
  // when its entry leaves the root. Slots 0 to 255 are in the low macro.
  logic [1:0][TRAP_W-1:0] payload_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_payload
    logic payload_write;
    logic payload_read;

    assign payload_write = start_insert & (size[8] == half[0]);
    assign payload_read  = pop & (root_slot[8] == half[0]);

    bex_sram_sp #(
      .DEPTH (256),
      .WIDTH (TRAP_W)
    ) u_sram (
      .clk            (clk),
      .test_enable    (test_enable),
      .ce             (payload_write | payload_read),
      .we             (payload_write),
      .addr           (start_insert ? size[7:0] : root_slot[7:0]),
      .wdata          (insert_record),
      .rdata          (payload_rdata[half]),
      .bist_mode      (bist_mode),
      .bist_cmd_valid (bist_cmd_valid),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[half])
    );
  end

  always_ff @(posedge clk) begin
    record_high <= root_slot[8];
  end

  assign pop_record = record_high ? payload_rdata[1] : payload_rdata[0];

endmodule
