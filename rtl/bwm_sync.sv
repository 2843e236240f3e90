// Two-stage synchronizer

module bwm_sync #(
  parameter int g_WIDTH = 1
) (
  input  logic               clk_i,
  input  logic               reset_i,
  input  logic [g_WIDTH-1:0] data_i,
  output logic [g_WIDTH-1:0] data_o
);

  logic [g_WIDTH-1:0] stage_1;
  logic [g_WIDTH-1:0] stage_2;

  always_ff @(posedge clk_i) begin : proc_stages
    if (reset_i) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= data_i;
      stage_2 <= stage_1;
    end
  end

  assign data_o = stage_2;

endmodule
