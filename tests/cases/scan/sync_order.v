// A reset synchronizer stitched with its stages apart
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire stage1_q, pre_q, rst_q, c_q, pre_gated;

 SDFHx1_ASAP7_75t_R \u_core_reset.stage1$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(stage1_q));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(stage1_q), .QN(c_q));
 SDFHx1_ASAP7_75t_R \u_core_reset.rst_pre_n$_DFF_P_  (.CLK(clk), .D(stage1_q), .SE(scan_en), .SI(c_q), .QN(pre_q));
 AND2x2_ASAP7_75t_R u_gate (.A(pre_q), .B(d), .Y(pre_gated));
 SDFHx1_ASAP7_75t_R \u_core_reset.rst_n$_DFF_P_  (.CLK(clk), .D(pre_gated), .SE(scan_en), .SI(pre_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.e_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
