// Runs the current partition and the partition of an earlier release side by side and compares every output.
`timescale 1ns/1ps

module tracker_match_tb;

  import cpr_pkg::*;
  import cpr_stimulus_pkg::*;

  // CLOCK

  logic clk = 0;

  always #0.5 clk = ~clk;

  // SHARED INPUTS

  logic         rst_n = 0;
  logic         sym_in_valid = 0;
  logic         sym_in_pilot = 0;
  logic [63:0]  sym_in_data = '0;
  logic         blk_strobe = 0;
  logic [7:0]   blk_index = '0;
  logic         est_in_valid = 0;
  logic [7:0]   est_in_block = '0;
  logic [127:0] est_in_data = '0;
  logic         cfg_enable = 1;
  logic [2:0]   cfg_window = 3'd4;
  logic [3:0]   cfg_kp_shift = 4'd4;
  logic [3:0]   cfg_ki_shift = 4'd10;
  logic         cfg_apply = 0;
  logic         scan_en = 0;
  logic [3:0]   scan_in = '0;

  // CURRENT DESIGN

  logic         sym_out_valid;
  logic [63:0]  sym_out_data;
  logic         est_out_valid;
  logic [7:0]   est_out_block;
  logic [127:0] est_out_data;
  logic         status_valid;
  logic         status_framing;
  logic         status_hold;
  logic         status_slip;
  logic [3:0]   scan_out;

  tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_in_valid   (sym_in_valid),
    .sym_in_pilot   (sym_in_pilot),
    .sym_in_data    (sym_in_data),
    .sym_out_valid  (sym_out_valid),
    .sym_out_data   (sym_out_data),
    .blk_strobe     (blk_strobe),
    .blk_index      (blk_index),
    .est_out_valid  (est_out_valid),
    .est_out_block  (est_out_block),
    .est_out_data   (est_out_data),
    .est_in_valid   (est_in_valid),
    .est_in_block   (est_in_block),
    .est_in_data    (est_in_data),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .cfg_apply      (cfg_apply),
    .status_valid   (status_valid),
    .status_framing (status_framing),
    .status_hold    (status_hold),
    .status_slip    (status_slip),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // UNGATED DESIGN

  logic         reference_sym_out_valid;
  logic [63:0]  reference_sym_out_data;
  logic         reference_est_out_valid;
  logic [7:0]   reference_est_out_block;
  logic [127:0] reference_est_out_data;
  logic         reference_status_valid;
  logic         reference_status_framing;
  logic         reference_status_hold;
  logic         reference_status_slip;
  logic [3:0]   reference_scan_out;

  reference_tracker reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_in_valid   (sym_in_valid),
    .sym_in_pilot   (sym_in_pilot),
    .sym_in_data    (sym_in_data),
    .sym_out_valid  (reference_sym_out_valid),
    .sym_out_data   (reference_sym_out_data),
    .blk_strobe     (blk_strobe),
    .blk_index      (blk_index),
    .est_out_valid  (reference_est_out_valid),
    .est_out_block  (reference_est_out_block),
    .est_out_data   (reference_est_out_data),
    .est_in_valid   (est_in_valid),
    .est_in_block   (est_in_block),
    .est_in_data    (est_in_data),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .cfg_apply      (cfg_apply),
    .status_valid   (reference_status_valid),
    .status_framing (reference_status_framing),
    .status_hold    (reference_status_hold),
    .status_slip    (reference_status_slip),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // RUN STATE

  longint target_cycles = 200000;
  int unsigned seed = 1;
  bit scan_en_off = 0;
  cpr_random random;
  cpr_channel channel;
  int lane;

  longint cycles = 0;
  longint compared = 0;
  longint unknown_samples = 0;
  longint output_symbols = 0;
  int resets = 0;
  int scan_en_pulses = 0;
  int applies = 0;
  int strobes = 0;
  int stray_strobes = 0;
  int estimates_out = 0;
  int estimates_in = 0;
  int runs_started = 0;
  int gaps = 0;
  int moved_pilots = 0;
  int phase_steps = 0;

  initial begin
    void'($value$plusargs("cycles=%d", target_cycles));
    void'($value$plusargs("seed=%d", seed));
    scan_en_off = $test$plusargs("scan_en_off");
    random = new(seed);
    channel = new(seed + 1);
    lane = int'(random.next() % LANES);
  end

  function automatic int below(int limit);
    return int'(random.next() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int one_in);
    return below(one_in) == 0;
  endfunction

  // COMPARISON

  task automatic mismatch(string port, logic [127:0] current, logic [127:0] reference);
    $display("RELEASE MATCH FAILED at %0t ps (partition cycle %0d, scan_en %b): port %s, rtl %0h, reference %0h",
             $realtime, cycles, scan_en, port, current, reference);
    $error("release match: %s differs", port);
    $finish;
  endtask

  `define COMPARE(port) \
    if (port !== reference_``port) mismatch(`"port`", port, reference_``port);

  task automatic compare_outputs();
    `COMPARE(sym_out_valid)
    `COMPARE(sym_out_data)
    `COMPARE(est_out_valid)
    `COMPARE(est_out_block)
    `COMPARE(est_out_data)
    `COMPARE(status_valid)
    `COMPARE(status_framing)
    `COMPARE(status_hold)
    `COMPARE(status_slip)
    `COMPARE(scan_out)
    if ($isunknown({sym_out_valid, est_out_valid, status_valid, status_framing, status_hold, status_slip}) ||
        (sym_out_valid === 1'b1 && $isunknown(sym_out_data)) ||
        (est_out_valid === 1'b1 && $isunknown({est_out_block, est_out_data})))
      unknown_samples++;
    compared++;
  endtask

  // STIMULUS

  bit running = 0;
  bit timer_running = 0;
  int block_cycle = 0;
  int blocks_left = 0;
  int idle_left = 20;
  int gap_left = 0;
  int reset_left = 0;
  int scan_left = 0;
  int moved_pilot_cycle = -1;
  int estimate_delay [$];
  logic [7:0] estimate_block [$];
  logic [127:0] estimate_data [$];
  bit comparing = 0;

  task automatic next_symbols();
    lane_symbols_t line;
    logic [511:0] sent;
    logic [7:0] send;
    logic [7:0] pilot_flags;
    bit pilot;

    if (!running) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        running = 1;
        block_cycle = 0;
        blocks_left = chance(4) ? between(1, 4) : between(8, 100);
        runs_started++;
      end
    end else begin
      block_cycle = (block_cycle + 1) & 63;
      if (block_cycle == 0) begin
        blocks_left--;
        if (blocks_left == 0) begin
          running = 0;
          idle_left = chance(3) ? between(1, 8) : between(20, 500);
        end
      end
    end

    if (running && gap_left == 0 && chance(20000)) begin
      gap_left = between(1, 70);
      gaps++;
    end
    send = (running && gap_left == 0) ? 8'hFF : 8'h00;
    if (gap_left > 0) gap_left--;

    pilot = running && (block_cycle & 15) == 8;
    if (running && moved_pilot_cycle < 0 && chance(20000)) begin
      moved_pilot_cycle = below(64);
      moved_pilots++;
    end
    if (running && moved_pilot_cycle >= 0) begin
      if ((block_cycle & 15) == 8) pilot = 0;
      if (block_cycle == moved_pilot_cycle) begin
        pilot = 1;
        moved_pilot_cycle = -1;
      end
    end
    pilot_flags = pilot ? 8'hFF : 8'h00;

    if (chance(30000)) begin
      if (chance(2)) channel.add_phase(2.0 * PI * random.uniform());
      else channel.add_lane_phase(lane, 2.0 * PI * random.uniform());
      phase_steps++;
    end
    channel.next_cycle(send, running ? block_cycle : 0, pilot_flags, line, sent);
    if (chance(50000)) begin
      line.data = {random.next(), random.next(), random.next(), random.next(), random.next(),
                   random.next(), random.next(), random.next(), random.next(), random.next(),
                   random.next(), random.next(), random.next(), random.next(), random.next(), random.next()};
      line.valid = 8'(random.next());
      line.pilot = 8'(random.next());
    end

    sym_in_valid = line.valid[lane];
    sym_in_pilot = line.pilot[lane];
    sym_in_data = line.data[64 * lane +: 64];
  endtask

  // Block strobe with the symbol of block cycle 7
  int grid_cycle = 0;
  bit previous_valid = 0;

  task automatic next_strobe();
    if (sym_in_valid && !previous_valid) begin
      grid_cycle = 0;
      timer_running = 1;
    end else begin
      grid_cycle = (grid_cycle + 1) & 63;
    end
    if (!sym_in_valid && !previous_valid) timer_running = 0;
    previous_valid = sym_in_valid;

    blk_strobe = 0;
    if (timer_running && grid_cycle == 7 && !chance(5000)) begin
      blk_strobe = 1;
      blk_index = blk_index + 8'd1;
      strobes++;
    end else if (chance(30000)) begin
      blk_strobe = 1;
      blk_index = 8'(random.next());
      stray_strobes++;
    end
  endtask

  task automatic next_estimate();
    if (est_out_valid === 1'b1 && !chance(200)) begin
      estimate_delay.push_back(chance(20) ? between(1, 80) : between(17, 21));
      estimate_block.push_back(chance(200) ? 8'(random.next()) : est_out_block);
      estimate_data.push_back(chance(100) ? {random.next(), random.next(), random.next(), random.next()} : est_out_data);
      estimates_out++;
    end
    foreach (estimate_delay[index]) estimate_delay[index]--;
    est_in_valid = 0;
    if (estimate_delay.size() > 0 && estimate_delay[0] <= 0) begin
      void'(estimate_delay.pop_front());
      est_in_valid = 1;
      est_in_block = estimate_block.pop_front();
      est_in_data = estimate_data.pop_front();
      estimates_in++;
    end else if (chance(50000)) begin
      est_in_valid = 1;
      est_in_block = 8'(random.next());
      est_in_data = {random.next(), random.next(), random.next(), random.next()};
    end
  endtask

  // The top applies its settings again after every core reset, so most resets here are followed
  // by an apply. Settings that differ from the reset values then clear the window.
  int apply_left = 0;

  task automatic next_settings();
    bit apply;
    cfg_apply = 0;
    apply = (grid_cycle == 7 && chance(40)) || chance(20000);
    if (apply_left > 0) begin
      apply_left--;
      if (apply_left == 0) apply = 1;
    end
    if (apply) begin
      cfg_enable = !chance(6);
      cfg_window = 3'(below(6));
      cfg_kp_shift = chance(3) ? 4'(below(16)) : 4'd4;
      cfg_ki_shift = chance(3) ? 4'(below(16)) : 4'd10;
      cfg_apply = 1;
      applies++;
    end
  endtask

  task automatic next_resets();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0 && !chance(4)) apply_left = between(1, 80);
    end else if (cycles > 100 && chance(8000)) begin
      reset_left = between(1, 20);
      resets++;
    end
    rst_n = (reset_left == 0 && cycles >= 8);

    if (scan_left > 0) begin
      scan_left--;
    end else if (!scan_en_off && chance(15000)) begin
      scan_left = between(1, 200);
      scan_en_pulses++;
    end
    scan_en = (scan_left > 0);
    scan_in = 4'(random.next());
  endtask

  always @(negedge clk) begin
    if (comparing) compare_outputs();
    if (comparing && sym_out_valid === 1'b1) output_symbols += 2;
    if (rst_n === 1'b1) comparing = 1;
    cycles++;

    next_symbols();
    next_strobe();
    next_estimate();
    next_settings();
    next_resets();

    if (cycles >= target_cycles) begin
      $display("NOTE lane %0d: %0d runs, %0d gaps, %0d moved pilots, %0d phase steps, %0d output symbols",
               lane, runs_started, gaps, moved_pilots, phase_steps, output_symbols);
      $display("NOTE strobes: %0d on the grid, %0d stray; estimates: %0d out, %0d returned; %0d applies",
               strobes, stray_strobes, estimates_out, estimates_in, applies);
      $display("NOTE events: %0d resets, %0d scan_en pulses", resets, scan_en_pulses);
      $display("NOTE samples with an unknown output: %0d of %0d", unknown_samples, compared);
      $display("RELEASE MATCH PASS cycles=%0d compared=%0d", cycles, compared);
      $finish;
    end
  end

endmodule
