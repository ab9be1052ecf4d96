// Measures the estimate round trip and the decision-directed loop inside the design.
`timescale 1ns/1ps

module latency_probe_tb;

  import cpr_pkg::*;
  import cpr_stimulus_pkg::*;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] WINDOW_ADDRESS  = 12'h048;

  localparam int RUN_BLOCKS = 14;
  localparam int FIRST_PROBE_BLOCK = 9;
  localparam int LANES_PER_RUN = 4;
  localparam int PROBE_BLOCK_CYCLE = 20;
  localparam real PROBE_ANGLE = 0.25;   // radians added to one cycle of one lane

  // CLOCKS AND RESETS

  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #3.2 ref_clk = ~ref_clk;
  always #1.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST

  logic                pll_lock;
  logic                clk_to_eq;
  logic                clk_to_dm;
  logic                core_ready;
  logic [LANES-1:0]    sym_in_valid = '0;
  logic [LANES-1:0]    sym_in_pilot = '0;
  logic [64*LANES-1:0] sym_in_data = '0;
  logic [LANES-1:0]    sym_out_valid;
  logic [64*LANES-1:0] sym_out_data;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  cpr_top dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pll_lock      (pll_lock),
    .clk_to_eq     (clk_to_eq),
    .clk_to_dm     (clk_to_dm),
    .core_ready    (core_ready),
    .sym_in_valid  (sym_in_valid),
    .sym_in_pilot  (sym_in_pilot),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_data  (sym_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  cpr_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hreadyout),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // TAPS INSIDE THE PARTITIONS

  logic             tap_input_valid [LANES];
  logic             tap_block_open [LANES];
  logic [5:0]       tap_block_cycle [LANES];     // of the symbol in the input register
  logic [7:0]       tap_block_number [LANES];
  logic             tap_strobe [LANES];
  logic             tap_est_out_valid [LANES];
  logic [7:0]       tap_est_out_block [LANES];
  logic             tap_received_valid [LANES];
  logic [7:0]       tap_received_block [LANES];
  logic             tap_pending_load [LANES];
  logic             tap_output_valid [LANES];
  logic [63:0]      tap_output_data [LANES];
  logic [23:0]      tap_accumulator [LANES];

`define LANE_TAPS(n) \
  assign tap_input_valid[n]    = dut.u_tracker_``n``.input_valid; \
  assign tap_block_open[n]     = dut.u_tracker_``n``.u_correlator.u_framing.block_open; \
  assign tap_block_cycle[n]    = dut.u_tracker_``n``.u_correlator.u_framing.block_cycle; \
  assign tap_block_number[n]   = dut.u_tracker_``n``.u_correlator.u_framing.block_number; \
  assign tap_strobe[n]         = dut.u_tracker_``n``.blk_strobe; \
  assign tap_est_out_valid[n]  = dut.u_tracker_``n``.u_correlator.est_out_valid; \
  assign tap_est_out_block[n]  = dut.u_tracker_``n``.u_correlator.est_out_block; \
  assign tap_received_valid[n] = dut.u_tracker_``n``.u_interpolator.received_valid; \
  assign tap_received_block[n] = dut.u_tracker_``n``.u_interpolator.received_block; \
  assign tap_pending_load[n]   = dut.u_tracker_``n``.u_interpolator.pending_load; \
  assign tap_output_valid[n]   = dut.u_tracker_``n``.u_refiner.sym_out_valid; \
  assign tap_output_data[n]    = dut.u_tracker_``n``.u_refiner.sym_out_data; \
  assign tap_accumulator[n]    = dut.u_tracker_``n``.u_refiner.phase_accumulator;

  `LANE_TAPS(0)
  `LANE_TAPS(1)
  `LANE_TAPS(2)
  `LANE_TAPS(3)
  `LANE_TAPS(4)
  `LANE_TAPS(5)
  `LANE_TAPS(6)
  `LANE_TAPS(7)

  // LIMITS

  int estimate_limit = 32;
  int loop_limit = 9;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("PROBE FAILED [%0t] %s", $time, message);
  endfunction

  // TRAFFIC
  // Every lane carries the symbols of lane 0, so the lanes stay identical
  // until one of them is disturbed for a single cycle. The loop of a
  // disturbed lane never returns to the state of the others, so a second run
  // after a gap, which clears every loop, serves the remaining lanes.

  cpr_channel channel;
  bit running = 0;
  int tx_block = 0;
  int tx_block_cycle = 0;
  int first_probe_lane = 0;
  bit probe_armed [LANES];

  function automatic logic [7:0] rotated_part(logic [7:0] in_phase, logic [7:0] quadrature, bit imaginary);
    real re;
    real im;
    re = real'($signed(in_phase));
    im = real'($signed(quadrature));
    if (imaginary) return channel.quantize(re * $sin(PROBE_ANGLE) + im * $cos(PROBE_ANGLE));
    return channel.quantize(re * $cos(PROBE_ANGLE) - im * $sin(PROBE_ANGLE));
  endfunction

  function automatic logic [63:0] rotated_lane(logic [63:0] data);
    logic [63:0] result;
    for (int part = 0; part < 4; part++) begin
      result[16 * part +: 8] = rotated_part(data[16 * part +: 8], data[16 * part + 8 +: 8], 0);
      result[16 * part + 8 +: 8] = rotated_part(data[16 * part +: 8], data[16 * part + 8 +: 8], 1);
    end
    return result;
  endfunction

  always @(posedge clk_to_eq) begin
    lane_symbols_t line;
    logic [511:0] sent;
    logic [7:0] pilot_flags;
    int lane;

    if (running) begin
      pilot_flags = ((tx_block_cycle & 15) == 8) ? 8'hFF : 8'h00;
      channel.next_cycle(8'hFF, tx_block_cycle, pilot_flags, line, sent);
      for (int i = 0; i < LANES; i++) begin
        sym_in_data[64 * i +: 64] <= line.data[63:0];
      end
      if (tx_block >= FIRST_PROBE_BLOCK && tx_block < FIRST_PROBE_BLOCK + LANES_PER_RUN &&
          tx_block_cycle == PROBE_BLOCK_CYCLE) begin
        lane = first_probe_lane + tx_block - FIRST_PROBE_BLOCK;
        sym_in_data[64 * lane +: 64] <= rotated_lane(line.data[63:0]);
        probe_armed[lane] = 1;
      end
      sym_in_valid <= 8'hFF;
      sym_in_pilot <= pilot_flags;
      tx_block_cycle = (tx_block_cycle + 1) & 63;
      if (tx_block_cycle == 0) tx_block++;
      if (tx_block == RUN_BLOCKS) running = 0;
    end else begin
      sym_in_valid <= '0;
      sym_in_pilot <= '0;
      sym_in_data <= '0;
    end
  end

  // ESTIMATE ROUND TRIP
  // Cycle 0 holds block cycle 63 in the input register. The estimate counts
  // as loaded in the cycle after the pending load strobe.

  longint cycle = 0;
  longint last_symbol_cycle [LANES][256];
  int worst_est_out = -1;
  int worst_est_in = -1;
  int worst_round_trip = -1;
  int loaded_estimates [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      loaded_estimates[lane] = 0;
      for (int block = 0; block < 256; block++) last_symbol_cycle[lane][block] = -1;
    end
  end

  always @(posedge clk_to_dm) cycle++;

  function automatic int since_last_symbol(int lane, logic [7:0] block);
    if (last_symbol_cycle[lane][block] < 0) begin
      fail($sformatf("lane %0d: estimate of block %0d without its block", lane, block));
      return -1;
    end
    return int'(cycle - last_symbol_cycle[lane][block]);
  endfunction

  always @(negedge clk_to_dm) begin
    int elapsed;
    if (core_ready === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tap_block_open[lane] && !tap_strobe[lane] && tap_block_cycle[lane] == 6'd63 && tap_input_valid[lane])
          last_symbol_cycle[lane][tap_block_number[lane]] = cycle;
        if (tap_est_out_valid[lane]) begin
          elapsed = since_last_symbol(lane, tap_est_out_block[lane]);
          if (elapsed > worst_est_out) worst_est_out = elapsed;
        end
        if (tap_received_valid[lane]) begin
          elapsed = since_last_symbol(lane, tap_received_block[lane]);
          if (elapsed > worst_est_in) worst_est_in = elapsed;
        end
        if (tap_pending_load[lane]) begin
          elapsed = since_last_symbol(lane, tap_received_block[lane]) + 1;
          if (elapsed > worst_round_trip) worst_round_trip = elapsed;
          loaded_estimates[lane]++;
        end
      end
    end
  end

  // DECISION-DIRECTED LOOP
  // The disturbed symbol reaches the output register of its lane in cycle
  // 0. The first later output that differs from a neighbouring lane carries
  // the loop update of that symbol.

  longint disturbed_cycle [LANES];
  longint accumulator_cycle [LANES];
  longint carried_cycle [LANES];
  int worst_loop = -1;
  int worst_accumulator = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      probe_armed[lane] = 0;
      disturbed_cycle[lane] = -1;
      accumulator_cycle[lane] = -1;
      carried_cycle[lane] = -1;
    end
  end

  always @(negedge clk_to_dm) begin
    int reference;
    if (core_ready === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reference = (lane + 1) % LANES;
        if (!probe_armed[lane] && !probe_armed[reference] && tap_output_valid[lane] &&
            tap_output_data[lane] !== tap_output_data[reference])
          fail($sformatf("lanes %0d and %0d differ before any disturbance", lane, reference));
        if (!probe_armed[lane] || carried_cycle[lane] >= 0) continue;
        if (!(tap_output_valid[lane] && tap_output_valid[reference])) continue;
        if (disturbed_cycle[lane] < 0) begin
          if (tap_output_data[lane] !== tap_output_data[reference]) disturbed_cycle[lane] = cycle;
        end else begin
          if (accumulator_cycle[lane] < 0 && tap_accumulator[lane] !== tap_accumulator[reference])
            accumulator_cycle[lane] = cycle;
          if (carried_cycle[lane] < 0 && cycle > disturbed_cycle[lane] &&
              tap_output_data[lane] !== tap_output_data[reference])
            carried_cycle[lane] = cycle;
        end
      end
    end
  end

  // SEQUENCE

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit error;
    ahb.write(address, data, error);
    if (error) fail($sformatf("write 0x%03h refused", address));
  endtask

  task automatic wait_idle_status();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      ahb.read(STATUS_ADDRESS, status, error);
      polls++;
    end while ((error || !status[4] || status[0]) && polls < 2000);
    if (polls >= 2000) fail("core never became ready");
  endtask

  initial begin
    int estimate_loop;
    void'($value$plusargs("estimate_limit=%d", estimate_limit));
    void'($value$plusargs("loop_limit=%d", loop_limit));
    channel = new(1);

    // Reset, then W = 4 so that estimates start early
    #20;
    hresetn = 1;
    #3;
    rst_n = 1;
    wait_idle_status();
    write_register(WINDOW_ADDRESS, 32'h2);
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_idle_status();

    for (int run = 0; run < LANES / LANES_PER_RUN; run++) begin
      @(negedge clk_to_eq);
      first_probe_lane = run * LANES_PER_RUN;
      tx_block = 0;
      tx_block_cycle = 0;
      running = 1;
      wait (!running);
      repeat (DELAY_CYCLES + 80) @(posedge clk_to_dm);
    end

    // Results
    for (int lane = 0; lane < LANES; lane++) begin
      if (loaded_estimates[lane] == 0) fail($sformatf("lane %0d loaded no estimate", lane));
      if (carried_cycle[lane] < 0) begin
        fail($sformatf("lane %0d: the disturbance was not seen at the output", lane));
      end else begin
        estimate_loop = int'(carried_cycle[lane] - disturbed_cycle[lane]);
        if (estimate_loop > worst_loop) worst_loop = estimate_loop;
        if (int'(accumulator_cycle[lane] - disturbed_cycle[lane]) > worst_accumulator)
          worst_accumulator = int'(accumulator_cycle[lane] - disturbed_cycle[lane]);
      end
    end
    $display("NOTE estimate at est_out after %0d cycles, at est_in after %0d", worst_est_out, worst_est_in);
    $display("NOTE loop update in the phase accumulator after %0d cycles", worst_accumulator);
    $display("FIGURE estimate_round_trip_cycles %0d", worst_round_trip);
    $display("FIGURE dd_loop_cycles %0d", worst_loop);
    if (worst_round_trip < 0) fail("no estimate round trip was measured");
    if (worst_round_trip > estimate_limit)
      fail($sformatf("estimate round trip of %0d cycles, limit %0d", worst_round_trip, estimate_limit));
    if (worst_loop > loop_limit) fail($sformatf("loop of %0d cycles, limit %0d", worst_loop, loop_limit));
    if (failures == 0) begin
      $display("PROBE PASS");
    end else begin
      $error("PROBE FAIL: %0d failed checks", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("PROBE FAIL: watchdog");
    $finish;
  end

endmodule
