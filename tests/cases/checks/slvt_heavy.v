// Small netlist with 30% SLVT cells

module slvt_heavy (clk_i,
    a_i,
    b_i,
    y_o);
 input clk_i;
 input [3:0] a_i;
 input [3:0] b_i;
 output [3:0] y_o;

 wire [63:0] rdata;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;

 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 fakeram_256x64 u_ram (.rd_out(rdata),
    .addr_in({a_i, b_i}),
    .we_in(n15),
    .wd_in({16{a_i}}),
    .clk(clk_i),
    .ce_in(n15));
 INVx1_ASAP7_75t_SL _01_ (.A(a_i[0]),
    .Y(n0));
 INVx1_ASAP7_75t_SL _02_ (.A(a_i[1]),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL _03_ (.A(n0),
    .B(b_i[0]),
    .Y(n2));
 NAND2xp5_ASAP7_75t_SL _04_ (.A(n1),
    .B(b_i[1]),
    .Y(n3));
 XOR2xp5_ASAP7_75t_SL _05_ (.A(n2),
    .B(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_SL _06_ (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_L _07_ (.A(a_i[2]),
    .Y(n6));
 INVx1_ASAP7_75t_L _08_ (.A(a_i[3]),
    .Y(n7));
 NOR2xp33_ASAP7_75t_L _09_ (.A(n6),
    .B(b_i[2]),
    .Y(n8));
 NOR2xp33_ASAP7_75t_L _10_ (.A(n7),
    .B(b_i[3]),
    .Y(n9));
 AND2x2_ASAP7_75t_L _11_ (.A(n8),
    .B(n9),
    .Y(n10));
 OR2x2_ASAP7_75t_L _12_ (.A(n5),
    .B(n10),
    .Y(n11));
 AO21x1_ASAP7_75t_L _13_ (.A1(n8),
    .A2(n5),
    .B(n9),
    .Y(n12));
 OA21x2_ASAP7_75t_L _14_ (.A1(n10),
    .A2(n4),
    .B(n11),
    .Y(n13));
 XNOR2xp5_ASAP7_75t_L _15_ (.A(n12),
    .B(n13),
    .Y(n14));
 TIEHIx1_ASAP7_75t_R _16_ (.H(n15));
 DFFHQNx1_ASAP7_75t_L \y_q[0]$_DFF_P_  (.CLK(clk_i),
    .D(n11),
    .QN(y_o[0]));
 DFFHQNx1_ASAP7_75t_L \y_q[1]$_DFF_P_  (.CLK(clk_i),
    .D(n12),
    .QN(y_o[1]));
 DFFHQNx1_ASAP7_75t_L \y_q[2]$_DFF_P_  (.CLK(clk_i),
    .D(n13),
    .QN(y_o[2]));
 DFFHQNx1_ASAP7_75t_L \y_q[3]$_DFF_P_  (.CLK(clk_i),
    .D(n14),
    .QN(y_o[3]));
endmodule
