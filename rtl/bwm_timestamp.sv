// System count timestamp

module bwm_timestamp (
  input  logic        clk_sys_i,
  input  logic        reset_sys_i,
  input  logic [63:0] sys_count_gray_i,
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  output logic [63:0] timestamp_o
);

  logic [63:0] gray_capture_q;
  logic [63:0] gray_synced;
  logic [63:0] gray_previous_q;
  logic [63:0] gray_accepted_q;
  logic [63:0] binary;

  // Capture the count at the pins
  always_ff @(posedge clk_sys_i) begin : proc_capture
    if (reset_sys_i) begin
      gray_capture_q <= '0;
    end else begin
      gray_capture_q <= sys_count_gray_i;
    end
  end

  // Synchronize into the core clock
  bwm_sync #(
    .g_WIDTH(64)
  ) u_sync (
    .clk_i  (clk_core_i),
    .reset_i(reset_core_i),
    .data_i (gray_capture_q),
    .data_o (gray_synced)
  );

  // Take a sample only when two in a row agree, because a system reset can
  // move many bits of the capture register at one clk_sys edge.
  always_ff @(posedge clk_core_i) begin : proc_agree
    if (reset_core_i) begin
      gray_previous_q <= '0;
      gray_accepted_q <= '0;
    end else begin
      gray_previous_q <= gray_synced;
      if (gray_synced == gray_previous_q) begin
        gray_accepted_q <= gray_synced;
      end
    end
  end

  // Convert Gray to binary in log steps
  always_comb begin : proc_binary
    binary = gray_accepted_q;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
  end

  always_ff @(posedge clk_core_i) begin : proc_timestamp
    if (reset_core_i) begin
      timestamp_o <= '0;
    end else begin
      timestamp_o <= binary;
    end
  end

endmodule
