// A flop that was never swapped for its scan twin
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire plain_q;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R \u_core.plain_q$_DFF_P_  (.CLK(clk), .D(d), .QN(plain_q));
endmodule
