// Bucket tick generator

module bwm_tick (
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  input  logic [15:0] bucket_length_i,
  output logic [4:0]  bucket_index_o,
  output logic        wrap_o
);

  localparam logic [15:0] c_RESET_LAST = 16'd63;

  logic [15:0] count_q;
  logic [15:0] last_q;
  logic        tick;

  assign tick = (count_q == last_q);

  // Count core cycles within the bucket
  always_ff @(posedge clk_core_i) begin : proc_count
    if (reset_core_i) begin
      count_q <= '0;
    end else if (tick) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 16'd1;
    end
  end

  // Reload the length at every tick
  always_ff @(posedge clk_core_i) begin : proc_length
    if (reset_core_i) begin
      last_q <= c_RESET_LAST;
    end else if (tick) begin
      last_q <= bucket_length_i - 16'd1;
    end
  end

  // Advance the bucket index
  always_ff @(posedge clk_core_i) begin : proc_index
    if (reset_core_i) begin
      bucket_index_o <= '0;
      wrap_o <= 1'b0;
    end else begin
      wrap_o <= tick & (bucket_index_o == 5'd31);
      if (tick) begin
        bucket_index_o <= bucket_index_o + 5'd1;
      end
    end
  end

endmodule
