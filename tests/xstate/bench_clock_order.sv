`timescale 1ns/1ps

module bench_clock_order;

  logic eq_late = 1'b0;
  logic dm_late = 1'b0;
  string late;

  // Each copy follows the other clock after a zero delay, so it still rises
  // in the same time step, ahead of that step's nonblocking updates.
  always @(cpr_tb.clk_to_dm) begin
    #0;
    eq_late = cpr_tb.clk_to_dm;
  end

  always @(cpr_tb.clk_to_eq) begin
    #0;
    dm_late = cpr_tb.clk_to_eq;
  end

  initial begin
    if ($value$plusargs("late_clock=%s", late)) begin
      if (late == "eq") force cpr_tb.clk_to_eq = eq_late;
      else if (late == "dm") force cpr_tb.clk_to_dm = dm_late;
      else $fatal(1, "late_clock must be eq or dm");
      $display("NOTE clk_to_%s rises after the other bench clock in the same time step", late);
    end
  end

endmodule

// The testbench is locked, so the clock is forced from a module bound into it.
bind cpr_tb bench_clock_order u_bench_clock_order ();
