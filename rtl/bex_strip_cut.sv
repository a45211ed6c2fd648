// ----------------------------------------------------------------------
// bex_strip_cut.sv          Strip edge cutter and band markers
// ----------------------------------------------------------------------

module bex_strip_cut
  import bex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_record,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [132:0] out_data
);

  localparam logic [1:0] KIND_TRAP  = 2'd0;
  localparam logic [1:0] KIND_BAND  = 2'd1;
  localparam logic [1:0] KIND_SWATH = 2'd2;
  localparam coord_t     EDGE_LAST  = 20'hFFFFF;

  // ==================================================================
  // Cut edges
  // ==================================================================
  // The cut edges switch when a swath start reaches stage A, so every
  // piece still in the stages behind it keeps its own edges. A record
  // that enters stage A as the swath start leaves it is sized against
  // the new edges.
  coord_t     edge_1;
  coord_t     edge_2;
  coord_t     edge_3;
  logic [3:0] strip_open;
  logic       a_valid;
  logic [1:0] a_kind;
  trap_t      a_trap;
  logic       a_swath_item;

  // A swath start carries edges 1, 2 and 3 in record bits [19:0],
  // [39:20] and [59:40], as on the reference link.
  coord_t     swath_edge_1;
  coord_t     swath_edge_2;
  coord_t     swath_edge_3;
  logic [3:0] swath_open;

  assign a_swath_item  = a_valid & (a_kind == KIND_SWATH);
  assign swath_edge_1  = a_trap.x_top_right;
  assign swath_edge_2  = a_trap.x_top_left;
  assign swath_edge_3  = a_trap.x_bottom_right;
  assign swath_open[0] = (swath_edge_1 != '0);
  assign swath_open[1] = (swath_edge_2 > swath_edge_1);
  assign swath_open[2] = (swath_edge_3 > swath_edge_2);
  assign swath_open[3] = (swath_edge_3 != EDGE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_1     <= '0;
      edge_2     <= '0;
      edge_3     <= '0;
      strip_open <= 4'b1000;
    end else if (a_swath_item) begin
      edge_1     <= swath_edge_1;
      edge_2     <= swath_edge_2;
      edge_3     <= swath_edge_3;
      strip_open <= swath_open;
    end
  end

  coord_t     cut_edge   [5];
  coord_t     strip_low  [4];
  coord_t     strip_high [4];
  logic [3:0] open_now;

  assign cut_edge[0] = '0;
  assign cut_edge[1] = a_swath_item ? swath_edge_1 : edge_1;
  assign cut_edge[2] = a_swath_item ? swath_edge_2 : edge_2;
  assign cut_edge[3] = a_swath_item ? swath_edge_3 : edge_3;
  assign cut_edge[4] = EDGE_LAST;
  assign open_now    = a_swath_item ? swath_open : strip_open;

  // ==================================================================
  // Input: slopes, strips and crossings
  // ==================================================================
  // A slanted side at +1 meets x = e at y = (y_bottom - x_bottom) + e,
  // and one at -1 at y = (y_bottom + x_bottom) - e.
  trap_t      trap;
  logic       left_up;
  logic       left_down;
  logic       right_up;
  logic       right_down;
  coord_t     left_min;
  coord_t     left_max;
  coord_t     right_min;
  coord_t     right_max;
  logic [3:0] overlap;
  logic [4:0] left_cross;
  logic [4:0] right_cross;

  assign trap       = trap_t'(in_record);
  assign left_up    = (trap.x_top_left > trap.x_bottom_left);
  assign left_down  = (trap.x_top_left < trap.x_bottom_left);
  assign right_up   = (trap.x_top_right > trap.x_bottom_right);
  assign right_down = (trap.x_top_right < trap.x_bottom_right);
  assign left_min   = left_down ? trap.x_top_left : trap.x_bottom_left;
  assign left_max   = left_up ? trap.x_top_left : trap.x_bottom_left;
  assign right_min  = right_down ? trap.x_top_right : trap.x_bottom_right;
  assign right_max  = right_up ? trap.x_top_right : trap.x_bottom_right;

  // Strip k is cut only where the shape reaches strictly into it. No
  // side lies strictly beyond x = 0 or the last x, so cross bits 0 and
  // 4 stay clear.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      overlap[k] = open_now[k] & (left_min < cut_edge[k + 1]) & (right_max > cut_edge[k]);
    end
    left_cross  = '0;
    right_cross = '0;
    for (int j = 1; j < 4; j++) begin
      left_cross[j]  = (left_min < cut_edge[j]) & (cut_edge[j] < left_max);
      right_cross[j] = (right_min < cut_edge[j]) & (cut_edge[j] < right_max);
    end
  end

  logic       a_left_up;
  logic       a_left_down;
  logic       a_right_up;
  logic       a_right_down;
  coord_t     a_left_base;
  coord_t     a_right_base;
  logic [3:0] a_overlap;
  logic [4:0] a_left_cross;
  logic [4:0] a_right_cross;
  logic       a_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (in_ready) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      a_kind        <= in_kind;
      a_trap        <= trap;
      a_left_up     <= left_up;
      a_left_down   <= left_down;
      a_right_up    <= right_up;
      a_right_down  <= right_down;
      a_left_base   <= left_up ? trap.y_bottom - trap.x_bottom_left : trap.y_bottom + trap.x_bottom_left;
      a_right_base  <= right_up ? trap.y_bottom - trap.x_bottom_right : trap.y_bottom + trap.x_bottom_right;
      a_overlap     <= overlap;
      a_left_cross  <= left_cross;
      a_right_cross <= right_cross;
    end
  end

  assign in_ready = !a_valid | a_ready;

  // ==================================================================
  // Stage A: one strip a cycle
  // ==================================================================
  logic [1:0] band;
  logic [3:0] strip_done;
  logic [1:0] marker_dest;
  logic [3:0] remaining;
  logic [1:0] strip;
  logic [2:0] strip_next;
  logic       strip_last;

  assign strip_low[0]  = '0;
  assign strip_low[1]  = edge_1;
  assign strip_low[2]  = edge_2;
  assign strip_low[3]  = edge_3;
  assign strip_high[0] = edge_1;
  assign strip_high[1] = edge_2;
  assign strip_high[2] = edge_3;
  assign strip_high[3] = EDGE_LAST;

  assign remaining = a_overlap & ~strip_done;

  always_comb begin
    if (remaining[0]) begin
      strip = 2'd0;
    end else if (remaining[1]) begin
      strip = 2'd1;
    end else if (remaining[2]) begin
      strip = 2'd2;
    end else begin
      strip = 2'd3;
    end
  end

  assign strip_next = {1'b0, strip} + 3'd1;
  assign strip_last = ((remaining & (remaining - 4'd1)) == 4'd0);

  // Stage A outputs
  logic       a_trap_item;
  logic       a_band_item;
  logic       a_send;
  logic       a_last;
  logic       a_marker;
  logic [1:0] a_dest;
  logic       b_ready;

  assign a_trap_item  = a_valid & (a_kind == KIND_TRAP);
  assign a_band_item  = a_valid & (a_kind == KIND_BAND);
  assign a_send       = (a_trap_item & (remaining != 4'd0)) | a_band_item;
  assign a_last       = a_band_item ? (marker_dest == 2'd3) : (!a_trap_item | strip_last);
  assign a_marker     = a_band_item;
  assign a_dest       = a_band_item ? marker_dest : strip;
  assign a_ready      = !a_valid | (a_last & (!a_send | b_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band        <= 2'd0;
      strip_done  <= 4'd0;
      marker_dest <= 2'd0;
    end else begin
      if (a_trap_item && b_ready) begin
        strip_done <= strip_last ? 4'd0 : (strip_done | (4'd1 << strip));
      end
      if (a_band_item && b_ready) begin
        marker_dest <= marker_dest + 2'd1;
        if (marker_dest == 2'd3) begin
          band <= band + 2'd1;
        end
      end
    end
  end

  // ==================================================================
  // Stage B: crossing levels
  // ==================================================================
  logic       b_valid;
  logic       b_marker;
  logic [1:0] b_dest;
  logic [1:0] b_band;
  logic [7:0] b_tag;
  coord_t     b_y_bottom;
  coord_t     b_y_top;
  coord_t     b_x_bottom_left;
  coord_t     b_x_bottom_right;
  logic       b_left_up;
  logic       b_left_down;
  logic       b_right_up;
  logic       b_right_down;
  coord_t     b_left_base;
  coord_t     b_right_base;
  coord_t     b_low_edge;
  coord_t     b_high_edge;
  logic [1:0] b_left_cross;
  logic [1:0] b_right_cross;
  logic       c_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_ready) begin
      b_valid <= a_valid & a_send;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_send && b_ready) begin
      b_marker         <= a_marker;
      b_dest           <= a_dest;
      b_band           <= band;
      b_tag            <= a_trap.tag;
      b_y_bottom       <= a_trap.y_bottom;
      b_y_top          <= a_trap.y_top;
      b_x_bottom_left  <= a_trap.x_bottom_left;
      b_x_bottom_right <= a_trap.x_bottom_right;
      b_left_up        <= a_left_up;
      b_left_down      <= a_left_down;
      b_right_up       <= a_right_up;
      b_right_down     <= a_right_down;
      b_left_base      <= a_left_base;
      b_right_base     <= a_right_base;
      b_low_edge       <= strip_low[strip];
      b_high_edge      <= strip_high[strip];
      b_left_cross     <= {a_left_cross[strip_next], a_left_cross[{1'b0, strip}]};
      b_right_cross    <= {a_right_cross[strip_next], a_right_cross[{1'b0, strip}]};
    end
  end

  assign b_ready = !b_valid | c_load;

  coord_t left_at_low;
  coord_t left_at_high;
  coord_t right_at_low;
  coord_t right_at_high;

  assign left_at_low   = b_left_up ? b_left_base + b_low_edge : b_left_base - b_low_edge;
  assign left_at_high  = b_left_up ? b_left_base + b_high_edge : b_left_base - b_high_edge;
  assign right_at_low  = b_right_up ? b_right_base + b_low_edge : b_right_base - b_low_edge;
  assign right_at_high = b_right_up ? b_right_base + b_high_edge : b_right_base - b_high_edge;

  // Each side's crossings in increasing y, packed to the front
  coord_t     left_first;
  coord_t     left_second;
  logic [1:0] left_count;
  coord_t     right_first;
  coord_t     right_second;
  logic [1:0] right_count;
  logic [1:0] left_order;
  logic [1:0] right_order;
  coord_t     left_level  [2];
  coord_t     right_level [2];

  always_comb begin
    left_level[0]  = b_left_up ? left_at_low : left_at_high;
    left_level[1]  = b_left_up ? left_at_high : left_at_low;
    left_order     = b_left_up ? b_left_cross : {b_left_cross[0], b_left_cross[1]};
    right_level[0] = b_right_up ? right_at_low : right_at_high;
    right_level[1] = b_right_up ? right_at_high : right_at_low;
    right_order    = b_right_up ? b_right_cross : {b_right_cross[0], b_right_cross[1]};

    left_first   = left_order[0] ? left_level[0] : left_level[1];
    left_second  = left_level[1];
    left_count   = {1'b0, left_order[0]} + {1'b0, left_order[1]};
    right_first  = right_order[0] ? right_level[0] : right_level[1];
    right_second = right_level[1];
    right_count  = {1'b0, right_order[0]} + {1'b0, right_order[1]};
  end

  // ==================================================================
  // Stage C: one part a cycle
  // ==================================================================
  logic       c_valid;
  logic       c_marker;
  logic [1:0] c_dest;
  logic [1:0] c_band;
  logic [7:0] c_tag;
  coord_t     c_y_top;
  coord_t     c_x_bottom_left;
  coord_t     c_x_bottom_right;
  logic       c_left_up;
  logic       c_left_down;
  logic       c_right_up;
  logic       c_right_down;
  coord_t     c_left_base;
  coord_t     c_right_base;
  coord_t     c_low_edge;
  coord_t     c_high_edge;
  coord_t     c_level;
  coord_t     c_left [2];
  coord_t     c_right [2];
  logic [1:0] c_left_count;
  logic [1:0] c_right_count;
  logic       d_ready;

  logic   left_first_pick;
  logic   right_first_pick;
  logic   left_equal;
  logic   left_below;
  coord_t next_level;
  logic   c_last;
  logic   c_step;

  assign left_equal       = (c_left[0] == c_right[0]);
  assign left_below       = (c_left[0] < c_right[0]);
  assign left_first_pick  = (c_left_count != 2'd0) & ((c_right_count == 2'd0) | left_below | left_equal);
  assign right_first_pick = (c_right_count != 2'd0) & ((c_left_count == 2'd0) | !left_below);
  assign next_level       = left_first_pick ? c_left[0] : (right_first_pick ? c_right[0] : c_y_top);
  assign c_step           = c_valid & d_ready;
  assign c_load           = !c_valid | (c_last & d_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (c_load) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && c_load) begin
      c_marker         <= b_marker;
      c_dest           <= b_dest;
      c_band           <= b_band;
      c_tag            <= b_tag;
      c_y_top          <= b_y_top;
      c_x_bottom_left  <= b_x_bottom_left;
      c_x_bottom_right <= b_x_bottom_right;
      c_left_up        <= b_left_up;
      c_left_down      <= b_left_down;
      c_right_up       <= b_right_up;
      c_right_down     <= b_right_down;
      c_left_base      <= b_left_base;
      c_right_base     <= b_right_base;
      c_low_edge       <= b_low_edge;
      c_high_edge      <= b_high_edge;
      c_level          <= b_y_bottom;
      c_left[0]        <= left_first;
      c_left[1]        <= left_second;
      c_left_count     <= b_marker ? 2'd0 : left_count;
      c_right[0]       <= right_first;
      c_right[1]       <= right_second;
      c_right_count    <= b_marker ? 2'd0 : right_count;
      c_last           <= b_marker | ((left_count == 2'd0) & (right_count == 2'd0));
    end else if (c_step && !c_last) begin
      c_level <= next_level;
      c_last  <= (c_left_count == {1'b0, left_first_pick}) & (c_right_count == {1'b0, right_first_pick});
      if (left_first_pick) begin
        c_left[0]    <= c_left[1];
        c_left_count <= c_left_count - 2'd1;
      end
      if (right_first_pick) begin
        c_right[0]    <= c_right[1];
        c_right_count <= c_right_count - 2'd1;
      end
    end
  end

  // ==================================================================
  // Stage D: part levels
  // ==================================================================
  logic       d_valid;
  logic       d_marker;
  logic [1:0] d_dest;
  logic [1:0] d_band;
  logic [7:0] d_tag;
  coord_t     d_y_bottom;
  coord_t     d_y_top;
  coord_t     d_x_bottom_left;
  coord_t     d_x_bottom_right;
  logic       d_left_up;
  logic       d_left_down;
  logic       d_right_up;
  logic       d_right_down;
  coord_t     d_left_base;
  coord_t     d_right_base;
  coord_t     d_low_edge;
  coord_t     d_high_edge;
  logic       e_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_ready) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && d_ready) begin
      d_marker         <= c_marker;
      d_dest           <= c_dest;
      d_band           <= c_band;
      d_tag            <= c_tag;
      d_y_bottom       <= c_level;
      d_y_top          <= next_level;
      d_x_bottom_left  <= c_x_bottom_left;
      d_x_bottom_right <= c_x_bottom_right;
      d_left_up        <= c_left_up;
      d_left_down      <= c_left_down;
      d_right_up       <= c_right_up;
      d_right_down     <= c_right_down;
      d_left_base      <= c_left_base;
      d_right_base     <= c_right_base;
      d_low_edge       <= c_low_edge;
      d_high_edge      <= c_high_edge;
    end
  end

  assign d_ready = !d_valid | e_ready;

  // ==================================================================
  // Stage E: side positions at the part's levels
  // ==================================================================
  logic       e_valid;
  logic       e_marker;
  logic [1:0] e_dest;
  logic [1:0] e_band;
  logic [7:0] e_tag;
  coord_t     e_y_bottom;
  coord_t     e_y_top;
  coord_t     e_low_edge;
  coord_t     e_high_edge;
  coord_t     e_left_low;
  coord_t     e_left_high;
  coord_t     e_right_low;
  coord_t     e_right_high;
  logic       f_ready;

  function automatic coord_t side_at(input coord_t y, input logic up, input logic down, input coord_t base, input coord_t x_bottom);
    if (up) begin
      side_at = y - base;
    end else if (down) begin
      side_at = base - y;
    end else begin
      side_at = x_bottom;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (e_ready) begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid && e_ready) begin
      e_marker     <= d_marker;
      e_dest       <= d_dest;
      e_band       <= d_band;
      e_tag        <= d_tag;
      e_y_bottom   <= d_y_bottom;
      e_y_top      <= d_y_top;
      e_low_edge   <= d_low_edge;
      e_high_edge  <= d_high_edge;
      e_left_low   <= side_at(d_y_bottom, d_left_up, d_left_down, d_left_base, d_x_bottom_left);
      e_left_high  <= side_at(d_y_top, d_left_up, d_left_down, d_left_base, d_x_bottom_left);
      e_right_low  <= side_at(d_y_bottom, d_right_up, d_right_down, d_right_base, d_x_bottom_right);
      e_right_high <= side_at(d_y_top, d_right_up, d_right_down, d_right_base, d_x_bottom_right);
    end
  end

  assign e_ready = !e_valid | f_ready;

  // ==================================================================
  // Stage F: clip to the strip
  // ==================================================================
  logic       f_valid;
  logic       f_marker;
  logic [1:0] f_dest;
  logic [1:0] f_band;
  logic [7:0] f_tag;
  coord_t     f_y_bottom;
  coord_t     f_y_top;
  coord_t     f_x_bottom_left;
  coord_t     f_x_bottom_right;
  coord_t     f_x_top_left;
  coord_t     f_x_top_right;
  logic       part_send;
  coord_t     clip_bottom_left;
  coord_t     clip_top_left;
  coord_t     clip_bottom_right;
  coord_t     clip_top_right;

  // A part is sent only when its height and one of its bases are positive
  assign clip_bottom_left  = (e_left_low > e_low_edge) ? e_left_low : e_low_edge;
  assign clip_top_left     = (e_left_high > e_low_edge) ? e_left_high : e_low_edge;
  assign clip_bottom_right = (e_right_low < e_high_edge) ? e_right_low : e_high_edge;
  assign clip_top_right    = (e_right_high < e_high_edge) ? e_right_high : e_high_edge;
  assign part_send         = e_marker
                           | ((e_y_top != e_y_bottom)
                              & ((clip_bottom_right > clip_bottom_left) | (clip_top_right > clip_top_left)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (f_ready) begin
      f_valid <= e_valid & part_send;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid && part_send && f_ready) begin
      f_marker         <= e_marker;
      f_dest           <= e_dest;
      f_band           <= e_band;
      f_tag            <= e_tag;
      f_y_bottom       <= e_y_bottom;
      f_y_top          <= e_y_top;
      f_x_bottom_left  <= clip_bottom_left;
      f_x_top_left     <= clip_top_left;
      f_x_bottom_right <= clip_bottom_right;
      f_x_top_right    <= clip_top_right;
    end
  end

  assign f_ready   = !f_valid | out_ready;
  assign out_valid = f_valid;

  always_comb begin
    out_data                         = '0;
    out_data[XL_ID_MSB:XL_ID_LSB]     = f_dest;
    out_data[XL_MARKER]               = f_marker;
    out_data[XL_BAND_MSB:XL_BAND_LSB] = f_band;
    if (!f_marker) begin
      out_data[127:0] = {f_tag, f_y_bottom, f_y_top, f_x_bottom_left, f_x_bottom_right, f_x_top_left, f_x_top_right};
    end
  end

endmodule
