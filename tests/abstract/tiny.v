// Small abstract test block
module tiny (clk_i,
    data_i,
    ready_o,
    result_o);
 input clk_i;
 input [1:0] data_i;
 output ready_o;
 output result_o;

 assign ready_o = data_i[0];
 assign result_o = data_i[1];
endmodule
