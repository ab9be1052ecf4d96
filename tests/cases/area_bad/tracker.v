module tracker(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_delay.line[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(d[0])
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(n1),
    .Y(q[0])
  );
  assign n2 = d[1] & n1;
  DFFHQNx1_ASAP7_75t_R \u_delay.line[1]$_DFF_P_  (
    .QN(q[1]),
    .CLK(clk),
    .D(n2)
  );
endmodule
