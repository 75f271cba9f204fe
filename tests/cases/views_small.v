module views_small (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output data_out;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(data_in[0]), .QN(data_out));
endmodule
