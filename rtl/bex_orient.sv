// ----------------------------------------------------------------------
// bex_orient.sv             Orientation, translation and re-split
// ----------------------------------------------------------------------

module bex_orient
  import bex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_orient,
  input  logic [59:0]  in_aux,
  input  logic [127:0] in_record,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [127:0] out_record
);

  localparam logic [1:0] KIND_TRAP = 2'd0;

  // ==================================================================
  // Stage 1: map and translate
  // ==================================================================
  // Without a quarter turn the six values are the corners of the new
  // record (bottom y, bottom left, bottom right, top y, top left, top
  // right). With a quarter turn they are the two vertical sides: left
  // x, right x, left side bottom and top y, right side bottom and top y.
  trap_t  shape;
  coord_t place_x;
  coord_t place_y;
  logic   quarter;

  assign shape   = trap_t'(in_record);
  assign place_x = in_aux[39:20];
  assign place_y = in_aux[19:0];
  assign quarter = in_orient[0];

  coord_t value   [6];
  coord_t operand [6];
  logic   negate  [6];
  logic   from_y  [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      operand[i] = '0;
      negate[i]  = 1'b0;
      from_y[i]  = 1'b0;
    end
    case (in_orient)
      ORIENT_R0: begin
        operand = '{shape.y_bottom, shape.x_bottom_left, shape.x_bottom_right, shape.y_top, shape.x_top_left, shape.x_top_right};
        from_y  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      end
      ORIENT_MY: begin
        operand = '{shape.y_bottom, shape.x_bottom_right, shape.x_bottom_left, shape.y_top, shape.x_top_right, shape.x_top_left};
        negate  = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
        from_y  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      end
      ORIENT_MX: begin
        operand = '{shape.y_top, shape.x_top_left, shape.x_top_right, shape.y_bottom, shape.x_bottom_left, shape.x_bottom_right};
        negate  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
        from_y  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      end
      ORIENT_R180: begin
        operand = '{shape.y_top, shape.x_top_right, shape.x_top_left, shape.y_bottom, shape.x_bottom_right, shape.x_bottom_left};
        negate  = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
        from_y  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      end
      ORIENT_R90: begin
        operand = '{shape.y_top, shape.y_bottom, shape.x_top_left, shape.x_top_right, shape.x_bottom_left, shape.x_bottom_right};
        negate  = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
        from_y  = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
      end
      ORIENT_MY90: begin
        operand = '{shape.y_top, shape.y_bottom, shape.x_top_right, shape.x_top_left, shape.x_bottom_right, shape.x_bottom_left};
        negate  = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
        from_y  = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
      end
      ORIENT_R270: begin
        operand = '{shape.y_bottom, shape.y_top, shape.x_bottom_right, shape.x_bottom_left, shape.x_top_right, shape.x_top_left};
        negate  = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
        from_y  = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
      end
      default: begin
        operand = '{shape.y_bottom, shape.y_top, shape.x_bottom_left, shape.x_bottom_right, shape.x_top_left, shape.x_top_right};
        from_y  = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (negate[i]) begin
        value[i] = (from_y[i] ? place_y : place_x) - operand[i];
      end else begin
        value[i] = (from_y[i] ? place_y : place_x) + operand[i];
      end
    end
  end

  // Side lengths of the turned shape: left side, right side and width.
  // R90 and MY90 put the top base on the left, R270 and MX90 the bottom.
  coord_t top_length;
  coord_t bottom_length;
  coord_t height;

  assign top_length    = shape.x_top_right - shape.x_top_left;
  assign bottom_length = shape.x_bottom_right - shape.x_bottom_left;
  assign height        = shape.y_top - shape.y_bottom;

  logic       s1_valid;
  logic [1:0] s1_kind;
  logic       s1_quarter;
  logic [7:0] s1_tag;
  coord_t     s1_value [6];
  coord_t     s1_left_length;
  coord_t     s1_right_length;
  coord_t     s1_width;
  logic       s1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (in_ready) begin
      s1_valid <= in_valid;
    end
  end

  // Band ends and swath starts pass as an unturned record whose low
  // 60 bits carry the edges.
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      s1_kind <= in_kind;
      s1_tag  <= shape.tag;
      if (in_kind == KIND_TRAP) begin
        s1_quarter <= quarter;
        s1_value   <= value;
      end else begin
        s1_quarter  <= 1'b0;
        s1_value[2] <= in_aux[59:40];
        s1_value[4] <= in_aux[39:20];
        s1_value[5] <= in_aux[19:0];
      end
      s1_left_length  <= (in_orient[1] ^ in_orient[2]) ? bottom_length : top_length;
      s1_right_length <= (in_orient[1] ^ in_orient[2]) ? top_length : bottom_length;
      s1_width        <= height;
    end
  end

  assign in_ready = !s1_valid | s1_ready;

  // ==================================================================
  // Stage 2: edge slopes and clamped crossings
  // ==================================================================
  coord_t side_left;
  coord_t side_right;
  coord_t left_bottom;
  coord_t left_top;
  coord_t right_bottom;
  coord_t right_top;

  assign side_left    = s1_value[0];
  assign side_right   = s1_value[1];
  assign left_bottom  = s1_value[2];
  assign left_top     = s1_value[3];
  assign right_bottom = s1_value[4];
  assign right_top    = s1_value[5];

  logic       s2_valid;
  logic [1:0] s2_kind;
  logic       s2_quarter;
  logic [7:0] s2_tag;
  coord_t     s2_value [6];
  logic       s2_bottom_down;
  logic       s2_bottom_up;
  logic       s2_top_down;
  logic       s2_top_up;
  logic       s2_a0_le_b1;
  logic       s2_b0_le_a1;
  coord_t     s2_left_reach;
  coord_t     s2_right_reach;
  logic       s2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (s1_ready) begin
      s2_valid <= s1_valid;
    end
  end

  // The reach values are the x where the shape's far corner level meets
  // a slanted edge, clamped to the opposite side.
  always_ff @(posedge clk) begin
    if (s1_valid && s1_ready) begin
      s2_kind        <= s1_kind;
      s2_quarter     <= s1_quarter;
      s2_tag         <= s1_tag;
      s2_value       <= s1_value;
      s2_bottom_down <= (right_bottom < left_bottom);
      s2_bottom_up   <= (right_bottom > left_bottom);
      s2_top_down    <= (right_top < left_top);
      s2_top_up      <= (right_top > left_top);
      s2_a0_le_b1    <= (left_bottom <= right_top);
      s2_b0_le_a1    <= (right_bottom <= left_top);
      s2_left_reach  <= (s1_left_length < s1_width) ? side_left + s1_left_length : side_right;
      s2_right_reach <= (s1_right_length < s1_width) ? side_right - s1_right_length : side_left;
    end
  end

  assign s1_ready = !s2_valid | s2_ready;

  // ==================================================================
  // Stage 3: corner levels in order
  // ==================================================================
  // A level is a corner y with the shape's left and right x on it.
  typedef struct packed {
    coord_t y;
    coord_t x_left;
    coord_t x_right;
  } level_t;

  level_t a0;
  level_t a1;
  level_t b0;
  level_t b1;
  level_t bottom_low;
  level_t bottom_high;
  level_t top_low;
  level_t top_high;
  logic   middle_in_order;
  level_t level [4];
  logic [2:0] slice_valid;

  always_comb begin
    a0.y       = s2_value[2];
    a0.x_left  = s2_value[0];
    a0.x_right = s2_bottom_up ? s2_value[0] : (s2_top_down ? s2_left_reach : s2_value[1]);
    a1.y       = s2_value[3];
    a1.x_left  = s2_value[0];
    a1.x_right = s2_top_down ? s2_value[0] : (s2_bottom_up ? s2_left_reach : s2_value[1]);
    b0.y       = s2_value[4];
    b0.x_left  = s2_bottom_down ? s2_value[1] : (s2_top_up ? s2_right_reach : s2_value[0]);
    b0.x_right = s2_value[1];
    b1.y       = s2_value[5];
    b1.x_left  = s2_top_up ? s2_value[1] : (s2_bottom_down ? s2_right_reach : s2_value[0]);
    b1.x_right = s2_value[1];

    bottom_low  = s2_bottom_down ? b0 : a0;
    bottom_high = s2_bottom_down ? a0 : b0;
    top_low     = s2_top_down ? b1 : a1;
    top_high    = s2_top_down ? a1 : b1;

    case ({s2_bottom_up, s2_top_down})
      2'b00:   middle_in_order = 1'b1;
      2'b01:   middle_in_order = s2_a0_le_b1;
      2'b10:   middle_in_order = s2_b0_le_a1;
      default: middle_in_order = 1'b1;
    endcase

    if (s2_quarter) begin
      level[0] = bottom_low;
      level[1] = middle_in_order ? bottom_high : top_low;
      level[2] = middle_in_order ? top_low : bottom_high;
      level[3] = top_high;
      slice_valid[0] = (level[1].y != level[0].y);
      slice_valid[1] = (level[2].y != level[1].y);
      slice_valid[2] = (level[3].y != level[2].y);
    end else begin
      level[0] = {s2_value[0], s2_value[1], s2_value[2]};
      level[1] = {s2_value[3], s2_value[4], s2_value[5]};
      level[2] = level[1];
      level[3] = level[1];
      slice_valid = 3'b001;
    end
  end

  logic       s3_valid;
  logic [1:0] s3_kind;
  logic [7:0] s3_tag;
  level_t     s3_level [4];
  logic [2:0] s3_pending;
  logic       s3_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (s2_ready) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_ready) begin
      s3_kind  <= s2_kind;
      s3_tag   <= s2_tag;
      s3_level <= level;
    end
  end

  assign s2_ready = !s3_valid | s3_ready;

  // ==================================================================
  // Stage 4: one slice a cycle
  // ==================================================================
  logic [1:0] slice;
  logic       slice_last;
  level_t     slice_low;
  level_t     slice_high;

  always_comb begin
    if (s3_pending[0]) begin
      slice = 2'd0;
    end else if (s3_pending[1]) begin
      slice = 2'd1;
    end else begin
      slice = 2'd2;
    end
  end

  assign slice_low  = s3_level[slice];
  assign slice_high = s3_level[slice + 2'd1];
  assign slice_last = ((s3_pending & (s3_pending - 3'd1)) == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_pending <= 3'b000;
    end else if (s2_valid && s2_ready) begin
      s3_pending <= slice_valid;
    end else if (out_valid && out_ready) begin
      s3_pending <= s3_pending & (s3_pending - 3'd1);
    end
  end

  assign out_valid  = s3_valid & (s3_pending != 3'b000);
  assign out_kind   = s3_kind;
  assign out_record = {s3_tag, slice_low.y, slice_high.y, slice_low.x_left, slice_low.x_right, slice_high.x_left, slice_high.x_right};
  assign s3_ready   = !s3_valid | (s3_pending == 3'b000) | (slice_last & out_ready);

endmodule
