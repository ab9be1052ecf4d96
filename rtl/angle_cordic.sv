// Vectoring CORDIC that takes two iterations a cycle through one pair of stages.
module angle_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [15:0] load_x,
  input  logic signed [15:0] load_y,
  input  logic        [15:0] load_angle,
  output logic        [15:0] angle         // valid for one cycle, seven cycles after the load
);

  logic               running;
  logic        [2:0]  pair;                // runs iterations 2 pair and 2 pair + 1

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic        [15:0] z;
  logic        [3:0]  first_step;
  logic        [3:0]  second_step;
  logic signed [15:0] middle_x;
  logic signed [15:0] middle_y;
  logic        [15:0] middle_z;
  logic signed [15:0] final_x;
  logic signed [15:0] final_y;
  logic        [15:0] final_z;

  // PAIR COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair <= '0;
    end else if (load) begin
      running <= 1'b1;
      pair <= '0;
    end else if (running) begin
      running <= (pair != 3'd6);
      pair <= pair + 3'd1;
    end
  end

  assign first_step = {pair, 1'b0};
  assign second_step = {pair, 1'b1};

  // FIRST ITERATION
  always_comb begin
    if (!y[15]) begin
      middle_x = x + (y >>> first_step);
      middle_y = y - (x >>> first_step);
      middle_z = z + cpr_tables_pkg::cordic_angle(int'(first_step));
    end else begin
      middle_x = x - (y >>> first_step);
      middle_y = y + (x >>> first_step);
      middle_z = z - cpr_tables_pkg::cordic_angle(int'(first_step));
    end
  end

  // SECOND ITERATION
  always_comb begin
    if (!middle_y[15]) begin
      final_x = middle_x + (middle_y >>> second_step);
      final_y = middle_y - (middle_x >>> second_step);
      final_z = middle_z + cpr_tables_pkg::cordic_angle(int'(second_step));
    end else begin
      final_x = middle_x - (middle_y >>> second_step);
      final_y = middle_y + (middle_x >>> second_step);
      final_z = middle_z - cpr_tables_pkg::cordic_angle(int'(second_step));
    end
  end

  // The iterations go on past the seventh pair, since the angle is read only in the cycle after it.
  always_ff @(posedge clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      z <= load_angle;
    end else begin
      x <= final_x;
      y <= final_y;
      z <= final_z;
    end
  end

  assign angle = z;

endmodule
