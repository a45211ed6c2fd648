// ----------------------------------------------------------------------
// bex_mbist_ctrl.sv         March C- memory BIST controller
// ----------------------------------------------------------------------

module bex_mbist_ctrl
  import bex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  bist_run,

  output logic                  cmd_valid,
  output logic [BIST_CMD_W-1:0] cmd,

  input  logic [LANES-1:0]      lane_done,
  input  logic                  buffer_done,
  output logic                  done
);

  // ==================================================================
  // Start
  // ==================================================================
  logic mode_sync;
  logic run_sync;
  logic armed;
  logic armed_prev;
  logic start;

  // The two levels rise together at Update-IR but may resolve a cycle
  // apart, so a run starts when both are seen high. These synchronizers
  // have no reset, and the previous value resets high, so levels still
  // high after a core reset start nothing. Only a new BIST_RUN, whose
  // Capture-IR drops the start level, starts the next run.
  bex_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_mode_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({bist_mode, bist_run}),
    .q     ({mode_sync, run_sync})
  );

  assign armed = mode_sync & run_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_prev <= 1'b1;
    end else begin
      armed_prev <= armed;
    end
  end

  assign start = armed & !armed_prev;

  // ==================================================================
  // March C- sequence
  // ==================================================================
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0), down(r0). The second read of the zeros background finds a
  // read that disturbs its word while returning the right value, which a
  // single read element passes.
  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FINISH
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        descending;
  logic        single_op;
  logic        last_address;
  logic        element_done;
  logic        op_read;
  logic        op_background;
  logic [5:0]  settle;

  // Least wait from the end command to done, which covers the longest
  // collar pipeline with its read data register
  localparam int END_WAIT = 32;

  always_comb begin
    descending   = (element == 3'd3) | (element == 3'd4) | (element == 3'd6);
    single_op    = (element == 3'd0) | (element == 3'd5) | (element == 3'd6);
    last_address = descending ? (address == 8'd0) : (address == 8'd255);
    element_done = last_address & (single_op | second_op);

    // Reads come first in a two-operation element
    op_read = (element != 3'd0) & !second_op;
    case (element)
      3'd0:    op_background = 1'b0;
      3'd1:    op_background = second_op;
      3'd2:    op_background = !second_op;
      3'd3:    op_background = second_op;
      3'd4:    op_background = !second_op;
      default: op_background = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_sync) begin
      state     <= IDLE;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
      settle    <= '0;
      cmd_valid <= 1'b0;
      cmd       <= '0;
      done      <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (state)
        // A clear command opens every run, so a second run within BIST
        // mode reports its own result only
        IDLE: begin
          if (start) begin
            cmd_valid <= 1'b1;
            cmd       <= '0;
            state     <= MARCH;
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
            settle    <= '0;
            done      <= 1'b0;
          end
        end

        MARCH: begin
          cmd_valid          <= 1'b1;
          cmd                <= '0;
          cmd[BC_ADDR_MSB:0] <= address;
          cmd[BC_DATA]       <= op_background;
          cmd[BC_READ]       <= op_read;
          cmd[BC_WRITE]      <= !op_read;

          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_done) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3 || element == 3'd5) ? 8'd255 : 8'd0;
              if (element == 3'd6) begin
                state <= FINISH;
              end
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end

        // End command, then wait for it to pass every collar
        FINISH: begin
          if (settle == '0) begin
            cmd_valid      <= 1'b1;
            cmd            <= '0;
            cmd[BC_END]    <= 1'b1;
          end
          if (settle != 6'(END_WAIT)) begin
            settle <= settle + 6'd1;
          end else if (&lane_done && buffer_done) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
