// ----------------------------------------------------------------------
// tb_lane_expander.sv       Four lanes' expanders against the model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lane_expander;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_ITEMS = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==================================================================
  // Case files
  // ==================================================================
  logic [139:0] words    [MAX_WORDS + 1];
  logic [132:0] expected_0 [MAX_ITEMS + 1];
  logic [132:0] expected_1 [MAX_ITEMS + 1];
  logic [132:0] expected_2 [MAX_ITEMS + 1];
  logic [132:0] expected_3 [MAX_ITEMS + 1];
  int           word_count;
  int           item_count [4];
  string        folder;
  int           ready_percent;
  int           stall_length;
  int           seed;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/unit-lane/cases/orient";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("stall=%d", stall_length)) begin
      stall_length = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({folder, "/refs.hex"}, words);
    $readmemh({folder, "/lane0.hex"}, expected_0);
    $readmemh({folder, "/lane1.hex"}, expected_1);
    $readmemh({folder, "/lane2.hex"}, expected_2);
    $readmemh({folder, "/lane3.hex"}, expected_3);
    word_count    = int'(words[0]);
    item_count[0] = int'(expected_0[0]);
    item_count[1] = int'(expected_1[0]);
    item_count[2] = int'(expected_2[0]);
    item_count[3] = int'(expected_3[0]);
  end

  // ==================================================================
  // Lanes
  // ==================================================================
  logic [3:0]   ref_valid;
  logic [3:0]   ref_ready;
  logic [139:0] ref_data [4];
  logic [3:0]   xout_valid;
  logic [3:0]   xout_ready;
  logic [132:0] xout_data [4];
  logic [16:0]  bist_fail [4];
  logic [3:0]   bist_done;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0]   open_band;
    logic         xin_ready;
    logic         trap_valid;
    logic         trap_last;
    logic [127:0] trap_data;
    logic [15:0]  overflow;
    logic         init_done;
    logic [14:0]  scan_out;

    bex_lane u_lane (
      .clk_core            (clk),
      .rst_n               (rst_n),
      .lane_id             (2'(k)),
      .ref_valid           (ref_valid[k]),
      .ref_ready           (ref_ready[k]),
      .ref_data            (ref_data[k]),
      .xout_valid          (xout_valid[k]),
      .xout_ready          (xout_ready[k]),
      .xout_data           (xout_data[k]),
      .xin_valid           (1'b0),
      .xin_ready           (xin_ready),
      .xin_data            ('0),
      .xin_open_band       (open_band),
      .trap_valid          (trap_valid),
      .trap_ready          (1'b1),
      .trap_last           (trap_last),
      .trap_data           (trap_data),
      .stat_overflow_count (overflow),
      .stat_init_done      (init_done),
      .bist_mode           (1'b0),
      .bist_cmd_valid      (1'b0),
      .bist_cmd            ('0),
      .bist_fail           (bist_fail[k]),
      .bist_done           (bist_done[k]),
      .scan_en             (1'b0),
      .scan_test_mode      (1'b0),
      .scan_in             ('0),
      .scan_out            (scan_out)
    );
  end

  // ==================================================================
  // Stimulus and check
  // ==================================================================
  function automatic logic [132:0] expected_item(int k, int index);
    case (k)
      0:       return expected_0[index];
      1:       return expected_1[index];
      2:       return expected_2[index];
      default: return expected_3[index];
    endcase
  endfunction

  int  sent     [4];
  int  received [4];
  int  stall    [4];
  int  errors = 0;
  int  cycle = 0;
  int  last_item_cycle = 0;
  logic [3:0] offer;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ref_valid[k] = offer[k] & (sent[k] < word_count);
      ref_data[k]  = words[sent[k] + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sent[k]     <= 0;
        received[k] <= 0;
        stall[k]    <= 0;
      end
      offer      <= '0;
      xout_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        offer[k] <= ($urandom_range(99) < 80);
        if (ref_valid[k] && ref_ready[k]) begin
          sent[k] <= sent[k] + 1;
        end
        if (stall[k] > 0) begin
          stall[k]      <= stall[k] - 1;
          xout_ready[k] <= 1'b0;
        end else if (stall_length > 0 && $urandom_range(999) < 5) begin
          stall[k]      <= $urandom_range(stall_length);
          xout_ready[k] <= 1'b0;
        end else begin
          xout_ready[k] <= ($urandom_range(99) < ready_percent);
        end
        if (xout_valid[k] && xout_ready[k]) begin
          received[k] <= received[k] + 1;
          if (received[k] >= item_count[k]) begin
            $display("lane %0d: extra item %h", k, xout_data[k]);
            errors++;
          end else if (xout_data[k] !== expected_item(k, received[k] + 1)) begin
            if (errors < 20) begin
              $display("lane %0d item %0d: got %h expected %h", k, received[k], xout_data[k], expected_item(k, received[k] + 1));
            end
            errors++;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (|(xout_valid & xout_ready)) begin
      last_item_cycle <= cycle;
    end
  end

  initial begin
    bit done;
    int missing;
    missing = 0;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    done = 1'b0;
    for (int t = 0; t < 400000 && !done; t++) begin
      @(posedge clk);
      done = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (sent[k] < word_count || received[k] < item_count[k]) begin
          done = 1'b0;
        end
      end
    end
    repeat (200) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      $display("lane %0d: %0d of %0d words, %0d of %0d items", k, sent[k], word_count, received[k], item_count[k]);
      if (received[k] != item_count[k] || sent[k] != word_count) begin
        missing++;
      end
    end
    $display("last item at cycle %0d", last_item_cycle);
    if (errors == 0 && missing == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d wrong items, %0d lanes short", folder, errors, missing);
    end
    $finish;
  end

endmodule
