module tracker (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_1 ();
 DECAPx4_ASAP7_75t_R FILLER_2 ();
 fakeregfile_64x64 u_history (.clk(clk));
 INVx2_ASAP7_75t_SL _01_ (.A(d),
    .Y(n1));
 INVx2_ASAP7_75t_SL _02_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL _03_ (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL _04_ (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R _05_ (.A(n4),
    .Y(q));
 TIELOx1_ASAP7_75t_L _06_ ();
 INVx1_ASAP7_75t_R _07_ ();
 INVx1_ASAP7_75t_R _08_ ();
 INVx1_ASAP7_75t_L _09_ ();
 INVx1_ASAP7_75t_L _10_ ();
endmodule
