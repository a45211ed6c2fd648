// ----------------------------------------------------------------------
// bex_sorter.sv             Band control and heaps of one lane
// ----------------------------------------------------------------------

module bex_sorter
  import bex_pkg::*;
#(
  parameter int HEAP_COUNT = HEAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [XLINK_W-1:0]    in_data,
  output logic [1:0]            open_band,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [TRAP_W-1:0]     out_data,

  output logic [COUNT_W-1:0]    overflow_count,
  output logic                  init_done,

  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [15:0]           bist_fail
);

  localparam int SOURCES = 4;
  localparam int BANDS   = 4;

  logic                  soft_reset;

  // Input stage
  logic                  item_valid;
  logic [XLINK_W-1:0]    item;
  logic [1:0]            item_source;
  logic                  item_marker;
  logic [1:0]            item_band;
  logic [TRAP_W-1:0]     item_record;
  logic                  item_heap;
  logic                  item_piece;
  logic                  item_full;
  logic                  item_drop;

  // Band control
  logic [SOURCES-1:0]    marker_seen [BANDS];
  logic [1:0]            drain_band;
  logic                  drain_heap;
  logic                  band_complete;
  logic [8:0]            drain_size;
  logic                  drain_ready;
  logic                  issue;
  logic                  issue_empty;
  logic                  issue_last;
  logic                  fifo_room;

  // Output stage
  logic                  stage_valid;
  logic                  stage_empty;
  logic                  stage_last;
  logic                  stage_heap;
  logic [TRAP_W-1:0]     stage_record;
  logic                  head_valid;
  logic [TRAP_W-1:0]     head_data;
  logic                  head_last;
  logic                  spare_valid;
  logic [TRAP_W-1:0]     spare_data;
  logic                  spare_last;
  logic                  fifo_push;
  logic                  fifo_pop;

  // Heaps
  logic                  heap_insert      [2];
  logic                  heap_pop         [2];
  logic                  heap_pop_ready   [2];
  logic [TRAP_W-1:0]     heap_record      [2];
  logic [8:0]            heap_size        [2];
  logic                  heap_init_done   [2];
  logic [7:0]            heap_bist_fail   [2];

  assign soft_reset = ~rst_n | bist_mode;

  // ==================================================================
  // Input stage
  // ==================================================================
  assign init_done = heap_init_done[0] & heap_init_done[1];

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      in_ready   <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      in_ready   <= init_done;
      item_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    item <= in_data;
  end

  assign item_source = item[XL_ID_MSB:XL_ID_LSB];
  assign item_marker = item[XL_MARKER];
  assign item_band   = item[XL_BAND_MSB:XL_BAND_LSB];
  assign item_record = item[TRAP_W-1:0];
  assign item_heap   = (HEAP_COUNT == 2) & item_band[0];
  assign item_piece  = item_valid & ~item_marker;
  assign item_full   = (item_heap ? heap_size[1] : heap_size[0]) == 9'(HEAP_SLOTS);
  assign item_drop   = item_piece & item_full;

  // Overflow count, cleared only by a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (item_drop && overflow_count != '1) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // ==================================================================
  // Band control
  // ==================================================================
  // The heap of band b is b modulo the heap count. Band b drains once all
  // four sources have sent its marker, and only after band b-1 has drained.
  assign drain_heap    = (HEAP_COUNT == 2) & drain_band[0];
  assign band_complete = &marker_seen[drain_band];
  assign drain_size    = drain_heap ? heap_size[1] : heap_size[0];
  assign drain_ready   = drain_heap ? heap_pop_ready[1] : heap_pop_ready[0];
  assign fifo_room     = ~spare_valid;

  // One record is issued at most every second cycle, so the record in
  // flight always finds room in the output buffer.
  assign issue       = band_complete
                     & ~stage_valid
                     & fifo_room
                     & ((drain_size == 9'd0) | drain_ready)
                     & ~soft_reset;
  assign issue_empty = drain_size == 9'd0;
  assign issue_last  = issue_empty | (drain_size == 9'd1);

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      drain_band <= '0;
      open_band  <= 2'(HEAP_COUNT - 1);
    end else if (issue && issue_last) begin
      drain_band <= drain_band + 2'd1;
      open_band  <= open_band + 2'd1;
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    always_ff @(posedge clk) begin
      if (soft_reset) begin
        marker_seen[band] <= '0;
      end else begin
        if (issue && issue_last && drain_band == 2'(band)) begin
          marker_seen[band] <= '0;
        end
        if (item_valid && item_marker && item_band == 2'(band)) begin
          marker_seen[band][item_source] <= 1'b1;
        end
      end
    end
  end

  // ==================================================================
  // Heaps
  // ==================================================================
  for (genvar h = 0; h < 2; h++) begin : g_heap
    if (h < HEAP_COUNT) begin : g_present
      assign heap_insert[h] = item_piece & ~item_full & (item_heap == h[0]);
      assign heap_pop[h]    = issue & ~issue_empty & (drain_heap == h[0]);

      bex_heap u_heap (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .insert_valid     (heap_insert[h]),
        .insert_key       (trap_key(item_record)),
        .insert_record    (item_record),
        .pop              (heap_pop[h]),
        .pop_ready        (heap_pop_ready[h]),
        .pop_record       (heap_record[h]),
        .size             (heap_size[h]),
        .init_done        (heap_init_done[h]),
        .bist_mode        (bist_mode),
        .bist_cmd_valid   (bist_cmd_valid),
        .bist_cmd         (bist_cmd),
        .bist_fail        (heap_bist_fail[h])
      );
    end else begin : g_absent
      assign heap_insert[h]    = 1'b0;
      assign heap_pop[h]       = 1'b0;
      assign heap_pop_ready[h] = 1'b0;
      assign heap_record[h]    = '0;
      assign heap_size[h]      = '0;
      assign heap_init_done[h] = 1'b1;
      assign heap_bist_fail[h] = '0;
    end
  end

  assign bist_fail = {heap_bist_fail[1][7:2], heap_bist_fail[0][7:2],
                      heap_bist_fail[1][1:0], heap_bist_fail[0][1:0]};

  // ==================================================================
  // Output stage
  // ==================================================================
  // The payload read of a pop arrives the cycle after its issue, and an
  // empty band record takes the same path to keep the order.
  always_ff @(posedge clk) begin
    if (soft_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_empty <= issue_empty;
    stage_last  <= issue_last;
    stage_heap  <= drain_heap;
  end

  assign stage_record = stage_empty ? EMPTY_BAND_RECORD
                      : stage_heap  ? heap_record[1]
                      :               heap_record[0];

  // Two-entry output buffer, the head register driving the port
  assign fifo_push = stage_valid;
  assign fifo_pop  = head_valid & out_ready;

  always_ff @(posedge clk) begin
    if (soft_reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (fifo_pop || !head_valid) begin
        head_valid  <= spare_valid | fifo_push;
        spare_valid <= spare_valid & fifo_push;
      end else begin
        spare_valid <= spare_valid | fifo_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop || !head_valid) begin
      head_data <= spare_valid ? spare_data : stage_record;
      head_last <= spare_valid ? spare_last : stage_last;
    end
    if (fifo_push && (spare_valid || (head_valid && !fifo_pop))) begin
      spare_data <= stage_record;
      spare_last <= stage_last;
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign out_last  = head_last;

endmodule
