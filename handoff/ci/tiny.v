// Tiny block of the model check's test
module bwm (clk_core_i, scan_en_i, tap_valid_i, over_limit_o);
 input clk_core_i;
 input scan_en_i;
 input [1:0] tap_valid_i;
 output [1:0] over_limit_o;

 wire clk_root;
 wire both;
 wire late;
 wire q_0;
 wire q_1;
 wire out_0;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk_core_i), .Y(clk_root));
 AND2x2_ASAP7_75t_L both_gate (.A(tap_valid_i[0]), .B(tap_valid_i[1]), .Y(both));
 BUFx2_ASAP7_75t_L late_buffer (.A(tap_valid_i[1]), .Y(late));
 DFFHQNx1_ASAP7_75t_L state_0 (.CLK(clk_root), .D(both), .QN(q_0));
 DFFHQNx1_ASAP7_75t_L state_1 (.CLK(clk_core_i), .D(late), .QN(q_1));
 INVx1_ASAP7_75t_L out_inverter (.A(q_0), .Y(out_0));
 BUFx2_ASAP7_75t_L out_buffer_0 (.A(out_0), .Y(over_limit_o[0]));
 BUFx2_ASAP7_75t_L out_buffer_1 (.A(q_1), .Y(over_limit_o[1]));
endmodule
