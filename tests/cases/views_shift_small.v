module views_shift_small (clk,
    scan_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input clk;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 SDFHx1_ASAP7_75t_R first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R second (.CLK(scan_clk), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 INVx1_ASAP7_75t_R drive (.A(scan_out[1]), .Y(data_out));
endmodule
