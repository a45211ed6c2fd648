// ----------------------------------------------------------------------
// bex_in_buffer.sv          512-word input FIFO in two banks
// ----------------------------------------------------------------------

module bex_in_buffer
  import bex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  rst_pin_n,
  input  logic                  enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WORD_W-1:0]     in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [REF_W-1:0]      out_data,

  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [1:0]            bist_fail,
  output logic                  bist_done
);

  localparam int DEPTH     = 512;
  localparam int OUT_DEPTH = 4;

  // Only the opcode and payload are kept. Bits [251:136] are written as
  // zero, and BIST still covers the whole macro width.

  // ==================================================================
  // Pin registers
  // ==================================================================
  logic              ready_q;
  logic              accept;
  logic              pin_valid;
  logic [REF_W-1:0]  pin_data;

  // The raw pin closes the input at once and the synchronized reset keeps
  // it closed until the releasing edge, so that a short pulse between two
  // edges never leaves in_ready high while the registers are cleared.
  assign in_ready = ready_q & rst_pin_n & rst_n & !bist_mode;
  assign accept   = in_valid & ready_q & !bist_mode;

  // The handshake goes only into the pin registers. The occupancy counts
  // the pin word one cycle later, so in_valid meets no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_data <= {in_data[WORD_W-1:WORD_W-4], in_data[REF_W-5:0]};
    end
  end

  // ==================================================================
  // Write and read scheduling
  // ==================================================================
  logic [8:0]        write_ptr;
  logic [8:0]        read_ptr;
  logic [9:0]        stored;
  logic [9:0]        occupancy;
  logic              hold_valid;
  logic [REF_W-1:0]  hold_data;
  logic [2:0]        out_count;
  logic              read_pending;
  logic              read_issue;
  logic              read_bank;

  assign read_issue = (stored != '0) & ({1'b0, out_count} + {3'd0, read_pending} < 4'(OUT_DEPTH));
  assign read_bank  = read_ptr[0];

  // Held write goes first, the pin word takes the bank after it. A held
  // write always follows a read of its own bank, so the next read goes to
  // the other bank and the held write never meets a read.
  logic              first_valid;
  logic [REF_W-1:0]  first_data;
  logic              first_write;
  logic              second_valid;
  logic              second_write;
  logic              new_hold;
  logic [1:0]        write_count;

  always_comb begin
    first_valid  = hold_valid | pin_valid;
    first_data   = hold_valid ? hold_data : pin_data;
    second_valid = hold_valid & pin_valid;
    first_write  = first_valid & !(read_issue & (read_bank == write_ptr[0]));
    second_write = second_valid & !(read_issue & (read_bank != write_ptr[0]));
    new_hold     = (first_valid & !first_write) | (second_valid & !second_write);
    write_count  = {1'b0, first_write} + {1'b0, second_write};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= new_hold;
    end
  end

  // Only the pin word can be the one left waiting
  always_ff @(posedge clk) begin
    if (new_hold) begin
      hold_data <= pin_data;
    end
  end

  // Ready is decided before the word of this cycle is seen, so it keeps
  // room for one more word whenever ready_q is high. A word that does not
  // come costs at most one cycle of ready when the banks are nearly full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      occupancy <= '0;
      ready_q   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 9'(write_count);
      read_ptr  <= read_ptr + 9'(read_issue);
      stored    <= stored + 10'(write_count) - 10'(read_issue);
      occupancy <= occupancy + 10'(pin_valid) - 10'(read_issue);
      ready_q   <= enable & (occupancy + 10'(pin_valid) + 10'(ready_q) - 10'(read_issue) < 10'(DEPTH));
    end
  end

  // ==================================================================
  // Banks
  // ==================================================================
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [7:0]        bank_addr [2];
  logic [REF_W-1:0]  bank_wdata [2];
  logic [WORD_W-1:0] bank_rdata [2];
  logic [8:0]        second_ptr;

  assign second_ptr = write_ptr + 9'd1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = read_ptr[8:1];
      bank_wdata[b] = pin_data;
      if (read_issue && read_bank == b[0]) begin
        bank_ce[b] = 1'b1;
      end else if (first_write && write_ptr[0] == b[0]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = write_ptr[8:1];
        bank_wdata[b] = first_data;
      end else if (second_write && second_ptr[0] == b[0]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = second_ptr[8:1];
      end
    end
  end

  bex_sram_sp #(
    .DEPTH (256),
    .WIDTH (WORD_W)
  ) u_bank_even (
    .clk            (clk),
    .test_enable    (test_enable),
    .ce             (bank_ce[0]),
    .we             (bank_we[0]),
    .addr           (bank_addr[0]),
    .wdata          ({{(WORD_W-REF_W){1'b0}}, bank_wdata[0]}),
    .rdata          (bank_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[0])
  );

  bex_sram_sp #(
    .DEPTH (256),
    .WIDTH (WORD_W)
  ) u_bank_odd (
    .clk            (clk),
    .test_enable    (test_enable),
    .ce             (bank_ce[1]),
    .we             (bank_we[1]),
    .addr           (bank_addr[1]),
    .wdata          ({{(WORD_W-REF_W){1'b0}}, bank_wdata[1]}),
    .rdata          (bank_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail[1])
  );

  // ==================================================================
  // Output queue
  // ==================================================================
  logic              pending_bank;
  logic [REF_W-1:0]  out_entry [OUT_DEPTH];
  logic [1:0]        out_write_ptr;
  logic [1:0]        out_read_ptr;
  logic              out_pop;

  assign out_valid = (out_count != '0);
  assign out_data  = out_entry[out_read_ptr];
  assign out_pop   = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      pending_bank  <= 1'b0;
      out_count     <= '0;
      out_write_ptr <= '0;
      out_read_ptr  <= '0;
    end else begin
      read_pending  <= read_issue;
      pending_bank  <= read_bank;
      out_count     <= out_count + 3'(read_pending) - 3'(out_pop);
      out_write_ptr <= out_write_ptr + 2'(read_pending);
      out_read_ptr  <= out_read_ptr + 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_entry[out_write_ptr] <= bank_rdata[pending_bank][REF_W-1:0];
    end
  end

  // ==================================================================
  // BIST done
  // ==================================================================
  // The end command is followed by the collar's read, read data
  // register and compare, so done waits seven cycles after it.
  localparam int DONE_DELAY = 7;

  logic [DONE_DELAY-1:0] end_seen;

  // The clear command that opens every run drops done, as at the lanes
  always_ff @(posedge clk) begin
    if (!bist_mode || (bist_cmd_valid && bist_cmd[BC_END:BC_READ] == 3'b000)) begin
      end_seen <= '0;
    end else begin
      end_seen <= {end_seen[DONE_DELAY-2:0], end_seen[0] | (bist_cmd_valid & bist_cmd[BC_END])};
    end
  end

  assign bist_done = end_seen[DONE_DELAY-1];

endmodule
