// Drain crossbar

module bwm_crossbar (
  input  logic             clk_core_i,
  input  logic             reset_core_i,
  input  logic [4:0]       bucket_index_i,
  input  logic [15:0][12:0] count_bytes_i,
  input  logic [15:0][4:0] count_requests_i,
  output logic [15:0]      drain_o,
  output logic             drain_monitor_o,
  output logic [4:0]       drain_bucket_o,
  output logic [12:0]      drain_bytes_o,
  output logic [4:0]       drain_requests_o
);

  logic [3:0] slot;

  // Drain the pre-counter of the current slot
  assign drain_o = 16'd1 << slot;

  always_ff @(posedge clk_core_i) begin : proc_drain
    if (reset_core_i) begin
      slot             <= '0;
      drain_monitor_o  <= 1'b0;
      drain_bucket_o   <= '0;
      drain_bytes_o    <= '0;
      drain_requests_o <= '0;
    end else begin
      slot             <= slot + 4'd1;
      drain_monitor_o  <= slot[3];
      drain_bucket_o   <= bucket_index_i;
      drain_bytes_o    <= count_bytes_i[slot];
      drain_requests_o <= count_requests_i[slot];
    end
  end

endmodule
