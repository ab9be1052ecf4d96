`timescale 1ns/1ps

package power_rates_pkg;

  // Path of the instance that a monitor is bound into
  function automatic string bound_to(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") return path.substr(0, index - 1);
    end
    return path;
  endfunction

endpackage

// Every count is taken while the testbench counts its steady traffic (cpr_tb.count_valid), which
// is the window of the throughput figure.

// CLOCK GATES
module clock_gate_rates (
  input logic clock_in,
  input logic enable,
  input logic test_enable,
  input logic clock_out
);

  longint cycles = 0;
  longint enable_high = 0;
  longint test_high = 0;
  longint open_cycles = 0;
  longint output_edges = 0;

  always @(posedge clock_in) begin
    if (cpr_tb.count_valid) begin
      cycles++;
      if (enable === 1'b1) enable_high++;
      if (test_enable === 1'b1) test_high++;
      if (enable === 1'b1 || test_enable === 1'b1) open_cycles++;
    end
  end

  always @(posedge clock_out) begin
    if (cpr_tb.count_valid) output_edges++;
  end

  final begin
    $display("RATE gate %s cycles %0d enable %0d test_enable %0d open %0d output_edges %0d",
             power_rates_pkg::bound_to($sformatf("%m")), cycles, enable_high, test_high, open_cycles,
             output_edges);
  end

endmodule

// SRAMS
module sram_rates (
  input logic read_clock,
  input logic write_clock,
  input logic read_enable,
  input logic write_enable
);

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint read_clock_edges = 0;
  longint write_clock_edges = 0;

  always @(posedge cpr_tb.clk_to_eq) begin
    if (cpr_tb.count_valid) begin
      cycles++;
      if (read_enable === 1'b1) reads++;
      if (write_enable === 1'b1) writes++;
    end
  end

  always @(posedge read_clock) if (cpr_tb.count_valid) read_clock_edges++;
  always @(posedge write_clock) if (cpr_tb.count_valid) write_clock_edges++;

  final begin
    $display("RATE sram %s cycles %0d read %0d write %0d read_clock_edges %0d write_clock_edges %0d",
             power_rates_pkg::bound_to($sformatf("%m")), cycles, reads, writes, read_clock_edges,
             write_clock_edges);
  end

endmodule

// WINDOW
module window_rates;

  longint cycles = 0;

  always @(posedge cpr_tb.clk_to_eq) if (cpr_tb.count_valid) cycles++;

  final $display("RATE window cycles %0d", cycles);

endmodule

bind cpr_tb window_rates u_power_rates ();

bind clock_gate clock_gate_rates u_power_rates (
  .clock_in    (clock_in),
  .enable      (enable),
  .test_enable (test_enable),
  .clock_out   (clock_out)
);

bind fakeregfile_64x64 sram_rates u_power_rates (
  .read_clock   (rclk),
  .write_clock  (wclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);

bind fakeregfile_128x64 sram_rates u_power_rates (
  .read_clock   (rclk),
  .write_clock  (wclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);
