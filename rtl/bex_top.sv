// ----------------------------------------------------------------------
// bex_top.sv                Band expander top level
// ----------------------------------------------------------------------

module bex_top
  import bex_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_fabric,
  input  logic                     rst_core_n,
  input  logic                     rst_fabric_n,

  // Input stream
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [WORD_W-1:0]        in_data,

  // Strip outputs
  output logic                     out0_valid,
  input  logic                     out0_ready,
  output logic                     out0_last,
  output logic [TRAP_W-1:0]        out0_data,
  output logic                     out1_valid,
  input  logic                     out1_ready,
  output logic                     out1_last,
  output logic [TRAP_W-1:0]        out1_data,
  output logic                     out2_valid,
  input  logic                     out2_ready,
  output logic                     out2_last,
  output logic [TRAP_W-1:0]        out2_data,
  output logic                     out3_valid,
  input  logic                     out3_ready,
  output logic                     out3_last,
  output logic [TRAP_W-1:0]        out3_data,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,
  output logic                     irq,

  // Test access port
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,

  // Scan
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // ==================================================================
  // Test access port and resets
  // ==================================================================
  logic        test_mode;
  logic        bist_mode;
  logic        bist_run;
  logic        bist_done;
  logic [69:0] bist_fail;
  logic        core_rst_n;
  logic        fabric_rst_n;

  bex_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .bist_mode (bist_mode),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  bex_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Every core user but the BIST controller, which keeps its own pair,
  // takes BIST mode through this one synchronizer.
  logic core_bist_mode;

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bist_mode_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bist_mode),
    .q     (core_bist_mode)
  );

  bex_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // ==================================================================
  // Lane signals
  // ==================================================================
  logic [LANES-1:0]                  ref_valid;
  logic [LANES-1:0]                  ref_ready;
  logic [LANES-1:0][REF_W-1:0]       ref_data;
  logic [LANES-1:0]                  lane_ref_valid;
  logic [LANES-1:0]                  lane_ref_ready;
  logic [LANES-1:0][REF_W-1:0]       lane_ref_data;
  logic [LANES-1:0]                  xout_valid;
  logic [LANES-1:0]                  xout_ready;
  logic [LANES-1:0][XLINK_W-1:0]     xout_data;
  logic [LANES-1:0]                  xin_valid;
  logic [LANES-1:0]                  xin_ready;
  logic [LANES-1:0][XLINK_W-1:0]     xin_data;
  logic [LANES-1:0][1:0]             xin_open_band;
  logic [LANES-1:0]                  trap_valid;
  logic [LANES-1:0]                  trap_ready;
  logic [LANES-1:0]                  trap_last;
  logic [LANES-1:0][TRAP_W-1:0]      trap_data;
  logic [LANES-1:0][COUNT_W-1:0]     overflow_count;
  logic [LANES-1:0]                  init_done;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_bist_fail;
  logic [LANES-1:0]                  lane_bist_done;

  // ==================================================================
  // Input buffer and dealer
  // ==================================================================
  logic                  lanes_ready;
  logic                  word_valid;
  logic                  word_ready;
  logic [REF_W-1:0]      word_data;
  logic                  cfg_request;
  logic [3*COORD_W-1:0]  cfg_edges;
  logic                  cfg_acknowledge;
  logic                  buffer_bist_cmd_valid;
  logic [BIST_CMD_W-1:0] buffer_bist_cmd;
  logic [1:0]            buffer_bist_fail;
  logic                  buffer_bist_done;

  // Input opens once every lane has cleared its heaps
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &init_done;
    end
  end

  // Core reset state for STATUS. BIST mode also clears the heaps, but is
  // no reset, so only a core reset sets it.
  logic core_resetting;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_resetting <= 1'b1;
    end else if (lanes_ready) begin
      core_resetting <= 1'b0;
    end
  end

  bex_in_buffer u_in_buffer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .rst_pin_n      (rst_core_n),
    .enable         (lanes_ready & !core_bist_mode),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (word_valid),
    .out_ready      (word_ready),
    .out_data       (word_data),
    .bist_mode      (core_bist_mode),
    .bist_cmd_valid (buffer_bist_cmd_valid),
    .bist_cmd       (buffer_bist_cmd),
    .bist_fail      (buffer_bist_fail),
    .bist_done      (buffer_bist_done)
  );

  bex_dealer u_dealer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .cfg_request     (cfg_request),
    .cfg_edges       (cfg_edges),
    .cfg_acknowledge (cfg_acknowledge),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .ref_data        (ref_data)
  );

  // Reference link registers beside each lane
  for (genvar k = 0; k < LANES; k++) begin : g_ref
    bex_skid #(
      .WIDTH (REF_W)
    ) u_ref_near (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .in_valid  (ref_valid[k]),
      .in_ready  (ref_ready[k]),
      .in_data   (ref_data[k]),
      .out_valid (lane_ref_valid[k]),
      .out_ready (lane_ref_ready[k]),
      .out_data  (lane_ref_data[k])
    );
  end

  // ==================================================================
  // Crossbar and strip outputs
  // ==================================================================
  logic [LANES-1:0]             out_valid;
  logic [LANES-1:0]             out_ready;
  logic [LANES-1:0]             out_last;
  logic [LANES-1:0][TRAP_W-1:0] out_data;

  bex_crossbar u_crossbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .xout_valid    (xout_valid),
    .xout_ready    (xout_ready),
    .xout_data     (xout_data),
    .xin_valid     (xin_valid),
    .xin_ready     (xin_ready),
    .xin_data      (xin_data),
    .xin_open_band (xin_open_band)
  );

  bex_out_stage u_out_stage (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rst_pin_n  (rst_core_n),
    .bist_mode  (core_bist_mode),
    .trap_valid (trap_valid),
    .trap_ready (trap_ready),
    .trap_last  (trap_last),
    .trap_data  (trap_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data)
  );

  assign out_ready  = {out3_ready, out2_ready, out1_ready, out0_ready};
  assign out0_valid = out_valid[0];
  assign out1_valid = out_valid[1];
  assign out2_valid = out_valid[2];
  assign out3_valid = out_valid[3];
  assign out0_last  = out_last[0];
  assign out1_last  = out_last[1];
  assign out2_last  = out_last[2];
  assign out3_last  = out_last[3];
  assign out0_data  = out_data[0];
  assign out1_data  = out_data[1];
  assign out2_data  = out_data[2];
  assign out3_data  = out_data[3];

  // ==================================================================
  // Registers and status
  // ==================================================================
  logic                     status_request;
  logic [LANES*COUNT_W-1:0] status_counts;
  logic                     status_acknowledge;

  bex_status_snap u_status_snap (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .overflow_count     (overflow_count),
    .status_request     (status_request),
    .status_counts      (status_counts),
    .status_acknowledge (status_acknowledge)
  );

  bex_ahb_regs u_ahb_regs (
    .clk                (clk_fabric),
    .rst_n              (fabric_rst_n),
    .rst_pin_n          (rst_fabric_n),
    .core_pin_n         (rst_core_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .irq                (irq),
    .cfg_request        (cfg_request),
    .cfg_edges          (cfg_edges),
    .cfg_acknowledge    (cfg_acknowledge),
    .status_request     (status_request),
    .status_counts      (status_counts),
    .status_acknowledge (status_acknowledge),
    .core_ready         (!core_resetting),
    .bist_mode          (bist_mode)
  );

  // ==================================================================
  // Memory BIST
  // ==================================================================
  logic                             bist_cmd_valid;
  logic [BIST_CMD_W-1:0]            bist_cmd;
  logic [LANES-1:0]                 lane_cmd_valid;
  logic [LANES-1:0][BIST_CMD_W-1:0] lane_cmd;
  logic [LANES-1:0]                 lane_done_q;

  bex_mbist_ctrl u_mbist_ctrl (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .bist_mode   (bist_mode),
    .bist_run    (bist_run),
    .cmd_valid   (bist_cmd_valid),
    .cmd         (bist_cmd),
    .lane_done   (lane_done_q),
    .buffer_done (buffer_bist_done),
    .done        (bist_done)
  );

  // Command bus, one register beside each destination
  always_ff @(posedge clk_core) begin
    if (!core_bist_mode) begin
      lane_cmd_valid        <= '0;
      buffer_bist_cmd_valid <= 1'b0;
      lane_done_q           <= '0;
    end else begin
      lane_cmd_valid        <= {LANES{bist_cmd_valid}};
      buffer_bist_cmd_valid <= bist_cmd_valid;
      lane_done_q           <= lane_bist_done;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      lane_cmd[k] <= bist_cmd;
    end
    buffer_bist_cmd <= bist_cmd;
  end

  // BIST_STATUS order: buffer banks, then lanes 0 to 3
  assign bist_fail = {lane_bist_fail[3], lane_bist_fail[2], lane_bist_fail[1], lane_bist_fail[0],
                      buffer_bist_fail};

  // ==================================================================
  // Lanes
  // ==================================================================
  bex_lane u_lane0 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .lane_id             (2'd0),
    .ref_valid           (lane_ref_valid[0]),
    .ref_ready           (lane_ref_ready[0]),
    .ref_data            (lane_ref_data[0]),
    .xout_valid          (xout_valid[0]),
    .xout_ready          (xout_ready[0]),
    .xout_data           (xout_data[0]),
    .xin_valid           (xin_valid[0]),
    .xin_ready           (xin_ready[0]),
    .xin_data            (xin_data[0]),
    .xin_open_band       (xin_open_band[0]),
    .trap_valid          (trap_valid[0]),
    .trap_ready          (trap_ready[0]),
    .trap_last           (trap_last[0]),
    .trap_data           (trap_data[0]),
    .stat_overflow_count (overflow_count[0]),
    .stat_init_done      (init_done[0]),
    .bist_mode           (core_bist_mode),
    .bist_cmd_valid      (lane_cmd_valid[0]),
    .bist_cmd            (lane_cmd[0]),
    .bist_fail           (lane_bist_fail[0]),
    .bist_done           (lane_bist_done[0]),
    .scan_en             (scan_en),
    .scan_test_mode      (test_mode),
    .scan_in             (scan_in[14:0]),
    .scan_out            (scan_out[14:0])
  );

  bex_lane u_lane1 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .lane_id             (2'd1),
    .ref_valid           (lane_ref_valid[1]),
    .ref_ready           (lane_ref_ready[1]),
    .ref_data            (lane_ref_data[1]),
    .xout_valid          (xout_valid[1]),
    .xout_ready          (xout_ready[1]),
    .xout_data           (xout_data[1]),
    .xin_valid           (xin_valid[1]),
    .xin_ready           (xin_ready[1]),
    .xin_data            (xin_data[1]),
    .xin_open_band       (xin_open_band[1]),
    .trap_valid          (trap_valid[1]),
    .trap_ready          (trap_ready[1]),
    .trap_last           (trap_last[1]),
    .trap_data           (trap_data[1]),
    .stat_overflow_count (overflow_count[1]),
    .stat_init_done      (init_done[1]),
    .bist_mode           (core_bist_mode),
    .bist_cmd_valid      (lane_cmd_valid[1]),
    .bist_cmd            (lane_cmd[1]),
    .bist_fail           (lane_bist_fail[1]),
    .bist_done           (lane_bist_done[1]),
    .scan_en             (scan_en),
    .scan_test_mode      (test_mode),
    .scan_in             (scan_in[29:15]),
    .scan_out            (scan_out[29:15])
  );

  bex_lane u_lane2 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .lane_id             (2'd2),
    .ref_valid           (lane_ref_valid[2]),
    .ref_ready           (lane_ref_ready[2]),
    .ref_data            (lane_ref_data[2]),
    .xout_valid          (xout_valid[2]),
    .xout_ready          (xout_ready[2]),
    .xout_data           (xout_data[2]),
    .xin_valid           (xin_valid[2]),
    .xin_ready           (xin_ready[2]),
    .xin_data            (xin_data[2]),
    .xin_open_band       (xin_open_band[2]),
    .trap_valid          (trap_valid[2]),
    .trap_ready          (trap_ready[2]),
    .trap_last           (trap_last[2]),
    .trap_data           (trap_data[2]),
    .stat_overflow_count (overflow_count[2]),
    .stat_init_done      (init_done[2]),
    .bist_mode           (core_bist_mode),
    .bist_cmd_valid      (lane_cmd_valid[2]),
    .bist_cmd            (lane_cmd[2]),
    .bist_fail           (lane_bist_fail[2]),
    .bist_done           (lane_bist_done[2]),
    .scan_en             (scan_en),
    .scan_test_mode      (test_mode),
    .scan_in             (scan_in[44:30]),
    .scan_out            (scan_out[44:30])
  );

  bex_lane u_lane3 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .lane_id             (2'd3),
    .ref_valid           (lane_ref_valid[3]),
    .ref_ready           (lane_ref_ready[3]),
    .ref_data            (lane_ref_data[3]),
    .xout_valid          (xout_valid[3]),
    .xout_ready          (xout_ready[3]),
    .xout_data           (xout_data[3]),
    .xin_valid           (xin_valid[3]),
    .xin_ready           (xin_ready[3]),
    .xin_data            (xin_data[3]),
    .xin_open_band       (xin_open_band[3]),
    .trap_valid          (trap_valid[3]),
    .trap_ready          (trap_ready[3]),
    .trap_last           (trap_last[3]),
    .trap_data           (trap_data[3]),
    .stat_overflow_count (overflow_count[3]),
    .stat_init_done      (init_done[3]),
    .bist_mode           (core_bist_mode),
    .bist_cmd_valid      (lane_cmd_valid[3]),
    .bist_cmd            (lane_cmd[3]),
    .bist_fail           (lane_bist_fail[3]),
    .bist_done           (lane_bist_done[3]),
    .scan_en             (scan_en),
    .scan_test_mode      (test_mode),
    .scan_in             (scan_in[59:45]),
    .scan_out            (scan_out[59:45])
  );

endmodule
