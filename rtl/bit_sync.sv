// Two-flop synchronizer for one bit.
module bit_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
