// Clock gate built on the library's integrated clock gating cell.
module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clock_in),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(clock_out)
  );

endmodule
