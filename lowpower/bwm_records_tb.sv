// Record writer memory clock testbench

`timescale 1ns/1ps

module bwm_records_tb;

  // Bench settings
  localparam int c_EDGES = 6000;
  localparam int c_SCAN_EDGES = 24;
  localparam int c_WATCHDOG_EDGES = 6500;
  localparam int c_HISTORY = 4;
  localparam int c_READ_TIMEOUT = 40;

  // Wraps come far more often than the 2,048 cycles of the shortest ring, to give many write bursts in a short run
  localparam int c_WRAP_GAP_LOW = 48;
  localparam int c_WRAP_GAP_HIGH = 400;

  // Clock, resets and the writer's inputs
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic reset_core = 1'b1;
  logic reset_axi = 1'b1;
  logic scan_en = 1'b0;
  logic wrap = 1'b0;
  logic [15:0] record_enable = '0;
  logic [63:0] timestamp = '0;
  logic [8*40-1:0] rec_bytes = '0;
  logic [8*24-1:0] rec_requests = '0;
  logic read_request = 1'b0;
  logic [1:0] read_word = '0;
  logic [7:0] read_number = '0;

  // Writer outputs
  logic rec_read;
  logic [3:0] rec_monitor;
  logic [15:0] record_written;
  logic [16*5-1:0] record_count;
  logic [16*4-1:0] record_slot;
  logic read_done;
  logic [31:0] read_rdata;
  logic read_error;

  bwm_records u_records (
    .clk_core_i       (clk_core),
    .reset_core_i     (reset_core),
    .reset_axi_i      (reset_axi),
    .scan_en_i        (scan_en),
    .wrap_i           (wrap),
    .record_enable_i  (record_enable),
    .timestamp_i      (timestamp),
    .rec_read_o       (rec_read),
    .rec_monitor_o    (rec_monitor),
    .rec_bytes_i      (rec_bytes),
    .rec_requests_i   (rec_requests),
    .record_written_o (record_written),
    .record_count_o   (record_count),
    .record_slot_o    (record_slot),
    .read_request_i   (read_request),
    .read_word_i      (read_word),
    .read_number_i    (read_number),
    .read_done_o      (read_done),
    .read_rdata_o     (read_rdata),
    .read_error_o     (read_error)
  );

  // Pins of the two record memories
  wire stamp_clock = u_records.u_stamp_ram.u_macro.clk;
  wire stamp_enable = u_records.u_stamp_ram.u_macro.ce_in;
  wire stamp_write = u_records.u_stamp_ram.u_macro.we_in;
  wire sums_clock = u_records.u_sums_ram.u_macro.clk;
  wire sums_enable = u_records.u_sums_ram.u_macro.ce_in;

  // Run settings
  int seed = 1;
  longint unsigned random_state;

  // Resets as first edge and length, in edges from the start
  int core_first[$];
  int core_length[$];
  int axi_first[$];
  int axi_length[$];
  int burst_resets_owed = 2;

  // Run state
  string location = "start";
  int edge_number = -1;
  bit finished = 1'b0;

  // Register block and tick generator state
  int wrap_left = 0;
  bit read_open = 1'b0;
  logic [1:0] open_word = '0;
  bit read_served = 1'b0;
  int read_age = 0;
  int read_gap = 0;

  // Records owed by the last wrap, unknown after a core reset
  int burst_expected = -1;
  int burst_writes = 0;

  // Inputs sampled in the middle of the cycle, before the edge that ends it
  bit sampled_reset_core = 1'b1;
  bit sampled_reset_axi = 1'b1;
  bit sampled_scan = 1'b0;
  bit sampled_wrap = 1'b0;
  logic [15:0] sampled_enable = '0;
  bit sampled_stamp_enable = 1'b0;
  bit sampled_stamp_write = 1'b0;
  bit sampled_sums_enable = 1'b0;
  bit sampled_request = 1'b0;
  logic [1:0] sampled_word = '0;
  bit sampled_done = 1'b0;

  // Memory clock edges expected at the last edge, and edges seen
  bit expect_stamp = 1'b1;
  bit expect_sums = 1'b1;
  int stamp_edges = 0;
  int sums_edges = 0;
  int stamp_edges_checked = 0;
  int sums_edges_checked = 0;

  // Tallies
  int edges_counted = 0;
  int edges_in_reset = 0;
  int stamp_open = 0;
  int sums_open = 0;
  int gated_edges = 0;
  int record_writes = 0;
  int memory_reads = 0;
  int word0_requests = 0;
  int latch_requests = 0;
  int reads_behind_write = 0;
  int wraps = 0;
  int core_resets = 0;
  int resets_in_burst = 0;
  int axi_resets = 0;

  string history[$];

  initial begin : proc_clk_core
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic string percent(int part, int whole);
    if (whole == 0) return "0.0 %";
    return $sformatf("%0.1f %%", 100.0 * part / whole);
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("ERROR edge %0d, %0.3f ns, %s: %s", edge_number, $realtime, location, message);
    foreach (history[index]) $display("  %s", history[index]);
    $display("BENCH FAIL: %s at edge %0d, seed %0d", message, edge_number, seed);
    $finish;
  endfunction

  function automatic void phase(string text);
    location = text;
    $display("bwm_records_tb: edge %0d: %s", edge_number, text);
  endfunction

  function automatic void remember(string text);
    history.push_back(text);
    if (history.size() > c_HISTORY) void'(history.pop_front());
  endfunction

  task automatic finish_run();
    int out_of_reset = edges_counted - edges_in_reset;

    $display("bwm_records_tb: %0d edges, %0d core resets (%0d in a write burst), %0d AXI resets, %0d wraps",
             edges_counted, core_resets, resets_in_burst, axi_resets, wraps);
    $display("bwm_records_tb: %0d record writes, %0d memory reads, %0d word 0 requests (%0d behind a write)",
             record_writes, memory_reads, word0_requests, reads_behind_write);
    $display("bwm_records_tb: %0d requests of words 1 to 3", latch_requests);
    $display("bwm_records_tb: stamp memory clock open at %0d of %0d edges (%s), %0d of %0d out of reset (%s)",
             stamp_open, edges_counted, percent(stamp_open, edges_counted), stamp_open - edges_in_reset, out_of_reset,
             percent(stamp_open - edges_in_reset, out_of_reset));
    $display("bwm_records_tb: sums memory clock open at %0d of %0d edges (%s), %0d of %0d out of reset (%s)",
             sums_open, edges_counted, percent(sums_open, edges_counted), sums_open - edges_in_reset, out_of_reset,
             percent(sums_open - edges_in_reset, out_of_reset));

    // Check that the run reached the cases it is meant to
    location = "end of run";
    if (record_writes < 100) fail($sformatf("only %0d record writes", record_writes));
    if (memory_reads < 50) fail($sformatf("only %0d memory reads", memory_reads));
    if (reads_behind_write == 0) fail("no word 0 request that met a record write");
    if (latch_requests == 0) fail("no request of words 1 to 3");
    if (resets_in_burst == 0) fail("no core reset in a write burst");
    if (axi_resets == 0) fail("no AXI reset");
    if (gated_edges == 0) fail("no edge with both memory clocks gated");
    if (!finished) $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Draw from an own generator, so that a seed gives the same run in every simulator
  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int uniform(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic bit in_window(int number, int first[$], int length[$]);
    foreach (first[index])
      if (number >= first[index] && number < first[index] + length[index]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_core_reset(int number);
    return in_window(number, core_first, core_length);
  endfunction

  function automatic bit in_axi_reset(int number);
    return in_window(number, axi_first, axi_length);
  endfunction

  // Draw RECORD_ENABLE, now and then with none or every monitor enabled
  function automatic logic [15:0] draw_enable();
    case (uniform(0, 7))
      0: return '0;
      1: return '1;
      default: return 16'(next_random());
    endcase
  endfunction

  // Drive a record read as the register block does: a one-cycle request whose word and record number hold until
  // the answer. Between reads the address follows other accesses.
  function automatic void drive_read(bit next_in_reset);
    read_request <= 1'b0;
    if (read_open) begin
      if (sampled_done) begin
        read_open = 1'b0;
        read_gap = uniform(0, 1) == 0 ? uniform(1, 3) : uniform(1, 16);
      end else begin
        read_age++;
        if (read_age > c_READ_TIMEOUT) fail($sformatf("record read not answered in %0d cycles", c_READ_TIMEOUT));
        return;
      end
    end

    if (read_gap > 0) read_gap--;
    if (read_gap > 0 || next_in_reset) begin
      if (uniform(0, 1) == 0) begin
        read_word <= 2'(uniform(0, 3));
        read_number <= 8'(uniform(0, 255));
      end
      return;
    end

    open_word = uniform(0, 1) == 0 ? 2'd0 : 2'(uniform(1, 3));
    read_request <= 1'b1;
    read_word <= open_word;
    read_number <= 8'(uniform(0, 255));
    read_open = 1'b1;
    read_served = 1'b0;
    read_age = 0;
  endfunction

  // Drive the next cycle's inputs
  function automatic void drive_next();
    bit next_core_reset = in_core_reset(edge_number + 1);
    bit next_axi_reset = in_axi_reset(edge_number + 1);
    bit next_wrap;
    int burst_start;

    // Drop an open read at either reset, whose answer never comes
    if (sampled_reset_core || sampled_reset_axi) read_open = 1'b0;

    timestamp <= timestamp + 64'd1;
    for (int part = 0; part < 5; part++) rec_bytes[64*part +: 64] <= next_random();
    for (int part = 0; part < 3; part++) rec_requests[64*part +: 64] <= next_random();

    // Wrap the ring, restarting the gap at a core reset as the tick generator does
    if (sampled_reset_core) begin
      wrap_left = uniform(c_WRAP_GAP_LOW, c_WRAP_GAP_HIGH);
      record_enable <= '0;
    end else if (wrap_left > 0) begin
      wrap_left--;
    end
    next_wrap = !next_core_reset && wrap_left == 0;
    if (next_wrap) wrap_left = uniform(c_WRAP_GAP_LOW, c_WRAP_GAP_HIGH);
    wrap <= next_wrap;

    // Reset the core in the burst of records that starts about 24 edges after a wrap, while any such reset is owed
    if (next_wrap && record_enable != '0 && burst_resets_owed > 0 && uniform(0, 2) == 0) begin
      burst_start = edge_number + 1 + uniform(24, 25 + $countones(record_enable));
      core_first.push_back(burst_start);
      core_length.push_back(uniform(1, 16));
      burst_resets_owed--;
      $display("bwm_records_tb: edge %0d: core reset for %0d edges planned from edge %0d", edge_number,
               core_length[$], burst_start);
    end

    // Write RECORD_ENABLE now and then
    if (!sampled_reset_core && uniform(0, 149) == 0) record_enable <= draw_enable();

    drive_read(next_core_reset || next_axi_reset);

    reset_core <= next_core_reset;
    reset_axi <= next_axi_reset;
    scan_en <= edge_number + 1 >= c_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Sample the enables and the resets in the middle of the cycle, where they hold until the edge
  always @(negedge clk_core) begin : proc_sample
    sampled_reset_core = reset_core;
    sampled_reset_axi = reset_axi;
    sampled_scan = scan_en;
    sampled_wrap = wrap;
    sampled_enable = record_enable;
    sampled_stamp_enable = stamp_enable === 1'b1;
    sampled_stamp_write = stamp_write === 1'b1;
    sampled_sums_enable = sums_enable === 1'b1;
    sampled_request = read_request;
    sampled_word = read_word;
    sampled_done = read_done === 1'b1;
    if (!reset_core && edge_number >= 0) begin
      if ($isunknown(stamp_enable) || $isunknown(sums_enable))
        fail($sformatf("memory enable unknown out of reset (stamp %b, sums %b)", stamp_enable, sums_enable));
      if ($isunknown(read_done)) fail("read_done_o unknown out of reset");
    end
  end

  always @(posedge clk_core) begin : proc_edge
    edge_number++;
    if (sampled_reset_core && (edge_number == 0 || !in_core_reset(edge_number - 1))) begin
      core_resets++;
      if (edge_number > 0 && sampled_stamp_enable && sampled_stamp_write) resets_in_burst++;
      phase(edge_number == 0 ? "core reset at the start" : "core reset");
    end
    if (!sampled_reset_core && edge_number > 0 && in_core_reset(edge_number - 1)) phase("traffic");
    if (sampled_reset_axi && edge_number > 0 && !in_axi_reset(edge_number - 1)) begin
      axi_resets++;
      $display("bwm_records_tb: edge %0d: AXI reset", edge_number);
    end
    if (edge_number == c_EDGES) phase("scan enable high");

    // Expect each memory clock from its own enable, the core reset and the scan enable
    expect_stamp = sampled_stamp_enable || sampled_reset_core || sampled_scan;
    expect_sums = sampled_sums_enable || sampled_reset_core || sampled_scan;
    remember($sformatf({"edge %0d: core reset %b, AXI reset %b, stamp ce_in %b we_in %b, sums ce_in %b, ",
                        "request %b word %0d, done %b"}, edge_number, sampled_reset_core, sampled_reset_axi,
                       sampled_stamp_enable, sampled_stamp_write, sampled_sums_enable, sampled_request, sampled_word,
                       sampled_done));

    // Count the cycle
    edges_counted++;
    if (sampled_reset_core) edges_in_reset++;
    if (expect_stamp) stamp_open++;
    if (expect_sums) sums_open++;
    if (!expect_stamp && !expect_sums) gated_edges++;
    if (!sampled_reset_core && !sampled_scan) begin
      if (sampled_stamp_enable && sampled_stamp_write) record_writes++;
      if (sampled_stamp_enable && !sampled_stamp_write) memory_reads++;
      if (sampled_request && sampled_word == 2'd0) word0_requests++;
      if (sampled_request && sampled_word != 2'd0) latch_requests++;
      if (sampled_request && sampled_word == 2'd0 && sampled_stamp_write) reads_behind_write++;
    end
    if (sampled_wrap && !sampled_reset_core) wraps++;

    // Check that the memories are enabled only for a word 0 read and for the records that a wrap owes
    if (sampled_reset_core) begin
      burst_expected = -1;
      burst_writes = 0;
    end else if (!sampled_scan) begin
      if (sampled_stamp_enable && !sampled_stamp_write) begin
        if (!read_open || open_word != 2'd0 || read_served) fail("memory read with no word 0 request waiting");
        read_served = 1'b1;
      end
      if (read_open && open_word == 2'd0 && sampled_done && !read_served) fail("word 0 answered with no memory read");
      if (sampled_stamp_enable && sampled_stamp_write) burst_writes++;
      if (sampled_wrap) begin
        if (burst_expected >= 0 && burst_writes != burst_expected)
          fail($sformatf("%0d records written after a wrap with %0d monitors enabled", burst_writes, burst_expected));
        burst_expected = $countones(sampled_enable);
        burst_writes = 0;
      end
    end

    drive_next();
    if (edge_number == c_EDGES + c_SCAN_EDGES) finish_run();
  end

  always @(posedge stamp_clock) stamp_edges++;
  always @(posedge sums_clock) sums_edges++;

  // Check each memory clock a quarter period after the edge: one rise and high for an open clock, low otherwise
  always @(posedge clk_core) begin : proc_clock_check
    #(period_ns / 4.0);
    if (stamp_edges - stamp_edges_checked != int'(expect_stamp) || stamp_clock !== expect_stamp)
      fail($sformatf("stamp memory clock %b with %0d edges after the clock edge, ce_in and reset say %s",
                     stamp_clock, stamp_edges - stamp_edges_checked, expect_stamp ? "open" : "gated"));
    if (sums_edges - sums_edges_checked != int'(expect_sums) || sums_clock !== expect_sums)
      fail($sformatf("sums memory clock %b with %0d edges after the clock edge, ce_in and reset say %s",
                     sums_clock, sums_edges - sums_edges_checked, expect_sums ? "open" : "gated"));
    stamp_edges_checked = stamp_edges;
    sums_edges_checked = sums_edges;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : proc_main
    int first;

    void'($value$plusargs("seed=%d", seed));
    random_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == '0) random_state = 64'h1;
    timestamp = next_random();

    // Reset both sides at the start, then the core four times and the AXI side three times in traffic
    core_first.push_back(0);
    core_length.push_back(uniform(2, 10));
    axi_first.push_back(0);
    axi_length.push_back(core_length[0]);
    for (int index = 0; index < 4; index++) begin
      first = uniform(200, c_EDGES - 200);
      core_first.push_back(first);
      core_length.push_back(index == 0 ? 1 : uniform(1, 16));
    end
    for (int index = 0; index < 3; index++) begin
      first = uniform(200, c_EDGES - 200);
      axi_first.push_back(first);
      axi_length.push_back(uniform(1, 8));
    end
    wrap_left = uniform(c_WRAP_GAP_LOW, c_WRAP_GAP_HIGH);

    $display("bwm_records_tb: seed %0d", seed);
    foreach (core_first[index])
      $display("bwm_records_tb: core reset for %0d edges from edge %0d", core_length[index], core_first[index]);
    foreach (axi_first[index])
      $display("bwm_records_tb: AXI reset for %0d edges from edge %0d", axi_length[index], axi_first[index]);

    #(period_ns * c_WATCHDOG_EDGES);
    fail($sformatf("watchdog after %0d edges", c_WATCHDOG_EDGES));
  end

endmodule
