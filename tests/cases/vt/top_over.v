module host_cluster(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_SL _300_ ( .A(a), .Y(n1) );
  INVx1_ASAP7_75t_SL _301_ ( .A(n1), .Y(n2) );
  DFFHQNx1_ASAP7_75t_R _302_ ( .CLK(clk), .D(n2), .QN(y) );
endmodule

module nightjar_oam(clk, a, y);
  input clk;
  input a;
  output [1:0] y;
  wire n0;
  host_cluster \u_west/cluster0 ( .clk(clk), .a(a), .y(y[0]) );
  host_cluster \u_west/cluster1  ( .clk(clk), .a(n0), .y(y[1]) );
  INVx1_ASAP7_75t_R _200_ (
    .A(a),
    .Y(n0)
  );
  oam_slice u_slice0 ( .clk(clk) );
  oam_slice u_slice1 ( .clk(clk) );
endmodule
