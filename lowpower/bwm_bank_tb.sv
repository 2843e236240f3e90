// Accumulator bank testbench, release 2.3 against release 2.2

`timescale 1ns/1ps

module bwm_bank_tb;

  // Bench settings
  localparam int c_EDGES = 9500;
  localparam int c_SCAN_EDGES = 24;
  localparam int c_WATCHDOG_EDGES = 10000;
  localparam int c_WORDS = 64;
  localparam int c_SLOTS = 16;
  localparam int c_HISTORY = 4;

  // One-edge core resets, one at each slot phase, from this edge on
  localparam int c_SWEEP_FIRST = 8000;

  // Tick generator
  localparam int c_RESET_LENGTH = 64;
  localparam int c_LENGTH_LOW = 64;
  localparam int c_LENGTH_HIGH = 72;

  // Short buckets lie below the 64 cycles that BUCKET_LENGTH allows. The bank does not depend on the length, and
  // these wrap the ring every 544 to 1280 cycles, so each word is read back as the stale word many times.
  localparam int c_SHORT_LOW = 17;
  localparam int c_SHORT_HIGH = 40;
  localparam int c_SHORT_STALE_READS = 4;

  // Share of buckets in which one monitor stays idle throughout
  localparam int c_IDLE_BUCKET_PERCENT = 15;

  // Drain traffic, with idle stretches of 1 to 24 groups of a monitor's eight drains
  localparam int c_IDLE_GROUPS_HIGH = 24;
  localparam real c_IDLE_GROUPS_MEAN = 12.5;

  // Clock, reset and the drain registers
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic reset_core = 1'b1;
  logic scan_en = 1'b0;
  logic drain_monitor = 1'b0;
  logic [4:0] drain_bucket = '0;
  logic [12:0] drain_bytes = '0;
  logic [4:0] drain_requests = '0;

  // Release 2.2 bank
  logic reference_monitor;
  logic reference_wrap;
  logic [12:0] reference_bytes;
  logic [4:0] reference_requests;
  logic [31:0] reference_stale_bytes;
  logic [19:0] reference_stale_requests;

  // Release 2.3 bank
  logic gated_monitor;
  logic gated_wrap;
  logic [12:0] gated_bytes;
  logic [4:0] gated_requests;
  logic [31:0] gated_stale_bytes;
  logic [19:0] gated_stale_requests;

  bwm_bank_ref u_reference (
    .clk_core_i        (clk_core),
    .reset_core_i      (reset_core),
    .drain_monitor_i   (drain_monitor),
    .drain_bucket_i    (drain_bucket),
    .drain_bytes_i     (drain_bytes),
    .drain_requests_i  (drain_requests),
    .update_monitor_o  (reference_monitor),
    .update_wrap_o     (reference_wrap),
    .update_bytes_o    (reference_bytes),
    .update_requests_o (reference_requests),
    .stale_bytes_o     (reference_stale_bytes),
    .stale_requests_o  (reference_stale_requests)
  );

  bwm_bank u_bank (
    .clk_core_i        (clk_core),
    .reset_core_i      (reset_core),
    .scan_en_i         (scan_en),
    .drain_monitor_i   (drain_monitor),
    .drain_bucket_i    (drain_bucket),
    .drain_bytes_i     (drain_bytes),
    .drain_requests_i  (drain_requests),
    .update_monitor_o  (gated_monitor),
    .update_wrap_o     (gated_wrap),
    .update_bytes_o    (gated_bytes),
    .update_requests_o (gated_requests),
    .stale_bytes_o     (gated_stale_bytes),
    .stale_requests_o  (gated_stale_requests)
  );

  // Clock pins of the 2.3 memory
  wire read_clock = u_bank.u_ram.u_macro.rclk;
  wire write_clock = u_bank.u_ram.u_macro.wclk;

  // Run settings
  int seed = 1;
  bit same_contents = 1'b0;
  bit arbitrary_counts = 1'b0;
  bit short_buckets = 1'b0;
  int length_low = c_LENGTH_LOW;
  int length_high = c_LENGTH_HIGH;
  int empty_percent;
  int idle_start_ppm;
  int busy_empty_ppm;
  longint unsigned random_state;

  // Core resets as first edge and length, in edges from the start, and whether a loaded drain follows each
  int reset_first[$];
  int reset_length[$];
  bit reset_loaded[$];

  // Run state
  string location = "start";
  int edge_number = -1;
  bit compare_on = 1'b0;
  bit finished = 1'b0;

  // Crossbar and tick generator, as the tile's own registers behave
  logic [3:0] slot = '0;
  logic [4:0] bucket_index = '0;
  int tick_count = 0;
  int tick_last = c_RESET_LENGTH - 1;
  int bucket_length = c_LENGTH_LOW;
  int idle_left[2] = '{0, 0};
  bit group_idle[2] = '{1'b0, 1'b0};
  bit bucket_idle[2] = '{1'b0, 1'b0};
  int held_slot = -1;

  // Bank state by the specification's rules, after the last edge
  bit word_valid[c_WORDS];
  bit word_touched[c_WORDS];
  logic [4:0] last_bucket[2];
  bit bank_active = 1'b0;
  bit bank_performed = 1'b0;
  logic [5:0] bank_word = '0;
  bit performed_known = 1'b0;
  logic [5:0] performed_word = '0;

  // Monitor buckets and words as the bench saw them, for the tallies
  bit bucket_entered[2];
  bit bucket_loaded[2];
  bit word_left_empty[c_WORDS];
  int word_stale_reads[c_WORDS];

  // Core reset in progress
  int reset_edges = 0;
  int reset_phase = -1;

  // Memory clock edges expected at the last edge, and edges seen
  bit expect_read = 1'b0;
  bit expect_write = 1'b0;
  int read_edges = 0;
  int write_edges = 0;
  int read_edges_checked = 0;
  int write_edges_checked = 0;

  // Tallies
  int edges_counted = 0;
  int edges_in_reset = 0;
  int read_open = 0;
  int write_open = 0;
  int read_open_in_reset = 0;
  int write_open_in_reset = 0;
  int drains = 0;
  int empty_drains = 0;
  int skipped_drains = 0;
  int first_updates = 0;
  int empty_first_updates = 0;
  int forwards = 0;
  int memory_reads = 0;
  int stale_reads = 0;
  int stale_nonzero = 0;
  int read_after_skip = 0;
  int forward_across_skip = 0;
  int first_after_skips = 0;
  int writes = 0;
  int merged_updates = 0;
  int written_before_skip = 0;
  int idle_buckets = 0;
  int idle_stale_reads = 0;
  int ticks = 0;
  int wraps = 0;
  int core_resets = 0;
  int loaded_after_reset = 0;
  logic [c_SLOTS-1:0] phases_swept = '0;

  // Recent drains for error reports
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
    $display("bwm_bank_tb: edge %0d: %s", edge_number, text);
  endfunction

  function automatic void remember(string text);
    history.push_back(text);
    if (history.size() > c_HISTORY) void'(history.pop_front());
  endfunction

  task automatic finish_run();
    int fewest_stale = stale_reads;

    foreach (word_stale_reads[index])
      if (word_stale_reads[index] < fewest_stale) fewest_stale = word_stale_reads[index];
    $display("bwm_bank_tb: %0d edges, %0d core resets, %0d ticks, %0d wraps", edges_counted, core_resets, ticks,
             wraps);
    $display("bwm_bank_tb: %0d drains, %s empty, %s skipped, %0d first updates (%0d empty)", drains,
             percent(empty_drains, drains), percent(skipped_drains, drains), first_updates, empty_first_updates);
    $display("bwm_bank_tb: %0d forwards, %0d memory reads, %0d stale reads (%0d not zero)", forwards, memory_reads,
             stale_reads, stale_nonzero);
    $display("bwm_bank_tb: after a skipped drain, %0d reads and %0d forwards; %0d first updates of words only skipped",
             read_after_skip, forward_across_skip, first_after_skips);
    $display("bwm_bank_tb: %0d writes, %0d updates taken over by the next drain, %0d written before a skipped drain",
             writes, merged_updates, written_before_skip);
    $display("bwm_bank_tb: %0d idle buckets of a monitor, %0d stale reads of a word that an idle bucket restarted",
             idle_buckets, idle_stale_reads);
    $display("bwm_bank_tb: each word read as the stale word at least %0d times", fewest_stale);
    $display("bwm_bank_tb: %0d loaded drains right after a core reset, one-edge resets at slot phases %016b",
             loaded_after_reset, phases_swept);
    $display("bwm_bank_tb: read clock open at %0d of %0d edges (%s), %0d of %0d out of reset (%s)", read_open,
             edges_counted, percent(read_open, edges_counted), read_open - read_open_in_reset,
             edges_counted - edges_in_reset, percent(read_open - read_open_in_reset, edges_counted - edges_in_reset));
    $display("bwm_bank_tb: write clock open at %0d of %0d edges (%s), %0d of %0d out of reset (%s)", write_open,
             edges_counted, percent(write_open, edges_counted), write_open - write_open_in_reset,
             edges_counted - edges_in_reset, percent(write_open - write_open_in_reset, edges_counted - edges_in_reset));

    // Check that the run reached the cases it is meant to
    location = "end of run";
    if (wraps < 4) fail($sformatf("only %0d wraps of a monitor", wraps));
    if (core_resets < 3) fail($sformatf("only %0d core resets", core_resets));
    if (read_after_skip == 0) fail("no read after a skipped drain of the same word");
    if (forward_across_skip == 0) fail("no forward across a skipped drain");
    if (first_after_skips == 0) fail("no first update of a word that was only skipped since the reset");
    if (stale_nonzero == 0) fail("no stale word other than zero");
    if (merged_updates == 0) fail("no update taken over by the next drain");
    if (written_before_skip == 0) fail("no update written before a skipped drain of its word");
    if (idle_buckets == 0) fail("no idle bucket of a monitor");
    if (idle_stale_reads == 0) fail("no stale read of a word that an idle bucket restarted");
    if (phases_swept != '1) fail($sformatf("one-edge resets with a loaded drain after them only at phases %016b",
                                           phases_swept));
    if (short_buckets && fewest_stale < c_SHORT_STALE_READS)
      fail($sformatf("a word read as the stale word only %0d times", fewest_stale));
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

  function automatic bit chance_ppm(int ppm);
    return uniform(0, 999_999) < ppm;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic int reset_index(int number);
    foreach (reset_first[index])
      if (number >= reset_first[index] && number < reset_first[index] + reset_length[index]) return index;
    return -1;
  endfunction

  function automatic bit in_reset(int number);
    return reset_index(number) >= 0;
  endfunction

  // Draw a loaded pre-counter
  function automatic void draw_loaded(output logic [12:0] bytes, output logic [4:0] requests);
    int records;
    int total;

    bytes = '0;
    requests = '0;

    // Take any value of the two fields, with one of them zero in half the drains
    if (arbitrary_counts) begin
      case (uniform(0, 3))
        0: bytes = 13'(uniform(1, 8191));
        1: requests = 5'(uniform(1, 31));
        default: begin
          bytes = 13'(uniform(0, 8191));
          requests = 5'(uniform(1, 31));
        end
      endcase
      return;
    end

    // Count 1 to 16 records of 0 to 255 bytes, as a pre-counter drained every 16 cycles holds
    records = uniform(0, 1) == 0 ? uniform(1, 4) : uniform(1, 16);
    total = 0;
    for (int record = 0; record < records; record++) total += uniform(0, 7) == 0 ? 0 : uniform(1, 255);
    bytes = 13'(total);
    requests = 5'(records);
  endfunction

  // Draw the pre-counter of a slot: a monitor's eight drains share one idle or busy state
  function automatic void draw_counts(logic [3:0] drained, output logic [12:0] bytes, output logic [4:0] requests);
    int monitor = drained[3];

    if (drained[2:0] == 3'd0) begin
      if (idle_left[monitor] == 0 && chance_ppm(idle_start_ppm)) idle_left[monitor] = uniform(1, c_IDLE_GROUPS_HIGH);
      group_idle[monitor] = idle_left[monitor] > 0;
      if (idle_left[monitor] > 0) idle_left[monitor]--;
    end

    bytes = '0;
    requests = '0;
    if (group_idle[monitor] || bucket_idle[monitor] || chance_ppm(busy_empty_ppm)) return;
    draw_loaded(bytes, requests);
  endfunction

  // Drive the next cycle's registers as the crossbar and the tick generator do
  function automatic void drive_next();
    logic [12:0] bytes;
    logic [4:0] requests;
    bit tick;

    if (reset_core) begin
      slot = '0;
      bucket_index = '0;
      tick_count = 0;
      tick_last = c_RESET_LENGTH - 1;
      bucket_idle = '{1'b0, 1'b0};
      held_slot = -1;
      drain_monitor <= 1'b0;
      drain_bucket <= '0;
      drain_bytes <= '0;
      drain_requests <= '0;

      // Keep monitor 1's taps idle for the first 4 to 10 groups after the reset, and monitor 0's in half the
      // resets. Every reset edge writes zero into word 0, so only word 32 can keep a word from before the reset.
      if (!in_reset(edge_number + 1)) begin
        idle_left[0] = uniform(0, 1) == 0 ? 0 : uniform(4, 10);
        idle_left[1] = uniform(4, 10);

        // Load word 0's drain in the first cycle out of reset. In the tile the reset leaves that drain empty, but a
        // loaded one tests the bank's forward and write state straight after the reset.
        if (reset_loaded[reset_index(edge_number)]) begin
          draw_loaded(bytes, requests);
          drain_bytes <= bytes;
          drain_requests <= requests;
        end
      end
    end else begin
      draw_counts(slot, bytes, requests);
      drain_monitor <= slot[3];
      drain_bucket <= bucket_index;
      drain_bytes <= bytes;
      drain_requests <= requests;
      held_slot = slot;
      slot = slot + 4'd1;

      // Count the bucket, and reload its length at the tick, sometimes with a new length. Now and then one
      // monitor stays idle for the whole new bucket.
      tick = tick_count == tick_last;
      if (tick) begin
        if (uniform(0, 3) == 0) bucket_length = uniform(length_low, length_high);
        tick_count = 0;
        tick_last = bucket_length - 1;
        bucket_index = bucket_index + 5'd1;
        bucket_idle = '{1'b0, 1'b0};
        if (uniform(1, 100) <= c_IDLE_BUCKET_PERCENT) bucket_idle[uniform(0, 1)] = 1'b1;
        ticks++;
      end else begin
        tick_count++;
      end
    end

    reset_core <= in_reset(edge_number + 1);
    scan_en <= edge_number + 1 >= c_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank rules
  // ---------------------------------------------------------------------------

  // Expect the memory clocks at this edge from the drain of the ending cycle, then follow the bank through it.
  // The update in the bank is written unless this drain is a performed drain of its word, which takes it over.
  function automatic void follow_bank();
    logic [5:0] word = {drain_monitor, drain_bucket};
    bit first = drain_bucket != last_bucket[drain_monitor];
    bit empty = drain_bytes == '0 && drain_requests == '0;
    bit perform = first || !empty;
    bit previous_known = bank_performed || performed_known;
    logic [5:0] previous_word = bank_performed ? bank_word : performed_word;
    bit forward = !first && previous_known && word == previous_word;
    bit read_used = word_valid[word] && (first || (!empty && !forward));
    bit write = bank_performed && !(perform && word == bank_word);
    string kind;

    if (reset_core) begin
      expect_read = 1'b1;
      expect_write = 1'b1;
      word_valid = '{default: 1'b0};
      word_touched = '{default: 1'b0};
      last_bucket = '{5'd0, 5'd0};
      bank_active = 1'b0;
      bank_performed = 1'b0;
      performed_known = 1'b0;
      bucket_entered = '{1'b0, 1'b0};
      return;
    end

    expect_read = read_used || scan_en;
    expect_write = write || scan_en;

    // Tally the drain
    drains++;
    if (empty) empty_drains++;
    if (!perform) skipped_drains++;
    if (first) first_updates++;
    if (first && empty) empty_first_updates++;
    if (perform && !first && forward) forwards++;
    if (perform && !first && !forward && word_valid[word]) memory_reads++;
    if (first && word_valid[word]) begin
      stale_reads++;
      word_stale_reads[word]++;
      if (word_left_empty[word]) idle_stale_reads++;
    end
    if (first && !word_valid[word] && word_touched[word] && word != '0) first_after_skips++;
    if (bank_active && !bank_performed && perform && !first) begin
      if (forward) forward_across_skip++;
      else if (word == bank_word) read_after_skip++;
    end
    if (write) writes++;
    if (bank_performed && !write) merged_updates++;
    if (write && !perform && word == bank_word) written_before_skip++;

    // Count a bucket in which the monitor had only empty drains, from its first update on
    if (first) begin
      if (bucket_entered[drain_monitor] && !bucket_loaded[drain_monitor]) idle_buckets++;
      bucket_entered[drain_monitor] = 1'b1;
      bucket_loaded[drain_monitor] = 1'b0;
      word_left_empty[word] = empty;
    end
    if (!empty) begin
      bucket_loaded[drain_monitor] = 1'b1;
      word_left_empty[word] = 1'b0;
    end
    kind = !perform ? "skipped" : first ? "first update" : forward ? "forward" : read_used ? "memory read" : "not valid";
    remember($sformatf("edge %0d: drain monitor %0d bucket %0d, %0d bytes, %0d requests, %s", edge_number,
                       drain_monitor, drain_bucket, drain_bytes, drain_requests, kind));

    // Write the update in the bank, then take this drain into it
    if (write) word_valid[bank_word] = 1'b1;
    if (bank_performed) begin
      performed_word = bank_word;
      performed_known = 1'b1;
    end
    bank_active = 1'b1;
    bank_performed = perform;
    bank_word = word;
    last_bucket[drain_monitor] = drain_bucket;
    word_touched[word] = 1'b1;
  endfunction

  always @(posedge clk_core) begin : proc_edge
    edge_number++;
    if (reset_core && (edge_number == 0 || !in_reset(edge_number - 1))) begin
      core_resets++;
      reset_edges = 0;
      reset_phase = held_slot;
      phase(edge_number == 0 ? "core reset at the start" :
            $sformatf("core reset in traffic at slot phase %0d", reset_phase));
    end
    if (reset_core) reset_edges++;

    // Note the drain that follows the reset, and which slot phases a one-edge reset took
    if (!reset_core && in_reset(edge_number - 1)) begin
      phase("traffic");
      if (drain_bytes != '0 || drain_requests != '0) begin
        loaded_after_reset++;
        if (reset_edges == 1 && reset_phase >= 0) phases_swept[reset_phase] = 1'b1;
      end
    end
    if (edge_number == c_EDGES) phase("scan enable high, outputs no longer compared");
    follow_bank();

    // Count the open clocks
    edges_counted++;
    if (reset_core) edges_in_reset++;
    if (expect_read) read_open++;
    if (expect_write) write_open++;
    if (reset_core && expect_read) read_open_in_reset++;
    if (reset_core && expect_write) write_open_in_reset++;

    drive_next();
    if (reset_core) compare_on = 1'b1;
    if (edge_number == c_EDGES + c_SCAN_EDGES) finish_run();
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge read_clock) read_edges++;
  always @(posedge write_clock) write_edges++;

  // Check each memory clock a quarter period after the edge: one rise and high for an open clock, low otherwise
  always @(posedge clk_core) begin : proc_clock_check
    #(period_ns / 4.0);
    if (read_edges - read_edges_checked != int'(expect_read) || read_clock !== expect_read)
      fail($sformatf("read clock %b with %0d edges after the clock edge, the rule says %s", read_clock,
                     read_edges - read_edges_checked, expect_read ? "open" : "gated"));
    if (write_edges - write_edges_checked != int'(expect_write) || write_clock !== expect_write)
      fail($sformatf("write clock %b with %0d edges after the clock edge, the rule says %s", write_clock,
                     write_edges - write_edges_checked, expect_write ? "open" : "gated"));
    read_edges_checked = read_edges;
    write_edges_checked = write_edges;
  end

  function automatic void compare(string name, logic [31:0] reference, logic [31:0] gated);
    if (gated !== reference || $isunknown(reference))
      fail($sformatf("%s is %0h in the 2.3 bank and %0h in the 2.2 bank", name, gated, reference));
  endfunction

  // Compare every output in the middle of the cycle
  always @(negedge clk_core) begin : proc_compare
    if (compare_on && !scan_en) begin
      compare("update_monitor_o", 32'(reference_monitor), 32'(gated_monitor));
      compare("update_wrap_o", 32'(reference_wrap), 32'(gated_wrap));
      compare("update_bytes_o", 32'(reference_bytes), 32'(gated_bytes));
      compare("update_requests_o", 32'(reference_requests), 32'(gated_requests));
      compare("stale_bytes_o", reference_stale_bytes, gated_stale_bytes);
      compare("stale_requests_o", 32'(reference_stale_requests), 32'(gated_stale_requests));
      if (reference_wrap === 1'b1) begin
        wraps++;
        $display("bwm_bank_tb: edge %0d: wrap of monitor %0d", edge_number, reference_monitor);
      end
      if (reference_stale_bytes != '0 || reference_stale_requests != '0) stale_nonzero++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : proc_main
    string memory_text;
    string counts_text;
    string buckets_text;
    int order[c_SLOTS];
    int other;
    int kept;
    int last_end;
    int first;
    real idle_share;
    real empty_share;
    logic [63:0] word;

    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("memory=%s", memory_text)) same_contents = memory_text == "same";
    else memory_text = "different";
    if ($value$plusargs("counts=%s", counts_text)) arbitrary_counts = counts_text == "arbitrary";
    else counts_text = "realistic";
    if ($value$plusargs("buckets=%s", buckets_text)) short_buckets = buckets_text == "short";
    else buckets_text = "long";
    if (short_buckets) begin
      length_low = c_SHORT_LOW;
      length_high = c_SHORT_HIGH;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == '0) random_state = 64'h1;

    // Fill both memories, with the same words or each with its own
    for (int index = 0; index < c_WORDS; index++) begin
      word = next_random();
      u_reference.u_ram.u_macro.memory[index] = word;
      u_bank.u_ram.u_macro.memory[index] = same_contents ? word : next_random();
    end

    // Draw the share of empty drains, a third of it from idle stretches and the rest spread over busy groups
    empty_percent = uniform(20, 60);
    empty_share = empty_percent / 100.0;
    idle_share = empty_share / 3.0;
    idle_start_ppm = int'(1.0e6 * idle_share / (c_IDLE_GROUPS_MEAN * (1.0 - idle_share)));
    busy_empty_ppm = int'(1.0e6 * (empty_share - idle_share) / (1.0 - idle_share));
    bucket_length = uniform(length_low, length_high);

    // Reset at the start and twice in traffic, far enough apart that the ring wraps twice between the two resets
    // in traffic and once after the second, even with 72-cycle buckets, and in half the runs once more after that
    // wrap
    reset_first.push_back(0);
    reset_length.push_back(uniform(2, 10));
    reset_first.push_back(uniform(300, 800));
    reset_length.push_back(uniform(1, 16));
    reset_first.push_back(uniform(5500, 5600));
    reset_length.push_back(uniform(1, 16));
    if (uniform(0, 1) == 0) begin
      reset_first.push_back(uniform(c_SWEEP_FIRST - 60, c_SWEEP_FIRST - 30));
      reset_length.push_back(uniform(1, 16));
    end
    foreach (reset_first[index]) reset_loaded.push_back(index > 0 && uniform(0, 3) != 0);

    // Shuffle the slot phases
    foreach (order[index]) order[index] = index;
    for (int index = c_SLOTS - 1; index > 0; index--) begin
      other = uniform(0, index);
      kept = order[index];
      order[index] = order[other];
      order[other] = kept;
    end

    // Sweep one-edge resets over the phases, 2 to 4 rotations apart. The drain in the registers at edge e, with
    // the last reset edge at r, is that of slot (e - r - 2) mod 16.
    last_end = reset_first[$] + reset_length[$] - 1;
    foreach (order[index]) begin
      first = last_end + 2 + order[index] + c_SLOTS * uniform(2, 4);
      while (first < c_SWEEP_FIRST) first += c_SLOTS;
      reset_first.push_back(first);
      reset_length.push_back(1);
      reset_loaded.push_back(1'b1);
      last_end = first;
    end

    $display("bwm_bank_tb: seed %0d, %0d %% empty drains, bucket length %0d, memory contents %s, %s counts, %s buckets",
             seed, empty_percent, bucket_length, memory_text, counts_text, buckets_text);
    foreach (reset_first[index])
      $display("bwm_bank_tb: core reset for %0d edges from edge %0d%s", reset_length[index], reset_first[index],
               reset_loaded[index] ? ", a loaded drain after it" : "");

    #(period_ns * c_WATCHDOG_EDGES);
    fail($sformatf("watchdog after %0d edges", c_WATCHDOG_EDGES));
  end

endmodule
