// The first flop of chain 0 drives two scan inputs through a buffer
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q, a_buf;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
 BUFx2_ASAP7_75t_R u_buf (.A(a_q), .Y(a_buf));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(a_buf), .QN(scan_out[1]));
endmodule
