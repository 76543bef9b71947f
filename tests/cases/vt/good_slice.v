// flat slice netlist, 2 of 8 logic cells SLVT
module oam_slice(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire _000_;
  wire _001_;
  wire \u_timer.count[0] ;
  assign q[1] = _001_;
  /* the two macros */
  fakeram7_256x32 \u_rx.u_bank0 ( .clk(clk), .ce_in(1'b1) );
  fakeram7_256x32 \u_rx.u_bank1 ( .clk(clk), .ce_in(1'b1) );
  TAPCELL_ASAP7_75t_R TAP_0 ();
  INVx1_ASAP7_75t_SL _100_ ( .A(d[0]), .Y(_000_) );
  BUFx2_ASAP7_75t_SL _101_ ( .A(_000_), .Y(\u_timer.count[0] ) );
  DFFHQNx1_ASAP7_75t_R \u_timer.count_reg[0]  ( .CLK(clk), .D(\u_timer.count[0] ), .QN(q[0]) );
  DFFHQNx1_ASAP7_75t_R _103_ ( .CLK(clk), .D(d[1]), .QN(_001_) );
  AO21x1_ASAP7_75t_L _104_ ( .A1(d[0]), .A2(d[1]), .B(clk), .Y() );
  AND2x2_ASAP7_75t_R _105_ ( .A(d[0]), .B(d[1]), .Y() );
  INVx2_ASAP7_75t_R _106_ ( .A(d[1]), .Y() );
  TIEHIx1_ASAP7_75t_R _107_ ( .H() );
endmodule
