// Two-by-two complex matrix correction of both symbols in two stages.
module jones_corrector (
  input  logic                                 clk,
  input  logic [63:0]                          symbols,        // delay output
  input  logic [7:0][cpr_pkg::COEFF_WIDTH-1:0] coefficients,
  output logic [7:0][9:0]                      corrected       // per symbol X, Y, real before imaginary
);

  localparam int WIDTH = cpr_pkg::COEFF_WIDTH;
  localparam int FRACTION = cpr_pkg::COEFF_FRACTION;
  localparam int PRODUCT = WIDTH + 9;                    // two products and the rounding half
  localparam int HIGH = PRODUCT - FRACTION;
  localparam logic signed [PRODUCT-1:0] ROUNDING = PRODUCT'(1) <<< (FRACTION - 1);

  logic signed [7:0]        symbol_real [2][2];          // [symbol][polarization]
  logic signed [7:0]        symbol_imag [2][2];
  logic signed [WIDTH-1:0]  matrix_real [2][2];          // [row][column]
  logic signed [WIDTH-1:0]  matrix_imag [2][2];
  logic signed [PRODUCT-1:0] product_real [2][2][2];    // [symbol][row][column]
  logic signed [PRODUCT-1:0] product_imag [2][2][2];
  logic signed [HIGH-1:0]    column_real [2][2][2];      // product above the fraction
  logic signed [HIGH-1:0]    column_imag [2][2][2];
  logic                      column_real_carry [2][2];   // [symbol][row]
  logic                      column_imag_carry [2][2];
  logic signed [HIGH:0]      row_real [2][2];
  logic signed [HIGH:0]      row_imag [2][2];

  function automatic logic [9:0] saturate(logic signed [HIGH:0] value);
    if (value > (HIGH+1)'(511)) begin
      saturate = 10'h1ff;
    end else if (value < -(HIGH+1)'(512)) begin
      saturate = 10'h200;
    end else begin
      saturate = value[9:0];
    end
  endfunction

  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        symbol_real[symbol][polarization] = symbols[32*symbol + 16*polarization +: 8];
        symbol_imag[symbol][polarization] = symbols[32*symbol + 16*polarization + 8 +: 8];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        matrix_real[row][column] = coefficients[4*row + 2*column];
        matrix_imag[row][column] = coefficients[4*row + 2*column + 1];
      end
    end
  end

  // COLUMN PRODUCTS
  // The rounding half rides on column 0.
  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          product_real[symbol][row][column] =
              PRODUCT'(matrix_real[row][column]) * PRODUCT'(symbol_real[symbol][column])
            - PRODUCT'(matrix_imag[row][column]) * PRODUCT'(symbol_imag[symbol][column])
            + (column == 0 ? ROUNDING : PRODUCT'(0));
          product_imag[symbol][row][column] =
              PRODUCT'(matrix_real[row][column]) * PRODUCT'(symbol_imag[symbol][column])
            + PRODUCT'(matrix_imag[row][column]) * PRODUCT'(symbol_real[symbol][column])
            + (column == 0 ? ROUNDING : PRODUCT'(0));
        end
      end
    end
  end

  // Only the parts above the fraction are stored, with the carry that the two fractions give,
  // because the row sum drops the fraction.
  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          column_real[symbol][row][column] <= product_real[symbol][row][column][PRODUCT-1:FRACTION];
          column_imag[symbol][row][column] <= product_imag[symbol][row][column][PRODUCT-1:FRACTION];
        end
        column_real_carry[symbol][row] <=
            ((FRACTION+1)'(product_real[symbol][row][0][FRACTION-1:0])
           + (FRACTION+1)'(product_real[symbol][row][1][FRACTION-1:0])) >> FRACTION;
        column_imag_carry[symbol][row] <=
            ((FRACTION+1)'(product_imag[symbol][row][0][FRACTION-1:0])
           + (FRACTION+1)'(product_imag[symbol][row][1][FRACTION-1:0])) >> FRACTION;
      end
    end
  end

  // ROW SUMS
  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int row = 0; row < 2; row++) begin
        row_real[symbol][row] = (HIGH+1)'(column_real[symbol][row][0]) + (HIGH+1)'(column_real[symbol][row][1])
                              + (HIGH+1)'($signed({1'b0, column_real_carry[symbol][row]}));
        row_imag[symbol][row] = (HIGH+1)'(column_imag[symbol][row][0]) + (HIGH+1)'(column_imag[symbol][row][1])
                              + (HIGH+1)'($signed({1'b0, column_imag_carry[symbol][row]}));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int row = 0; row < 2; row++) begin
        corrected[4*symbol + 2*row] <= saturate(row_real[symbol][row]);
        corrected[4*symbol + 2*row + 1] <= saturate(row_imag[symbol][row]);
      end
    end
  end

endmodule
