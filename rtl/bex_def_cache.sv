// ----------------------------------------------------------------------
// bex_def_cache.sv          Definition cache with read queue
// ----------------------------------------------------------------------

module bex_def_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Issue from the stepper
  input  logic         issue_valid,
  input  logic         issue_read,
  input  logic [7:0]   issue_addr,
  input  logic [1:0]   issue_kind,
  input  logic [2:0]   issue_orient,
  input  logic [59:0]  issue_aux,
  output logic         issue_space,

  // Definition load from the stepper
  input  logic         load_valid,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,

  // Items to the orientation unit
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [2:0]   out_orient,
  output logic [59:0]  out_aux,
  output logic [127:0] out_record,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic [11:0]  bist_cmd,
  output logic         bist_fail
);

  localparam int DEPTH = 3;
  localparam int ENTRY_W = 2 + 3 + 60 + 128;

  // ==================================================================
  // Macro
  // ==================================================================
  logic [127:0] read_data;

  bex_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_sram (
    .clk            (clk),
    .test_enable    (test_enable),
    .ce             (load_valid | (issue_valid & issue_read)),
    .we             (load_valid),
    .addr           (load_valid ? load_addr : issue_addr),
    .wdata          (load_data),
    .rdata          (read_data),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail)
  );

  // ==================================================================
  // Read stage
  // ==================================================================
  // The side fields travel one cycle beside the macro access, so that
  // they meet the read data when it leaves the macro.
  logic        flight_valid;
  logic        flight_read;
  logic [1:0]  flight_kind;
  logic [2:0]  flight_orient;
  logic [59:0] flight_aux;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue_valid;
    end
  end

  // The side fields load on an issue alone, so their clock is gated on
  // it (specification, section 10.1).
  logic flight_clk;

  bex_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (issue_valid) begin
      flight_read   <= issue_read;
      flight_kind   <= issue_kind;
      flight_orient <= issue_orient;
      flight_aux    <= issue_aux;
    end
  end

  // ==================================================================
  // Output queue
  // ==================================================================
  // A read is issued only while the queue can take it and everything
  // already in flight, so read data never has to wait at the macro. The
  // queue shifts toward entry 0, which drives the outputs straight from
  // flops.
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         count;
  logic [1:0]         fill;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] push_entry;
  logic [127:0]       push_record;

  assign push_record = flight_read ? read_data : 128'd0;
  assign push_entry  = {flight_kind, flight_orient, flight_aux, push_record};
  assign push        = flight_valid;
  assign pop         = out_valid & out_ready;
  assign fill        = pop ? count - 2'd1 : count;

  assign issue_space = ({1'b0, count} + {2'b00, flight_valid}) <= 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  // Each entry loads on a push into it or on a pop that shifts the queue,
  // and its clock is gated on exactly that (specification, section 10.1).
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_load = (push && fill == 2'(i)) || pop;

      always_ff @(posedge entry_clk) begin
        if (push && fill == 2'(i)) begin
          entry_q <= push_entry;
        end else if (pop) begin
          entry_q <= entry[i + 1];
        end
      end
    end else begin : g_last
      assign entry_load = push && fill == 2'(i);

      always_ff @(posedge entry_clk) begin
        if (push && fill == 2'(i)) begin
          entry_q <= push_entry;
        end
      end
    end

    bex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    assign entry[i] = entry_q;
  end

  assign out_valid  = (count != 2'd0);
  assign out_kind   = entry[0][ENTRY_W-1 -: 2];
  assign out_orient = entry[0][ENTRY_W-3 -: 3];
  assign out_aux    = entry[0][187:128];
  assign out_record = entry[0][127:0];

endmodule
