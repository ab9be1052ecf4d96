// Phase rotation of the corrected symbols and the decision-directed phase loop.
module phase_refiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][9:0]  corrected,        // corrector output, two cycles after the delay output
  input  logic [15:0]      pilot_phase,      // at the delay output
  input  logic             symbol_enable,    // at the delay output
  input  logic             symbol_pilot,     // at the delay output
  input  logic [1:0]       pilot_number,     // at the delay output
  input  logic [3:0]       kp_shift,
  input  logic [3:0]       ki_shift,
  output logic             sym_out_valid,
  output logic [63:0]      sym_out_data,
  output logic             status_slip
);

  // Values are numbered symbol 0 X, symbol 0 Y, symbol 1 X, symbol 1 Y.
  logic        [2:0]  enable_pipe;           // one cycle to three cycles after the delay output
  logic        [3:0]  pilot_pipe;            // one cycle to four cycles after the delay output
  logic        [1:0]  number_pipe [4];
  logic        [15:0] delayed_phase;
  logic        [15:0] total_phase;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] rotation_cosine;
  logic signed [11:0] rotation_sine;
  logic signed [9:0]  corrected_real [4];
  logic signed [9:0]  corrected_imag [4];
  logic signed [21:0] rotated_sum_real [4];  // the table's |cos| + |sin| is at most 2895
  logic signed [21:0] rotated_sum_imag [4];
  logic        [63:0] rotated_data;

  logic signed [7:0]  decided_real [4];
  logic signed [7:0]  decided_imag [4];
  logic signed [2:0]  decision_real [4];     // in units of 16
  logic signed [2:0]  decision_imag [4];
  logic signed [10:0] detector_term [4];
  logic               inphase_negative;
  logic               quadrature_negative;
  logic               column_negative;
  logic signed [9:0]  pilot_x_real;
  logic signed [9:0]  pilot_x_imag;
  logic signed [9:0]  pilot_y_real;
  logic signed [9:0]  pilot_y_imag;
  logic signed [10:0] slip_real;
  logic signed [10:0] slip_imag;
  logic        [10:0] slip_real_magnitude;
  logic        [10:0] slip_imag_magnitude;
  logic        [1:0]  slip_now;
  logic signed [13:0] turned_x;
  logic signed [13:0] turned_y;

  logic signed [10:0] term_register [4];
  logic        [2:0]  loop_valid;            // one cycle to three cycles after the output register
  logic        [1:0]  slip_quadrant [2];
  logic               pilot_check [2];
  logic signed [10:0] pilot_turned_x;        // half the turned pilot product, which is even
  logic signed [10:0] pilot_turned_y;
  logic signed [12:0] pilot_middle_x;
  logic signed [12:0] pilot_middle_y;
  logic        [2:0]  pilot_turns;           // directions of CORDIC steps 1 to 3
  logic signed [13:0] middle_x;
  logic signed [13:0] middle_y;
  logic        [2:0]  middle_turns;
  logic signed [13:0] step_x;
  logic signed [13:0] final_x;
  logic signed [13:0] last_x;
  logic signed [13:0] final_y;
  logic        [15:0] final_angle;
  logic        [15:0] pilot_error;
  logic        [15:0] pilot_correction;
  logic signed [12:0] phase_error;
  logic signed [24:0] scaled_error;
  logic signed [24:0] integral_increment;
  logic signed [25:0] integral_sum;
  logic signed [23:0] integral;
  logic        [23:0] proportional;
  logic        [23:0] phase_accumulator;

  // SIDE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_pipe <= '0;
    end else begin
      enable_pipe <= {enable_pipe[1:0], symbol_enable};
    end
  end

  always_ff @(posedge clk) begin
    pilot_pipe <= {pilot_pipe[2:0], symbol_pilot};
    number_pipe[0] <= pilot_number;
    for (int stage = 1; stage < 4; stage++) begin
      number_pipe[stage] <= number_pipe[stage-1];
    end
    delayed_phase <= pilot_phase;
  end

  // TOTAL PHASE AND TABLE
  assign total_phase = delayed_phase + phase_accumulator[23:8];

  sine_cosine u_table (
    .angle_index  (10'(total_phase >> 6)),
    .cosine_value (table_cosine),
    .sine_value   (table_sine)
  );

  always_ff @(posedge clk) begin
    rotation_cosine <= table_cosine;
    rotation_sine <= table_sine;
  end

  // ROTATION PRODUCTS
  // The rounding half of the output stage is added here.
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      corrected_real[value] = corrected[2*value];
      corrected_imag[value] = corrected[2*value + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < 4; value++) begin
      rotated_sum_real[value] <= 22'(corrected_real[value]) * 22'(rotation_cosine)
                               + 22'(corrected_imag[value]) * 22'(rotation_sine)
                               + 22'sd1024;
      rotated_sum_imag[value] <= 22'(corrected_imag[value]) * 22'(rotation_cosine)
                               - 22'(corrected_real[value]) * 22'(rotation_sine)
                               + 22'sd1024;
    end
  end

  // OUTPUT REGISTER
  function automatic logic [7:0] saturate(logic signed [21:0] value);
    if (value > 22'sd127) begin
      saturate = 8'h7f;
    end else if (value < -22'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      rotated_data[16*value +: 8] = saturate(rotated_sum_real[value] >>> 11);
      rotated_data[16*value + 8 +: 8] = saturate(rotated_sum_imag[value] >>> 11);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_out_valid <= 1'b0;
      sym_out_data <= '0;
    end else begin
      sym_out_valid <= enable_pipe[2];
      sym_out_data <= enable_pipe[2] ? rotated_data : 64'd0;
    end
  end

  // SLICER AND DETECTOR
  // In a pilot cycle symbol 0 takes the known pilot as its decision.
  assign inphase_negative = number_pipe[3][1] ^ number_pipe[3][0];
  assign quadrature_negative = number_pipe[3][1];

  function automatic logic signed [2:0] slice(logic signed [7:0] value);
    if (value < -8'sd32) begin
      slice = -3'sd3;
    end else if (value < 8'sd0) begin
      slice = -3'sd1;
    end else if (value < 8'sd32) begin
      slice = 3'sd1;
    end else begin
      slice = 3'sd3;
    end
  endfunction

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      decided_real[value] = sym_out_data[16*value +: 8];
      decided_imag[value] = sym_out_data[16*value + 8 +: 8];
      decision_real[value] = slice(decided_real[value]);
      decision_imag[value] = slice(decided_imag[value]);
    end
    if (pilot_pipe[3]) begin
      decision_real[0] = inphase_negative ? -3'sd2 : 3'sd2;
      decision_imag[0] = quadrature_negative ? -3'sd2 : 3'sd2;
      decision_real[1] = (inphase_negative ^ number_pipe[3][0]) ? -3'sd2 : 3'sd2;
      decision_imag[1] = (quadrature_negative ^ number_pipe[3][0]) ? -3'sd2 : 3'sd2;
    end
    for (int value = 0; value < 4; value++) begin
      detector_term[value] = 11'(decided_imag[value]) * 11'(decision_real[value])
                           - 11'(decided_real[value]) * 11'(decision_imag[value]);
    end
  end

  // SLIP CHECK
  // Both polarizations of the pilot symbol are taken, Y with the column sign.
  assign column_negative = number_pipe[3][0];
  assign pilot_x_real = (inphase_negative ? -10'(decided_real[0]) : 10'(decided_real[0]))
                      + (quadrature_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]));
  assign pilot_x_imag = (inphase_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]))
                      - (quadrature_negative ? -10'(decided_real[0]) : 10'(decided_real[0]));
  assign pilot_y_real = ((inphase_negative ^ column_negative) ? -10'(decided_real[1]) : 10'(decided_real[1]))
                      + ((quadrature_negative ^ column_negative) ? -10'(decided_imag[1]) : 10'(decided_imag[1]));
  assign pilot_y_imag = ((inphase_negative ^ column_negative) ? -10'(decided_imag[1]) : 10'(decided_imag[1]))
                      - ((quadrature_negative ^ column_negative) ? -10'(decided_real[1]) : 10'(decided_real[1]));
  assign slip_real = 11'(pilot_x_real) + 11'(pilot_y_real);
  assign slip_imag = 11'(pilot_x_imag) + 11'(pilot_y_imag);
  assign slip_real_magnitude = slip_real[10] ? -slip_real : slip_real;
  assign slip_imag_magnitude = slip_imag[10] ? -slip_imag : slip_imag;

  always_comb begin
    if (!pilot_pipe[3]) begin
      slip_now = 2'd0;
    end else if (slip_real_magnitude >= slip_imag_magnitude) begin
      slip_now = slip_real[10] ? 2'd2 : 2'd0;
    end else begin
      slip_now = slip_imag[10] ? 2'd3 : 2'd1;
    end
  end

  // PILOT ANGLE
  // The pilot product is turned back by its quadrant and scaled by 2, so the
  // CORDIC below measures what is left, within 45 degrees.
  always_comb begin
    case (slip_now)
      2'd0: begin
        turned_x = 14'(slip_real) <<< 1;
        turned_y = 14'(slip_imag) <<< 1;
      end
      2'd1: begin
        turned_x = 14'(slip_imag) <<< 1;
        turned_y = -(14'(slip_real) <<< 1);
      end
      2'd2: begin
        turned_x = -(14'(slip_real) <<< 1);
        turned_y = -(14'(slip_imag) <<< 1);
      end
      default: begin
        turned_x = -(14'(slip_imag) <<< 1);
        turned_y = 14'(slip_real) <<< 1;
      end
    endcase
  end

  // The first three steps keep only their directions, from which the next stage forms the angle.
  function automatic logic [15:0] turns_angle(logic [2:0] turns);
    turns_angle = '0;
    for (int step = 1; step <= 3; step++) begin
      if (turns[step-1]) begin
        turns_angle = turns_angle + cpr_tables_pkg::cordic_angle(step);
      end else begin
        turns_angle = turns_angle - cpr_tables_pkg::cordic_angle(step);
      end
    end
  endfunction

  always_comb begin
    middle_x = 14'(pilot_turned_x) <<< 1;
    middle_y = 14'(pilot_turned_y) <<< 1;
    for (int step = 1; step <= 3; step++) begin
      middle_turns[step-1] = (middle_y >= 0);
      if (middle_y >= 0) begin
        step_x = middle_x + (middle_y >>> step);
        middle_y = middle_y - (middle_x >>> step);
      end else begin
        step_x = middle_x - (middle_y >>> step);
        middle_y = middle_y + (middle_x >>> step);
      end
      middle_x = step_x;
    end
  end

  always_comb begin
    final_x = 14'(pilot_middle_x);
    final_y = 14'(pilot_middle_y);
    final_angle = turns_angle(pilot_turns);
    for (int step = 4; step <= 5; step++) begin
      if (final_y >= 0) begin
        last_x = final_x + (final_y >>> step);
        final_y = final_y - (final_x >>> step);
        final_angle = final_angle + cpr_tables_pkg::cordic_angle(step);
      end else begin
        last_x = final_x - (final_y >>> step);
        final_y = final_y + (final_x >>> step);
        final_angle = final_angle - cpr_tables_pkg::cordic_angle(step);
      end
      final_x = last_x;
    end
    pilot_error = {slip_quadrant[1], 14'd0} + final_angle;
  end

  // LOOP FILTER
  // Errors within 11.25 degrees are left to the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= '0;
      status_slip <= 1'b0;
      pilot_correction <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        slip_quadrant[stage] <= '0;
        pilot_check[stage] <= 1'b0;
      end
    end else begin
      loop_valid <= {loop_valid[1:0], sym_out_valid};
      status_slip <= (slip_now != 2'd0);
      slip_quadrant[0] <= slip_now;
      slip_quadrant[1] <= slip_quadrant[0];
      pilot_check[0] <= pilot_pipe[3];
      pilot_check[1] <= pilot_check[0];
      if (pilot_check[1] && ($signed(pilot_error) > 16'sd2048 || $signed(pilot_error) < -16'sd2048)) begin
        pilot_correction <= pilot_error;
      end else begin
        pilot_correction <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pilot_turned_x <= 11'(turned_x >>> 1);
    pilot_turned_y <= 11'(turned_y >>> 1);
    pilot_middle_x <= 13'(middle_x);
    pilot_middle_y <= 13'(middle_y);
    pilot_turns <= middle_turns;
  end

  always_ff @(posedge clk) begin
    term_register <= detector_term;
    phase_error <= 13'(term_register[0]) + 13'(term_register[1])
                 + 13'(term_register[2]) + 13'(term_register[3]);
  end

  assign scaled_error = 25'(phase_error) <<< 12;
  assign integral_increment = scaled_error >>> ki_shift;
  assign integral_sum = 26'(integral) + 26'(integral_increment);

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_valid[1]) begin
      integral <= '0;
    end else if (integral_sum > 26'sd8388607) begin
      integral <= 24'sh7fffff;
    end else if (integral_sum < -26'sd8388608) begin
      integral <= 24'sh800000;
    end else begin
      integral <= 24'(integral_sum);
    end
  end

  always_ff @(posedge clk) begin
    proportional <= 24'(scaled_error >>> kp_shift);
  end

  // PHASE ACCUMULATOR
  always_ff @(posedge clk) begin
    if (!rst_n || !loop_valid[2]) begin
      phase_accumulator <= '0;
    end else begin
      phase_accumulator <= phase_accumulator + proportional + integral + {pilot_correction, 8'd0};
    end
  end

endmodule
