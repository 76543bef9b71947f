module nightjar_oam(clk, a, y);
  input clk;
  input a;
  output y;
  wire n0;
  INVx1_ASAP7_75t_R _200_ ( .A(a), .Y(n0) );
  BUFx2_ASAP7_75t_L _201_ ( .A(n0), .Y(y) );
  DFFHQNx1_ASAP7_75t_R _202_ ( .CLK(clk), .D(n0), .QN() );
  oam_slice u_slice0 ( .clk(clk) );
  oam_slice u_slice1 ( .clk(clk) );
  oam_slice u_slice2 ( .clk(clk) );
  oam_slice u_slice3 ( .clk(clk) );
  oam_slice u_slice4 ( .clk(clk) );
  oam_slice u_slice5 ( .clk(clk) );
  oam_slice u_slice6 ( .clk(clk) );
  oam_slice u_slice7 ( .clk(clk) );
endmodule
