// Two scan chains with faults of order

module bwm (clk_core_i,
    clk_axi_i,
    scan_en_i,
    scan_in_i,
    scan_out_o);
 input clk_core_i;
 input clk_axi_i;
 input scan_en_i;
 input [1:0] scan_in_i;
 output [1:0] scan_out_o;

 wire d0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire lockup_0_q;
 wire lockup_1_q;

 TIELOx1_ASAP7_75t_L tie (.L(d0));

 // Chain 0 leaves clk_core_i and comes back to it
 SDFHx1_ASAP7_75t_L \u_tick.count_q[0]$_SDFF_PP0_  (.CLK(clk_core_i),
    .D(d0),
    .QN(q0),
    .SE(scan_en_i),
    .SI(scan_in_i[0]));
 SDFHx1_ASAP7_75t_L \u_tick.count_q[1]$_SDFF_PP0_  (.CLK(clk_core_i),
    .D(d0),
    .QN(q1),
    .SE(scan_en_i),
    .SI(q0));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk_core_i),
    .D(q1),
    .Q(lockup_0_q));
 SDFHx1_ASAP7_75t_L \u_axi.busy_q$_SDFFE_PP0P_  (.CLK(clk_axi_i),
    .D(d0),
    .QN(q2),
    .SE(scan_en_i),
    .SI(lockup_0_q));
 DLLx1_ASAP7_75t_L scan_lockup_0_1 (.CLK(clk_axi_i),
    .D(q2),
    .Q(lockup_1_q));
 SDFHx1_ASAP7_75t_L \u_tick.count_q[2]$_SDFF_PP0_  (.CLK(clk_core_i),
    .D(d0),
    .QN(q3),
    .SE(scan_en_i),
    .SI(lockup_1_q));
 BUFx2_ASAP7_75t_L output0 (.A(q3),
    .Y(scan_out_o[0]));

 // Chain 1 changes clock without a lockup latch and ends on a synchronizer
 SDFHx1_ASAP7_75t_L \u_axi.read_ready_q$_SDFF_PP0_  (.CLK(clk_axi_i),
    .D(d0),
    .QN(q4),
    .SE(scan_en_i),
    .SI(scan_in_i[1]));
 SDFHx1_ASAP7_75t_L \u_tick.count_q[3]$_SDFF_PP0_  (.CLK(clk_core_i),
    .D(d0),
    .QN(q5),
    .SE(scan_en_i),
    .SI(q4));
 SDFHx1_ASAP7_75t_L \u_timestamp.u_sync.stage_1[0]$_SDFF_PP0_  (.CLK(clk_core_i),
    .D(d0),
    .QN(q6),
    .SE(scan_en_i),
    .SI(q5));
 BUFx2_ASAP7_75t_L output1 (.A(q6),
    .Y(scan_out_o[1]));
endmodule
