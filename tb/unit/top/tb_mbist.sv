// ----------------------------------------------------------------------
// tb_mbist.sv               March C- sequence, done and fail bits
// ----------------------------------------------------------------------

module tb_mbist;
  import bex_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #357 clk = ~clk;

  logic                  bist_mode;
  logic                  bist_run;
  logic                  cmd_valid;
  logic [BIST_CMD_W-1:0] cmd;
  logic [LANES-1:0]      lane_done;
  logic                  buffer_done;
  logic                  done;
  logic [1:0]            buffer_fail;
  logic                  in_ready;
  logic                  out_valid;
  logic [REF_W-1:0]      out_data;

  bex_mbist_ctrl u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_mode   (bist_mode),
    .bist_run    (bist_run),
    .cmd_valid   (cmd_valid),
    .cmd         (cmd),
    .lane_done   (lane_done),
    .buffer_done (buffer_done),
    .done        (done)
  );

  // The input buffer carries the two top collars
  bex_in_buffer u_in_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .rst_pin_n      (rst_n),
    .enable         (1'b0),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        ('0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (cmd_valid),
    .bist_cmd       (cmd),
    .bist_fail      (buffer_fail),
    .bist_done      (buffer_done)
  );

  // Lanes answer done a few cycles after the end command, and a clear
  // command drops it
  logic [7:0] end_delay;

  always @(posedge clk) begin
    if (!bist_mode || (cmd_valid && cmd[BC_END:BC_READ] == 3'b000)) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[6:0], end_delay[0] | (cmd_valid & cmd[BC_END])};
    end
  end

  assign lane_done = {4{end_delay[7]}};

  // ==================================================================
  // Expected sequence
  // ==================================================================
  logic [BIST_CMD_W-1:0] expected [$];
  int                    errors;
  int                    commands;

  function automatic logic [BIST_CMD_W-1:0] command(input bit write, input bit background, input int address);
    command = '0;
    command[7:0]     = 8'(address);
    command[BC_DATA]  = background;
    command[BC_READ]  = !write;
    command[BC_WRITE] = write;
  endfunction

  task automatic build_march();
    expected.delete();
    expected.push_back(12'h000);
    for (int a = 0; a < 256; a++) expected.push_back(command(1, 0, a));
    for (int a = 0; a < 256; a++) begin
      expected.push_back(command(0, 0, a));
      expected.push_back(command(1, 1, a));
    end
    for (int a = 0; a < 256; a++) begin
      expected.push_back(command(0, 1, a));
      expected.push_back(command(1, 0, a));
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back(command(0, 0, a));
      expected.push_back(command(1, 1, a));
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back(command(0, 1, a));
      expected.push_back(command(1, 0, a));
    end
    for (int a = 0; a < 256; a++) expected.push_back(command(0, 0, a));
    for (int a = 255; a >= 0; a--) expected.push_back(command(0, 0, a));
    expected.push_back(12'h800);
  endtask

  always @(posedge clk) begin
    if (cmd_valid) begin
      commands++;
      if (expected.size() == 0) begin
        $display("ERROR command %h after the end", cmd);
        errors++;
      end else begin
        if (cmd !== expected[0]) begin
          $display("ERROR command %0d: %h, expected %h", commands, cmd, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  task automatic run(output int cycles);
    cycles = 0;
    build_march();
    commands = 0;
    bist_run = 1'b1;
    while ((!done || cycles < 8) && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    bist_run = 1'b0;
  endtask

  int cycles;
  int first_cycles;

  initial begin
    errors    = 0;
    commands  = 0;
    bist_mode = 1'b0;
    bist_run  = 1'b0;
    rst_n     = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Clean run
    bist_mode = 1'b1;
    repeat (10) @(posedge clk);
    run(cycles);
    first_cycles = cycles;
    $display("clean run: %0d commands, done after %0d cycles, fail %b", commands, cycles, buffer_fail);
    if (!done || cycles >= 3000 || buffer_fail != 2'b00 || expected.size() != 0) begin
      $display("ERROR clean run");
      errors++;
    end

    // Leave BIST mode, then a run with a fault in the odd bank
    bist_mode = 1'b0;
    repeat (10) @(posedge clk);
    if (done || buffer_fail != 2'b00) begin
      $display("ERROR done or fail kept outside BIST mode");
      errors++;
    end
    bist_mode = 1'b1;
    repeat (10) @(posedge clk);
    fork
      run(cycles);
      begin
        repeat (700) @(posedge clk);
        u_in_buffer.u_bank_odd.g_256x256.u_macro.memory[77] = '0;
      end
    join
    $display("run with a fault: done after %0d cycles, fail %b", cycles, buffer_fail);
    if (!done || buffer_fail != 2'b10) begin
      $display("ERROR fault in the odd bank not reported");
      errors++;
    end

    // A second run loaded while BIST mode stays high reports its own
    // result only
    repeat (10) @(posedge clk);
    run(cycles);
    $display("second run in BIST mode: %0d commands, done after %0d cycles, fail %b", commands, cycles,
             buffer_fail);
    if (!done || cycles != first_cycles || buffer_fail != 2'b00 || expected.size() != 0) begin
      $display("ERROR second run in BIST mode kept the first run's result");
      errors++;
    end

    // And a fault in the second run after a clean one
    repeat (10) @(posedge clk);
    fork
      run(cycles);
      begin
        repeat (700) @(posedge clk);
        u_in_buffer.u_bank_even.g_256x256.u_macro.memory[40] = '0;
      end
    join
    $display("third run in BIST mode with a fault: done after %0d cycles, fail %b", cycles, buffer_fail);
    if (!done || buffer_fail != 2'b01) begin
      $display("ERROR fault in the even bank not reported in a later run");
      errors++;
    end

    // A core reset ends a run for good. With the start level still high,
    // no command follows the release and done stays low.
    build_march();
    bist_run = 1'b1;
    repeat (500) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n    = 1'b1;
    commands = 0;
    repeat (3000) @(posedge clk);
    $display("core reset in a run: %0d commands after the release, done %b", commands, done);
    if (done || commands != 0) begin
      $display("ERROR run started again after a core reset");
      errors++;
    end
    bist_run = 1'b0;

    // From functional mode, with the start level resolved a cycle before
    // the mode, the run still starts
    bist_mode = 1'b0;
    repeat (10) @(posedge clk);
    build_march();
    commands = 0;
    bist_run = 1'b1;
    @(posedge clk);
    bist_mode = 1'b1;
    cycles = 0;
    while (!done && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    $display("start level a cycle ahead of the mode: %0d commands, done after %0d cycles", commands, cycles);
    if (!done || commands != 2818 || expected.size() != 0) begin
      $display("ERROR run not started with the start level ahead of the mode");
      errors++;
    end
    bist_run = 1'b0;

    $display("errors %0d", errors);
    if (errors == 0) $display("PASS tb_mbist");
    else $error("FAIL tb_mbist");
    $finish;
  end

endmodule
