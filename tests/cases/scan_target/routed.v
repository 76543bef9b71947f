// Routed netlist of a two-flop chain from scan_in[0] to scan_out[0], with a
// hold buffer on the scan path and an output buffer on the port
module chain (clk, d, q, scan_en, scan_in, scan_out);
  input clk;
  input d;
  output q;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1;
  wire n2;
  wire n3;
  SDFHx1_ASAP7_75t_R \first$_DFF_P_ (.CLK(clk), .D(d), .QN(n1), .SE(scan_en), .SI(scan_in[0]));
  HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  SDFHx2_ASAP7_75t_R \second$_DFFE_PP_ (.CLK(clk), .D(n1), .QN(n3), .SE(scan_en), .SI(n2));
  INVx1_ASAP7_75t_R u_out (.A(n3), .Y(q));
  BUFx2_ASAP7_75t_R output1 (.A(n3), .Y(scan_out[0]));
endmodule
