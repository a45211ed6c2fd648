// ----------------------------------------------------------------------
// bex_stepper.sv            Array reference placement stepper
// ----------------------------------------------------------------------

module bex_stepper
  import bex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   lane_id,
  input  logic         hold,

  // Reference link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [139:0] in_data,

  // Cache issue
  output logic         issue_valid,
  output logic         issue_read,
  output logic [7:0]   issue_addr,
  output logic [1:0]   issue_kind,
  output logic [2:0]   issue_orient,
  output logic [59:0]  issue_aux,
  input  logic         issue_space,

  // Cache load
  output logic         load_valid,
  output logic [7:0]   load_addr,
  output logic [127:0] load_data
);

  localparam logic [1:0] KIND_TRAP  = 2'd0;
  localparam logic [1:0] KIND_BAND  = 2'd1;
  localparam logic [1:0] KIND_SWATH = 2'd2;

  // ==================================================================
  // Word queue
  // ==================================================================
  // The queue lets this lane take its own words while another lane is
  // still walking earlier references, which the dealer's shared queue
  // alone cannot absorb when a band lists its references strip by
  // strip. It shifts toward entry 0, so the head comes from flops, and
  // its ready is a registered count compare.
  localparam int WORD_QUEUE_DEPTH = 8;
  localparam int WORD_COUNT_W     = $clog2(WORD_QUEUE_DEPTH + 1);

  logic [139:0]            word_entry [WORD_QUEUE_DEPTH];
  logic [WORD_COUNT_W-1:0] word_count;
  logic [WORD_COUNT_W-1:0] word_fill;
  logic                    word_push;
  logic                    word_pop;
  logic                    head_valid;
  logic                    head_ready;
  logic [139:0]            head_data;

  assign in_ready   = (word_count != WORD_COUNT_W'(WORD_QUEUE_DEPTH));
  assign word_push  = in_valid & in_ready;
  assign word_pop   = head_valid & head_ready;
  assign word_fill  = word_pop ? word_count - WORD_COUNT_W'(1) : word_count;
  assign head_valid = (word_count != '0);
  assign head_data  = word_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (word_push && !word_pop) begin
      word_count <= word_count + WORD_COUNT_W'(1);
    end else if (word_pop && !word_push) begin
      word_count <= word_count - WORD_COUNT_W'(1);
    end
  end

  // Each entry loads on a push into it or on a pop that shifts the queue,
  // and its clock is gated on exactly that (specification, section 10.1).
  for (genvar i = 0; i < WORD_QUEUE_DEPTH; i++) begin : g_word
    logic         word_load;
    logic         word_clk;
    logic [139:0] word_q;

    if (i < WORD_QUEUE_DEPTH - 1) begin : g_shift
      assign word_load = (word_push && word_fill == WORD_COUNT_W'(i)) || word_pop;

      always_ff @(posedge word_clk) begin
        if (word_push && word_fill == WORD_COUNT_W'(i)) begin
          word_q <= in_data;
        end else if (word_pop) begin
          word_q <= word_entry[i + 1];
        end
      end
    end else begin : g_last
      assign word_load = word_push && word_fill == WORD_COUNT_W'(i);

      always_ff @(posedge word_clk) begin
        if (word_push && word_fill == WORD_COUNT_W'(i)) begin
          word_q <= in_data;
        end
      end
    end

    bex_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    assign word_entry[i] = word_q;
  end

  // ==================================================================
  // Input decode
  // ==================================================================
  logic [3:0]  opcode;
  array_ref_t  reference;
  logic        is_def;
  logic        is_ref;
  logic        is_band;
  logic        is_swath;
  logic        ref_empty;

  assign opcode    = head_data[139:136];
  assign reference = array_ref_t'(head_data[135:0]);
  assign is_def    = (opcode == OP_DEF_LOAD);
  assign is_ref    = (opcode == OP_ARRAY_REF);
  assign is_band   = (opcode == OP_BAND_END);
  assign is_swath  = (opcode == OP_SWATH_START);
  assign ref_empty = (reference.columns == 12'd0) | (reference.rows == 12'd0) | (reference.cell_count == 9'd0);

  // ==================================================================
  // Own strip
  // ==================================================================
  // Lane k owns the columns with origin x in [edge k, edge k+1), and
  // lane 3 everything from edge 3 up.
  logic         busy;
  coord_t       strip_low;
  coord_t       strip_high;
  logic         strip_top;
  coord_t       swath_low;
  coord_t       swath_high;
  logic         take;
  logic         take_swath;

  always_comb begin
    case (lane_id)
      2'd0: begin
        swath_low  = '0;
        swath_high = head_data[19:0];
      end
      2'd1: begin
        swath_low  = head_data[19:0];
        swath_high = head_data[39:20];
      end
      2'd2: begin
        swath_low  = head_data[39:20];
        swath_high = head_data[59:40];
      end
      default: begin
        swath_low  = head_data[59:40];
        swath_high = '0;
      end
    endcase
  end

  assign take_swath = take & is_swath;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_low  <= '0;
      strip_high <= '0;
    end else if (take_swath) begin
      strip_low  <= swath_low;
      strip_high <= swath_high;
    end
  end

  // Edges reset to 0, so lane 3 owns every column until the first
  // swath start and lanes 0 to 2 own none.
  assign strip_top = (lane_id == 2'd3);

  function automatic logic [1:0] place_of(input coord_t x, input coord_t low, input coord_t high, input logic top);
    logic below;
    logic past;
    below    = (x < low);
    past     = !top & (x >= high);
    place_of = {past & !below, below};
  endfunction

  // ==================================================================
  // Walk state
  // ==================================================================
  logic [7:0]  cell_start;
  logic [8:0]  cell_count;
  logic [2:0]  orientation;
  coord_t      origin_y;
  logic [11:0] rows;
  coord_t      column_pitch;
  coord_t      row_pitch;

  coord_t      column_x;
  coord_t      next_x;
  logic        column_below;
  logic        column_past;
  logic [11:0] columns_left;
  coord_t      row_y;
  logic [11:0] rows_left;
  logic [7:0]  cell_addr;
  logic [8:0]  cells_left;

  logic [1:0]  start_place;
  logic [1:0]  next_place;
  logic        owned;
  logic        emit;
  logic        skip;
  logic        advance_column;
  logic        finish;
  logic        last_cell;
  logic        last_row;
  logic        last_column;

  assign start_place = place_of(reference.origin_x, strip_low, strip_high, strip_top);
  assign next_place  = place_of(next_x, strip_low, strip_high, strip_top);

  assign owned       = !column_below & !column_past;
  assign last_cell   = (cells_left == 9'd0);
  assign last_row    = (rows_left == 12'd0);
  assign last_column = (columns_left == 12'd0);

  assign emit           = busy & !hold & owned & issue_space;
  assign skip           = busy & !hold & column_below;
  assign advance_column = (skip | (emit & last_cell & last_row)) & !last_column;
  assign finish         = busy & !hold & (column_past | ((skip | (emit & last_cell & last_row)) & last_column));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take & is_ref & !ref_empty) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take & is_ref) begin
      cell_start   <= reference.cell_start;
      cell_count   <= reference.cell_count;
      orientation  <= reference.orientation;
      origin_y     <= reference.origin_y;
      rows         <= reference.rows;
      column_pitch <= reference.column_pitch;
      row_pitch    <= reference.row_pitch;
      column_x     <= reference.origin_x;
      next_x       <= reference.origin_x + reference.column_pitch;
      column_below <= start_place[0];
      column_past  <= start_place[1];
      columns_left <= reference.columns - 12'd1;
      row_y        <= reference.origin_y;
      rows_left    <= reference.rows - 12'd1;
      cell_addr    <= reference.cell_start;
      cells_left   <= reference.cell_count - 9'd1;
    end else begin
      if (advance_column) begin
        column_x     <= next_x;
        next_x       <= next_x + column_pitch;
        column_below <= next_place[0];
        column_past  <= next_place[1];
        columns_left <= columns_left - 12'd1;
      end
      if (emit) begin
        if (last_cell) begin
          cell_addr  <= cell_start;
          cells_left <= cell_count - 9'd1;
          if (last_row) begin
            row_y     <= origin_y;
            rows_left <= rows - 12'd1;
          end else begin
            row_y     <= row_y + row_pitch;
            rows_left <= rows_left - 12'd1;
          end
        end else begin
          cell_addr  <= cell_addr + 8'd1;
          cells_left <= cells_left - 9'd1;
        end
      end
    end
  end

  // ==================================================================
  // Link items
  // ==================================================================
  // Band ends and swath starts take a queue slot, definition loads
  // write the macro at once. A load is taken only while no reference
  // is being walked, so every earlier read has been issued. The next
  // reference is taken in the cycle in which the current one finishes,
  // so a reference costs no cycle of its own between walks.
  logic needs_slot;

  assign needs_slot = is_band | is_swath;
  assign head_ready = (!busy & !hold & (!needs_slot | issue_space)) | (finish & is_ref);
  assign take       = head_valid & head_ready;

  assign load_valid = take & is_def;
  assign load_addr  = head_data[135:128];
  assign load_data  = head_data[127:0];

  always_comb begin
    issue_valid  = emit | (take & needs_slot);
    issue_read   = emit;
    issue_addr   = cell_addr;
    issue_kind   = is_swath ? KIND_SWATH : KIND_BAND;
    issue_orient = orientation;
    issue_aux    = head_data[59:0];
    if (busy) begin
      issue_kind = KIND_TRAP;
      issue_aux  = {20'd0, column_x, row_y};
    end
  end

endmodule
