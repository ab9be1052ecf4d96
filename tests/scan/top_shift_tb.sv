// Shifts a random pattern through all 36 scan chains of the subsystem netlist.
`timescale 1ns / 1ps

module top_shift_tb;

  localparam int CHAINS = 36;
  localparam int PARTITIONS = 8;
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int FIRST_TOP_CHAIN = PARTITIONS * PARTITION_CHAINS;
  localparam int PATTERN_BITS = 256;
  localparam realtime PERIOD = 10ns;      // scan_clk, 100 MHz
  localparam int MAX_CYCLES = 4096;
  localparam int HOLD_CYCLES = 16;        // PLL release count after scan_mode falls
  localparam int SYNC_STAGES = 2;         // scan_mode synchronizer on hclk
  localparam int RELEASE_LIMIT = 64;      // hclk cycles

  // CLOCKS AND CONTROLS
  logic ref_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_clk_enable = 1'b1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  always #3.2 ref_clk = ~ref_clk;         // 156.25 MHz
  always #1.0 hclk = ~hclk;               // 500 MHz
  always #(PERIOD / 2) scan_clk = ~scan_clk & scan_clk_enable;

  // DESIGN
  // Functional inputs are idle. They never reach a scan flop while scan_en is high.
  cpr_top dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .pll_lock      (),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_to_eq     (),
    .clk_to_dm     (),
    .core_ready    (),
    .sym_in_valid  (8'd0),
    .sym_in_pilot  (8'd0),
    .sym_in_data   (512'd0),
    .sym_out_valid (),
    .sym_out_data  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PLL RESET IN TEST MODE
  // Any rise of the PLL reset while scan_mode is high counts, glitches included.
  int pll_rises_in_test;

  always @(posedge dut.u_pll.reset_n) begin
    if (scan_mode !== 1'b0) begin
      if (pll_rises_in_test == 0)
        $display("PLL reset_n rose to %b at %0.1f ns with scan_mode %b", dut.u_pll.reset_n,
                 $realtime, scan_mode);
      pll_rises_in_test++;
    end
  end

  // SEQUENCE
  int partition_flops;
  int top_flops [TOP_CHAINS];
  int top_inverters [TOP_CHAINS];
  int lengths [CHAINS];
  bit polarity [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int pll_low_misses;
  int release_cycles;

  initial begin
    string flop_list;
    string inverter_list;
    int first_out;
    int total_flops;
    int total_compared;
    int failed;
    logic expected;

    // CHAIN LENGTHS
    // The partition cuts its scan flops into four chains of equal count in chain order, as in its
    // own shift bench, and the inverters that repair placed on its chains come in pairs. The top
    // chains are traced in the top netlist and arrive as counts of flops and inverters.
    if (!$value$plusargs("partition_flops=%d", partition_flops) || partition_flops < PARTITION_CHAINS)
      $fatal(1, "give the scan flops of the partition as +partition_flops=N");
    if (!$value$plusargs("chain_flops=%s", flop_list) ||
        $sscanf(flop_list, "%d,%d,%d,%d", top_flops[0], top_flops[1], top_flops[2],
                top_flops[3]) != TOP_CHAINS)
      $fatal(1, "give the flops of chains %0d to %0d as +chain_flops=N,N,N,N", FIRST_TOP_CHAIN,
             CHAINS - 1);
    if (!$value$plusargs("chain_inverters=%s", inverter_list) ||
        $sscanf(inverter_list, "%d,%d,%d,%d", top_inverters[0], top_inverters[1],
                top_inverters[2], top_inverters[3]) != TOP_CHAINS)
      $fatal(1, "give the inverters of chains %0d to %0d as +chain_inverters=N,N,N,N",
             FIRST_TOP_CHAIN, CHAINS - 1);

    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int local_chain = 0; local_chain < PARTITION_CHAINS; local_chain++) begin
        int chain;
        chain = partition * PARTITION_CHAINS + local_chain;
        lengths[chain] = (local_chain + 1) * partition_flops / PARTITION_CHAINS
                         - local_chain * partition_flops / PARTITION_CHAINS;
        polarity[chain] = lengths[chain][0];
      end
    for (int top_chain = 0; top_chain < TOP_CHAINS; top_chain++) begin
      lengths[FIRST_TOP_CHAIN + top_chain] = top_flops[top_chain];
      polarity[FIRST_TOP_CHAIN + top_chain] = top_flops[top_chain][0] ^ top_inverters[top_chain][0];
    end

    cycles = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1) $fatal(1, "chain %0d has no flops", chain);
      total_flops += lengths[chain];
      if (lengths[chain] + PATTERN_BITS > cycles) cycles = lengths[chain] + PATTERN_BITS;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "%0d shift cycles, at most %0d", cycles, MAX_CYCLES);

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1);

    // RESET
    // scan_in stays unknown here to keep the chains free of known bits until the shift starts.
    repeat (2) @(negedge scan_clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // SHIFT
    // Bit k enters before clock edge k and leaves chain c after edge k + length - 1. It is inverted
    // once by each flop, since QN feeds the next SI, and once by each inverter on the chain. Until
    // then the chain still holds its unknown start and scan_out must stay X.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      if (dut.u_pll.reset_n !== 1'b0) pll_low_misses++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        first_out = lengths[chain] - 1;
        if (cycle >= first_out) begin
          expected = pattern[chain][cycle - first_out] ^ polarity[chain];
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

    // LEAVING TEST MODE
    // The shift leaves pattern bits in PLL_CONTROL.hold and in the bus phase registers. A reset with
    // scan_mode still high returns them to their reset values before the PLL can be released.
    // scan_clk then stops low and scan_mode falls while hclk is low, to avoid a glitch at the root
    // multiplexers.
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge scan_clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge scan_clk);
    if (dut.u_pll.reset_n !== 1'b0) pll_low_misses++;
    scan_clk_enable = 1'b0;
    @(negedge hclk);
    #0.5;
    scan_mode = 1'b0;

    // PLL RELEASE
    // scan_mode falls while hclk is low, so the release comes on exactly the 18th hclk edge: two to
    // synchronize scan_mode, then the count of 16. It is sampled just after each edge.
    release_cycles = 0;
    while (dut.u_pll.reset_n !== 1'b1 && release_cycles < RELEASE_LIMIT) begin
      @(posedge hclk);
      #0.1;
      release_cycles++;
    end
    repeat (20) @(posedge hclk);

    // RESULT
    failed = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d known bits early",
               chain, lengths[chain], compared[chain], mismatches[chain], early[chain]);
      total_compared += compared[chain];
      if (mismatches[chain] || early[chain]) failed++;
    end
    $display("PLL in test mode: %0d cycles with reset_n not low, %0d rises of reset_n",
             pll_low_misses, pll_rises_in_test);
    $display("PLL release: %0d hclk cycles after scan_mode fell, %0d setting rule violations",
             release_cycles, pll_model_pkg::rule_violations);

    if (failed) $fatal(1, "top scan shift FAILED on %0d of %0d chains", failed, CHAINS);
    if (pll_low_misses || pll_rises_in_test)
      $fatal(1, "top scan shift FAILED: PLL reset_n not held low in test mode");
    if (release_cycles != SYNC_STAGES + HOLD_CYCLES)
      $fatal(1, "top scan shift FAILED: PLL released %0d hclk cycles after scan_mode fell",
             release_cycles);
    if (pll_model_pkg::rule_violations != 0)
      $fatal(1, "top scan shift FAILED: %0d PLL setting rule violations",
             pll_model_pkg::rule_violations);
    $display("top scan shift PASSED: %0d chains, %0d flops, %0d bits compared, %0d cycles at %0.1f ns",
             CHAINS, total_flops, total_compared, cycles, PERIOD);
    $finish;
  end

endmodule
