// Chain 0 runs through flops of two clocks
module scan_case (clk, alarm_clk, d, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input alarm_clk;
 input d;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q, alarm_buf;

 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
 BUFx2_ASAP7_75t_R u_clock_buf (.A(alarm_clk), .Y(alarm_buf));
 SDFHx1_ASAP7_75t_R \u_alarm.b_q$_DFF_P_  (.CLK(alarm_buf), .D(a_q), .SE(scan_en), .SI(a_q), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
