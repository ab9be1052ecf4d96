// One half of the fusion engine, serving four neighbouring lanes.
module fusion_half #(
  parameter bit EAST = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // SCHEDULE AND SETTINGS
  input  logic             sample,            // the cycle before the start
  input  logic             start,
  input  logic [7:0]       block,
  input  logic             first,
  input  logic [3:0]       lane_enable,
  input  logic [3:0][15:0] lane_offset,

  // PARTITION ESTIMATES
  input  logic [3:0]       est_out_valid,
  input  logic [3:0][7:0]  est_out_block,
  input  logic [3:0][127:0] est_out_data,
  output logic [3:0]       est_in_valid,
  output logic [3:0][7:0]  est_in_block,
  output logic [3:0][127:0] est_in_data,
  output logic [3:0]       estimate_missed,

  // EXCHANGE WITH THE OTHER HALF
  output logic [3:0][15:0] send_angle,
  output logic [3:0]       send_present,
  output logic [111:0]     send_matrix,
  input  logic [3:0][15:0] receive_angle,
  input  logic [3:0]       receive_present,
  input  logic [111:0]     receive_matrix
);

  // Local lane 3 is the one next to the other half. In the east half the
  // local order runs from lane 7 down to lane 4.

  // SAMPLE BESIDE PARTITIONS (CYCLE 7)
  logic [3:0]        sample_valid;
  logic [3:0][7:0]   sample_block;
  logic [3:0][127:0] sample_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= est_out_valid;
    end
  end

  // STEP STROBES
  logic at_8;
  logic at_9;
  logic at_10;
  logic at_11;
  logic at_12;
  logic at_13;
  logic at_14;
  logic at_15;
  logic at_16;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      at_8 <= 1'b0;
      at_9 <= 1'b0;
      at_10 <= 1'b0;
      at_11 <= 1'b0;
      at_12 <= 1'b0;
      at_13 <= 1'b0;
      at_14 <= 1'b0;
      at_15 <= 1'b0;
      at_16 <= 1'b0;
    end else begin
      at_8 <= start;
      at_9 <= at_8;
      at_10 <= at_9;
      at_11 <= at_10;
      at_12 <= at_11;
      at_13 <= at_12;
      at_14 <= at_13;
      at_15 <= at_14;
      at_16 <= at_15;
    end
  end

  // CLOCK GATE
  // The gate is open in the cycles of the schedule from the sample to the
  // output and in reset. A register that loads in every open cycle is read
  // only in the open cycle after the step that needs it, so it holds the
  // same value there as on a free clock. No register loads on at_15.
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = ~reset_n | sample | start | at_8 | at_9 | at_10 | at_11
                     | at_12 | at_13 | at_14 | at_16;

  clock_gate u_gate (
    .clock_in   (clock),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clock_out  (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    sample_block <= est_out_block;
    sample_data <= est_out_data;
  end

  // OFFSET AND CAPTURE (CYCLE 8)
  logic [3:0]         present_now;
  logic [3:0][15:0]   angle;
  logic [3:0]         present;
  logic [3:0]         enabled;
  logic [3:0][15:0]   offset;
  logic [3:0][111:0]  matrix;
  logic [7:0]         block_8;
  logic               first_8;

  for (genvar j = 0; j < 4; j++) begin : g_present
    assign present_now[j] = lane_enable[j] & sample_valid[j] & (sample_block[j] == block);
  end

  always_ff @(posedge gated_clock) begin
    if (start) begin
      for (int j = 0; j < 4; j++) begin
        angle[j] <= sample_data[j][15:0] - lane_offset[j];
        matrix[j] <= sample_data[j][127:16];
        offset[j] <= lane_offset[j];
      end
      present <= present_now;
      enabled <= lane_enable;
      block_8 <= block;
      first_8 <= first;
    end
  end

  assign send_angle = angle;
  assign send_present = present;
  assign send_matrix = matrix[3];

  // MISSED ESTIMATES
  logic [3:0] delivered;
  logic [7:0] previous_block;

  // The flags can be high only in the cycle after a start, whose at_8
  // clears them.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      delivered <= '0;
      previous_block <= '0;
      estimate_missed <= '0;
    end else if (start) begin
      delivered <= present_now;
      previous_block <= block;
      if (previous_block == block - 8'd1) begin
        estimate_missed <= lane_enable & delivered & ~present_now;
      end else begin
        estimate_missed <= '0;
      end
    end else if (at_8) begin
      estimate_missed <= '0;
    end
  end

  // FAR SIDE REGISTERS (CYCLE 9)
  // Stages from here on load in every open cycle where their inputs are held
  // from one fusion to the next, and only the stages that feed back on the
  // common phase are captured.
  logic [3:0][15:0] far_angle;
  logic [3:0]       far_present;
  logic [111:0]     far_matrix;

  always_ff @(posedge gated_clock) begin
    far_angle <= receive_angle;
    far_present <= receive_present;
    far_matrix <= receive_matrix;
  end

  // LANES IN GLOBAL ORDER
  logic [7:0][15:0] lane_angle;
  logic [7:0]       lane_present;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (EAST) begin
        lane_angle[7 - j] = angle[j];
        lane_present[7 - j] = present[j];
        lane_angle[j] = far_angle[j];
        lane_present[j] = far_present[j];
      end else begin
        lane_angle[j] = angle[j];
        lane_present[j] = present[j];
        lane_angle[7 - j] = far_angle[j];
        lane_present[7 - j] = far_present[j];
      end
    end
  end

  // REFERENCE AND UNWRAP (CYCLE 10)
  logic [15:0]       psi;
  logic              reference_valid;
  logic [15:0]       lowest_angle;
  logic [15:0]       reference;
  logic [7:0][15:0]  difference;
  logic [7:0][16:0]  delta;
  logic [7:0][15:0]  pivot_difference;
  logic [15:0]       pivot_angle;
  logic              pivot_flip;
  logic [15:0]       pivot_step;
  logic [15:0]       pivot_angle_11;
  logic              pivot_flip_11;
  logic [15:0]       pivot_step_11;
  logic [7:0][15:0]  lane_step_10;
  logic [7:0]        counted_12;
  logic [7:0]        flip;
  logic [7:0]        keep;
  logic [7:0]        chosen_flip;
  logic [7:0]        kept_flip;
  logic [7:0]        kept_present;
  logic              consecutive;
  logic [3:0]        count;
  logic [15:0]       reference_10;
  logic              first_10;

  always_comb begin
    lowest_angle = '0;
    for (int i = 7; i >= 0; i--) begin
      if (lane_present[i]) begin
        lowest_angle = lane_angle[i];
      end
    end
  end

  assign reference = (reference_valid & ~first_8) ? psi : lowest_angle;

  for (genvar i = 0; i < 8; i++) begin : g_unwrap
    assign difference[i] = lane_angle[i] - reference;
  end

  // A lane present in the previous block keeps its branch, so that a step
  // of its own phase never turns its matrix. Any other lane takes the other
  // branch when its difference lies outside a quarter turn. The other branch
  // adds half a turn to the step and negates the matrix.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      consecutive <= 1'b0;
    end else if (start) begin
      consecutive <= (previous_block == block - 8'd1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_branch
    assign keep[i] = consecutive & kept_present[i] & reference_valid & ~first_8;
    assign chosen_flip[i] = keep[i] ? kept_flip[i] : difference[i][15] ^ difference[i][14];
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      kept_present <= '0;
    end else if (at_9) begin
      kept_present <= lane_present;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (at_9) begin
      kept_flip <= chosen_flip;
    end
  end

  // The branches go into flip and the steps into registers of their own.
  // Lane angles and presence hold until the next fusion, so the pivot and
  // the offsets from it are taken from them in the cycles that follow.
  logic [7:0][15:0] lane_step;

  for (genvar i = 0; i < 8; i++) begin : g_step
    assign lane_step[i] = difference[i] ^ {chosen_flip[i], 15'd0};
  end

  always_ff @(posedge gated_clock) begin
    if (at_9) begin
      flip <= chosen_flip;
      lane_step_10 <= lane_step;
      reference_10 <= reference;
      first_10 <= first_8;
    end
  end

  // PIVOT (CYCLE 11)
  // Steps are taken around a pivot lane, so that lanes that all moved by
  // half a turn cannot wrap to opposite signs. The pivot is the lowest lane
  // present within an eighth of a turn of the reference, else the lowest
  // lane present, so that a lane that stepped alone is not the pivot.
  logic [7:0] near;
  logic       near_found;

  for (genvar i = 0; i < 8; i++) begin : g_near
    assign near[i] = lane_present[i] & (lane_step_10[i][15:13] == 3'b000 || lane_step_10[i][15:13] == 3'b111);
  end

  always_comb begin
    pivot_angle = '0;
    pivot_flip = 1'b0;
    pivot_step = '0;
    near_found = |near;
    for (int i = 7; i >= 0; i--) begin
      if (near_found ? near[i] : lane_present[i]) begin
        pivot_angle = lane_angle[i];
        pivot_flip = flip[i];
        pivot_step = lane_step_10[i];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (at_10) begin
      pivot_angle_11 <= pivot_angle;
      pivot_flip_11 <= pivot_flip;
      pivot_step_11 <= pivot_step;
    end
  end

  // OFFSETS FROM THE PIVOT (CYCLE 12)
  // A lane more than a quarter turn from the pivot has moved alone, and is
  // left out of the common phase, which its own refiner then follows.
  // Beyond an eighth of a turn a lane's share falls linearly to zero at the
  // quarter turn, so that noise on a lane near that boundary cannot move the
  // common phase by a step as it goes in and out of the count.
  logic [7:0]             counted;
  logic [7:0]             inner;
  logic [7:0][16:0]       inner_delta;
  logic [7:0][16:0]       outer_delta;
  logic [7:0][16:0]       outer_base;

  for (genvar i = 0; i < 8; i++) begin : g_pivot
    assign pivot_difference[i] = (lane_angle[i] - pivot_angle_11) ^ {flip[i] ^ pivot_flip_11, 15'd0};
    assign counted[i] = lane_present[i] & (pivot_difference[i][15] == pivot_difference[i][14]);
    assign inner[i] = pivot_difference[i][15:13] == 3'b000 || pivot_difference[i][15:13] == 3'b111;
  end

  // The sum d_p + e_i has the lane's own step as its low 16 bits, so only
  // its sign is left after the offset, and d_p - e_i is taken as
  // 2 d_p - (d_p + e_i). Both adders then work on registers, in parallel
  // with the offset. This holds for every lane counted, as a lane present
  // implies a pivot.
  for (genvar i = 0; i < 8; i++) begin : g_delta
    assign inner_delta[i] = {pivot_step_11[15] == pivot_difference[i][15] ? pivot_step_11[15] : lane_step_10[i][15],
                             lane_step_10[i]};
    assign outer_base[i] = 17'(signed'(pivot_step_11)) + 17'(signed'(pivot_step_11)) - {1'b0, lane_step_10[i]};
    assign outer_delta[i] = (outer_base[i] + (pivot_difference[i][15] ? -17'sd16384 : 17'sd16384))
                          ^ {inner_delta[i][16], 16'd0};
  end

  always_ff @(posedge gated_clock) begin
    if (at_11) begin
      for (int i = 0; i < 8; i++) begin
        delta[i] <= !counted[i] ? 17'd0 : inner[i] ? inner_delta[i] : outer_delta[i];
      end
      counted_12 <= counted;
    end
  end

  // SUM (CYCLE 13)
  logic signed [19:0] sum;
  logic [12:0]        scale;
  logic signed [19:0] sum_next;
  logic [3:0]         count_next;

  always_comb begin
    sum_next = '0;
    for (int i = 0; i < 8; i++) begin
      sum_next = sum_next + 20'(signed'(delta[i]));
    end
  end

  assign count_next = 4'(counted_12[0]) + 4'(counted_12[1]) + 4'(counted_12[2]) + 4'(counted_12[3])
                    + 4'(counted_12[4]) + 4'(counted_12[5]) + 4'(counted_12[6]) + 4'(counted_12[7]);

  always_ff @(posedge gated_clock) begin
    sum <= sum_next;
    count <= count_next;
    scale <= cpr_tables_pkg::lane_reciprocal(count_next);
  end

  // COMMON PHASE PRODUCT (CYCLE 14)
  logic [15:0]        phase_step;
  logic signed [31:0] product;

  assign product = 32'(sum) * signed'({19'd0, scale});

  always_ff @(posedge gated_clock) begin
    phase_step <= product[27:12];
  end

  // COMMON PHASE (CYCLE 15)
  // With no lane present the phase keeps its value. The first block of a
  // run leaves no reference behind unless it had a lane present.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      psi <= '0;
      reference_valid <= 1'b0;
    end else if (at_14) begin
      if (count != 4'd0) begin
        psi <= reference_10 + phase_step;
        reference_valid <= 1'b1;
      end else if (first_10) begin
        reference_valid <= 1'b0;
      end
    end
  end

  // SMOOTHING
  // Own lanes in local order, with the far boundary lane as index 4.
  logic [4:0] local_flip;
  logic [4:0] local_present;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      local_flip[j] = EAST ? flip[7 - j] : flip[j];
      local_present[j] = present[j];
    end
    local_flip[4] = EAST ? flip[3] : flip[4];
    local_present[4] = far_present[3];
  end

  function automatic logic signed [14:0] signed_component(input logic [13:0] value, input logic negate);
    if (negate) begin
      return -15'(signed'(value));
    end
    return 15'(signed'(value));
  endfunction

  // Every case of the rule is written as (2 x + y + z) >>> 2 so that one
  // adder serves all of them. A missing lane with both neighbours present
  // takes x = right and y = z = left, and one with a single neighbour takes
  // that neighbour three times.
  function automatic logic [13:0] smooth(
    input logic [13:0] left,
    input logic        left_present,
    input logic        left_flip,
    input logic [13:0] centre,
    input logic        centre_present,
    input logic        centre_flip,
    input logic [13:0] right,
    input logic        right_present,
    input logic        right_flip
  );
    logic signed [14:0] left_value;
    logic signed [14:0] centre_value;
    logic signed [14:0] right_value;
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic signed [14:0] z;
    logic signed [16:0] total;
    left_value = signed_component(left, left_flip);
    centre_value = signed_component(centre, centre_flip);
    right_value = signed_component(right, right_flip);
    if (centre_present) begin
      x = centre_value;
      y = left_present ? left_value : centre_value;
      z = right_present ? right_value : centre_value;
    end else if (right_present) begin
      x = right_value;
      y = left_present ? left_value : right_value;
      z = y;
    end else begin
      x = left_value;
      y = left_value;
      z = left_value;
    end
    total = (17'(x) <<< 1) + 17'(y) + 17'(z);
    return total[15:2];
  endfunction

  logic [3:0][111:0] fused_matrix;
  logic [3:0]        fused_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 8; c++) begin
        if (j == 0) begin
          fused_matrix[j][14*c +: 14] = smooth(
            14'd0, 1'b0, 1'b0,
            matrix[j][14*c +: 14], local_present[j], local_flip[j],
            matrix[j+1][14*c +: 14], local_present[j+1], local_flip[j+1]);
        end else if (j == 3) begin
          fused_matrix[j][14*c +: 14] = smooth(
            matrix[j-1][14*c +: 14], local_present[j-1], local_flip[j-1],
            matrix[j][14*c +: 14], local_present[j], local_flip[j],
            far_matrix[14*c +: 14], local_present[4], local_flip[4]);
        end else begin
          fused_matrix[j][14*c +: 14] = smooth(
            matrix[j-1][14*c +: 14], local_present[j-1], local_flip[j-1],
            matrix[j][14*c +: 14], local_present[j], local_flip[j],
            matrix[j+1][14*c +: 14], local_present[j+1], local_flip[j+1]);
        end
      end
    end
    fused_valid[0] = enabled[0] & (local_present[0] | local_present[1]);
    fused_valid[1] = enabled[1] & (local_present[0] | local_present[1] | local_present[2]);
    fused_valid[2] = enabled[2] & (local_present[1] | local_present[2] | local_present[3]);
    fused_valid[3] = enabled[3] & (local_present[2] | local_present[3] | local_present[4]);
  end

  // DRIVE BESIDE PARTITIONS (CYCLE 17)
  // The phase, the smoothed matrices and the block index are held from
  // cycle 15 on, so the output format needs no register of its own.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      est_in_valid <= '0;
    end else begin
      est_in_valid <= at_16 ? fused_valid : 4'd0;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int j = 0; j < 4; j++) begin
      est_in_block[j] <= block_8;
      est_in_data[j] <= {fused_matrix[j], psi + offset[j]};
    end
  end

endmodule
