// Chain 1 of the block is left off the top's chains
module scan_block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule

module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire unused_out;

 scan_block u_block (.clk(clk), .scan_en(scan_en), .scan_in({d, scan_in[0]}), .scan_out({unused_out, scan_out[0]}));
 SDFHx1_ASAP7_75t_R \u_top.q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
