// Clock root multiplexer between the functional and the scan clock.
module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  // Kit cells keep the two clock arcs apart, so a constant select blocks the other clock in timing.
  logic select_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clock_1),
    .A2(select),
    .B1(clock_0),
    .B2(select_n),
    .Y (clock_out)
  );

endmodule
