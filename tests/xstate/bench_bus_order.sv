`timescale 1ns/1ps

module bench_bus_order;

  localparam int LEAD = 128;       // ns, longer than any bench wait between two transfers

  bit forced = 0;
  bit edge_last = 0;
  string edge_order;

  initial begin
    if ($value$plusargs("hclk_edge=%s", edge_order)) begin
      if (edge_order == "first") edge_last = 0;
      else if (edge_order == "last") edge_last = 1;
      else $fatal(1, "hclk_edge must be first or last");
      forced = 1;
      $display("NOTE hclk rises %s the bench threads that a delay wakes in the same time step",
               edge_last ? "behind" : "ahead of");
    end
  end

  // BUS CLOCK
  // Each process sets every 128th edge of hclk, so an edge wakes a process whose delay began 128 ns
  // earlier. The simulator takes the wake-ups of one time step in the order their delays began, so
  // the edge goes ahead of every bench thread whose delay began later, such as the 60 ns wait before
  // the STATUS read. An edge that waits a further #0 goes behind all of them, as the language
  // requires. The force is a procedural one with a constant, so it takes effect when it runs.
  for (genvar n = 1; n <= LEAD; n++) begin : g_edge
    initial begin
      #(1.0 * n);
      while (forced) begin
        if (edge_last) #0;
        force cpr_tb.hclk = 1'(n % 2);
        #(1.0 * LEAD);
      end
    end
  end

  // LOST ADDRESS PHASES
  // The master opens a transfer with hsel and closes its address phase at the next edge. When both
  // land in one time step, hsel rises and falls in that step and the slave never sees it.
  time rise_time = '1;           // hsel leaves X at time 0 with a fall
  time fall_time = 1;
  int lost = 0;

  always @(posedge cpr_tb.ahb_hsel) rise_time = $time;
  always @(negedge cpr_tb.ahb_hsel) fall_time = $time;

  always @(negedge cpr_tb.hclk) begin
    if (rise_time == fall_time && !cpr_tb.dut.u_registers.phase_active && !cpr_tb.dut.u_registers.error_first) begin
      lost++;
      $display("NOTE address phase lost at %0t: hsel rose and fell in that time step and the slave took no transfer",
               rise_time);
      fall_time = rise_time + 1;
    end
  end

  final $display("NOTE address phases lost in all: %0d", lost);

endmodule

// The testbench is locked, so its bus clock is forced from a module bound into it.
bind cpr_tb bench_bus_order u_bench_bus_order ();
