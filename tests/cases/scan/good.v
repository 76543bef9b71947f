// Two chains, with an inverter and a buffer on the scan path, a synchronizer
// in order and a gated clock
module scan_case (clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si_a, a_q, b_q, stage_q, sync_q, c_q, gated_clk;

 INVx1_ASAP7_75t_R u_in_inv (.A(scan_in[0]), .Y(si_a));
 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(si_a), .QN(a_q));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(clk), .D(a_q), .SE(scan_en), .SI(a_q), .QN(b_q));
 BUFx2_ASAP7_75t_R u_out_buf (.A(b_q), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \u_sync_x.stage$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(stage_q));
 SDFHx1_ASAP7_75t_R \u_sync_x.q$_DFF_P_  (.CLK(clk), .D(stage_q), .SE(scan_en), .SI(stage_q), .QN(sync_q));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(gated_clk), .D(sync_q), .SE(scan_en), .SI(sync_q), .QN(scan_out[1]));
endmodule
