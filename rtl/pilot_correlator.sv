// Pilot correlation, block phase and window average of one lane.
module pilot_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         input_valid,
  input  logic         input_pilot,
  input  logic [31:0]  input_symbol,      // symbol 0 of the input register
  input  logic         blk_strobe,
  input  logic [7:0]   blk_index,
  input  logic         lane_enable,
  input  logic [2:0]   window_log2,
  input  logic         window_clear,      // apply that changes W or disables the lane
  input  logic         test_enable,
  output logic [7:0]   ended_block,
  output logic         block_ended,
  output logic         est_out_valid,
  output logic [7:0]   est_out_block,
  output logic [127:0] est_out_data,
  output logic         status_framing
);

  // Components are numbered XX, XY, YX, YY (row, then column).
  logic               block_open;
  logic        [5:0]  block_cycle;
  logic               block_good;
  logic               end_clear;

  logic               pilot_slot;
  logic               first_pilot;
  logic        [1:0]  pilot_number;
  logic               inphase_negative;
  logic               quadrature_negative;
  logic               column_negative;
  logic signed [7:0]  received_inphase [2];
  logic signed [7:0]  received_quadrature [2];
  logic signed [9:0]  pilot_real [2];
  logic signed [9:0]  pilot_imag [2];
  logic signed [11:0] correlation_real [4];
  logic signed [11:0] correlation_imag [4];

  logic        [3:0]  run_step;
  logic               run_good;
  logic        [2:0]  run_window;

  logic               determinant_step;
  logic               reference_x_step;
  logic               reference_y_step;
  logic               row_x_step;
  logic               row_y_step;
  logic        [1:0]  first_component;
  logic        [1:0]  second_component;
  logic signed [11:0] left_operand [8];
  logic signed [11:0] right_operand [8];
  logic signed [23:0] product [8];

  logic signed [24:0] determinant_real_next;
  logic signed [24:0] determinant_imag_next;
  logic signed [24:0] determinant_real;
  logic signed [24:0] determinant_imag;
  logic        [24:0] magnitude_next;
  logic        [24:13] magnitude_bits;     // only bit lengths above 13 shift
  logic        [4:0]  normalize_shift;
  logic signed [15:0] normalized_real;
  logic signed [15:0] normalized_imag;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic        [15:0] start_angle;
  logic        [15:0] cordic_result;

  logic               reference_valid;
  logic signed [11:0] reference_real [4];
  logic signed [11:0] reference_imag [4];
  logic signed [26:0] cross_real_next;
  logic signed [26:0] cross_imag_next;
  logic signed [26:0] cross_real;
  logic signed [26:0] cross_imag;
  logic        [26:0] cross_real_magnitude;
  logic        [26:0] cross_imag_magnitude;
  logic        [2:0]  cross_octant;
  logic        [15:0] cross_angle;

  logic        [15:0] half_angle;
  logic        [15:0] branch_reference;
  logic signed [15:0] branch_difference;
  logic               far_branch;
  logic        [15:0] block_angle;
  logic        [15:0] previous_angle;

  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] rotation_cosine;
  logic signed [11:0] rotation_sine;
  logic signed [24:0] rotated_sum_real [2];
  logic signed [24:0] rotated_sum_imag [2];
  logic signed [11:0] rotated_real [2];
  logic signed [11:0] rotated_imag [2];

  logic signed [17:0] window_real [4];
  logic signed [17:0] window_imag [4];
  logic signed [17:0] window_row_x_real [2];   // components XX and XY
  logic signed [17:0] window_row_x_imag [2];
  logic signed [17:0] window_row_y_real [2];   // components YX and YY
  logic signed [17:0] window_row_y_imag [2];
  logic        [5:0]  window_fill;
  logic        [5:0]  window_length;
  logic               window_full;
  logic               clear_pending;
  logic               clear_execute;
  logic signed [15:0] history_real [2];
  logic signed [15:0] history_imag [2];
  logic signed [13:0] mean_real [4];
  logic signed [13:0] mean_imag [4];

  logic               pilot_clock;
  logic               sequence_clock;
  logic               product_clock;
  logic               window_clock;
  logic               window_low_clock;
  logic               window_high_clock;
  logic               output_clock;
  logic               window_load;
  logic               window_clear_load;
  logic               estimate_load;

  logic               history_read;
  logic        [5:0]  history_read_address;
  logic        [63:0] history_read_data;
  logic               history_write;
  logic        [5:0]  history_write_address;
  logic        [63:0] history_write_data;

  // FRAMING
  framing_check u_framing (
    .clk            (clk),
    .rst_n          (rst_n),
    .input_valid    (input_valid),
    .input_pilot    (input_pilot),
    .blk_strobe     (blk_strobe),
    .blk_index      (blk_index),
    .lane_enable    (lane_enable),
    .block_open     (block_open),
    .block_cycle    (block_cycle),
    .block_good     (block_good),
    .ended_block    (ended_block),
    .block_ended    (block_ended),
    .end_clear      (end_clear),
    .status_framing (status_framing)
  );

  // PILOT ACCUMULATION
  // The first pilot loads the accumulators, which stands for the clear at
  // block cycle 0 that comes before the strobe.
  assign pilot_slot = block_open & !blk_strobe & (block_cycle[3:0] == 4'd8);
  assign first_pilot = (block_cycle[5:4] == 2'd0);
  assign pilot_number = block_cycle[5:4];
  assign inphase_negative = pilot_number[1] ^ pilot_number[0];
  assign quadrature_negative = pilot_number[1];
  assign column_negative = pilot_number[0];

  assign received_inphase[0] = input_symbol[7:0];
  assign received_quadrature[0] = input_symbol[15:8];
  assign received_inphase[1] = input_symbol[23:16];
  assign received_quadrature[1] = input_symbol[31:24];

  function automatic logic signed [9:0] with_sign(logic signed [7:0] value, logic negative);
    with_sign = negative ? -10'(value) : 10'(value);
  endfunction

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      pilot_real[row] = with_sign(received_inphase[row], inphase_negative)
                      + with_sign(received_quadrature[row], quadrature_negative);
      pilot_imag[row] = with_sign(received_quadrature[row], inphase_negative)
                      - with_sign(received_inphase[row], quadrature_negative);
    end
  end

  // The accumulators have no reset and load on every edge that the gate passes.
  clock_gate u_gate_pilots (
    .clock_in    (clk),
    .enable      (pilot_slot),
    .test_enable (test_enable),
    .clock_out   (pilot_clock)
  );

  always_ff @(posedge pilot_clock) begin
    for (int row = 0; row < 2; row++) begin
      correlation_real[2*row] <= (first_pilot ? 12'sd0 : correlation_real[2*row])
                               + 12'(pilot_real[row]);
      correlation_imag[2*row] <= (first_pilot ? 12'sd0 : correlation_imag[2*row])
                               + 12'(pilot_imag[row]);
      correlation_real[2*row+1] <= (first_pilot ? 12'sd0 : correlation_real[2*row+1])
                                 + (column_negative ? -12'(pilot_real[row]) : 12'(pilot_real[row]));
      correlation_imag[2*row+1] <= (first_pilot ? 12'sd0 : correlation_imag[2*row+1])
                                 + (column_negative ? -12'(pilot_imag[row]) : 12'(pilot_imag[row]));
    end
  end

  // BLOCK SEQUENCE
  // Step 1 is the cycle after the last pilot, step 7 holds block cycle 63 in
  // the input register, and the window update ends with step 15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_step <= '0;
    end else if (block_open && !blk_strobe && block_cycle == 6'd56) begin
      run_step <= 4'd1;
    end else if (run_step != 4'd0) begin
      run_step <= run_step + 4'd1;
    end
  end

  // Registers of the block sequence load only while it runs.
  clock_gate u_gate_sequence (
    .clock_in    (clk),
    .enable      ((run_step != 4'd0) | !rst_n),
    .test_enable (test_enable),
    .clock_out   (sequence_clock)
  );

  // Step decodes for the multiplier operands are registered because they
  // fan out to every operand bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      determinant_step <= 1'b0;
      reference_x_step <= 1'b0;
      reference_y_step <= 1'b0;
      row_x_step <= 1'b0;
      row_y_step <= 1'b0;
    end else begin
      determinant_step <= block_open && !blk_strobe && block_cycle == 6'd56;
      reference_x_step <= (run_step == 4'd1);
      reference_y_step <= (run_step == 4'd2);
      row_x_step <= (run_step == 4'd12);
      row_y_step <= (run_step == 4'd13);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_good <= 1'b0;
    end else if (run_step == 4'd7) begin
      run_good <= block_good;
    end else if (run_step == 4'd15) begin
      run_good <= 1'b0;
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (run_step == 4'd7) begin
      run_window <= window_log2;
    end
  end

  // SHARED MULTIPLIERS
  // Step 1 forms the determinant products, steps 2 and 3 the products of
  // rows X and Y with the reference matrix, and steps 13 and 14 rotate rows
  // X and Y by the block angle.
  assign first_component = (row_y_step || reference_y_step) ? 2'd2 : 2'd0;
  assign second_component = first_component + 2'd1;

  always_comb begin
    left_operand[0] = correlation_real[first_component];
    left_operand[1] = correlation_imag[first_component];
    left_operand[2] = correlation_imag[first_component];
    left_operand[3] = correlation_real[first_component];
    left_operand[4] = correlation_real[second_component];
    left_operand[5] = correlation_imag[second_component];
    left_operand[6] = correlation_imag[second_component];
    left_operand[7] = correlation_real[second_component];
    for (int index = 0; index < 8; index++) begin
      if (determinant_step) begin
        right_operand[index] = index[0] ? correlation_imag[index < 4 ? 3 : 2]
                                        : correlation_real[index < 4 ? 3 : 2];
      end else if (reference_x_step || reference_y_step) begin
        right_operand[index] = index[0] ? reference_imag[index < 4 ? first_component : second_component]
                                        : reference_real[index < 4 ? first_component : second_component];
      end else begin
        right_operand[index] = index[0] ? rotation_sine : rotation_cosine;
      end
    end
  end

  // The products have a gate of their own, open in the five steps that form them.
  clock_gate u_gate_product (
    .clock_in    (clk),
    .enable      (determinant_step | reference_x_step | reference_y_step | row_x_step | row_y_step),
    .test_enable (test_enable),
    .clock_out   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int index = 0; index < 8; index++) begin
      product[index] <= left_operand[index] * right_operand[index];
    end
  end

  // DETERMINANT
  assign determinant_real_next = 25'(product[0]) - 25'(product[1])
                               - 25'(product[4]) + 25'(product[5]);
  assign determinant_imag_next = 25'(product[2]) + 25'(product[3])
                               - 25'(product[6]) - 25'(product[7]);

  // The determinant loads with every product. The CORDIC reads it only in step 3, after the load
  // at the end of step 2.
  assign magnitude_next = (determinant_real_next[24] ? -determinant_real_next : determinant_real_next)
                        | (determinant_imag_next[24] ? -determinant_imag_next : determinant_imag_next);

  always_ff @(posedge product_clock) begin
    determinant_real <= determinant_real_next;
    determinant_imag <= determinant_imag_next;
    magnitude_bits <= magnitude_next[24:13];
  end

  // MATRIX REFERENCE
  // The window sum before this block stands for the matrix. A fixed shift
  // brings it to the multiplier width, since only its direction counts.
  assign reference_valid = (window_fill != 6'd0);

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      reference_real[component] = 12'(window_real[component] >>> 6);
      reference_imag[component] = 12'(window_imag[component] >>> 6);
    end
  end

  assign cross_real_next = 27'(product[0]) + 27'(product[1]) + 27'(product[4]) + 27'(product[5]);
  assign cross_imag_next = 27'(product[2]) - 27'(product[3]) + 27'(product[6]) - 27'(product[7]);

  always_ff @(posedge sequence_clock) begin
    if (run_step == 4'd3) begin
      cross_real <= cross_real_next;
      cross_imag <= cross_imag_next;
    end else if (run_step == 4'd4) begin
      cross_real <= cross_real + cross_real_next;
      cross_imag <= cross_imag + cross_imag_next;
    end
  end

  // The octant of the sum, counted from the positive real axis, places the
  // channel phase within 22.5 degrees, which is all the branch needs.
  assign cross_real_magnitude = cross_real[26] ? -cross_real : cross_real;
  assign cross_imag_magnitude = cross_imag[26] ? -cross_imag : cross_imag;

  always_comb begin
    case ({cross_real[26], cross_imag[26]})
      2'b00: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd0 : 3'd1;
      2'b10: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd3 : 3'd2;
      2'b11: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd4 : 3'd5;
      default: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd7 : 3'd6;
    endcase
  end

  assign cross_angle = {cross_octant, 13'h1000};

  // NORMALIZATION
  // The bit length of the larger magnitude equals that of the OR of both, and the shift is the
  // length beyond 13 bits, so it is the bit length of the bits above 13.
  function automatic logic [4:0] bit_length(logic [11:0] value);
    bit_length = 5'd0;
    for (int index = 0; index < 12; index++) begin
      if (value[index]) begin
        bit_length = 5'(index + 1);
      end
    end
  endfunction

  assign normalize_shift = bit_length(magnitude_bits);
  assign normalized_real = 16'(determinant_real >>> normalize_shift);
  assign normalized_imag = 16'(determinant_imag >>> normalize_shift);
  assign start_x = normalized_real[15] ? -normalized_real : normalized_real;
  assign start_y = normalized_real[15] ? -normalized_imag : normalized_imag;
  assign start_angle = normalized_real[15] ? 16'h8000 : 16'h0000;

  // CORDIC
  angle_cordic u_cordic (
    .clk        (sequence_clock),
    .rst_n      (rst_n),
    .load       (run_step == 4'd3),
    .load_x     (start_x),
    .load_y     (start_y),
    .load_angle (start_angle),
    .angle      (cordic_result)
  );

  // HALF ANGLE AND BRANCH
  assign half_angle = cordic_result >> 1;
  assign branch_reference = reference_valid ? cross_angle : previous_angle;
  assign branch_difference = half_angle - branch_reference;
  assign far_branch = (branch_difference < -16'sd16384) || (branch_difference > 16'sd16383);

  always_ff @(posedge sequence_clock) begin
    if (run_step == 4'd11) begin
      block_angle <= far_branch ? half_angle + 16'h8000 : half_angle;
    end
  end

  // PHASE REMOVAL
  sine_cosine u_table (
    .angle_index  (block_angle[15:6]),
    .cosine_value (table_cosine),
    .sine_value   (table_sine)
  );

  // The rotation follows the block angle one step later and is read in steps 13 and 14.
  always_ff @(posedge sequence_clock) begin
    rotation_cosine <= table_cosine;
    rotation_sine <= table_sine;
  end

  always_comb begin
    rotated_sum_real[0] = 25'(product[0]) + 25'(product[1]) + 25'sd1024;
    rotated_sum_imag[0] = 25'(product[2]) - 25'(product[3]) + 25'sd1024;
    rotated_sum_real[1] = 25'(product[4]) + 25'(product[5]) + 25'sd1024;
    rotated_sum_imag[1] = 25'(product[6]) - 25'(product[7]) + 25'sd1024;
    for (int part = 0; part < 2; part++) begin
      rotated_real[part] = 12'(rotated_sum_real[part] >>> 11);
      rotated_imag[part] = 12'(rotated_sum_imag[part] >>> 11);
    end
  end

  // CORRELATION HISTORY
  // The oldest block is read one cycle ahead of the write of the new one,
  // which matters for W = 32 where both use the same slot.
  assign window_length = 6'd1 << run_window;
  assign window_full = (window_fill == window_length);

  assign history_read = run_good & window_full & (run_step == 4'd13 || run_step == 4'd14);
  assign history_read_address = {ended_block[4:0] - window_length[4:0], run_step == 4'd14};
  assign history_write = run_good & (run_step == 4'd14 || run_step == 4'd15);
  assign history_write_address = {ended_block[4:0], run_step == 4'd15};
  assign history_write_data = {16'(rotated_imag[1]), 16'(rotated_real[1]),
                               16'(rotated_imag[0]), 16'(rotated_real[0])};

  sram_64x64 u_history (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (history_write),
    .write_address (history_write_address),
    .write_data    (history_write_data),
    .read_enable   (history_read),
    .read_address  (history_read_address),
    .read_data     (history_read_data)
  );

  // WINDOW SUM
  // A clear waits while a good block is between its judgement and its
  // window update, so that block is taken before the event that clears.
  assign clear_execute = clear_pending & !run_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= window_clear | end_clear | (clear_pending & run_good);
    end
  end

  always_comb begin
    history_real[0] = window_full ? history_read_data[15:0] : 16'sd0;
    history_imag[0] = window_full ? history_read_data[31:16] : 16'sd0;
    history_real[1] = window_full ? history_read_data[47:32] : 16'sd0;
    history_imag[1] = window_full ? history_read_data[63:48] : 16'sd0;
  end

  // Each half of the window sum has a gate of its own: components XX and XY load in step 14, YX
  // and YY in step 15 of a judged block. The fill count and the previous angle load in steps 12
  // and 15. All of them load on a clear and in reset.
  assign window_clear_load = !rst_n | clear_execute;
  assign window_load = window_clear_load | (run_good & (run_step == 4'd12 || run_step == 4'd15));

  clock_gate u_gate_window (
    .clock_in    (clk),
    .enable      (window_load),
    .test_enable (test_enable),
    .clock_out   (window_clock)
  );

  clock_gate u_gate_window_low (
    .clock_in    (clk),
    .enable      (window_clear_load | (run_good & (run_step == 4'd14))),
    .test_enable (test_enable),
    .clock_out   (window_low_clock)
  );

  clock_gate u_gate_window_high (
    .clock_in    (clk),
    .enable      (window_clear_load | (run_good & (run_step == 4'd15))),
    .test_enable (test_enable),
    .clock_out   (window_high_clock)
  );

  always_ff @(posedge window_low_clock) begin
    for (int part = 0; part < 2; part++) begin
      if (!rst_n || clear_execute) begin
        window_row_x_real[part] <= '0;
        window_row_x_imag[part] <= '0;
      end else begin
        window_row_x_real[part] <= window_row_x_real[part] + 18'(rotated_real[part]) - 18'(history_real[part]);
        window_row_x_imag[part] <= window_row_x_imag[part] + 18'(rotated_imag[part]) - 18'(history_imag[part]);
      end
    end
  end

  always_ff @(posedge window_high_clock) begin
    for (int part = 0; part < 2; part++) begin
      if (!rst_n || clear_execute) begin
        window_row_y_real[part] <= '0;
        window_row_y_imag[part] <= '0;
      end else begin
        window_row_y_real[part] <= window_row_y_real[part] + 18'(rotated_real[part]) - 18'(history_real[part]);
        window_row_y_imag[part] <= window_row_y_imag[part] + 18'(rotated_imag[part]) - 18'(history_imag[part]);
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      window_real[part] = window_row_x_real[part];
      window_imag[part] = window_row_x_imag[part];
      window_real[2 + part] = window_row_y_real[part];
      window_imag[2 + part] = window_row_y_imag[part];
    end
  end

  always_ff @(posedge window_clock) begin
    if (!rst_n || clear_execute) begin
      window_fill <= '0;
      previous_angle <= '0;
    end else begin
      if (run_good && run_step == 4'd15 && !window_full) begin
        window_fill <= window_fill + 6'd1;
      end
      if (run_good && run_step == 4'd12) begin
        previous_angle <= block_angle;
      end
    end
  end

  // ESTIMATE OUTPUT
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      mean_real[component] = 14'(window_real[component] >>> run_window);
      mean_imag[component] = 14'(window_imag[component] >>> run_window);
    end
  end

  assign estimate_load = run_good & window_full & (run_step == 4'd12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_out_valid <= 1'b0;
    end else begin
      est_out_valid <= estimate_load;
    end
  end

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      est_out_block <= '0;
    end else if (estimate_load) begin
      est_out_block <= ended_block;
    end
  end

  clock_gate u_gate_output (
    .clock_in    (clk),
    .enable      (estimate_load),
    .test_enable (test_enable),
    .clock_out   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    est_out_data <= {mean_imag[3], mean_real[3], mean_imag[2], mean_real[2],
                     mean_imag[1], mean_real[1], mean_imag[0], mean_real[0],
                     block_angle};
  end

endmodule
