// A clock gate whose test enable is test_mode
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(test_mode), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
