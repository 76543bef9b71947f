// Resynthesized netlist that lacks the second register of the chain
module chain (clk, d, q, scan_en, scan_in, scan_out);
  input clk;
  input d;
  output q;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire m1;
  wire m2;
  wire m3;
  wire low;
  DFFHQNx1_ASAP7_75t_R first$_DFF_P_ (
    .CLK(clk),
    .D(d),
    .QN(m1)
  );
  DFFHQNx1_ASAP7_75t_R third$_DFF_P_ (
    .CLK(clk),
    .D(m2),
    .QN(m3)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(m3),
    .Y(q)
  );
  TIELOx1_ASAP7_75t_R _2_ (
    .L(low)
  );
  BUFx2_ASAP7_75t_R _3_ (
    .A(low),
    .Y(scan_out[0])
  );
endmodule
