// Resynthesized netlist: the second register's type changed, a third is new,
// and the scan output is a constant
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
  DFFHQNx1_ASAP7_75t_R \second$_SDFF_PP0_  (
    .CLK(clk),
    .D(m1),
    .QN(m2)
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
