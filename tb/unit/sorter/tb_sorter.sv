// ----------------------------------------------------------------------
// tb_sorter.sv              Sorter unit testbench
// ----------------------------------------------------------------------

module tb_sorter #(
  parameter int HEAP_COUNT = 2
);
  import bex_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [XLINK_W-1:0]    in_data = '0;
  logic [1:0]            open_band;
  logic                  out_valid;
  logic                  out_ready = 1'b1;
  logic                  out_last;
  logic [TRAP_W-1:0]     out_data;
  logic [COUNT_W-1:0]    overflow_count;
  logic                  init_done;
  logic                  bist_mode = 1'b0;
  logic                  bist_cmd_valid = 1'b0;
  logic [BIST_CMD_W-1:0] bist_cmd = '0;
  logic [15:0]           bist_fail;

  int                    errors = 0;
  int                    cycle = 0;
  int                    ready_percent = 100;
  int                    max_gap = 0;
  int                    last_out_cycle = -1;

  // Source queues of the crossbar model, expected bands and received bands
  logic [XLINK_W-1:0]    source_queue [4][$];
  logic [TRAP_W-1:0]     expected [$][$];
  logic [TRAP_W-1:0]     current [$];
  int                    bands_checked = 0;
  int                    band_first_check = 0;
  int                    round_robin = 0;

  always #357 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  bex_sorter #(
    .HEAP_COUNT (HEAP_COUNT)
  ) u_sorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .open_band      (open_band),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_data       (out_data),
    .overflow_count (overflow_count),
    .init_done      (init_done),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail)
  );

  // ==================================================================
  // Crossbar model
  // ==================================================================
  // An item of band b passes while (b - open_band) modulo 4 is 0 or 3,
  // and a held item stops only its own source.
  function automatic logic band_open(input logic [XLINK_W-1:0] item);
    logic [1:0] distance;
    distance = item[XL_BAND_MSB:XL_BAND_LSB] - open_band;
    return distance == 2'd0 || distance == 2'd3;
  endfunction

  always @(negedge clk) begin
    int chosen;
    chosen = -1;
    for (int k = 0; k < 4; k++) begin
      int s;
      s = (round_robin + k) % 4;
      if (chosen < 0 && source_queue[s].size() != 0 && band_open(source_queue[s][0])) begin
        chosen = s;
      end
    end
    in_valid = chosen >= 0 && rst_n;
    if (chosen >= 0) begin
      in_data = source_queue[chosen][0];
    end

    // in_ready comes from a flop, so the transfer on the next edge is known
    if (in_valid && in_ready) begin
      void'(source_queue[chosen].pop_front());
      round_robin = (chosen + 1) % 4;
    end
  end

  // ==================================================================
  // Output monitor
  // ==================================================================
  logic              held_valid = 1'b0;
  logic [TRAP_W-1:0] held_data;
  logic              held_last;

  always @(negedge clk) begin
    if (held_valid && rst_n && (!out_valid || out_data != held_data || out_last != held_last)) begin
      $error("output changed while out_ready was low");
      errors++;
    end
    out_ready = $urandom_range(99) < ready_percent;
    if (out_valid && out_ready && rst_n) begin
      if (last_out_cycle >= 0 && cycle - last_out_cycle > max_gap) begin
        max_gap = cycle - last_out_cycle;
      end
      last_out_cycle = cycle;
      current.push_back(out_data);
      if (out_last) begin
        check_band();
      end
    end
    held_valid = out_valid && !out_ready;
    held_data  = out_data;
    held_last  = out_last;
  end

  function automatic void check_band();
    logic [TRAP_W-1:0] want [$];
    logic [TRAP_W-1:0] got [$];
    int                ok;
    ok = 1;
    if (expected.size() == 0) begin
      $error("band output with no band expected");
      errors++;
      current.delete();
      return;
    end
    want = expected.pop_front();
    got  = current;
    current.delete();
    if (want.size() == 0) begin
      if (got.size() != 1 || got[0] != EMPTY_BAND_RECORD) begin
        ok = 0;
      end
    end else begin
      if (want.size() > HEAP_SLOTS) begin
        // The band keeps exactly 511 of its pieces, any of them.
        if (got.size() != HEAP_SLOTS) ok = 0;
        for (int i = 0; i < got.size() && ok == 1; i++) begin
          int found [$];
          found = want.find_first_index(x) with (x == got[i]);
          if (found.size() == 0) ok = 0;
          else want.delete(found[0]);
        end
      end else begin
        if (got.size() != want.size()) ok = 0;
        want.sort();
        for (int i = 0; i < got.size() && ok == 1; i++) begin
          int found [$];
          found = want.find_first_index(x) with (x == got[i]);
          if (found.size() == 0) ok = 0;
          else want.delete(found[0]);
        end
      end
      for (int i = 1; i < got.size(); i++) begin
        if (trap_key(got[i]) < trap_key(got[i-1])) ok = 0;
      end
    end
    if (ok == 0) begin
      $error("band %0d: %0d records wrong", bands_checked, got.size());
      errors++;
    end
    bands_checked++;
  endfunction

  // ==================================================================
  // Stimulus helpers
  // ==================================================================
  int band_number = 0;

  function automatic logic [TRAP_W-1:0] make_record(input int key_range);
    logic [TRAP_W-1:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[YB_MSB:YB_LSB] = 20'($urandom_range(key_range));
    return record;
  endfunction

  // Queues one band of pieces spread over the sources, then every
  // source's marker.
  function automatic void queue_band(input int pieces, input int key_range,
                                     input int single_source);
    logic [TRAP_W-1:0] band [$];
    logic [1:0]        tag;
    tag = 2'(band_number);
    for (int i = 0; i < pieces; i++) begin
      logic [TRAP_W-1:0] record;
      int                source;
      record = make_record(key_range);
      source = single_source >= 0 ? single_source : $urandom_range(3);
      band.push_back(record);
      source_queue[source].push_back({2'(source), 1'b0, tag, record});
    end
    for (int s = 0; s < 4; s++) begin
      source_queue[s].push_back({2'(s), 1'b1, tag, 128'd0});
    end
    expected.push_back(band);
    band_number++;
  endfunction

  task automatic wait_bands(input int timeout);
    int start;
    start = cycle;
    while (expected.size() != 0 && cycle - start < timeout) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d bands still expected after %0d cycles", expected.size(), timeout);
      errors++;
    end
  endtask

  task automatic restart();
    rst_n = 1'b0;
    for (int s = 0; s < 4; s++) source_queue[s].delete();
    expected.delete();
    current.delete();
    band_number = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_init(input int since);
    while (!in_ready) @(negedge clk);
    $display("in_ready rose %0d cycles after the reset release", cycle - since);
    if (cycle - since < 128 || init_done !== 1'b1) begin
      $error("in_ready rose %0d cycles after the reset", cycle - since);
      errors++;
    end
  endtask

  task automatic bist_command(input logic [7:0] address, input logic data,
                              input logic read, input logic write);
    bist_cmd_valid = 1'b1;
    bist_cmd       = {1'b0, write, read, data, address};
    @(negedge clk);
    bist_cmd_valid = 1'b0;
  endtask

  task automatic bist_run();
    for (int a = 0; a < 256; a++) bist_command(8'(a), 1'b0, 1'b0, 1'b1);
    for (int a = 0; a < 256; a++) bist_command(8'(a), 1'b0, 1'b1, 1'b0);
    for (int a = 0; a < 256; a++) bist_command(8'(a), 1'b1, 1'b0, 1'b1);
    for (int a = 0; a < 256; a++) bist_command(8'(a), 1'b1, 1'b1, 1'b0);
    repeat (4) @(negedge clk);
  endtask

  function automatic void report(input string name, input int failures_before);
    $display("%s: %s", name, errors == failures_before ? "pass" : "FAIL");
  endfunction

  // ==================================================================
  // Cases
  // ==================================================================
  initial begin
    int errors_before;
    int start;
    static int sizes [8] = '{2, 0, 511, 37, 0, 300, 1, 150};

    repeat (3) @(negedge clk);
    start = cycle;
    rst_n = 1'b1;
    check_init(start);

    // Random bands with back-pressure, empty bands included
    errors_before = errors;
    ready_percent = 60;
    for (int b = 0; b < 8; b++) queue_band(sizes[b], 2000, -1);
    for (int b = 0; b < 4; b++) queue_band($urandom_range(2, 511), 500, -1);
    wait_bands(40000);
    report("random bands with back-pressure", errors_before);

    // Sustained rate, one record every two cycles across band switches
    errors_before = errors;
    ready_percent = 100;
    for (int b = 0; b < 6; b++) queue_band((b % 2 == 0) ? 100 : 60, 1 << 19, -1);
    while (expected.size() == 6) @(negedge clk);
    max_gap = 0;
    wait_bands(5000);
    if (HEAP_COUNT == 2 && max_gap != 2) begin
      $error("largest gap between records %0d cycles", max_gap);
      errors++;
    end
    $display("sustained bands: largest gap %0d cycles", max_gap);
    report("sustained rate", errors_before);

    // Overflow
    errors_before = errors;
    start = int'(overflow_count);
    queue_band(600, 1000, -1);
    wait_bands(5000);
    if (int'(overflow_count) - start != 89) begin
      $error("overflow count grew by %0d, 89 expected", int'(overflow_count) - start);
      errors++;
    end
    report("overflow of 600 pieces", errors_before);

    // Reset in mid-band, then a band of 64 with larger keys
    errors_before = errors;
    ready_percent = 30;
    queue_band(400, 10, -1);
    queue_band(400, 10, -1);
    repeat (700) @(negedge clk);
    restart();
    start = cycle;
    if (overflow_count != '0) begin
      $error("overflow count survived the reset");
      errors++;
    end
    ready_percent = 100;
    queue_band(64, 1000, 2);
    queue_band(0, 1000, -1);
    check_init(start);
    wait_bands(2000);
    report("reset in mid-band, band of 64", errors_before);

    // BIST through every collar, then a planted fault in heap 0 level 8 left
    errors_before = errors;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    if (in_ready || out_valid) begin
      $error("functional ports active in BIST mode");
      errors++;
    end
    bist_run();
    $display("BIST all pass: fail bits %b", bist_fail);
    if (bist_fail != '0) errors++;
    force u_sorter.g_heap[0].g_present.u_heap.g_macro_level[8].g_side[0].u_sram.rdata[3] = 1'b1;
    bist_run();
    release u_sorter.g_heap[0].g_present.u_heap.g_macro_level[8].g_side[0].u_sram.rdata[3];
    $display("BIST planted fault: fail bits %b", bist_fail);
    if (bist_fail != 16'h0100) errors++;
    bist_mode = 1'b0;
    restart();
    start = cycle;
    queue_band(64, 1000, -1);
    check_init(start);
    wait_bands(2000);
    report("BIST and band of 64 after it", errors_before);

    $display("%0d bands checked", bands_checked);
    if (errors == 0) begin
      $display("tb_sorter PASS");
    end else begin
      $error("tb_sorter FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
