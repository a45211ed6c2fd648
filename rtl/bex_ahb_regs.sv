// ----------------------------------------------------------------------
// bex_ahb_regs.sv           AHB-Lite slave and control registers
// ----------------------------------------------------------------------

module bex_ahb_regs
  import bex_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_pin_n,
  input  logic                       core_pin_n,

  // AHB-Lite slave
  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic [31:0]                hrdata,
  output logic                       hresp,
  output logic                       irq,

  // Configuration to the core
  output logic                       cfg_request,
  output logic [3*COORD_W-1:0]       cfg_edges,
  input  logic                       cfg_acknowledge,

  // Status from the core
  input  logic                       status_request,
  input  logic [LANES*COUNT_W-1:0]   status_counts,
  output logic                       status_acknowledge,
  input  logic                       core_ready,
  input  logic                       bist_mode
);

  // ==================================================================
  // Register map
  // ==================================================================
  // Word addresses
  localparam logic [9:0]  A_ID         = 10'h000;
  localparam logic [9:0]  A_CTRL       = 10'h001;
  localparam logic [9:0]  A_EDGE1      = 10'h002;
  localparam logic [9:0]  A_EDGE2      = 10'h003;
  localparam logic [9:0]  A_EDGE3      = 10'h004;
  localparam logic [9:0]  A_STATUS     = 10'h005;
  localparam logic [9:0]  A_IRQ_STATUS = 10'h006;
  localparam logic [9:0]  A_IRQ_ENABLE = 10'h007;
  localparam logic [9:0]  A_OVERFLOW0  = 10'h008;
  localparam logic [9:0]  A_OVERFLOW3  = 10'h00B;

  localparam logic [23:0] ID_PART      = 24'h42_4558;

  logic                          cfg_valid;
  logic [2:0][COORD_W-1:0]       edges;
  logic                          irq_status;
  logic                          irq_enable;
  logic [LANES-1:0][COUNT_W-1:0] counts;
  logic                          core_in_reset;
  logic [7:0]                    revision;

  // ==================================================================
  // Revision
  // ==================================================================
  for (genvar k = 0; k < 8; k++) begin : g_revision
    bex_rev_bit #(
      .VALUE (REVISION[k])
    ) u_bit (
      .q (revision[k])
    );
  end

  // ==================================================================
  // Pending data phase
  // ==================================================================
  // This flag remembers an address phase that this slave accepted while
  // the fabric reset was asserted, or one whose data phase the reset cut
  // off, so that it can be answered with ERROR. The fabric reset alone
  // must not clear it. It is cleared while the core reset pin is asserted
  // as well, as at power-up, because a single-slave bus holds hready low
  // through the reset and the flag would otherwise stay unknown. The pin
  // is used rather than the core's own state, since clk_core need not run
  // at power-up.
  logic phase_pending;
  logic phase_next;
  logic address_phase;
  logic core_pin_in_reset;
  logic both_in_reset;

  // No reset, so that the pin is seen while the fabric reset is asserted
  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (!core_pin_n),
    .q     (core_pin_in_reset)
  );

  assign address_phase = hsel & hready & htrans[1];
  assign both_in_reset = !rst_n & core_pin_in_reset;
  assign phase_next    = !both_in_reset & (address_phase | (phase_pending & !hready));

  always_ff @(posedge clk) begin
    phase_pending <= phase_next;
  end

  // ==================================================================
  // Address phase
  // ==================================================================
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_addr;
  logic       ctrl_set;
  logic       edge_addr;
  logic       bad_access;
  logic       ready_q;
  logic       resp_q;

  assign ctrl_set   = data_valid & data_write & (data_addr == A_CTRL) & hwdata[0];
  assign edge_addr  = (haddr[11:2] == A_EDGE1) | (haddr[11:2] == A_EDGE2) | (haddr[11:2] == A_EDGE3);
  assign bad_access = (hsize != 3'b010)
                    | (haddr[1:0] != 2'b00)
                    | (hwrite & edge_addr & (cfg_valid | ctrl_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= '0;
      ready_q    <= !phase_next;
      resp_q     <= phase_next;
    end else begin
      data_valid <= address_phase & !bad_access;
      if (address_phase) begin
        data_write <= hwrite;
        data_addr  <= haddr[11:2];
      end
      if (!ready_q) begin
        ready_q <= 1'b1;
        resp_q  <= 1'b1;
      end else if (address_phase && bad_access) begin
        ready_q <= 1'b0;
        resp_q  <= 1'b1;
      end else begin
        ready_q <= 1'b1;
        resp_q  <= 1'b0;
      end
    end
  end

  // Both resets hold the slave off the bus at once, with OKAY wait states
  assign hreadyout = ready_q & rst_pin_n & rst_n;
  assign hresp     = resp_q & rst_pin_n & rst_n;

  // ==================================================================
  // Configuration and its handshake
  // ==================================================================
  logic acknowledge_sync;
  logic write_cycle;

  assign write_cycle = data_valid & data_write;

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid   <= 1'b0;
      cfg_request <= 1'b0;
      edges       <= '0;
      irq_enable  <= 1'b0;
    end else begin
      if (cfg_request && acknowledge_sync) begin
        cfg_valid   <= 1'b0;
        cfg_request <= 1'b0;
      end else begin
        if (ctrl_set) begin
          cfg_valid <= 1'b1;
        end
        if (cfg_valid && !acknowledge_sync) begin
          cfg_request <= 1'b1;
        end
      end

      if (write_cycle && data_addr == A_EDGE1) begin
        edges[0] <= hwdata[COORD_W-1:0];
      end
      if (write_cycle && data_addr == A_EDGE2) begin
        edges[1] <= hwdata[COORD_W-1:0];
      end
      if (write_cycle && data_addr == A_EDGE3) begin
        edges[2] <= hwdata[COORD_W-1:0];
      end
      if (write_cycle && data_addr == A_IRQ_ENABLE) begin
        irq_enable <= hwdata[0];
      end
    end
  end

  assign cfg_edges = edges;

  // ==================================================================
  // Status snapshot
  // ==================================================================
  logic request_sync;
  logic take_snapshot;
  logic count_grew;
  logic baseline_valid;

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (request_sync)
  );

  // Core reset state for STATUS and the counts' copy
  logic core_state_in_reset;

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (!core_ready),
    .q     (core_state_in_reset)
  );

  // The core's own state keeps its power-up value until clk_core runs,
  // and clk_core need not run while the core reset pin is asserted, so
  // the synchronized pin counts as a core reset too.
  if (ECO_LEVEL >= 6) begin : g_core_pin_state
    assign core_in_reset = core_state_in_reset | core_pin_in_reset;
  end else begin : g_core_state
    assign core_in_reset = core_state_in_reset;
  end

  assign take_snapshot = request_sync & !status_acknowledge;

  // BIST mode from the test clock, for STATUS
  logic bist_seen;

  if (ECO_LEVEL >= 2) begin : g_bist_mode
    bex_sync #(
      .WIDTH  (1),
      .STAGES (2)
    ) u_bist_mode_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (bist_mode),
      .q     (bist_seen)
    );
  end else begin : g_no_bist_mode
    assign bist_seen = 1'b0;
  end

  always_comb begin
    count_grew = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (status_counts[k*COUNT_W +: COUNT_W] > counts[k]) begin
        count_grew = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      counts             <= '0;
      baseline_valid     <= 1'b0;
      irq_status         <= 1'b0;
    end else begin
      if (take_snapshot) begin
        status_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        status_acknowledge <= 1'b0;
      end

      if (core_in_reset) begin
        counts <= '0;
      end else if (take_snapshot) begin
        counts <= status_counts;
      end

      // The first snapshot after a fabric reset is only the baseline
      if (take_snapshot) begin
        baseline_valid <= 1'b1;
      end

      if (take_snapshot && baseline_valid && count_grew && !core_in_reset) begin
        irq_status <= 1'b1;
      end else if (write_cycle && data_addr == A_IRQ_STATUS && hwdata[0]) begin
        irq_status <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_status & irq_enable;
    end
  end

  // ==================================================================
  // Read data
  // ==================================================================
  logic [LANES-1:0] dropped;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      dropped[k] = (counts[k] != '0) & !core_in_reset;
    end
  end

  always_comb begin
    hrdata = '0;
    if (data_valid && !data_write) begin
      case (data_addr)
        A_ID:         hrdata = {ID_PART, revision};
        A_CTRL:       hrdata = {31'd0, cfg_valid};
        A_EDGE1:      hrdata = {{(32-COORD_W){1'b0}}, edges[0]};
        A_EDGE2:      hrdata = {{(32-COORD_W){1'b0}}, edges[1]};
        A_EDGE3:      hrdata = {{(32-COORD_W){1'b0}}, edges[2]};
        A_STATUS:     hrdata = {22'd0, bist_seen, core_in_reset, 4'd0, dropped};
        A_IRQ_STATUS: hrdata = {31'd0, irq_status};
        A_IRQ_ENABLE: hrdata = {31'd0, irq_enable};
        default: begin
          if (data_addr >= A_OVERFLOW0 && data_addr <= A_OVERFLOW3) begin
            hrdata = {{(32-COUNT_W){1'b0}}, counts[data_addr[1:0]] & {COUNT_W{!core_in_reset}}};
          end
        end
      endcase
    end
  end

endmodule
