// ----------------------------------------------------------------------
// bex_crossbar.sv           4x4 lane link crossbar with band hold
// ----------------------------------------------------------------------

module bex_crossbar
  import bex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // From each lane's cutter
  input  logic [LANES-1:0]              xout_valid,
  output logic [LANES-1:0]              xout_ready,
  input  logic [LANES-1:0][XLINK_W-1:0] xout_data,

  // To each lane's sorter
  output logic [LANES-1:0]              xin_valid,
  input  logic [LANES-1:0]              xin_ready,
  output logic [LANES-1:0][XLINK_W-1:0] xin_data,
  input  logic [LANES-1:0][1:0]         xin_open_band
);

  // ==================================================================
  // Source side
  // ==================================================================
  // A skid beside each lane, then a two-entry queue at the crossbar. The
  // queue also keeps the destination decoded one-hot, which takes the
  // decode off the arbitration path.
  logic [LANES-1:0]              near_valid;
  logic [LANES-1:0]              near_ready;
  logic [LANES-1:0][XLINK_W-1:0] near_data;
  logic [LANES-1:0][LANES-1:0]   near_dest;
  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0]              head_ready;
  logic [LANES-1:0][XLINK_W-1:0] head_data;
  logic [LANES-1:0][LANES-1:0]   head_dest;

  for (genvar s = 0; s < LANES; s++) begin : g_source
    bex_skid_open #(
      .WIDTH (XLINK_W)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (xout_valid[s]),
      .in_ready  (xout_ready[s]),
      .in_data   (xout_data[s]),
      .out_valid (near_valid[s]),
      .out_ready (near_ready[s]),
      .out_data  (near_data[s])
    );

    always_comb begin
      near_dest[s] = '0;
      near_dest[s][near_data[s][XL_ID_MSB:XL_ID_LSB]] = 1'b1;
    end

    bex_skid #(
      .WIDTH (XLINK_W + LANES)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (near_valid[s]),
      .in_ready  (near_ready[s]),
      .in_data   ({near_dest[s], near_data[s]}),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  ({head_dest[s], head_data[s]})
    );
  end

  // ==================================================================
  // Open band per destination
  // ==================================================================
  // Two registers on the way back from each lane. A late open band only
  // holds items longer, because it never moves backwards.
  logic [LANES-1:0][1:0] open_near;
  logic [LANES-1:0][1:0] open_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < LANES; d++) begin
        open_near[d] <= 2'd1;
        open_band[d] <= 2'd1;
      end
    end else begin
      open_near <= xin_open_band;
      open_band <= open_near;
    end
  end

  // ==================================================================
  // Band hold and requests
  // ==================================================================
  logic [LANES-1:0][LANES-1:0] request;
  logic [LANES-1:0][LANES-1:0] band_open;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      for (int d = 0; d < LANES; d++) begin
        logic [1:0] band_ahead;
        band_ahead      = head_data[s][XL_BAND_MSB:XL_BAND_LSB] - open_band[d];
        band_open[s][d] = (band_ahead == 2'd0) | (band_ahead == 2'd3);
        request[d][s]   = head_valid[s] & head_dest[s][d] & band_open[s][d];
      end
    end
  end

  // ==================================================================
  // Round-robin arbiter per destination
  // ==================================================================
  logic [LANES-1:0]              stage_ready;
  logic [LANES-1:0]              stage_valid;
  logic [LANES-1:0][XLINK_W-1:0] stage_data;
  logic [LANES-1:0][LANES-1:0]   grant;
  logic [LANES-1:0][1:0]         last_grant;
  logic [LANES-1:0]              any_grant;
  logic [LANES-1:0][1:0]         grant_source;

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      grant[d]        = '0;
      any_grant[d]    = 1'b0;
      grant_source[d] = '0;
      for (int step = 1; step <= LANES; step++) begin
        logic [1:0] s;
        s = last_grant[d] + 2'(step);
        if (!any_grant[d] && request[d][s] && stage_ready[d]) begin
          grant[d][s]     = 1'b1;
          any_grant[d]    = 1'b1;
          grant_source[d] = s;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      head_ready[s] = 1'b0;
      for (int d = 0; d < LANES; d++) begin
        head_ready[s] = head_ready[s] | grant[d][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < LANES; d++) begin
        last_grant[d] <= 2'(LANES - 1);
      end
    end else begin
      for (int d = 0; d < LANES; d++) begin
        if (any_grant[d]) begin
          last_grant[d] <= grant_source[d];
        end
      end
    end
  end

  // Source lane replaces the destination in [132:131]
  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      stage_valid[d] = any_grant[d];
      stage_data[d]  = head_data[grant_source[d]];
      stage_data[d][XL_ID_MSB:XL_ID_LSB] = grant_source[d];
    end
  end

  // ==================================================================
  // Destination side
  // ==================================================================
  // A skid at the crossbar, then one beside each lane
  logic [LANES-1:0]              far_valid;
  logic [LANES-1:0]              far_ready;
  logic [LANES-1:0][XLINK_W-1:0] far_data;

  for (genvar d = 0; d < LANES; d++) begin : g_dest
    bex_skid #(
      .WIDTH (XLINK_W)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[d]),
      .in_ready  (stage_ready[d]),
      .in_data   (stage_data[d]),
      .out_valid (far_valid[d]),
      .out_ready (far_ready[d]),
      .out_data  (far_data[d])
    );

    bex_skid #(
      .WIDTH (XLINK_W)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (far_valid[d]),
      .in_ready  (far_ready[d]),
      .in_data   (far_data[d]),
      .out_valid (xin_valid[d]),
      .out_ready (xin_ready[d]),
      .out_data  (xin_data[d])
    );
  end

endmodule
