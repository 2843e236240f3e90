// Reset synchronizer

module bwm_reset_sync (
  input  logic clk_i,
  input  logic reset_n_i,
  output logic reset_o
);

  logic stage_1;
  logic stage_2;

  // Clear both stages synchronously from the raw pin. Assertion therefore
  // needs a running clock and takes effect one edge after the pin falls.
  always_ff @(posedge clk_i) begin : proc_stages
    if (!reset_n_i) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign reset_o = ~stage_2;

endmodule
