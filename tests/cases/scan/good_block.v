// A top whose chains 0 and 1 run through a block, with buffers on both sides
module scan_block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(a_q), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule

module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire in_0, out_1, top_q;

 BUFx2_ASAP7_75t_R u_in_buf (.A(scan_in[0]), .Y(in_0));
 scan_block u_block (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], in_0}), .scan_out({out_1, scan_out[0]}));
 INVx1_ASAP7_75t_R u_out_inv (.A(out_1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_top.q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(top_q));
 BUFx2_ASAP7_75t_R u_out_buf (.A(top_q), .Y(scan_out[2]));
endmodule
