// ----------------------------------------------------------------------
// tb_heap.sv                Heap unit testbench
// ----------------------------------------------------------------------

module tb_heap;
  import bex_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  insert_valid = 1'b0;
  logic [KEY_W-1:0]      insert_key = '0;
  logic [TRAP_W-1:0]     insert_record = '0;
  logic                  pop = 1'b0;
  logic                  pop_ready;
  logic                  pop_record_valid = 1'b0;
  logic [TRAP_W-1:0]     pop_record;
  logic [8:0]            size;
  logic                  init_done;
  logic                  bist_mode = 1'b0;
  logic                  bist_cmd_valid = 1'b0;
  logic [BIST_CMD_W-1:0] bist_cmd = '0;
  logic [7:0]            bist_fail;

  int                    errors = 0;
  int                    cycle = 0;
  logic [TRAP_W-1:0]     sent [$];
  logic [TRAP_W-1:0]     received [$];

  always #357 clk = ~clk;

  always @(posedge clk) begin
    cycle            <= cycle + 1;
    pop_record_valid <= pop;
  end

  bex_heap u_heap (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .insert_valid     (insert_valid),
    .insert_key       (insert_key),
    .insert_record    (insert_record),
    .pop              (pop),
    .pop_ready        (pop_ready),
    .pop_record       (pop_record),
    .size             (size),
    .init_done        (init_done),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd         (bist_cmd),
    .bist_fail        (bist_fail)
  );

  // ==================================================================
  // Monitor
  // ==================================================================
  always @(negedge clk) begin
    if (pop_record_valid) begin
      received.push_back(pop_record);
    end
  end

  // ==================================================================
  // Stimulus helpers
  // ==================================================================
  function automatic logic [TRAP_W-1:0] make_record(input logic [19:0] y_bottom,
                                                    input logic [11:0] x_high);
    logic [TRAP_W-1:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[YB_MSB:YB_LSB] = y_bottom;
    record[XBL_MSB:XBL_MSB-11] = x_high;
    return record;
  endfunction

  task automatic insert_one(input logic [TRAP_W-1:0] record);
    insert_valid  = 1'b1;
    insert_key    = trap_key(record);
    insert_record = record;
    sent.push_back(record);
    @(negedge clk);
    insert_valid  = 1'b0;
  endtask

  // Pops as fast as the heap allows and returns the cycles taken.
  task automatic drain(output int cycles);
    int start;
    start = cycle;
    while (size != 0) begin
      pop = pop_ready;
      @(negedge clk);
      pop = 1'b0;
    end
    cycles = cycle - start;
    repeat (3) @(negedge clk);
  endtask

  task automatic check_band(input string name);
    logic [TRAP_W-1:0] expected [$];
    logic [TRAP_W-1:0] actual [$];
    int                ok;
    ok = 1;
    if (received.size() != sent.size()) begin
      $error("%s: %0d records out, %0d in", name, received.size(), sent.size());
      ok = 0;
    end else begin
      for (int i = 1; i < received.size(); i++) begin
        if (trap_key(received[i]) < trap_key(received[i-1])) begin
          $error("%s: key order broken at %0d", name, i);
          ok = 0;
          break;
        end
      end
      expected = sent;
      actual   = received;
      expected.sort();
      actual.sort();
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i] != actual[i]) begin
          $error("%s: record set differs at %0d", name, i);
          ok = 0;
          break;
        end
      end
    end
    if (ok == 0) begin
      errors++;
    end
    $display("%s: %0d records, %s", name, sent.size(), ok ? "pass" : "FAIL");
    sent.delete();
    received.delete();
  endtask

  task automatic random_band(input string name, input int count, input int key_range,
                             input int gap_percent);
    int cycles;
    for (int i = 0; i < count; i++) begin
      insert_one(make_record(20'($urandom_range(key_range)), 12'($urandom_range(3))));
      if ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
    end
    drain(cycles);
    check_band(name);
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

  task automatic wait_init(input int since);
    while (!init_done) @(negedge clk);
    if (cycle - since < 128) begin
      $error("init_done after %0d cycles", cycle - since);
      errors++;
    end
  endtask

  // BIST leaves every register-file word at all ones, valid included.
  task automatic check_cleared();
    int stale;
    stale = 0;
    for (int a = 0; a < 32; a++) begin
      stale += int'(u_heap.g_macro_level[6].g_side[0].u_sram.g_32x46.u_macro.memory[a][41]);
      stale += int'(u_heap.g_macro_level[6].g_side[1].u_sram.g_32x46.u_macro.memory[a][41]);
    end
    for (int a = 0; a < 64; a++) begin
      stale += int'(u_heap.g_macro_level[7].g_side[0].u_sram.g_64x64.u_macro.memory[a][41]);
      stale += int'(u_heap.g_macro_level[7].g_side[1].u_sram.g_64x64.u_macro.memory[a][41]);
    end
    for (int a = 0; a < 128; a++) begin
      stale += int'(u_heap.g_macro_level[8].g_side[0].u_sram.g_128x64.u_macro.memory[a][41]);
      stale += int'(u_heap.g_macro_level[8].g_side[1].u_sram.g_128x64.u_macro.memory[a][41]);
    end
    if (stale != 0) begin
      $error("%0d valid register-file words after the clear sweep", stale);
      errors++;
    end
    $display("clear sweep after BIST: %0d valid words left", stale);
  endtask

  // ==================================================================
  // Cases
  // ==================================================================
  initial begin
    int cycles;
    int start;
    static logic [19:0] r1_keys [5] = '{20'd1, 20'd2, 20'd10, 20'd3, 20'd20};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_init(cycle);

    // Pops over the last slot
    for (int i = 0; i < 5; i++) insert_one(make_record(r1_keys[i], 12'd0));
    drain(cycles);
    if (received.size() == 5 && trap_key(received[2]) != {20'd3, 12'd0}) begin
      $error("pop order 1 2 3 10 20 broken");
      errors++;
    end
    check_band("pop over last slot");

    // Random bands
    random_band("two pieces", 2, 1000, 0);
    random_band("full heap", 511, (1 << 20) - 1, 0);
    random_band("equal keys", 300, 3, 0);
    random_band("gaps in fill", 200, 50, 30);
    for (int b = 0; b < 6; b++) begin
      random_band($sformatf("random band %0d", b), $urandom_range(2, 511), 4000, 0);
    end

    // Fill to drain and drain to fill at the closest spacing
    for (int i = 0; i < 100; i++) insert_one(make_record(20'($urandom_range(500)), 12'd0));
    start = cycle;
    while (!pop_ready) @(negedge clk);
    if (cycle - start != 1) begin
      $error("first pop %0d cycles after the last insert", cycle - start + 1);
      errors++;
    end
    drain(cycles);
    if (cycles > 2 * 100) begin
      $error("100 pops took %0d cycles", cycles);
      errors++;
    end
    check_band("fill to drain");
    // Each band's keys lie above the previous band's, so the three bands
    // together must still leave in key order.
    for (int band = 0; band < 3; band++) begin
      for (int i = 0; i < 70; i++) begin
        insert_one(make_record(20'(band * 100 + $urandom_range(90)), 12'd1));
      end
      while (size != 0) begin
        pop = pop_ready;
        @(negedge clk);
        pop = 1'b0;
      end
    end
    repeat (3) @(negedge clk);
    check_band("drain to fill");

    // Reset in mid-band, then a band of 64
    for (int i = 0; i < 400; i++) insert_one(make_record(20'd5, 12'd0));
    for (int i = 0; i < 20; i++) begin
      pop = pop_ready;
      @(negedge clk);
      pop = 1'b0;
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait_init(cycle);
    sent.delete();
    received.delete();
    random_band("64 after reset", 64, 1000, 0);

    // BIST through every collar, then a band of 64 after BIST
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    bist_run();
    if (bist_fail != 8'h00) begin
      $error("BIST fail bits %b on a good heap", bist_fail);
      errors++;
    end
    $display("BIST all pass: fail bits %b", bist_fail);
    force u_heap.g_macro_level[7].g_side[1].u_sram.rdata[17] = 1'b0;
    bist_run();
    release u_heap.g_macro_level[7].g_side[1].u_sram.rdata[17];
    if (bist_fail != 8'b0010_0000) begin
      $error("BIST fail bits %b with a fault in level 7 right", bist_fail);
      errors++;
    end
    $display("BIST planted fault: fail bits %b", bist_fail);
    bist_mode = 1'b0;
    start = cycle;
    @(negedge clk);
    if (bist_fail != 8'h00) begin
      $error("BIST fail bits not cleared");
      errors++;
    end
    wait_init(start);
    check_cleared();
    random_band("64 after BIST", 64, 1000, 0);

    if (errors == 0) begin
      $display("tb_heap PASS");
    end else begin
      $error("tb_heap FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
