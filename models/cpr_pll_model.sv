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
  realtime last_change;

  always @(setting) begin
    if (reset_n === 1'b1) begin
      pll_model_pkg::rule_violations++;
      $error("cpr_pll: setting changed to %h while reset_n is high", setting);
    end
    last_change = $realtime;
  end

  always @(posedge reset_n) begin
    if ($realtime - last_change < SETTLE_TIME) begin
      pll_model_pkg::rule_violations++;
      $error("cpr_pll: reset_n released %0.3f ns after a setting change", $realtime - last_change);
    end
  end

endmodule
