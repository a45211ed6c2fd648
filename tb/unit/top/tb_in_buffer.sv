// ----------------------------------------------------------------------
// tb_in_buffer.sv           Input buffer rate, order and bank conflicts
// ----------------------------------------------------------------------

module tb_in_buffer;
  import bex_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              rst_pin_n;
  logic              enable;
  logic              in_valid;
  logic              in_ready;
  logic [WORD_W-1:0] in_data;
  logic              out_valid;
  logic              out_ready;
  logic [REF_W-1:0]  out_data;
  logic [1:0]        bist_fail;
  logic              bist_done;

  always #357 clk = ~clk;

  bex_in_buffer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .rst_pin_n      (rst_pin_n),
    .enable         (enable),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .bist_mode      (1'b0),
    .bist_cmd_valid (1'b0),
    .bist_cmd       (12'd0),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done)
  );

  // Word n carries n in its payload and n[3:0] in its opcode
  function automatic logic [WORD_W-1:0] word(input int n);
    word = '0;
    word[255:252] = 4'(n);
    word[31:0]    = 32'(n);
    word[135:104] = ~32'(n);
    word[200:180] = 21'h1FFFFF;
  endfunction

  function automatic logic [REF_W-1:0] expect_word(input int n);
    expect_word = {4'(n), ~32'(n), 72'd0, 32'(n)};
  endfunction

  int sent;
  int received;
  int errors;
  int hold_cycles;
  int conflicts_seen;
  int cycle;
  int in_stall_cycles;
  int out_gap_cycles;
  bit measure;
  bit random_in;
  bit random_out;
  bit stop_in;

  // Scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (measure && u_dut.hold_valid) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (out_valid && out_ready) begin
      if (out_data !== expect_word(received)) begin
        $display("ERROR word %0d: got %h", received, out_data);
        errors++;
      end
      received <= received + 1;
    end
    if (measure && !(in_valid && in_ready)) begin
      in_stall_cycles <= in_stall_cycles + 1;
    end
    if (measure && !(out_valid && out_ready)) begin
      out_gap_cycles <= out_gap_cycles + 1;
    end
  end

  // Source
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      sent = sent + 1;
    end
    in_valid <= !stop_in & (random_in ? ($urandom_range(0, 3) != 0) : 1'b1);
    in_data  <= word(sent);
  end

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    rst_n      = 1'b0;
    rst_pin_n  = 1'b0;
    enable     = 1'b1;
    out_ready  = 1'b0;
    sent       = 0;
    received   = 0;
    errors     = 0;
    hold_cycles = 0;
    conflicts_seen = 0;
    cycle      = 0;
    measure    = 1'b0;
    random_in  = 1'b0;
    random_out = 1'b0;
    stop_in    = 1'b0;
    in_stall_cycles = 0;
    out_gap_cycles  = 0;
    step(3);
    rst_pin_n = 1'b1;
    step(2);
    rst_n = 1'b1;

    // Full rate, with read-side stalls of 1 to 5 cycles. A stall that
    // reaches the banks leaves an even count, so reads and writes then
    // meet on one bank every cycle.
    out_ready = 1'b1;
    step(40);
    for (int stall = 1; stall <= 5; stall++) begin
      @(negedge clk) out_ready = 1'b0;
      repeat (stall - 1) @(negedge clk);
      @(negedge clk) out_ready = 1'b1;
      step(10);
      in_stall_cycles = 0;
      out_gap_cycles  = 0;
      hold_cycles     = 0;
      measure = 1'b1;
      step(100);
      measure = 1'b0;
      @(negedge clk);
      $display("stall of %0d: %0d input stalls, %0d output gaps, %0d of 100 cycles with a held write",
               stall, in_stall_cycles, out_gap_cycles, hold_cycles);
      if (in_stall_cycles != 0 || out_gap_cycles != 0) begin
        $display("ERROR throughput lost after a stall of %0d", stall);
        errors++;
      end
      if (hold_cycles > 0) begin
        conflicts_seen++;
      end
    end
    if (conflicts_seen == 0) begin
      $display("ERROR bank conflict not exercised");
      errors++;
    end

    // Fill to the limit
    @(negedge clk) out_ready = 1'b0;
    step(600);
    $display("held when full: %0d words (512 in the banks, 4 in the output queue)", sent - received);
    if (in_ready || sent - received != 512 + 4) begin
      $display("ERROR capacity %0d, in_ready %b", sent - received, in_ready);
      errors++;
    end

    // Refill with gaps: in_ready is decided before in_valid is seen, so
    // every word offered while it is high must still fit
    random_in = 1'b1;
    for (int round = 0; round < 20; round++) begin
      @(negedge clk) out_ready = 1'b1;
      repeat (1 + round % 3) @(negedge clk);
      out_ready = 1'b0;
      step(12);
    end
    step(40);
    $display("refilled with gaps: %0d words", sent - received);
    if (in_ready || sent - received != 512 + 4) begin
      $display("ERROR capacity %0d after refill with gaps, in_ready %b", sent - received, in_ready);
      errors++;
    end

    // Random traffic on both sides
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk) out_ready = ($urandom_range(0, 2) != 0);
    end
    @(negedge clk) out_ready = 1'b1;
    random_in = 1'b0;
    stop_in   = 1'b1;
    step(600);

    // Raw reset closes the input at once
    #100 rst_pin_n = 1'b0;
    #1;
    if (in_ready) begin
      $display("ERROR in_ready high during the reset");
      errors++;
    end
    $display("sent %0d, received %0d, errors %0d", sent, received, errors);
    if (errors == 0 && received == sent && received > 2000) $display("PASS tb_in_buffer");
    else $error("FAIL tb_in_buffer");
    $finish;
  end

endmodule
