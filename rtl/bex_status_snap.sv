// ----------------------------------------------------------------------
// bex_status_snap.sv        Overflow count snapshot for the fabric
// ----------------------------------------------------------------------

module bex_status_snap
  import bex_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0][COUNT_W-1:0] overflow_count,
  output logic                         status_request,
  output logic [LANES*COUNT_W-1:0]     status_counts,
  input  logic                         status_acknowledge
);

  logic [LANES*COUNT_W-1:0] count_q;
  logic                     acknowledge_sync;

  // Lane outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= overflow_count;
    end
  end

  bex_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // Four-phase handshake, the snapshot is held while the request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      if (!status_request && !acknowledge_sync) begin
        status_request <= 1'b1;
      end else if (status_request && acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  // The snapshot has no reset, so that a core reset cannot change it
  // while the fabric may be sampling it.
  always_ff @(posedge clk) begin
    if (rst_n && !status_request && !acknowledge_sync) begin
      status_counts <= count_q;
    end
  end

endmodule
