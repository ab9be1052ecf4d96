// Shifts a random pattern through every scan chain of the partition netlist.
`timescale 1ns / 1ps

module tracker_shift_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 256;
  localparam realtime PERIOD = 10ns;     // scan_clk, 100 MHz
  localparam int MAX_CYCLES = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int scan_flops;
  int lengths [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];

  // DESIGN
  // Functional inputs are held at 0. With scan_en high every flop takes SI, so they never matter.
  tracker dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sym_in_valid   (1'b0),
    .sym_in_pilot   (1'b0),
    .sym_in_data    (64'd0),
    .sym_out_valid  (),
    .sym_out_data   (),
    .blk_strobe     (1'b0),
    .blk_index      (8'd0),
    .est_out_valid  (),
    .est_out_block  (),
    .est_out_data   (),
    .est_in_valid   (1'b0),
    .est_in_block   (8'd0),
    .est_in_data    (128'd0),
    .cfg_enable     (1'b0),
    .cfg_window     (3'd0),
    .cfg_kp_shift   (4'd0),
    .cfg_ki_shift   (4'd0),
    .cfg_apply      (1'b0),
    .status_valid   (),
    .status_framing (),
    .status_hold    (),
    .status_slip    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN LENGTHS
  // The layout cuts the scan flops into chains of equal count in chain order, so each length
  // follows from the number of scan flops in the netlist alone.
  initial begin
    int first_out;
    logic expected;
    int failed;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS)
      $fatal(1, "give the number of scan flops as +scan_flops=N");
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = (chain + 1) * scan_flops / CHAINS - chain * scan_flops / CHAINS;
      if (lengths[chain] + PATTERN_BITS > cycles) cycles = lengths[chain] + PATTERN_BITS;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "%0d shift cycles, at most %0d", cycles, MAX_CYCLES);

    // SHIFT
    // Bit k enters before clock edge k and leaves chain c after edge k + length - 1, inverted
    // once by each flop, since QN feeds the next SI. Until then the chain still holds its unknown
    // start, so scan_out must stay X.
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1);

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        first_out = lengths[chain] - 1;
        if (cycle >= first_out) begin
          expected = pattern[chain][cycle - first_out] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end else if (scan_out[chain] !== 1'bx) begin
          if (early[chain] == 0)
            $display("chain %0d, cycle %0d: scan_out %b before the chain is full", chain, cycle,
                     scan_out[chain]);
          early[chain]++;
        end
        if (cycle + 1 < cycles) scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d known bits early",
               chain, lengths[chain], compared[chain], mismatches[chain], early[chain]);
      if (mismatches[chain] || early[chain]) failed++;
    end
    if (failed) $fatal(1, "scan shift FAILED on %0d of %0d chains", failed, CHAINS);
    $display("scan shift PASSED: %0d chains, %0d flops, %0d cycles at %0.1f ns", CHAINS,
             scan_flops, cycles, PERIOD);
    $finish;
  end

endmodule
