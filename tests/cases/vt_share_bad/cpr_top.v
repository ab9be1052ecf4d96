module cpr_top (clk,
    d,
    q);
 input clk;
 input [1:0] d;
 output [1:0] q;

 wire [1:0] n;

 TAPCELL_ASAP7_75t_R TAP_1 ();
 cpr_pll u_pll ();
 tracker u_tracker_0 (.clk(clk),
    .d(d[0]),
    .q(n[0]));
 tracker u_tracker_1 (.clk(clk),
    .d(d[1]),
    .q(n[1]));
 BUFx2_ASAP7_75t_R _01_ (.A(n[0]),
    .Y(q[0]));
 BUFx2_ASAP7_75t_R _02_ (.A(n[1]),
    .Y(q[1]));
 BUFx4_ASAP7_75t_R _03_ ();
 BUFx4_ASAP7_75t_R _04_ ();
 BUFx4_ASAP7_75t_R _05_ ();
 BUFx4_ASAP7_75t_R _06_ ();
 INVx1_ASAP7_75t_L _07_ ();
 INVx1_ASAP7_75t_L _08_ ();
 INVx1_ASAP7_75t_L _09_ ();
 INVx1_ASAP7_75t_L _10_ ();
endmodule
