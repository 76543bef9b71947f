// Chain 1 ends on the first stage of a synchronizer
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire stage_q, c_q;

 SDFHx1_ASAP7_75t_R \u_sync_x.q$_DFF_P_  (.CLK(clk), .D(stage_q), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(c_q));
 SDFHx1_ASAP7_75t_R \u_sync_x.stage$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(c_q), .QN(stage_q));
 BUFx2_ASAP7_75t_R u_out_buf (.A(stage_q), .Y(scan_out[1]));
endmodule
