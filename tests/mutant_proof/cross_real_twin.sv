// Twin of the correlator's cross_real register with bit 26 inverted at Q, bound beside the original.
module cross_real_twin #(
  parameter logic [3:0] CHECK_STEP = 4'd11
) (
  input logic               clk,
  input logic               rst_n,
  input logic        [3:0]  run_step,
  input logic signed [26:0] cross_real_next,
  input logic signed [26:0] cross_real,
  input logic signed [26:0] cross_imag,
  input logic        [26:0] cross_imag_magnitude,
  input logic               reference_valid,
  input logic        [15:0] previous_angle,
  input logic        [15:0] half_angle,
  input logic               far_branch
);

  logic signed [26:0] twin_register;
  logic signed [26:0] twin_read;
  logic        [26:0] twin_real_magnitude;
  logic        [2:0]  twin_octant;
  logic        [15:0] twin_reference;
  logic signed [15:0] twin_difference;
  logic               twin_far_branch;

  // The inverted Q also feeds the register's hold path.
  assign twin_read = twin_register ^ (27'd1 << 26);

  always_ff @(posedge clk) begin
    if (run_step == 4'd3) begin
      twin_register <= cross_real_next;
    end else if (run_step == 4'd4) begin
      twin_register <= twin_read + cross_real_next;
    end else begin
      twin_register <= twin_read;
    end
  end

  // BRANCH FROM THE TWIN
  assign twin_real_magnitude = twin_read[26] ? -twin_read : twin_read;

  always_comb begin
    case ({twin_read[26], cross_imag[26]})
      2'b00: twin_octant = (twin_real_magnitude >= cross_imag_magnitude) ? 3'd0 : 3'd1;
      2'b10: twin_octant = (twin_real_magnitude >= cross_imag_magnitude) ? 3'd3 : 3'd2;
      2'b11: twin_octant = (twin_real_magnitude >= cross_imag_magnitude) ? 3'd4 : 3'd5;
      default: twin_octant = (twin_real_magnitude >= cross_imag_magnitude) ? 3'd7 : 3'd6;
    endcase
  end

  assign twin_reference = reference_valid ? {twin_octant, 13'h1000} : previous_angle;
  assign twin_difference = half_angle - twin_reference;
  assign twin_far_branch = (twin_difference < -16'sd16384) || (twin_difference > 16'sd16383);

  // PROPERTIES
  // Both registers power up alike, and reset comes in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (twin_register == cross_real);
      assume (!rst_n);
    end
    if (started && run_step == CHECK_STEP) begin
      assert (twin_read == cross_real);
      assert (twin_far_branch == far_branch);
    end
  end

endmodule

bind pilot_correlator cross_real_twin #(.CHECK_STEP(`CHECK_STEP)) u_cross_real_twin (.*);
