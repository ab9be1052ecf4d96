// Twin of the refiner's pilot check without its reset on the first stage, bound beside the original.
module pilot_check_twin #(
  parameter bit CHECK_CORRECTION = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  pilot_pipe,
  input logic        pilot_check_first,
  input logic [15:0] pilot_error,
  input logic [15:0] pilot_correction,
  input logic [2:0]  loop_valid,
  input logic [23:0] proportional,
  input logic [23:0] integral,
  input logic [23:0] phase_accumulator
);

  logic        twin_first;
  logic        twin_second;
  logic [15:0] twin_correction;
  logic [23:0] twin_accumulator;

  // The first stage holds through reset instead of clearing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      twin_first <= pilot_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twin_second <= 1'b0;
      twin_correction <= '0;
    end else begin
      twin_second <= twin_first;
      if (twin_second && ($signed(pilot_error) > 16'sd2048 || $signed(pilot_error) < -16'sd2048)) begin
        twin_correction <= pilot_error;
      end else begin
        twin_correction <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_valid[2]) begin
      twin_accumulator <= '0;
    end else begin
      twin_accumulator <= twin_accumulator + proportional + integral + {twin_correction, 8'd0};
    end
  end

  // PROPERTIES
  // Reset comes in the first cycle. The twin's first stage powers up free, as the mutant's does.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    if (started) begin
      assert (twin_accumulator == phase_accumulator);
      if (CHECK_CORRECTION) begin
        assert (twin_correction == pilot_correction);
      end
    end

    // Both stages agree once the first has loaded after reset.
    if (started && rst_n && twin_first != pilot_check_first) begin
      assert (!loop_valid[1] && !loop_valid[2]);
    end
  end

endmodule

bind phase_refiner pilot_check_twin #(.CHECK_CORRECTION(`CHECK_CORRECTION)) u_pilot_check_twin (
  .clk               (clk),
  .rst_n             (rst_n),
  .pilot_pipe        (pilot_pipe),
  .pilot_check_first (pilot_check[0]),
  .pilot_error       (pilot_error),
  .pilot_correction  (pilot_correction),
  .loop_valid        (loop_valid),
  .proportional      (proportional),
  .integral          (integral),
  .phase_accumulator (phase_accumulator)
);
