// Fused estimate intake and per-cycle interpolation of matrix and pilot phase.
module estimate_interpolator (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 est_in_valid,
  input  logic [7:0]                           est_in_block,
  input  logic [127:0]                         est_in_data,
  input  logic [7:0]                           ended_block,
  input  logic                                 block_ended,
  input  logic                                 upcoming_block_start,
  input  logic                                 upcoming_valid,
  input  logic                                 delayed_valid,
  input  logic                                 lane_enable_rise,   // cfg_enable loads 1 over 0
  input  logic                                 test_enable,
  output logic [7:0][cpr_pkg::COEFF_WIDTH-1:0] coefficients,    // for the symbol at the delay output
  output logic [15:0]                          pilot_phase,
  output logic [1:0]                           pilot_number,
  output logic                                 symbol_enable,
  output logic                                 status_hold
);

  localparam int WIDTH = cpr_pkg::COEFF_WIDTH;

  logic                         received_valid;
  logic [7:0]                   received_block;
  logic [127:0]                 received_data;
  logic [7:0][13:0]             received_matrix;
  logic [6:0]                   end_spacing;
  logic                         estimate_late;

  logic                         inverse_done;
  logic                         inverse_usable;
  logic [7:0][WIDTH-1:0]        inverse_matrix;

  logic                         pending_load;      // pending registers hold the estimate from the next cycle
  logic                         pending_fresh;
  logic [7:0][WIDTH-1:0]        pending_matrix;
  logic [15:0]                  pending_phase;
  logic [1:0]                   estimate_count;

  logic                         segment_open;
  logic [5:0]                   segment_cycle;     // block cycle at the delay output
  logic                         next_open;
  logic [5:0]                   next_cycle;
  logic                         segment_start;

  logic signed [WIDTH-1:0]      current_matrix [8];
  logic        [15:0]           current_phase;
  logic signed [WIDTH-1:0]      next_matrix [8];
  logic        [15:0]           next_phase;
  logic signed [WIDTH:0]        matrix_step [8];
  logic        [15:0]           phase_step;
  logic signed [WIDTH+5:0]      matrix_sum [8];    // 64 A(k-1) + q (A(k) - A(k-1))
  logic        [21:0]           phase_sum;         // 64 phi(k-1) + q wrap(phi(k) - phi(k-1))

  logic                         receive_clock;
  logic                         pending_clock;
  logic                         segment_clock;
  logic                         step_clock;
  logic                         sum_clock;

  // EST_IN INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= est_in_valid;
    end
  end

  clock_gate u_gate_receive (
    .clock_in    (clk),
    .enable      (est_in_valid),
    .test_enable (test_enable),
    .clock_out   (receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    received_block <= est_in_block;
    received_data <= est_in_data;
  end

  always_comb begin
    for (int component = 0; component < 8; component++) begin
      received_matrix[component] = received_data[16 + 14*component +: 14];
    end
  end

  // LATE ESTIMATES
  // The segment of block k starts when block k - 1 cycle 32 reaches the
  // delay output, 96 cycles after block k - 1 ended. The estimate of a block
  // that ends 72 cycles or more after its predecessor misses that start.
  // It is dropped, so it cannot stand in for the estimate of the next block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_spacing <= '0;
      estimate_late <= 1'b0;
    end else if (block_ended) begin
      end_spacing <= 7'd1;
      estimate_late <= (end_spacing >= 7'd72);
    end else if (end_spacing != 7'd0 && end_spacing != 7'd127) begin
      end_spacing <= end_spacing + 7'd1;
    end
  end

  // INVERSE
  matrix_inverse u_inverse (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (received_valid && received_block == ended_block && !estimate_late),
    .fused       (received_matrix),
    .test_enable (test_enable),
    .done        (inverse_done),
    .usable      (inverse_usable),
    .inverse     (inverse_matrix)
  );

  // PENDING ESTIMATE
  assign pending_load = inverse_done & inverse_usable;

  // The pending estimate, the current estimate and the steps load once a block, each on a gate
  // whose enable is its load condition. The current estimate also loads in reset.
  clock_gate u_gate_pending (
    .clock_in    (clk),
    .enable      (pending_load),
    .test_enable (test_enable),
    .clock_out   (pending_clock)
  );

  clock_gate u_gate_segment (
    .clock_in    (clk),
    .enable      (segment_start | !rst_n),
    .test_enable (test_enable),
    .clock_out   (segment_clock)
  );

  clock_gate u_gate_step (
    .clock_in    (clk),
    .enable      (segment_start),
    .test_enable (test_enable),
    .clock_out   (step_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_matrix <= inverse_matrix;
    pending_phase <= received_data[15:0];
  end

  // An estimate that loads on the edge of its segment start has missed that segment, and the
  // clear wins so that it cannot serve the next one. An enable drops an estimate loaded before it.
  always_ff @(posedge clk) begin
    if (!rst_n || segment_start || lane_enable_rise) begin
      pending_fresh <= 1'b0;
    end else if (pending_load) begin
      pending_fresh <= 1'b1;
    end
  end

  // ESTIMATE COUNT
  // Estimates are counted as they enter the interpolation, and the count
  // belongs to the symbol at the delay output. Output valid therefore starts
  // with the first segment whose both ends are real estimates. An enable
  // restarts the count, while a disable leaves it, so a disabled lane with
  // traffic stays valid on its last estimate.
  always_ff @(posedge clk) begin
    if (!rst_n || !upcoming_valid || lane_enable_rise) begin
      estimate_count <= '0;
    end else if (segment_start && pending_fresh && estimate_count != 2'd2) begin
      estimate_count <= estimate_count + 2'd1;
    end
  end

  assign symbol_enable = delayed_valid & (estimate_count == 2'd2);

  // SEGMENT POSITION
  // Events are decided for the symbol that reaches the delay output in the
  // next cycle. A segment starts at block cycle 32 and runs on across a gap
  // into the next block, whose index always follows.
  assign next_open = upcoming_block_start | (segment_open & (segment_cycle != 6'd63));
  assign next_cycle = upcoming_block_start ? 6'd0 : segment_cycle + 6'd1;
  assign segment_start = next_open & (next_cycle == 6'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_cycle <= '0;
    end else begin
      segment_open <= next_open;
      segment_cycle <= next_cycle;
    end
  end

  assign pilot_number = segment_cycle[5:4];

  // NEXT ESTIMATE
  always_comb begin
    for (int component = 0; component < 8; component++) begin
      next_matrix[component] = pending_fresh ? pending_matrix[component] : current_matrix[component];
    end
    next_phase = pending_fresh ? pending_phase : current_phase;
  end

  always_ff @(posedge segment_clock) begin
    if (!rst_n) begin
      for (int component = 0; component < 8; component++) begin
        current_matrix[component] <= '0;
      end
      current_phase <= '0;
    end else begin
      current_matrix <= next_matrix;
      current_phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= 1'b0;
    end else begin
      status_hold <= segment_start & !pending_fresh;
    end
  end

  // INTERPOLATION
  always_ff @(posedge step_clock) begin
    for (int component = 0; component < 8; component++) begin
      matrix_step[component] <= (WIDTH+1)'(next_matrix[component]) - (WIDTH+1)'(current_matrix[component]);
    end
    phase_step <= next_phase - current_phase;
  end

  // The sums hold still across a gap, so the segment goes on at the right position when the
  // next block arrives. A segment start always comes with next_open.
  clock_gate u_gate_sum (
    .clock_in    (clk),
    .enable      (next_open),
    .test_enable (test_enable),
    .clock_out   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (segment_start) begin
      for (int component = 0; component < 8; component++) begin
        matrix_sum[component] <= (WIDTH+6)'(current_matrix[component]) <<< 6;
      end
      phase_sum <= {current_phase, 6'd0};
    end else begin
      for (int component = 0; component < 8; component++) begin
        matrix_sum[component] <= matrix_sum[component] + (WIDTH+6)'(matrix_step[component]);
      end
      phase_sum <= phase_sum + {{6{phase_step[15]}}, phase_step};
    end
  end

  always_comb begin
    for (int component = 0; component < 8; component++) begin
      coefficients[component] = matrix_sum[component][WIDTH+5:6];
    end
  end

  assign pilot_phase = phase_sum[21:6];

endmodule
