// Scaled inverse of the fused matrix for the corrector, six stages.
module matrix_inverse (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      start,
  input  logic [7:0][13:0]                          fused,     // XX, XY, YX, YY, real before imaginary
  input  logic                                      test_enable,
  output logic                                      done,
  output logic                                      usable,
  output logic [7:0][cpr_pkg::COEFF_WIDTH-1:0]      inverse
);

  localparam int WIDTH = cpr_pkg::COEFF_WIDTH;
  localparam int FRACTION = cpr_pkg::COEFF_FRACTION;
  localparam logic signed [27:0] LARGEST = 28'sd2 ** (WIDTH - 1) - 28'sd1;
  localparam logic signed [27:0] SMALLEST = -(28'sd2 ** (WIDTH - 1));

  logic        [5:0]       progress;          // bit i holds the estimate of cycle 17 + i
  logic                    row_x_step;
  logic                    row_y_step;
  logic signed [13:0]      left_operand [4];
  logic signed [13:0]      right_operand [4];
  logic                    negate [4];
  logic signed [13:0]      multiplicand [4];
  logic signed [27:0]      rounding_half;
  logic signed [27:0]      product [4];
  logic signed [28:0]      determinant;
  logic        [4:0]       determinant_length;
  logic        [4:0]       mantissa_shift;
  logic        [9:0]       mantissa;
  logic        [4:0]       scale;
  logic                    determinant_usable;
  logic        [10:0]      seed;
  logic        [3:0][WIDTH-1:0] rounded_row_x;
  logic        [3:0][WIDTH-1:0] rounded_now;
  logic                    inverse_clock;

  // PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress <= '0;
    end else begin
      progress <= {progress[4:0], start};
    end
  end

  // The data path loads only from the start to the last row. The products, the determinant, the
  // mantissa and row X load on every edge of the gate, because each is read only in the cycle
  // after its own step.
  clock_gate u_gate (
    .clock_in    (clk),
    .enable      (start | (progress[4:0] != 5'd0)),
    .test_enable (test_enable),
    .clock_out   (inverse_clock)
  );

  assign row_x_step = progress[3];
  assign row_y_step = progress[4];
  assign done = progress[5];
  assign usable = determinant_usable;

  // SHARED MULTIPLIERS
  // The start cycle forms the determinant products, the next two uses scale
  // the adjugate rows by the seed. A negated element of the adjugate is
  // taken as (~F) r + r, which keeps the negation inside the product tree,
  // and the rounding half is added there too.
  always_comb begin
    rounding_half = 28'sd0;
    for (int unit = 0; unit < 4; unit++) begin
      negate[unit] = 1'b0;
      right_operand[unit] = 14'({1'b0, seed});
    end
    if (row_x_step) begin
      left_operand[0] = fused[6];
      left_operand[1] = fused[7];
      left_operand[2] = fused[2];
      left_operand[3] = fused[3];
      negate[2] = 1'b1;
      negate[3] = 1'b1;
      rounding_half = 28'sd1 <<< (scale - 5'd1);
    end else if (row_y_step) begin
      left_operand[0] = fused[4];
      left_operand[1] = fused[5];
      left_operand[2] = fused[0];
      left_operand[3] = fused[1];
      negate[0] = 1'b1;
      negate[1] = 1'b1;
      rounding_half = 28'sd1 <<< (scale - 5'd1);
    end else begin
      left_operand[0] = fused[0];
      left_operand[1] = fused[1];
      left_operand[2] = fused[2];
      left_operand[3] = fused[3];
      right_operand[0] = fused[6];
      right_operand[1] = fused[7];
      right_operand[2] = fused[4];
      right_operand[3] = fused[5];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      multiplicand[unit] = negate[unit] ? ~left_operand[unit] : left_operand[unit];
    end
  end

  always_ff @(posedge inverse_clock) begin
    for (int unit = 0; unit < 4; unit++) begin
      product[unit] <= 28'(multiplicand[unit]) * 28'(right_operand[unit])
                     + (negate[unit] ? 28'(right_operand[unit]) : 28'sd0)
                     + rounding_half;
    end
  end

  // DETERMINANT
  always_ff @(posedge inverse_clock) begin
    determinant <= 29'(product[0]) - 29'(product[1]) - 29'(product[2]) + 29'(product[3]);
  end

  // MANTISSA
  function automatic logic [4:0] bit_length(logic [27:0] value);
    bit_length = 5'd0;
    for (int index = 0; index < 28; index++) begin
      if (value[index]) begin
        bit_length = 5'(index + 1);
      end
    end
  endfunction

  assign determinant_length = bit_length(determinant[27:0]);
  assign mantissa_shift = (determinant_length > 5'd10) ? determinant_length - 5'd10 : 5'd0;

  always_ff @(posedge inverse_clock) begin
    mantissa <= 10'(determinant[27:0] >> mantissa_shift);
    if (progress[1]) begin
      determinant_usable <= (determinant >= 29'sd1024);
      scale <= determinant_length + 5'd1 - 5'(FRACTION);
    end
  end

  // SEED
  always_ff @(posedge inverse_clock) begin
    if (progress[2]) begin
      seed <= cpr_tables_pkg::reciprocal_seed(mantissa);
    end
  end

  // ROUNDING
  function automatic logic [WIDTH-1:0] saturate(logic signed [27:0] value);
    if (value > LARGEST) begin
      saturate = LARGEST[WIDTH-1:0];
    end else if (value < SMALLEST) begin
      saturate = SMALLEST[WIDTH-1:0];
    end else begin
      saturate = value[WIDTH-1:0];
    end
  endfunction

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      rounded_now[unit] = saturate(product[unit] >>> scale);
    end
  end

  always_ff @(posedge inverse_clock) begin
    rounded_row_x <= rounded_now;
  end

  assign inverse = {rounded_now, rounded_row_x};

endmodule
