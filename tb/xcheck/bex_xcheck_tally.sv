// ----------------------------------------------------------------------
// bex_xcheck_tally.sv       Unknown-sample log and verdict
// ----------------------------------------------------------------------

module bex_xcheck_tally;

  int     misses  = 0;
  int     samples = 0;
  string  names  [$];
  real    firsts [$];
  int     counts [$];

  // The first unknown sample of each output is printed, the rest counted
  function automatic void note(input string name, input logic unknown);
    int index;
    samples++;
    if (unknown !== 1'b1)
      return;
    misses++;
    index = -1;
    foreach (names[i])
      if (names[i] == name)
        index = i;
    if (index < 0) begin
      names.push_back(name);
      firsts.push_back($realtime);
      counts.push_back(1);
      $display("X %s unknown at %0.3f ns", name, $realtime);
    end else begin
      counts[index]++;
    end
  endfunction

  // Last line XCHECK PASS or XCHECK FAIL, and an error on a failure
  task automatic verdict(input bit traffic_moved);
    $display("%0d samples checked", samples);
    foreach (names[i])
      $display("  %s unknown in %0d samples, first at %0.3f ns", names[i], counts[i], firsts[i]);
    if (!traffic_moved)
      $display("the burst did not complete");
    if (misses != 0) begin
      $display("XCHECK FAIL: %0d unknown samples on %0d outputs", misses, names.size());
      $error("unknown outputs");
    end else if (!traffic_moved) begin
      $display("XCHECK FAIL: no unknown output, but the burst did not complete");
      $error("burst incomplete");
    end else begin
      $display("XCHECK PASS");
    end
  endtask

endmodule
