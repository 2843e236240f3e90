// Accumulator bank

module bwm_bank (
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  input  logic        drain_monitor_i,
  input  logic [4:0]  drain_bucket_i,
  input  logic [12:0] drain_bytes_i,
  input  logic [4:0]  drain_requests_i,
  output logic        update_monitor_o,
  output logic        update_wrap_o,
  output logic [12:0] update_bytes_o,
  output logic [4:0]  update_requests_o,
  output logic [31:0] stale_bytes_o,
  output logic [19:0] stale_requests_o
);

  logic [5:0]      read_address;
  logic [1:0][4:0] last_bucket;
  logic            first_update;
  logic            forward_hit;
  logic [63:0]     word_valid;
  logic [5:0]      update_address;
  logic [12:0]     update_bytes;
  logic [4:0]      update_requests;
  logic            take_memory;
  logic            take_forward;
  logic            take_stale;
  logic            update_wrap;
  logic [63:0]     read_word;
  logic [63:0]     old_word;
  logic [63:0]     write_word;
  logic [63:0]     written_word;

  // Address the drained monitor's bucket word
  assign read_address = {drain_monitor_i, drain_bucket_i};
  assign first_update = drain_bucket_i != last_bucket[drain_monitor_i];
  assign forward_hit  = read_address == update_address;

  // Register the update and decide its word selects
  // A first update never meets a forward hit. The drain before it wrote
  // the same word only with the same monitor and bucket, and that drain
  // left the bucket in last_bucket.
  always_ff @(posedge clk_core_i) begin : proc_update
    if (reset_core_i) begin
      last_bucket     <= '0;
      update_address  <= '0;
      update_bytes    <= '0;
      update_requests <= '0;
      take_memory     <= 1'b0;
      take_forward    <= 1'b0;
      take_stale      <= 1'b0;
      update_wrap     <= 1'b0;
    end else begin
      last_bucket[drain_monitor_i] <= drain_bucket_i;
      update_address  <= read_address;
      update_bytes    <= drain_bytes_i;
      update_requests <= drain_requests_i;
      take_memory     <= !first_update && !forward_hit && word_valid[read_address];
      take_forward    <= !first_update && forward_hit;
      take_stale      <= first_update && word_valid[read_address];
      update_wrap     <= first_update && drain_bucket_i == 5'd0;
    end
  end

  bwm_ram_2p u_ram (
    .clk_i           (clk_core_i),
    .read_enable_i   (1'b1),
    .read_address_i  (read_address),
    .read_data_o     (read_word),
    .write_enable_i  (1'b1),
    .write_address_i (update_address),
    .write_data_i    (write_word)
  );

  // Select the old word
  assign old_word = (read_word & {64{take_memory}}) | (written_word & {64{take_forward}});

  // Add the increment
  assign write_word[63:20] = old_word[63:20] + 44'(update_bytes);
  assign write_word[19:0]  = old_word[19:0] + 20'(update_requests);

  // Keep the written word for the next read and mark it valid
  always_ff @(posedge clk_core_i) begin : proc_written
    if (reset_core_i) begin
      written_word <= '0;
      word_valid   <= '0;
    end else begin
      written_word <= write_word;
      word_valid[update_address] <= 1'b1;
    end
  end

  // Hand the stale word to the roller
  // Only the low 32 bits of its byte count matter, because the sliding
  // byte sum is 32 bits wide and never wraps.
  assign stale_bytes_o    = read_word[51:20] & {32{take_stale}};
  assign stale_requests_o = read_word[19:0] & {20{take_stale}};

  assign update_monitor_o  = update_address[5];
  assign update_wrap_o     = update_wrap;
  assign update_bytes_o    = update_bytes;
  assign update_requests_o = update_requests;

endmodule
