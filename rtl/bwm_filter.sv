// Comparator set

module bwm_filter (
  input  logic        clk_core_i,
  input  logic        reset_core_i,
  input  logic        cap_valid_i,
  input  logic [27:0] cap_addr_i,
  input  logic [11:0] cap_id_i,
  input  logic [3:0]  cap_qos_i,
  input  logic        cap_write_i,
  input  logic [27:0] base_i,
  input  logic [27:0] limit_i,
  input  logic [11:0] id_match_i,
  input  logic [11:0] id_mask_i,
  input  logic [15:0] qos_mask_i,
  input  logic        read_enable_i,
  input  logic        write_enable_i,
  output logic        match_o
);

  logic above_base;
  logic below_limit;
  logic id_equal;
  logic class_enabled;
  logic direction_enabled;

  // Compare the record with the monitor's filter
  assign above_base        = cap_addr_i >= base_i;
  assign below_limit       = cap_addr_i <= limit_i;
  assign id_equal          = ((cap_id_i ^ id_match_i) & id_mask_i) == 12'd0;
  assign class_enabled     = qos_mask_i[cap_qos_i];
  assign direction_enabled = cap_write_i ? write_enable_i : read_enable_i;

  always_ff @(posedge clk_core_i) begin : proc_match
    if (reset_core_i) begin
      match_o <= 1'b0;
    end else begin
      match_o <= cap_valid_i && above_base && below_limit && id_equal && class_enabled && direction_enabled;
    end
  end

endmodule
