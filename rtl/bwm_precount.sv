// Pre-counter

module bwm_precount (
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  input  logic        match_i,
  input  logic [7:0]  bytes_i,
  input  logic        drain_i,
  output logic [12:0] count_bytes_o,
  output logic [4:0]  count_requests_o
);

  logic [12:0] kept_bytes;
  logic [4:0]  kept_requests;

  // Restart from the arriving increment when drained
  assign kept_bytes    = drain_i ? 13'd0 : count_bytes_o;
  assign kept_requests = drain_i ? 5'd0 : count_requests_o;

  always_ff @(posedge clk_core_i) begin : proc_count
    if (reset_core_i) begin
      count_bytes_o    <= '0;
      count_requests_o <= '0;
    end else begin
      count_bytes_o    <= kept_bytes + 13'(bytes_i & {8{match_i}});
      count_requests_o <= kept_requests + 5'(match_i);
    end
  end

endmodule
