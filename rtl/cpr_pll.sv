// Clock PLL, a hard macro seen here by its pins only.
module cpr_pll (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic [19:0] setting,
  output logic        clk_out,
  output logic        lock
);

endmodule
