// ----------------------------------------------------------------------
// bex_lane.sv               One lane: expander, cutter and sorter
// ----------------------------------------------------------------------

module bex_lane
  import bex_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [1:0]            lane_id,

  input  logic                  ref_valid,
  output logic                  ref_ready,
  input  logic [REF_W-1:0]      ref_data,

  output logic                  xout_valid,
  input  logic                  xout_ready,
  output logic [XLINK_W-1:0]    xout_data,

  input  logic                  xin_valid,
  output logic                  xin_ready,
  input  logic [XLINK_W-1:0]    xin_data,
  output logic [1:0]            xin_open_band,

  output logic                  trap_valid,
  input  logic                  trap_ready,
  output logic                  trap_last,
  output logic [TRAP_W-1:0]     trap_data,

  output logic [COUNT_W-1:0]    stat_overflow_count,
  output logic                  stat_init_done,

  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [LANE_MACROS-1:0] bist_fail,
  output logic                  bist_done,

  input  logic                  scan_en,
  input  logic                  scan_test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // Collar compare latency that bist_done allows after the end
  // command has left the lane's command pipeline.
  localparam int BIST_DRAIN = 9;

  // ==================================================================
  // Reset and mode
  // ==================================================================
  // The reset pin drives this one register alone, and every lane
  // register resets from its output. It is an ordinary scan flop, so
  // in test mode the chains load it and no bypass is needed.
  logic lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= rst_n;
  end

  logic bist_mode_q;
  logic accept;

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      bist_mode_q <= 1'b0;
      accept      <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      accept      <= !bist_mode;
    end
  end

  // ==================================================================
  // Reference port
  // ==================================================================
  logic               ref_port_ready;
  logic               step_valid;
  logic               step_ready;
  logic [REF_W-1:0]   step_data;

  bex_skid #(
    .WIDTH (REF_W)
  ) u_ref_port (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (ref_valid & accept),
    .in_ready  (ref_port_ready),
    .in_data   (ref_data),
    .out_valid (step_valid),
    .out_ready (step_ready),
    .out_data  (step_data)
  );

  assign ref_ready = ref_port_ready & accept;

  // ==================================================================
  // Stepper and definition cache
  // ==================================================================
  logic         issue_valid;
  logic         issue_read;
  logic [7:0]   issue_addr;
  logic [1:0]   issue_kind;
  logic [2:0]   issue_orient;
  logic [59:0]  issue_aux;
  logic         issue_space;
  logic         load_valid;
  logic [7:0]   load_addr;
  logic [127:0] load_data;

  bex_stepper u_stepper (
    .clk          (clk_core),
    .rst_n        (lane_rst_n),
    .test_enable  (scan_en),
    .lane_id      (lane_id),
    .hold         (bist_mode_q),
    .in_valid     (step_valid),
    .in_ready     (step_ready),
    .in_data      (step_data),
    .issue_valid  (issue_valid),
    .issue_read   (issue_read),
    .issue_addr   (issue_addr),
    .issue_kind   (issue_kind),
    .issue_orient (issue_orient),
    .issue_aux    (issue_aux),
    .issue_space  (issue_space),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data)
  );

  logic         cell_valid;
  logic         cell_ready;
  logic [1:0]   cell_kind;
  logic [2:0]   cell_orient;
  logic [59:0]  cell_aux;
  logic [127:0] cell_record;

  logic         bist_collar_mode;
  logic         bist_collar_valid;
  logic [11:0]  bist_collar_cmd;
  logic         cache_fail;

  bex_def_cache u_def_cache (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .test_enable    (scan_en),
    .issue_valid    (issue_valid),
    .issue_read     (issue_read),
    .issue_addr     (issue_addr),
    .issue_kind     (issue_kind),
    .issue_orient   (issue_orient),
    .issue_aux      (issue_aux),
    .issue_space    (issue_space),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .out_valid      (cell_valid),
    .out_ready      (cell_ready),
    .out_kind       (cell_kind),
    .out_orient     (cell_orient),
    .out_aux        (cell_aux),
    .out_record     (cell_record),
    .bist_mode      (bist_collar_mode),
    .bist_cmd_valid (bist_collar_valid),
    .bist_cmd       (bist_collar_cmd),
    .bist_fail      (cache_fail)
  );

  // ==================================================================
  // Orientation and cut
  // ==================================================================
  logic         turned_valid;
  logic         turned_ready;
  logic [1:0]   turned_kind;
  logic [127:0] turned_record;

  bex_orient u_orient (
    .clk        (clk_core),
    .rst_n      (lane_rst_n),
    .in_valid   (cell_valid),
    .in_ready   (cell_ready),
    .in_kind    (cell_kind),
    .in_orient  (cell_orient),
    .in_aux     (cell_aux),
    .in_record  (cell_record),
    .out_valid  (turned_valid),
    .out_ready  (turned_ready),
    .out_kind   (turned_kind),
    .out_record (turned_record)
  );

  // The buffer splits the ready path between the two iterative units.
  logic         cut_valid;
  logic         cut_ready;
  logic [129:0] cut_item;

  bex_skid #(
    .WIDTH (130)
  ) u_turned_buffer (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (turned_valid),
    .in_ready  (turned_ready),
    .in_data   ({turned_kind, turned_record}),
    .out_valid (cut_valid),
    .out_ready (cut_ready),
    .out_data  (cut_item)
  );

  logic               piece_valid;
  logic               piece_ready;
  logic [XLINK_W-1:0] piece_data;

  bex_strip_cut u_strip_cut (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (cut_valid),
    .in_ready  (cut_ready),
    .in_kind   (cut_item[129:128]),
    .in_record (cut_item[127:0]),
    .out_valid (piece_valid),
    .out_ready (piece_ready),
    .out_data  (piece_data)
  );

  bex_skid #(
    .WIDTH (XLINK_W)
  ) u_xout_port (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (piece_valid),
    .in_ready  (piece_ready),
    .in_data   (piece_data),
    .out_valid (xout_valid),
    .out_ready (xout_ready),
    .out_data  (xout_data)
  );

  // ==================================================================
  // Crossbar input port
  // ==================================================================
  logic               xin_port_ready;
  logic               sort_in_valid;
  logic               sort_in_ready;
  logic [XLINK_W-1:0] sort_in_data;

  bex_skid #(
    .WIDTH (XLINK_W)
  ) u_xin_port (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (xin_valid & accept),
    .in_ready  (xin_port_ready),
    .in_data   (xin_data),
    .out_valid (sort_in_valid),
    .out_ready (sort_in_ready),
    .out_data  (sort_in_data)
  );

  assign xin_ready = xin_port_ready & accept;

  // ==================================================================
  // Sorter
  // ==================================================================
  logic [1:0]         open_band;
  logic               sort_out_valid;
  logic               sort_out_ready;
  logic               sort_out_last;
  logic [TRAP_W-1:0]  sort_out_data;
  logic [COUNT_W-1:0] overflow_count;
  logic               init_done;
  logic [15:0]        sorter_fail;

  bex_sorter u_sorter (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .test_enable    (scan_en),
    .in_valid       (sort_in_valid),
    .in_ready       (sort_in_ready),
    .in_data        (sort_in_data),
    .open_band      (open_band),
    .out_valid      (sort_out_valid),
    .out_ready      (sort_out_ready),
    .out_last       (sort_out_last),
    .out_data       (sort_out_data),
    .overflow_count (overflow_count),
    .init_done      (init_done),
    .bist_mode      (bist_collar_mode),
    .bist_cmd_valid (bist_collar_valid),
    .bist_cmd       (bist_collar_cmd),
    .bist_fail      (sorter_fail)
  );

  // ==================================================================
  // Strip output port
  // ==================================================================
  logic trap_held_last;

  bex_skid #(
    .WIDTH (TRAP_W + 1)
  ) u_trap_port (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .in_valid  (sort_out_valid),
    .in_ready  (sort_out_ready),
    .in_data   ({sort_out_last, sort_out_data}),
    .out_valid (trap_valid),
    .out_ready (trap_ready),
    .out_data  ({trap_held_last, trap_data})
  );

  // The data register has no reset, so last is qualified to be known
  // from reset on
  assign trap_last = trap_held_last & trap_valid;

  // ==================================================================
  // Status port
  // ==================================================================
  // The open band resets to 1 like the sorter's own, and an increase
  // seen one cycle late only holds the crossbar one cycle longer.
  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      xin_open_band       <= 2'd1;
      stat_overflow_count <= '0;
      stat_init_done      <= 1'b0;
    end else begin
      xin_open_band       <= open_band;
      stat_overflow_count <= overflow_count;
      stat_init_done      <= init_done;
    end
  end

  // ==================================================================
  // Memory BIST port
  // ==================================================================
  logic        bist_valid_q;
  logic [11:0] bist_cmd_q;

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      bist_valid_q      <= 1'b0;
      bist_collar_mode  <= 1'b0;
      bist_collar_valid <= 1'b0;
    end else begin
      bist_valid_q      <= bist_cmd_valid;
      bist_collar_mode  <= bist_mode_q;
      bist_collar_valid <= bist_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    bist_cmd_q      <= bist_cmd;
    bist_collar_cmd <= bist_cmd_q;
  end

  // Done follows the end command down a delay line as long as the
  // slowest collar takes to compare and flag its last read. A clear
  // command empties the line and drops done.
  logic [BIST_DRAIN-1:0] drain;
  logic                  end_sent;
  logic                  clear_sent;

  assign end_sent   = bist_collar_valid & bist_collar_cmd[BC_END];
  assign clear_sent = bist_collar_valid & (bist_collar_cmd[BC_END:BC_READ] == 3'b000);

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n || clear_sent) begin
      drain     <= '0;
      bist_done <= 1'b0;
    end else begin
      drain     <= {drain[BIST_DRAIN-2:0], end_sent & bist_collar_mode};
      bist_done <= bist_mode_q & (bist_done | drain[BIST_DRAIN-1]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {sorter_fail, cache_fail};
    end
  end

  // ==================================================================
  // Scan ports
  // ==================================================================
  // Each chain enters and leaves through a lockup latch. The layout
  // stitches the lane's flops between the two.
  for (genvar i = 0; i < LANE_CHAINS; i++) begin : g_chain
    bex_lockup u_lockup (
      .clk (clk_core),
      .d   (scan_in[i]),
      .q   (scan_out[i])
    );
  end

endmodule
