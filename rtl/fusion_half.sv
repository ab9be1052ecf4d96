// One half of the fusion engine, serving four neighbouring lanes.
module fusion_half #(
  parameter bit EAST = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,

  // SCHEDULE AND SETTINGS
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

  always_ff @(posedge clock) begin
    sample_block <= est_out_block;
    sample_data <= est_out_data;
  end

  // STEP STROBES
  logic at_8;
  logic at_9;
  logic at_10;
  logic at_11;
  logic at_12;
  logic at_13;
  logic at_14;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      at_8 <= 1'b0;
      at_9 <= 1'b0;
      at_10 <= 1'b0;
      at_11 <= 1'b0;
      at_12 <= 1'b0;
      at_13 <= 1'b0;
      at_14 <= 1'b0;
    end else begin
      at_8 <= start;
      at_9 <= at_8;
      at_10 <= at_9;
      at_11 <= at_10;
      at_12 <= at_11;
      at_13 <= at_12;
      at_14 <= at_13;
    end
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

  always_ff @(posedge clock) begin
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

  always_ff @(posedge clock) begin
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
    end else begin
      estimate_missed <= '0;
    end
  end

  // FAR SIDE REGISTERS (CYCLE 9)
  // Stages from here on load in every cycle where their inputs are held
  // from one fusion to the next, and only the stages that feed back on the
  // common phase are captured.
  logic [3:0][15:0] far_angle;
  logic [3:0]       far_present;
  logic [111:0]     far_matrix;

  always_ff @(posedge clock) begin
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
  logic [7:0][14:0]  delta;
  logic [7:0]        flip;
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

  // A difference outside a quarter turn takes the other branch, which
  // leaves its low 15 bits as the signed step and negates the matrix.
  always_ff @(posedge clock) begin
    if (at_9) begin
      for (int i = 0; i < 8; i++) begin
        delta[i] <= lane_present[i] ? difference[i][14:0] : 15'd0;
        flip[i] <= difference[i][15] ^ difference[i][14];
      end
      count <= 4'(lane_present[0]) + 4'(lane_present[1]) + 4'(lane_present[2]) + 4'(lane_present[3])
             + 4'(lane_present[4]) + 4'(lane_present[5]) + 4'(lane_present[6]) + 4'(lane_present[7]);
      reference_10 <= reference;
      first_10 <= first_8;
    end
  end

  // SUM (CYCLE 11)
  logic signed [17:0] sum;
  logic [12:0]        scale;
  logic signed [17:0] sum_next;

  always_comb begin
    sum_next = '0;
    for (int i = 0; i < 8; i++) begin
      sum_next = sum_next + 18'(signed'(delta[i]));
    end
  end

  always_ff @(posedge clock) begin
    sum <= sum_next;
    scale <= cpr_tables_pkg::lane_reciprocal(count);
  end

  // COMMON PHASE PRODUCT (CYCLE 12)
  logic [15:0]        phase_step;
  logic signed [31:0] product;

  assign product = 32'(sum) * signed'({19'd0, scale});

  always_ff @(posedge clock) begin
    phase_step <= product[27:12];
  end

  // COMMON PHASE (CYCLE 13)
  // With no lane present the phase keeps its value. The first block of a
  // run leaves no reference behind unless it had a lane present.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      psi <= '0;
      reference_valid <= 1'b0;
    end else if (at_12) begin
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

  // DRIVE BESIDE PARTITIONS (CYCLE 15)
  // The phase, the smoothed matrices and the block index are held from
  // cycle 13 on, so the output format needs no register of its own.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      est_in_valid <= '0;
    end else begin
      est_in_valid <= at_14 ? fused_valid : 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      est_in_block[j] <= block_8;
      est_in_data[j] <= {fused_matrix[j], psi + offset[j]};
    end
  end

endmodule
