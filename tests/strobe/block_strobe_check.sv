`timescale 1ns/1ps

module block_strobe_check (
  input logic       clock,
  input logic [7:0] strobe
);

  logic [7:0] previous = '0;
  int strobes = 0;

  always @(posedge clock) begin
    if (|(strobe & previous) === 1'b1)
      cpr_tb.fail($sformatf("block strobe high in two cycles in a row on partitions %b", strobe & previous));
    if (|strobe === 1'b1) strobes++;
    previous <= strobe;
  end

  // A run without a single strobe has checked nothing.
  final begin
    if (strobes == 0) $error("no block strobe seen, so the strobe spacing was not checked");
  end

  // BAD CASE
  // +force_double_strobe holds partition 2's strobe high for the cycle after
  // its fourth strobe, so the check above must fail the run.
  initial begin
    if ($test$plusargs("force_double_strobe")) begin
      repeat (4) @(posedge strobe[2]);
      @(posedge clock);
      @(negedge clock);
      force cpr_top.blk_strobe = 8'h04;
      @(negedge clock);
      force cpr_top.blk_strobe = 8'h00;
      @(negedge clock);
      release cpr_top.blk_strobe;
      $display("NOTE second block strobe forced on partition 2 at %0t", $time);
    end
  end

endmodule

// Bound from here because the testbench itself must not reach inside the
// design.
bind cpr_top block_strobe_check u_block_strobe_check (
  .clock  (clk_core),
  .strobe (blk_strobe)
);
