// Behavioural model of the clock PLL for simulation.
`timescale 1ns/1ps

module cpr_pll (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic [19:0] setting,
  output logic        clk_out,
  output logic        lock
);

  localparam realtime SETTLE_TIME = 20.0;
  localparam int LOCK_CYCLES = 16;

  // OUTPUT CLOCK
  initial clk_out = 1'b0;

  always begin
    if (reset_n !== 1'b1) begin
      clk_out = 1'b0;
      @(posedge reset_n);
    end
    #0.5;
    if (reset_n === 1'b1) begin
      clk_out = ~clk_out;
    end
  end

  // LOCK
  int unsigned lock_count;

  always @(posedge ref_clk or negedge reset_n) begin
    if (reset_n !== 1'b1 || pll_model_pkg::drop_lock) begin
      lock_count <= 0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end
  end

  assign lock = (reset_n === 1'b1) && !pll_model_pkg::drop_lock && (lock_count >= LOCK_CYCLES);

  // SETTING RULE
  // The rule is checked from the first reset on, because a gate-level start fills every register at
  // random and the settings may move before anything has reset the PLL control.
  realtime last_change;
  bit armed;

  always @(reset_n) begin
    if (reset_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  always @(setting) begin
    if (armed && reset_n === 1'b1) begin
      pll_model_pkg::rule_violations++;
      $error("cpr_pll: setting changed to %h while reset_n is high", setting);
    end
    last_change = $realtime;
  end

  always @(posedge reset_n) begin
    pll_model_pkg::releases++;
    pll_model_pkg::released_setting = setting;
    if (armed && $realtime - last_change < SETTLE_TIME) begin
      pll_model_pkg::rule_violations++;
      $error("cpr_pll: reset_n released %0.3f ns after a setting change", $realtime - last_change);
    end
  end

endmodule
