// Window roller slice

module bwm_roller (
  input  logic             clk_core_i,
  input  logic             reset_core_i,
  input  logic             scan_en_i,
  input  logic             update_monitor_i,
  input  logic             update_wrap_i,
  input  logic [12:0]      update_bytes_i,
  input  logic [4:0]       update_requests_i,
  input  logic [31:0]      stale_bytes_i,
  input  logic [19:0]      stale_requests_i,
  input  logic [1:0][31:0] byte_limit_i,
  input  logic [1:0][23:0] request_limit_i,
  input  logic             rec_read_i,
  input  logic             rec_monitor_i,
  output logic [1:0][31:0] sliding_bytes_o,
  output logic [1:0][23:0] sliding_requests_o,
  output logic [39:0]      rec_bytes_o,
  output logic [23:0]      rec_requests_o,
  output logic [1:0]       over_limit_o
);

  logic [1:0][31:0] sliding_bytes;
  logic [1:0][23:0] sliding_requests;
  logic [1:0][39:0] fixed_bytes;
  logic [1:0][23:0] fixed_requests;
  logic [1:0][39:0] monitor_closed_bytes;
  logic [1:0][23:0] monitor_closed_requests;
  logic [31:0]      next_sliding_bytes;
  logic [23:0]      next_sliding_requests;
  logic [39:0]      kept_fixed_bytes;
  logic [23:0]      kept_fixed_requests;
  logic [39:0]      next_fixed_bytes;
  logic [23:0]      next_fixed_requests;

  // Add the increment and drop the stale bucket
  assign next_sliding_bytes    = sliding_bytes[update_monitor_i] + 32'(update_bytes_i) - stale_bytes_i;
  assign next_sliding_requests = sliding_requests[update_monitor_i] + 24'(update_requests_i) - 24'(stale_requests_i);

  // Restart the fixed window at a wrap
  assign kept_fixed_bytes    = update_wrap_i ? 40'd0 : fixed_bytes[update_monitor_i];
  assign kept_fixed_requests = update_wrap_i ? 24'd0 : fixed_requests[update_monitor_i];
  assign next_fixed_bytes    = kept_fixed_bytes + 40'(update_bytes_i);
  assign next_fixed_requests = kept_fixed_requests + 24'(update_requests_i);

  always_ff @(posedge clk_core_i) begin : proc_sums
    if (reset_core_i) begin
      sliding_bytes    <= '0;
      sliding_requests <= '0;
      fixed_bytes      <= '0;
      fixed_requests   <= '0;
    end else begin
      sliding_bytes[update_monitor_i]    <= next_sliding_bytes;
      sliding_requests[update_monitor_i] <= next_sliding_requests;
      fixed_bytes[update_monitor_i]      <= next_fixed_bytes;
      fixed_requests[update_monitor_i]   <= next_fixed_requests;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_monitor
    logic        clk_closed;
    logic [39:0] closed_bytes;
    logic [23:0] closed_requests;

    // Close the window at the monitor's first update after a wrap
    bwm_clock_gate u_gate (
      .clk_i         (clk_core_i),
      .enable_i      ((update_wrap_i && update_monitor_i == 1'(k)) || reset_core_i),
      .test_enable_i (scan_en_i),
      .clk_o         (clk_closed)
    );

    always_ff @(posedge clk_closed) begin : proc_closed
      if (reset_core_i) begin
        closed_bytes    <= '0;
        closed_requests <= '0;
      end else begin
        closed_bytes    <= fixed_bytes[k];
        closed_requests <= fixed_requests[k];
      end
    end

    assign monitor_closed_bytes[k]    = closed_bytes;
    assign monitor_closed_requests[k] = closed_requests;

    // Compare the sliding sums with the limits
    always_ff @(posedge clk_core_i) begin : proc_over_limit
      if (reset_core_i) begin
        over_limit_o[k] <= 1'b0;
      end else begin
        over_limit_o[k] <= sliding_bytes[k] > byte_limit_i[k] || sliding_requests[k] > request_limit_i[k];
      end
    end
  end

  // Return the closed window for a record
  always_ff @(posedge clk_core_i) begin : proc_record
    if (reset_core_i) begin
      rec_bytes_o    <= '0;
      rec_requests_o <= '0;
    end else if (rec_read_i) begin
      rec_bytes_o    <= monitor_closed_bytes[rec_monitor_i];
      rec_requests_o <= monitor_closed_requests[rec_monitor_i];
    end else begin
      rec_bytes_o    <= '0;
      rec_requests_o <= '0;
    end
  end

  assign sliding_bytes_o    = sliding_bytes;
  assign sliding_requests_o = sliding_requests;

endmodule
