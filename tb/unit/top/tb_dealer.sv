// ----------------------------------------------------------------------
// tb_dealer.sv              Dealer broadcast and swath start hold
// ----------------------------------------------------------------------

module tb_dealer;
  import bex_pkg::*;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n;

  always #357 clk = ~clk;
  always #625 fabric_clk = ~fabric_clk;

  logic                        word_valid;
  logic                        word_ready;
  logic [REF_W-1:0]            word_data;
  logic                        cfg_request;
  logic [3*COORD_W-1:0]        cfg_edges;
  logic                        cfg_acknowledge;
  logic [LANES-1:0]            ref_valid;
  logic [LANES-1:0]            ref_ready;
  logic [LANES-1:0][REF_W-1:0] ref_data;

  bex_dealer u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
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

  // ==================================================================
  // Stream source
  // ==================================================================
  logic [REF_W-1:0] stream [$];
  logic [REF_W-1:0] expected [LANES][$];
  int               errors;
  int               swaths_seen;

  always @(posedge clk) begin
    if (word_valid && word_ready) begin
      void'(stream.pop_front());
    end
  end

  always @(negedge clk) begin
    word_valid = (stream.size() != 0);
    word_data  = (stream.size() != 0) ? stream[0] : '0;
  end

  function automatic logic [REF_W-1:0] make_word(input logic [3:0] opcode, input int n);
    make_word = {opcode, 8'(n), 128'(n) * 128'h1_0000_0001};
  endfunction

  // Edges of the latest swath start, as the dealer's filter uses them
  logic [COORD_W-1:0] filter_edge [LANES+1];

  function automatic logic [LANES-1:0] lanes_of(input logic [REF_W-1:0] w);
    array_ref_t r;
    longint     last;
    r = array_ref_t'(w[135:0]);
    lanes_of = '0;
    if (w[139:136] != OP_ARRAY_REF) begin
      lanes_of = '1;
    end else if (r.columns != 0 && r.rows != 0 && r.cell_count != 0) begin
      last = longint'(r.origin_x) + longint'(r.columns - 1) * longint'(r.column_pitch);
      if (last > 64'hFFFFF) last = 64'hFFFFF;
      for (int k = 0; k < LANES; k++) begin
        logic high_ok;
        high_ok = (k == LANES - 1) ? 1'b1
                : (r.origin_x < filter_edge[k+1]) && (filter_edge[k] < filter_edge[k+1]);
        lanes_of[k] = high_ok && (last >= longint'(filter_edge[k]));
      end
    end
  endfunction

  task automatic push_word(input logic [REF_W-1:0] w);
    logic [LANES-1:0] mask;
    mask = lanes_of(w);
    stream.push_back(w);
    for (int k = 0; k < LANES; k++) begin
      if (mask[k]) expected[k].push_back(w);
    end
  endtask

  task automatic push(input logic [3:0] opcode, input int n);
    if (opcode >= 4'd1 && opcode <= 4'd3) begin
      push_word(make_word(opcode, n));
    end else begin
      stream.push_back(make_word(opcode, n));
    end
  endtask

  task automatic push_ref(input logic [19:0] origin_x, input logic [11:0] columns,
                          input logic [19:0] pitch, input logic [8:0] count = 9'd3);
    array_ref_t r;
    r              = '0;
    r.cell_start   = 8'd5;
    r.cell_count   = count;
    r.orientation  = 3'd2;
    r.origin_x     = origin_x;
    r.origin_y     = 20'h01234;
    r.columns      = columns;
    r.rows         = 12'd2;
    r.column_pitch = pitch;
    r.row_pitch    = 20'h00100;
    push_word({OP_ARRAY_REF, 136'(r)});
  endtask

  task automatic push_swath(input logic [3*COORD_W-1:0] edges);
    stream.push_back({OP_SWATH_START, 136'd7});
    for (int k = 0; k < LANES; k++) begin
      expected[k].push_back({OP_SWATH_START, 76'd0, edges});
    end
    filter_edge[1] = edges[19:0];
    filter_edge[2] = edges[39:20];
    filter_edge[3] = edges[59:40];
  endtask

  // ==================================================================
  // Lane sinks with random back-pressure
  // ==================================================================
  logic [LANES-1:0] lane_stop;

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      ref_ready[k] = !lane_stop[k] && ($urandom_range(0, 3) != 0);
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (ref_valid[k] && ref_ready[k]) begin
        if (expected[k].size() == 0) begin
          $display("ERROR lane %0d: unexpected word %h", k, ref_data[k]);
          errors++;
        end else begin
          if (ref_data[k] !== expected[k][0]) begin
            $display("ERROR lane %0d: got %h, expected %h", k, ref_data[k], expected[k][0]);
            errors++;
          end
          if (ref_data[k][139:136] == OP_SWATH_START && k == 0) begin
            swaths_seen++;
            $display("%0t swath start with edges %h", $time, ref_data[k][59:0]);
          end
          void'(expected[k].pop_front());
        end
      end
    end
  end

  // ==================================================================
  // Fabric side of the handshake
  // ==================================================================
  logic       ack_meta;
  logic       ack_sync;
  logic       fabric_rst_n;
  logic       cfg_valid;
  int         host_sets;
  int         sets_taken;

  always @(posedge fabric_clk) begin
    ack_meta <= cfg_acknowledge;
    ack_sync <= ack_meta;
    if (!fabric_rst_n) begin
      sets_taken  <= host_sets;
      cfg_valid   <= 1'b0;
      cfg_request <= 1'b0;
      cfg_edges   <= '0;
    end else if (cfg_request && ack_sync) begin
      cfg_valid   <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      if (host_sets != sets_taken) begin
        cfg_valid  <= 1'b1;
        cfg_edges  <= host_edges;
        sets_taken <= host_sets;
      end
      if (cfg_valid && !ack_sync) begin
        cfg_request <= 1'b1;
      end
    end
  end

  logic [3*COORD_W-1:0] host_edges;

  task automatic configure(input logic [3*COORD_W-1:0] edges);
    @(negedge fabric_clk);
    host_edges = edges;
    host_sets  = host_sets + 1;
    @(negedge fabric_clk);
  endtask

  task automatic step(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit drained();
    drained = (stream.size() == 0);
    for (int k = 0; k < LANES; k++) begin
      drained &= (expected[k].size() == 0);
    end
  endfunction

  localparam logic [59:0] EDGES_A = {20'h30000, 20'h20000, 20'h10000};
  localparam logic [59:0] EDGES_B = {20'h3AAAA, 20'h25555, 20'h12345};
  localparam logic [59:0] EDGES_C = {20'h0CCCC, 20'h0BBBB, 20'h0AAAA};
  localparam logic [59:0] EDGES_D = {20'h20000, 20'h20000, 20'h10000};

  initial begin
    errors       = 0;
    swaths_seen  = 0;
    rst_n        = 1'b0;
    fabric_rst_n = 1'b0;
    host_sets    = 0;
    word_valid   = 1'b0;
    ref_ready    = '0;
    lane_stop    = '0;
    for (int k = 0; k <= LANES; k++) filter_edge[k] = '0;
    step(4);
    rst_n        = 1'b1;
    fabric_rst_n = 1'b1;
    step(4);

    // Definitions, references and ignored opcodes
    for (int i = 0; i < 40; i++) begin
      logic [3:0] opcode;
      opcode = 4'($urandom_range(0, 15));
      push((opcode == OP_SWATH_START) ? OP_NOP : opcode, i);
    end
    step(200);
    if (!drained()) begin
      $display("ERROR plain words not delivered");
      errors++;
    end

    // Swath start waits for the configuration
    push_swath(EDGES_A);
    for (int i = 0; i < 8; i++) push(OP_ARRAY_REF, 100 + i);
    step(100);
    if (expected[0].size() == 0 || expected[0][0][139:136] != OP_SWATH_START || swaths_seen != 0) begin
      $display("ERROR swath start did not wait: %0d left", expected[0].size());
      errors++;
    end
    configure(EDGES_A);
    step(100);
    if (!drained() || swaths_seen != 1) begin
      $display("ERROR swath start not released");
      errors++;
    end
    step(40);
    if (cfg_valid || cfg_acknowledge) begin
      $display("ERROR handshake did not return to idle");
      errors++;
    end

    // Fabric reset alone with a swath start queued: the configuration is
    // written, then a fabric reset cuts the request off within a cycle
    // of its rise and clears the edges. The swath must wait for the next
    // configuration.
    push_swath(EDGES_B);
    push(OP_BAND_END, 200);
    step(20);
    fork
      configure(EDGES_C);
      begin
        @(posedge cfg_request);
        @(posedge fabric_clk);
        fabric_rst_n = 1'b0;
      end
    join
    step(10);
    fabric_rst_n = 1'b1;
    step(100);
    if (swaths_seen != 1 || cfg_acknowledge) begin
      $display("ERROR swath start taken on a request cut by the fabric reset");
      errors++;
    end
    configure(EDGES_B);
    step(100);
    if (!drained() || swaths_seen != 2) begin
      $display("ERROR second swath start not released");
      errors++;
    end

    // Lane filter: each reference reaches the lanes whose strips meet
    // the span of its column origins, under the edges of EDGES_B
    push_ref(20'h00100, 12'd1, 20'h00000);
    push_ref(20'h12344, 12'd2, 20'h00001);
    push_ref(20'h12345, 12'd1, 20'h00000);
    push_ref(20'h00100, 12'd3, 20'h12000);
    push_ref(20'h00100, 12'd4095, 20'h00400);
    push_ref(20'hFFF00, 12'd2, 20'h00200);
    push_ref(20'h30000, 12'd0, 20'h00100);
    push_ref(20'h30000, 12'd5, 20'h00100, 9'd0);
    push_ref(20'h24000, 12'd3, 20'h00800);
    push_ref(20'h3AAAA, 12'd1, 20'h00000);
    push_ref(20'h3AAA9, 12'd1, 20'h00000);
    push_ref(20'h00000, 12'd4095, 20'hFFFFF);
    push(OP_DEF_LOAD, 300);
    push(OP_BAND_END, 301);
    step(100);
    if (!drained()) begin
      $display("ERROR filtered references not delivered");
      errors++;
    end

    // Lanes 1 to 3 stopped: words of lane 0 alone pass them in the
    // shared queue, then a word for every lane waits for all of them
    lane_stop = 4'b1110;
    for (int i = 0; i < 40; i++) push_ref(20'h00100 + 20'(i), 12'd1, 20'h00000);
    step(150);
    if (expected[0].size() != 0) begin
      $display("ERROR lane 0 held by stopped lanes: %0d words left", expected[0].size());
      errors++;
    end
    push(OP_BAND_END, 302);
    step(20);
    lane_stop = '0;
    step(50);
    if (!drained()) begin
      $display("ERROR words lost after the stop");
      errors++;
    end

    // Swath start with equal edges 2 and 3 leaves strip 2 empty
    configure(EDGES_D);
    push_swath(EDGES_D);
    push_ref(20'h20000, 12'd1, 20'h00000);
    push_ref(20'h10000, 12'd3, 20'h08000);
    push_ref(20'h1FFFF, 12'd2, 20'h00001);
    step(150);
    if (!drained() || swaths_seen != 3) begin
      $display("ERROR references under equal edges");
      errors++;
    end

    // Core reset alone keeps a valid configuration for the next swath,
    // and the filter edges return to zero, so lane 3 takes every reference
    step(40);
    configure(EDGES_A);
    step(20);
    rst_n = 1'b0;
    step(5);
    rst_n = 1'b1;
    for (int k = 0; k <= LANES; k++) filter_edge[k] = '0;
    push_ref(20'h00100, 12'd3, 20'h12000);
    step(20);
    if (!drained()) begin
      $display("ERROR reference before the first swath start not at lane 3 alone");
      errors++;
    end
    push_swath(EDGES_A);
    step(100);
    if (!drained() || swaths_seen != 4) begin
      $display("ERROR configuration lost across a core reset");
      errors++;
    end

    $display("swath starts %0d, errors %0d", swaths_seen, errors);
    if (errors == 0) $display("PASS tb_dealer");
    else $error("FAIL tb_dealer");
    $finish;
  end

endmodule
