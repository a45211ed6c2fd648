// ----------------------------------------------------------------------
// bex_tb_strip.sv           Strip output monitor and band checker
// ----------------------------------------------------------------------

module bex_tb_strip #(
  parameter int STRIP = 0
) (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic         last,
  input  logic [127:0] data,
  input  logic         quiet
);

  import bex_pkg::*;

  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_BANDS   = 1 << 12;

  // ==================================================================
  // Expected bands
  // ==================================================================
  // Line 0 of a strip file holds the record count, so record i sits at i + 1
  logic [143:0] expected [0:MAX_RECORDS];
  int           band_first [MAX_BANDS];
  int           band_size  [MAX_BANDS];
  int           band_total = 0;

  // ==================================================================
  // Received state
  // ==================================================================
  bit           armed = 1'b0;
  int           band_now = 0;
  logic [127:0] received [$];
  longint       band_end_cycle [MAX_BANDS];
  int           band_received  [MAX_BANDS];
  int           records = 0;
  int           errors = 0;
  int           ready_percent = 100;
  longint       cycle = 0;
  longint       quiet_cycles = 0;

  bit           stalled = 1'b0;
  logic         stalled_last;
  logic [127:0] stalled_data;

  initial ready = 1'b1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR strip %0d band %0d cycle %0d: %s", STRIP, band_now, cycle, text);
  endfunction

  function automatic logic [31:0] key_of(input logic [127:0] record);
    return {record[YB_MSB:YB_LSB], record[XBL_MSB:XBL_MSB-11]};
  endfunction

  // ==================================================================
  // Loading
  // ==================================================================
  task automatic load(input string path);
    int count;
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    expected[0] = '0;
    $readmemh(path, expected);
    count = int'(expected[0]);
    if (count <= 0 || count > MAX_RECORDS) begin
      fail($sformatf("%s holds %0d records", path, count));
      count = 0;
    end

    band_total = 0;
    for (int i = 1; i <= count; i++) begin
      if (i == 1 || expected[i][143:128] != expected[i-1][143:128]) begin
        if (band_total == MAX_BANDS) begin
          fail($sformatf("%s holds more than %0d bands", path, MAX_BANDS));
          break;
        end
        band_first[band_total] = i;
        band_size[band_total] = 0;
        band_total++;
      end
      band_size[band_total-1]++;
    end
    restart();
    armed = 1'b1;
  endtask

  // One band of empty records a band, for streams that the bench builds itself
  task automatic load_empty(input int bands);
    band_total = bands;
    for (int b = 0; b < bands; b++) begin
      expected[b+1] = {16'(b), EMPTY_BAND_RECORD};
      band_first[b] = b + 1;
      band_size[b] = 1;
    end
    restart();
    armed = 1'b1;
  endtask

  // One band of one record
  task automatic load_single(input logic [127:0] record);
    band_total = 1;
    expected[1] = {16'd0, record};
    band_first[0] = 1;
    band_size[0] = 1;
    restart();
    armed = 1'b1;
  endtask

  // Bands that the bench builds itself, one line a record with its band
  // number above it, bands in order
  task automatic load_lines(input logic [143:0] lines [$]);
    band_total = 0;
    foreach (lines[i]) begin
      expected[i+1] = lines[i];
      if (i == 0 || lines[i][143:128] != lines[i-1][143:128]) begin
        band_first[band_total] = i + 1;
        band_size[band_total] = 0;
        band_total++;
      end
      band_size[band_total-1]++;
    end
    restart();
    armed = 1'b1;
  endtask

  // Ready driven between the monitor's own updates, which it keeps while
  // the strip is quiet
  task automatic drive_ready(input logic level);
    ready = level;
  endtask

  task automatic restart();
    band_now = 0;
    received.delete();
    records = 0;
    stalled = 1'b0;
  endtask

  task automatic disarm();
    armed = 1'b0;
    restart();
  endtask

  function automatic bit done();
    return armed && band_now >= band_total;
  endfunction

  // Bands fully received so far
  function automatic int bands_done();
    return band_now;
  endfunction

  // ==================================================================
  // Band compare
  // ==================================================================
  // Output order within a band is checked on arrival, so a multiset compare
  // against the sorted expected band covers runs of equal keys.
  function automatic void close_band();
    int unsigned wanted [logic [127:0]];
    int first;
    int size;
    int unexpected;
    int missing;

    first = band_first[band_now];
    size = band_size[band_now];
    for (int i = 0; i < size; i++)
      wanted[expected[first+i][127:0]]++;

    unexpected = 0;
    foreach (received[i]) begin
      if (wanted.exists(received[i]) && wanted[received[i]] > 0) begin
        wanted[received[i]]--;
      end
      else begin
        unexpected++;
        if (unexpected <= 3)
          fail($sformatf("record %032h is not in the expected band (%0d expected, %0d received)",
                         received[i], size, received.size()));
      end
    end
    missing = 0;
    foreach (wanted[record])
      missing += wanted[record];

    if (size > HEAP_SLOTS) begin
      if (received.size() != HEAP_SLOTS)
        fail($sformatf("overflowing band of %0d pieces gave %0d records, not %0d",
                       size, received.size(), HEAP_SLOTS));
    end
    else if (missing != 0) begin
      fail($sformatf("%0d expected records missing (%0d expected, %0d received)",
                     missing, size, received.size()));
    end

    band_end_cycle[band_now] = cycle;
    if ($test$plusargs("trace_bands"))
      $display("strip %0d band %0d: %0d records, last at cycle %0d", STRIP, band_now, received.size(), cycle);
    band_received[band_now] = received.size();
    received.delete();
    band_now++;
  endfunction

  function automatic void take(input logic record_last, input logic [127:0] record);
    records++;
    if (!armed) begin
      fail($sformatf("record %032h while no stream is expected", record));
      return;
    end
    if (band_now >= band_total) begin
      fail($sformatf("record %032h after the last expected band", record));
      return;
    end
    if (record == EMPTY_BAND_RECORD && (!record_last || received.size() != 0))
      fail("empty band record inside a band");
    if (received.size() != 0 && key_of(record) < key_of(received[$]))
      fail($sformatf("key %08h follows key %08h", key_of(record), key_of(received[$])));
    received.push_back(record);
    if (received.size() > 4 * MAX_RECORDS) begin
      fail("band never ends");
      received.delete();
    end
    if (record_last)
      close_band();
  endfunction

  // ==================================================================
  // Monitor
  // ==================================================================
  // Outputs are sampled mid-cycle, where they hold until the next rising edge.
  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (quiet) begin
      quiet_cycles++;
      if (valid)
        fail("valid high while the strip's logic is in reset or BIST");
      stalled = 1'b0;
    end
    else begin
      if (stalled && !valid)
        fail("valid fell before its record moved");
      else if (stalled && (data != stalled_data || last != stalled_last))
        fail("record changed while waiting");

      ready = (ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < ready_percent);
      if (valid && ready)
        take(last, data);
      stalled = valid && !ready;
      stalled_data = data;
      stalled_last = last;
    end
  end

  // ==================================================================
  // Throughput
  // ==================================================================
  // Cycles per record over the bands between the first and the last
  function automatic real steady_cycles_per_record(output int steady_records);
    longint span;
    steady_records = 0;
    if (band_now < 3)
      return 0.0;
    for (int b = 1; b < band_now - 1; b++)
      steady_records += band_received[b];
    span = band_end_cycle[band_now-2] - band_end_cycle[0];
    if (steady_records == 0)
      return 0.0;
    return real'(span) / real'(steady_records);
  endfunction

endmodule
