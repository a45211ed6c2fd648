// ----------------------------------------------------------------------
// tb_crossbar.sv            Crossbar band hold, order and rate
// ----------------------------------------------------------------------

module tb_crossbar;
  import bex_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #357 clk = ~clk;

  logic [LANES-1:0]              xout_valid;
  logic [LANES-1:0]              xout_ready;
  logic [LANES-1:0][XLINK_W-1:0] xout_data;
  logic [LANES-1:0]              xin_valid;
  logic [LANES-1:0]              xin_ready;
  logic [LANES-1:0][XLINK_W-1:0] xin_data;
  logic [LANES-1:0][1:0]         xin_open_band;

  bex_crossbar u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .xout_valid    (xout_valid),
    .xout_ready    (xout_ready),
    .xout_data     (xout_data),
    .xin_valid     (xin_valid),
    .xin_ready     (xin_ready),
    .xin_data      (xin_data),
    .xin_open_band (xin_open_band)
  );

  // Item: [132:131] destination, [130] marker, [129:128] band,
  // [127:96] sequence per source and destination, [95:88] source
  logic [XLINK_W-1:0] source_queue [LANES][$];
  int                 next_sequence [LANES][LANES];
  int                 expect_sequence [LANES][LANES];
  int                 errors;
  int                 delivered;
  int                 queued;
  int                 source_busy;   // percent of cycles a source offers
  int                 sink_busy;     // percent of cycles a sink takes

  task automatic add_piece(input int source, input int dest, input int band);
    logic [XLINK_W-1:0] item;
    item = '0;
    item[132:131] = 2'(dest);
    item[129:128] = 2'(band);
    item[127:96]  = 32'(next_sequence[source][dest]);
    item[95:88]   = 8'(source);
    next_sequence[source][dest]++;
    source_queue[source].push_back(item);
    queued++;
  endtask

  task automatic add_markers(input int source, input int band);
    for (int d = 0; d < LANES; d++) begin
      logic [XLINK_W-1:0] item;
      item = '0;
      item[132:131] = 2'(d);
      item[130]     = 1'b1;
      item[129:128] = 2'(band);
      item[127:96]  = 32'(next_sequence[source][d]);
      next_sequence[source][d]++;
      source_queue[source].push_back(item);
      queued++;
    end
  endtask

  // ==================================================================
  // Sources
  // ==================================================================
  always @(negedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      xout_valid[s] = (source_queue[s].size() != 0) && ($urandom_range(0, 99) < source_busy);
      xout_data[s]  = (source_queue[s].size() != 0) ? source_queue[s][0] : '0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (xout_valid[s] && xout_ready[s]) begin
        void'(source_queue[s].pop_front());
      end
    end
  end

  // ==================================================================
  // Destinations: marker flags per source and band, open band
  // ==================================================================
  logic [1:0] open_band [LANES];
  bit         marker [LANES][4][LANES];
  int         drain_wait [LANES];
  int         per_source [LANES][LANES];

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      xin_open_band[d] = open_band[d];
    end
  end

  always @(negedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      xin_ready[d] = ($urandom_range(0, 99) < sink_busy);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < LANES; d++) begin
        open_band[d]  <= 2'd1;
        drain_wait[d] <= -1;
        for (int b = 0; b < 4; b++) begin
          for (int s = 0; s < LANES; s++) marker[d][b][s] <= 1'b0;
        end
      end
    end else begin
      for (int d = 0; d < LANES; d++) begin
        // Band open-1 complete, drain for a while, then open the next
        automatic logic [1:0] filling = open_band[d] - 2'd1;
        if (drain_wait[d] < 0 && marker[d][filling][0] && marker[d][filling][1]
            && marker[d][filling][2] && marker[d][filling][3]) begin
          drain_wait[d] <= $urandom_range(2, 40);
        end else if (drain_wait[d] == 0) begin
          for (int s = 0; s < LANES; s++) marker[d][filling][s] <= 1'b0;
          open_band[d]  <= open_band[d] + 2'd1;
          drain_wait[d] <= -1;
        end else if (drain_wait[d] > 0) begin
          drain_wait[d] <= drain_wait[d] - 1;
        end

        if (xin_valid[d] && xin_ready[d]) begin
          automatic logic [1:0] band   = xin_data[d][129:128];
          automatic int         source = int'(xin_data[d][132:131]);
          automatic int         seq    = int'(xin_data[d][127:96]);
          delivered++;
          per_source[d][source]++;
          if (band != open_band[d] && band != filling) begin
            $display("ERROR dest %0d took band %0d with open band %0d", d, band, open_band[d]);
            errors++;
          end
          if (!xin_data[d][130] && xin_data[d][95:88] != 8'(source)) begin
            $display("ERROR dest %0d: source field %0d, piece from %0d", d, source, xin_data[d][95:88]);
            errors++;
          end
          if (seq != expect_sequence[source][d]) begin
            $display("ERROR dest %0d source %0d: sequence %0d, expected %0d", d, source, seq,
                     expect_sequence[source][d]);
            errors++;
          end
          expect_sequence[source][d] = seq + 1;
          if (xin_data[d][130]) begin
            if (marker[d][band][source]) begin
              $display("ERROR dest %0d: second band %0d marker from %0d", d, band, source);
              errors++;
            end
            marker[d][band][source] <= 1'b1;
          end
        end
      end
    end
  end

  int held_cycles;

  always @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (u_dut.head_valid[s] && (u_dut.head_dest[s] & u_dut.band_open[s]) == '0) held_cycles++;
    end
  end

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit, input string name);
    int t;
    t = 0;
    while (delivered != queued && t < limit) begin
      @(posedge clk);
      t++;
    end
    if (delivered != queued) begin
      $display("ERROR %s: %0d of %0d items delivered after %0d cycles", name, delivered, queued, limit);
      errors++;
    end else begin
      $display("%s: %0d items in %0d cycles", name, queued, t);
    end
  endtask

  int band;

  initial begin
    errors      = 0;
    held_cycles = 0;
    delivered   = 0;
    queued      = 0;
    source_busy = 100;
    sink_busy   = 100;
    band        = 0;
    for (int s = 0; s < LANES; s++) begin
      for (int d = 0; d < LANES; d++) begin
        next_sequence[s][d]   = 0;
        expect_sequence[s][d] = 0;
        per_source[d][s]      = 0;
      end
    end
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(2);

    // Straight paths at full rate
    for (int i = 0; i < 400; i++) begin
      for (int s = 0; s < LANES; s++) add_piece(s, s, band);
    end
    for (int s = 0; s < LANES; s++) add_markers(s, band);
    band++;
    wait_drained(2000, "straight paths");
    if (delivered > 0 && queued != delivered) errors++;

    // All sources into one destination, round-robin
    for (int d = 0; d < LANES; d++) for (int s = 0; s < LANES; s++) per_source[d][s] = 0;
    for (int i = 0; i < 200; i++) begin
      for (int s = 0; s < LANES; s++) add_piece(s, 2, band);
    end
    for (int s = 0; s < LANES; s++) add_markers(s, band);
    band++;
    wait_drained(2000, "four sources into destination 2");
    $display("destination 2 per source: %0d %0d %0d %0d", per_source[2][0], per_source[2][1],
             per_source[2][2], per_source[2][3]);

    // A long band on source 0 with two empty bands following
    for (int i = 0; i < 500; i++) add_piece(0, $urandom_range(0, 3), band);
    add_markers(0, band);
    for (int s = 1; s < LANES; s++) begin
      add_piece(s, $urandom_range(0, 3), band);
      add_markers(s, band);
    end
    for (int s = 0; s < LANES; s++) begin
      add_markers(s, band + 1);
      add_markers(s, band + 2);
      for (int i = 0; i < 20; i++) add_piece(s, $urandom_range(0, 3), band + 3);
      add_markers(s, band + 3);
    end
    band += 4;
    sink_busy = 70;
    held_cycles = 0;
    wait_drained(10000, "long band then two empty bands");
    $display("source cycles held by the band hold: %0d", held_cycles);
    if (held_cycles == 0) begin
      $display("ERROR band hold not exercised");
      errors++;
    end

    // Random bands with back-pressure on both sides
    source_busy = 80;
    sink_busy   = 60;
    for (int b = 0; b < 24; b++) begin
      for (int s = 0; s < LANES; s++) begin
        int pieces;
        pieces = $urandom_range(0, 60);
        for (int i = 0; i < pieces; i++) add_piece(s, $urandom_range(0, 3), band);
        add_markers(s, band);
      end
      band++;
    end
    wait_drained(40000, "random bands");

    $display("errors %0d", errors);
    if (errors == 0) $display("PASS tb_crossbar");
    else $error("FAIL tb_crossbar");
    $finish;
  end

endmodule
