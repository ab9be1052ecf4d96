// Twin of the correlator's previous_angle register with its load condition inverted, bound beside the original.
module previous_angle_twin #(
  parameter logic [3:0] CHECK_STEP = 4'd11
) (
  input logic        clk,
  input logic        rst_n,
  input logic        block_open,
  input logic [5:0]  block_cycle,
  input logic [3:0]  run_step,
  input logic        run_good,
  input logic        window_load,
  input logic        test_enable,
  input logic        clear_execute,
  input logic        reference_valid,
  input logic [15:0] cross_angle,
  input logic [15:0] half_angle,
  input logic [15:0] block_angle,
  input logic [15:0] previous_angle,
  input logic        far_branch
);

  logic        [15:0] twin_register;
  logic        [15:0] twin_reference;
  logic signed [15:0] twin_difference;
  logic               twin_far_branch;

  // The register sits behind the window clock gate, so the gate's enables are its load enable.
  always_ff @(posedge clk) begin
    if (window_load || test_enable) begin
      if (!rst_n || clear_execute) begin
        twin_register <= '0;
      end else if (!(run_good && run_step == 4'd12)) begin
        twin_register <= block_angle;
      end
    end
  end

  // BRANCH FROM THE TWIN
  assign twin_reference = reference_valid ? cross_angle : twin_register;
  assign twin_difference = half_angle - twin_reference;
  assign twin_far_branch = (twin_difference < -16'sd16384) || (twin_difference > 16'sd16383);

  // PROPERTIES
  // Reset comes in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // Scan enable is held low, as in functional operation. With it high the gate opens in every
    // cycle and the twin takes block_angle in steps where the original holds.
    assume (!test_enable);

    if (started && run_step == CHECK_STEP) begin
      assert (twin_register == previous_angle);
      assert (twin_far_branch == far_branch);
    end

    // A running sequence ends before block cycle 56 can start the next one.
    if (started && run_step != 4'd0 && block_open) begin
      assert (block_cycle > 6'd56 || 7'(block_cycle) < 7'd41 + 7'(run_step));
    end

    // The original loads at step 12 and the twin at step 15, both from the same block_angle. The
    // window gate passes no edge at step 14, where only the low half of the window sum loads.
    if (started && run_good && run_step >= 4'd13) begin
      assert (previous_angle == block_angle);
    end
    if (started && !(run_good && run_step >= 4'd13)) begin
      assert (twin_register == previous_angle);
    end
  end

endmodule

bind pilot_correlator previous_angle_twin #(.CHECK_STEP(`CHECK_STEP)) u_previous_angle_twin (.*);
