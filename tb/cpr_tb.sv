`timescale 1ns/1ps

module cpr_tb;

  import cpr_pkg::*;
  import cpr_model_pkg::*;
  import cpr_stimulus_pkg::*;

  // REGISTER MAP

  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS      = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h008;
  localparam logic [11:0] PLL_SETTING_ADDRESS  = 12'h00C;
  localparam logic [11:0] PLL_CONTROL_ADDRESS  = 12'h010;
  localparam logic [11:0] OFFSET_ADDRESS       = 12'h020;
  localparam logic [11:0] LANE_ENABLE_ADDRESS  = 12'h040;
  localparam logic [11:0] LOOP_GAIN_ADDRESS    = 12'h044;
  localparam logic [11:0] WINDOW_ADDRESS       = 12'h048;
  localparam logic [11:0] FLAGS_FRAMING_ADDRESS  = 12'h050;
  localparam logic [11:0] FLAGS_ESTIMATE_ADDRESS = 12'h054;
  localparam logic [11:0] FLAGS_SLIP_ADDRESS     = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h4350_5231;
  localparam logic [19:0] PLL_SETTING_RESET = 20'h0_0A41;
  localparam logic [19:0] PLL_SETTING_OTHER = ~PLL_SETTING_RESET;

  localparam int STATUS_APPLY_BUSY = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_PLL_LOCKED = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_CORE_READY = 4;
  localparam int STATUS_LOCK_LOST  = 8;

  localparam int OUTPUT_LATENCY = DELAY_CYCLES + 4;

  localparam int DRIFT_BLOCKS = 30;
  localparam real DRIFT_TURNS = 3.0;

  // CLOCKS AND RESETS

  real ref_half_period = 3.2;
  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) ref_half_period = period / 2.0;
  end

  always #(ref_half_period) ref_clk = ~ref_clk;
  always #1.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST

  logic                    pll_lock;
  logic                    clk_to_eq;
  logic                    clk_to_dm;
  logic                    core_ready;
  logic [LANES-1:0]        sym_in_valid = '0;
  logic [LANES-1:0]        sym_in_pilot = '0;
  logic [64*LANES-1:0]     sym_in_data = '0;
  logic [LANES-1:0]        sym_out_valid;
  logic [64*LANES-1:0]     sym_out_data;
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [2:0]              ahb_hburst;
  logic [3:0]              ahb_hprot;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;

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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A single slave on the bus sees its own ready.
  assign ahb_hready = ahb_hreadyout;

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
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // BUS RESET
  // In every cycle after an edge that samples hresetn low the slave must be
  // idle, ready and with OKAY, whatever response it was giving.

  bit bus_reset_sampled = 0;
  int bus_reset_faults = 0;

  always @(posedge hclk) bus_reset_sampled <= (hresetn === 1'b0);

  always @(negedge hclk) begin
    if (armed && bus_reset_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      bus_reset_faults++;
      if (bus_reset_faults <= 3)
        $display("FAILED [%0t] hreadyout %b hresp %b after hresetn was sampled low", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // RUN STATE

  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  cpr_channel channel;

  // Failures are counted and reported at the end, so that one run shows
  // every check that failed.
  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("FAILED [%0t] %s: %s", $time, test_name, message);
  endtask

  // EQUALIZER SIDE
  // Lanes send whole blocks from the first edge after start_request and stop
  // at the block start after stop_request.

  bit start_request = 0;
  bit stop_request = 0;
  bit running = 0;
  bit garbage = 0;
  int tx_block_cycle = -1;
  int gap_left [LANES];
  int pilot_move_lane = -1;        // moves that lane's pilot flag in the next pilot cycle
  int pilot_move_by = 0;
  int pilot_move_left = 0;
  logic [7:0] stray_pilots = '0;   // lanes that flag a pilot at stray_pilot_cycle, once
  int stray_pilot_cycle = -1;
  int cut_at = -1;                 // all lanes drop valid at this block cycle, once
  int cut_length = 0;              // cycles without valid before a new block starts
  int paused = 0;
  real excursion = 0.0;            // radians, held for excursion_cycles cycles
  int excursion_cycles = 0;
  bit excursion_on = 0;
  lane_symbols_t sent_queue [$];
  logic [511:0] sent_data_queue [$];

  initial begin
    for (int i = 0; i < LANES; i++) gap_left[i] = 0;
  end

  always @(posedge clk_to_eq) begin
    lane_symbols_t line;
    logic [511:0] sent;
    logic [7:0] send;
    logic [7:0] pilot_flags;

    if (!running && start_request) begin
      running = 1;
      start_request = 0;
      tx_block_cycle = 0;
    end else if (running && paused > 0) begin
      paused--;
      if (paused == 0) tx_block_cycle = 0;
    end else if (running) begin
      tx_block_cycle = (tx_block_cycle + 1) & 63;
      if (tx_block_cycle == 0 && stop_request) begin
        running = 0;
        stop_request = 0;
        tx_block_cycle = -1;
      end else if (tx_block_cycle == cut_at) begin
        paused = cut_length;
        cut_at = -1;
      end
    end

    send = (running && paused == 0) ? 8'hFF : 8'h00;
    for (int i = 0; i < LANES; i++) begin
      if (gap_left[i] > 0) begin
        send[i] = 0;
        gap_left[i]--;
      end
    end
    pilot_flags = (running && (tx_block_cycle & 15) == 8) ? 8'hFF : 8'h00;
    if (running && paused == 0 && tx_block_cycle == stray_pilot_cycle) begin
      pilot_flags |= stray_pilots;
      stray_pilot_cycle = -1;
    end
    if (pilot_move_lane >= 0 && running) begin
      if ((tx_block_cycle & 15) == 8 && pilot_move_left == 0) begin
        pilot_flags[pilot_move_lane] = 0;
        pilot_move_left = pilot_move_by;
      end else if (pilot_move_left > 0) begin
        pilot_move_left--;
        if (pilot_move_left == 0) begin
          pilot_flags[pilot_move_lane] = 1;
          pilot_move_lane = -1;
        end
      end
    end

    if (excursion_cycles > 0) begin
      if (!excursion_on) channel.add_phase(excursion);
      excursion_on = 1;
      excursion_cycles--;
    end else if (excursion_on) begin
      channel.add_phase(-excursion);
      excursion_on = 0;
    end
    channel.next_cycle(send, tx_block_cycle, pilot_flags, line, sent);
    if (garbage) begin
      for (int k = 0; k < 16; k++) line.data[32 * k +: 32] = channel.random.next();
      line.valid = 8'(channel.random.next());
      line.pilot = 8'(channel.random.next());
    end
    sym_in_valid <= line.valid;
    sym_in_pilot <= line.pilot;
    sym_in_data <= line.data;
    sent_queue.push_back(line);
    sent_data_queue.push_back(sent);
  end

  task automatic wait_tx_cycle(int block_cycle);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_to_eq);
      guard++;
      if (guard > 100000) begin $display("BENCH FAIL"); $fatal(1, "block cycle %0d never reached", block_cycle); end
    end while (!(running && paused == 0 && tx_block_cycle == block_cycle));
  endtask

  task automatic run_blocks(int blocks);
    repeat (blocks) wait_tx_cycle(63);
  endtask

  task automatic start_traffic();
    @(negedge clk_to_eq);
    start_request = 1;
    wait_tx_cycle(0);
  endtask

  task automatic stop_traffic();
    wait_tx_cycle(40);
    stop_request = 1;
    @(negedge clk_to_eq);
    while (running) @(negedge clk_to_eq);
  endtask

  // REFERENCE MODELS
  // Variant 0 is the plan's reading. The others differ only in cycle-level
  // readings and are kept so that a mismatch can be placed.

  cpr_model models [$];
  int mismatches [$];
  string first_mismatch [$];
  logic [7:0]   predicted_valid [$];
  logic [511:0] predicted_data [$];
  bit prediction_ready = 0;
  bit armed = 0;                   // first reset has acted
  cpr_config_t holding;
  cpr_config_t registers;
  logic [19:0] pll_setting = PLL_SETTING_RESET;   // as programmed

  longint monitor_cycle = 0;
  int reset_edges = 0;
  longint compared_symbols = 0;
  int valid_count [LANES];
  bit count_valid = 0;
  int counted_cycles = 0;
  int decision_errors [LANES];
  bit check_decisions = 0;
  logic [511:0] sent_ring [256];
  logic [7:0]   pilot_ring [256];

  initial begin
    for (int i = 0; i < LANES; i++) begin
      valid_count[i] = 0;
      decision_errors[i] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      sent_ring[t] = '0;
      pilot_ring[t] = '0;
    end
    holding = CONFIG_RESET;
    registers = CONFIG_RESET;
  end

  function automatic void add_model(string name, int loop_delay, int count_lead, int gain_offset,
                                    bit clear_drops_last, bit idle_block_at_end);
    cpr_model model;
    model = new(name);
    model.loop_delay = loop_delay;
    model.count_lead = count_lead;
    model.gain_offset = gain_offset;
    model.clear_drops_last = clear_drops_last;
    model.idle_block_at_end = idle_block_at_end;
    models.push_back(model);
    mismatches.push_back(0);
    first_mismatch.push_back("");
    predicted_valid.push_back('0);
    predicted_data.push_back('0);
  endfunction

  function automatic void models_apply_now(cpr_config_t value);
    foreach (models[v]) models[v].apply_now(value);
  endfunction

  function automatic void models_apply_at_block(cpr_config_t value);
    foreach (models[v]) models[v].apply_at_block(value);
  endfunction

  function automatic void models_clear_flags();
    foreach (models[v]) models[v].clear_flags();
  endfunction

  function automatic int slice_level(logic [7:0] value);
    return slice(int'($signed(value)));
  endfunction

  // DEMAPPER SIDE

  always @(posedge clk_to_dm) begin
    lane_symbols_t line;
    logic [511:0] sent;
    logic [7:0] observed_valid;
    logic [511:0] observed_data;
    logic [7:0] lane_valid;
    logic [511:0] lane_data;
    int sent_slot;
    string message;

    observed_valid = sym_out_valid;
    observed_data = sym_out_data;

    if (sent_queue.size() > 0) begin
      line = sent_queue.pop_front();
      sent = sent_data_queue.pop_front();
    end else begin
      line = '0;
      sent = '0;
    end
    sent_ring[monitor_cycle & 255] = sent;
    pilot_ring[monitor_cycle & 255] = line.pilot;

    // Outputs against the models
    if (armed && prediction_ready && core_ready) begin
      foreach (models[v]) begin
        for (int i = 0; i < LANES; i++) begin
          bit same;
          same = observed_valid[i] === predicted_valid[v][i] &&
                 observed_data[64 * i +: 64] === predicted_data[v][64 * i +: 64];
          if (!same) begin
            mismatches[v]++;
            if (mismatches[v] <= 3) begin
              message = $sformatf("%s cycle %0d lane %0d: expected valid %b data %h, got valid %b data %h",
                                  models[v].name, monitor_cycle, i, predicted_valid[v][i],
                                  predicted_data[v][64 * i +: 64], observed_valid[i],
                                  observed_data[64 * i +: 64]);
              if (v == 0 || mismatches[v] == 1) $display("MISMATCH %s %s", test_name, message);
              if (mismatches[v] == 1) first_mismatch[v] = message;
            end
          end
        end
      end
      compared_symbols += 2 * $countones(observed_valid);
    end

    // Invalid output carries zeros
    for (int i = 0; i < LANES && armed; i++) begin
      if (core_ready && observed_valid[i] === 1'b0 && observed_data[64 * i +: 64] !== 64'h0)
        fail($sformatf("lane %0d data %h while invalid", i, observed_data[64 * i +: 64]));
      if (core_ready === 1'b1 && $isunknown(observed_valid[i])) fail($sformatf("lane %0d valid unknown", i));
    end

    // Outputs stay invalid while the core is held in reset
    if (!core_ready) begin
      reset_edges++;
      if (armed && reset_edges > 8 && observed_valid !== 8'h00) fail("output valid while the core is in reset");
    end else begin
      reset_edges = 0;
    end

    // Throughput window
    if (count_valid) begin
      counted_cycles++;
      for (int i = 0; i < LANES; i++) if (observed_valid[i] === 1'b1) valid_count[i]++;
    end

    // Decisions against the transmitted symbols
    if (check_decisions && monitor_cycle > OUTPUT_LATENCY) begin
      sent_slot = int'((monitor_cycle - OUTPUT_LATENCY - 1) & 255);
      for (int i = 0; i < LANES; i++) begin
        if (observed_valid[i] !== 1'b1) continue;
        for (int k = 0; k < 8; k++) begin
          if (k < 4 && pilot_ring[sent_slot][i]) continue;
          if (slice_level(observed_data[64 * i + 8 * k +: 8]) != int'($signed(sent_ring[sent_slot][64 * i + 8 * k +: 8]))) begin
            decision_errors[i]++;
          end
        end
      end
    end

    // Model step for the inputs sampled at this edge
    if (!armed || !core_ready) begin
      foreach (models[v]) begin
        models[v].core_reset();
        models[v].apply_now(holding);
      end
      prediction_ready = 0;
    end else begin
      foreach (models[v]) begin
        models[v].step(sym_in_valid, sym_in_pilot, sym_in_data, lane_valid, lane_data);
        predicted_valid[v] = lane_valid;
        predicted_data[v] = lane_data;
      end
      prediction_ready = 1;
    end
    monitor_cycle++;
  end

  // REGISTER ACCESS

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    bit error;
    ahb.write(address, data, error);
    if (ahb.dropped) return;
    if (error != expect_error)
      fail($sformatf("write 0x%03h = %h: response %s, expected %s", address, data,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                bit expect_error = 0);
    bit error;
    logic [31:0] data;
    ahb.read(address, data, error);
    if (error != expect_error)
      fail($sformatf("read 0x%03h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!error && (data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h = %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb.read(address, data, error);
    if (error) fail($sformatf("read 0x%03h: ERROR", address));
  endtask

  task automatic write_config(cpr_config_t value);
    for (int i = 0; i < LANES; i++) write_register(OFFSET_ADDRESS + 12'(4 * i), {16'h0, value.offsets[16 * i +: 16]});
    write_register(LANE_ENABLE_ADDRESS, {24'h0, value.enable});
    write_register(LOOP_GAIN_ADDRESS, {24'h0, value.ki_shift, value.kp_shift});
    write_register(WINDOW_ADDRESS, {29'h0, value.log2_window});
    registers = value;
  endtask

  task automatic check_config(cpr_config_t value);
    for (int i = 0; i < LANES; i++) check_register(OFFSET_ADDRESS + 12'(4 * i), {16'h0, value.offsets[16 * i +: 16]});
    check_register(LANE_ENABLE_ADDRESS, {24'h0, value.enable});
    check_register(LOOP_GAIN_ADDRESS, {24'h0, value.ki_shift, value.kp_shift});
    check_register(WINDOW_ADDRESS, {29'h0, value.log2_window});
  endtask

  task automatic wait_status_clear(int bit_index, int limit_cycles, string what);
    logic [31:0] status;
    int cycles;
    cycles = 0;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if (!status[bit_index]) break;
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s still busy", what));
        break;
      end
    end
  endtask

  // Apply while the block timer is stopped: taken at once.
  task automatic apply_idle(cpr_config_t value);
    write_config(value);
    write_register(CONTROL_ADDRESS, 32'h1);
    holding = value;
    wait_status_clear(STATUS_APPLY_BUSY, 40, "idle apply");
    models_apply_now(value);
  endtask

  // Apply in traffic: written early in a block, so the core takes it at the
  // next block start.
  task automatic apply_in_traffic(cpr_config_t value);
    write_config(value);
    wait_tx_cycle(2);
    write_register(CONTROL_ADDRESS, 32'h1);
    holding = value;
    models_apply_at_block(value);
    wait_status_clear(STATUS_APPLY_BUSY, 60, "apply in traffic");
  endtask

  task automatic clear_flags();
    write_register(CONTROL_ADDRESS, 32'h2);
    models_clear_flags();
    wait_status_clear(STATUS_CLEAR_BUSY, 40, "clear");
  endtask

  task automatic check_flags(string when, logic [31:0] estimate_mask = 32'h0000_FFFF);
    check_register(FLAGS_FRAMING_ADDRESS, {24'h0, models[0].flag_framing});
    check_register(FLAGS_ESTIMATE_ADDRESS, {16'h0, models[0].flag_hold, models[0].flag_missed}, estimate_mask);
    check_register(FLAGS_SLIP_ADDRESS, {24'h0, models[0].flag_slip});
    $display("NOTE %s flags at %s: framing %h missed %h hold %h slip %h", test_name, when,
             models[0].flag_framing, models[0].flag_missed, models[0].flag_hold, models[0].flag_slip);
  endtask

  // RESETS

  // The pin alone can be stale: it is registered on the core clock, which
  // stops while the PLL is held in reset.
  task automatic wait_core_ready(int limit_ns = 3000);
    logic [31:0] status;
    bit error;
    longint started;
    started = $time;
    forever begin
      ahb.read(STATUS_ADDRESS, status, error);
      if (!error && status[STATUS_CORE_READY] && !status[STATUS_CORE_RESET] && !status[STATUS_APPLY_BUSY] &&
          core_ready === 1'b1) break;
      if ($time - started > limit_ns) begin
        fail("core never became ready");
        break;
      end
    end
    check_pll_release();
  endtask

  task automatic check_pll_release();
    if (pll_model_pkg::releases == 0) fail("PLL never left reset");
    else if (pll_model_pkg::released_setting !== pll_setting)
      fail($sformatf("PLL left reset with setting %h, PLL_SETTING is %h", pll_model_pkg::released_setting, pll_setting));
  endtask

  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    #20;
    @(posedge hclk);
    hresetn <= 1;
    #3;
    rst_n = 1;
    holding = CONFIG_RESET;
    registers = CONFIG_RESET;
    pll_setting = PLL_SETTING_RESET;
    wait_core_ready();
    armed = 1;
    @(posedge hclk);
    @(posedge hclk);
    @(posedge hclk);
  endtask

  function automatic cpr_config_t channel_config(int log2_window, logic [7:0] enable = 8'hFF,
                                                 logic [7:0] gains = 8'hA4);
    cpr_config_t value;
    value = CONFIG_RESET;
    value.enable = enable;
    value.log2_window = 3'(log2_window);
    value.kp_shift = gains[3:0];
    value.ki_shift = gains[7:4];
    for (int i = 0; i < LANES; i++) value.offsets[16 * i +: 16] = channel.offset_code(i);
    return value;
  endfunction

  // RUN END

  bit finished = 0;

  task automatic finish_run(bit need_match = 1);
    int matched;
    matched = -1;
    foreach (models[v]) begin
      if (mismatches[v] == 0 && matched < 0) matched = v;
    end
    $display("NOTE %s compared %0d symbols against %0d model readings", test_name, compared_symbols, models.size());
    foreach (models[v]) $display("NOTE %s reading %s: %0d mismatches %s", test_name, models[v].name, mismatches[v],
                                 first_mismatch[v]);
    if (need_match && compared_symbols == 0) fail("no symbol was compared");
    if (need_match && mismatches.size() > 0 && mismatches[0] != 0) begin
      if (matched >= 0) fail($sformatf("output differs from the plan's reading, matches %s", models[matched].name));
      else fail("output matches no model reading");
    end
    errors += ahb.protocol_errors + bus_reset_faults;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d failed checks", test_name, errors);
    end
    $finish;
  endtask

  // Watchdog, in simulated time: the longest run takes about 7 us.
  initial begin
    #20000;
    if (!finished) begin
      $display("BENCH FAIL");
      $error("watchdog: %s did not finish", test_name);
      $finish;
    end
  end

  // RUN HELPERS

  function automatic void add_plan_model();
    add_model("plan", 7, 0, 2, 1, 0);
  endfunction

  task automatic check_all_valid(int cycles, string when);
    logic [7:0] seen;
    seen = 8'hFF;
    repeat (cycles) begin
      @(negedge clk_to_dm);
      seen &= sym_out_valid;
    end
    if (seen !== 8'hFF) fail($sformatf("lanes %b not valid throughout %s", ~seen, when));
  endtask

  task automatic pulse_hresetn();
    @(posedge hclk);
    hresetn <= 0;
    @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1;
  endtask

  task automatic pulse_rst_n(bit with_hresetn = 0);
    rst_n = 0;
    if (with_hresetn) hresetn = 0;
    #8;
    rst_n = 1;
    if (with_hresetn) hresetn = 1;
    holding = CONFIG_RESET;
    registers = CONFIG_RESET;
    pll_setting = PLL_SETTING_RESET;
  endtask

  // Writes in the cycles right after rst_n rises get ERROR until the
  // release has reached the register file, and change nothing.
  task automatic first_access_after_reset(string when, bit expect_refusal = 1);
    bit error;
    int attempts;
    logic [31:0] data;
    attempts = 0;
    do begin
      ahb.write(LANE_ENABLE_ADDRESS, 32'h10 + attempts, error);
      attempts++;
    end while (error && attempts < 8);
    if (error) fail($sformatf("register file still refuses writes after %s", when));
    if (expect_refusal && attempts == 1) fail($sformatf("first access after %s was taken before the release", when));
    ahb.read(LANE_ENABLE_ADDRESS, data, error);
    if (error || data !== 32'h10 + attempts - 1)
      fail($sformatf("LANE_ENABLE = %h after %s, expected %h", data, when, 32'h10 + attempts - 1));
    write_register(LANE_ENABLE_ADDRESS, 32'hFF);
  endtask

  task automatic check_reset_values();
    check_register(ID_ADDRESS, ID_VALUE);
    check_register(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_RESET});
    check_register(PLL_CONTROL_ADDRESS, 32'h0);
    check_config(CONFIG_RESET);
  endtask

  // RUNS

  // WORKLOAD

  task automatic run_workload();
    int least;
    int matched;
    add_plan_model();
    for (int delay = 5; delay <= 12; delay++) begin
      if (delay != 7) add_model($sformatf("loop_delay_%0d", delay), delay, 0, 2, 1, 0);
    end
    power_on();
    apply_idle(channel_config(4));
    start_traffic();
    run_blocks(22);

    count_valid = 1;
    check_decisions = 1;
    run_blocks(24);
    check_decisions = 0;
    count_valid = 0;
    for (int i = 0; i < LANES; i++) begin
      $display("NOTE %s lane %0d: %0d wrong decisions in steady traffic", test_name, i, decision_errors[i]);
      if (decision_errors[i] != 0) fail($sformatf("lane %0d: %0d wrong decisions in steady traffic", i, decision_errors[i]));
    end
    least = valid_count[0];
    for (int i = 1; i < LANES; i++) if (valid_count[i] < least) least = valid_count[i];
    $display("FIGURE symbols_per_cycle %0.3f", 2.0 * least / counted_cycles);
    check_flags("steady traffic");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);

    matched = -1;
    foreach (models[v]) if (mismatches[v] == 0 && matched < 0) matched = v;
    if (matched < 0) fail("no loop delay from 5 to 12 matches");
    else $display("FIGURE dd_loop_cycles %0d", models[matched].loop_delay);
    finish_run(0);
  endtask

  // GAP AND ENABLE

  task automatic run_gaps();
    add_plan_model();
    add_model("count_at_load", 7, 10, 2, 1, 0);
    power_on();
    apply_idle(channel_config(2, 8'hDF));
    start_traffic();
    run_blocks(10);

    apply_in_traffic(channel_config(2, 8'hFF));
    run_blocks(8);
    check_all_valid(64, "after the enable");

    wait_tx_cycle(20);
    gap_left[2] = 10;
    run_blocks(8);
    check_all_valid(64, "after the gap");
    check_flags("after the gap");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // FRAMING

  task automatic run_framing();
    add_plan_model();
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(8);

    wait_tx_cycle(20);
    pilot_move_lane = 1;
    pilot_move_by = 2;
    run_blocks(2);

    wait_tx_cycle(40);
    gap_left[6] = 3;
    run_blocks(8);
    check_all_valid(64, "after the framing errors");
    check_flags("after the framing errors");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // FRAMING VIOLATIONS

  // All lanes lose valid at block cycle at of the next block and start a new
  // block after length cycles, which restarts the block timer. The lanes in
  // silent stay without valid from that block's start to the cut.
  task automatic cut_next_block(int at, int length, logic [7:0] silent = '0);
    wait_tx_cycle(63);
    cut_at = at;
    cut_length = length;
    for (int i = 0; i < LANES; i++) if (silent[i]) gap_left[i] = at;
  endtask

  // Stops at a block boundary and starts again after exactly gap cycles
  task automatic restart_after(int gap);
    stop_traffic();
    repeat (gap - 1) @(negedge clk_to_eq);
    start_request = 1;
    wait_tx_cycle(0);
  endtask

  task automatic run_violation();
    int cuts [6] = '{2, 7, 8, 40, 56, 57};
    add_plan_model();
    power_on();
    apply_idle(channel_config(1));
    start_traffic();
    run_blocks(6);
    check_all_valid(32, "before the violations");

    // Restarts before and after the estimate of the previous block arrives,
    // in mid-block, and on both sides of the last cycle that cuts a block.
    // Lane 3 is silent before the late ones, so its flag shows which cycles
    // were judged. Each recovers before the flags are cleared again.
    foreach (cuts[n]) begin
      clear_flags();
      cut_next_block(cuts[n], 1, (cuts[n] > 50) ? 8'h08 : 8'h00);
      run_blocks(6);
      check_flags($sformatf("a restart at block cycle %0d", cuts[n] + 1));
    end
    check_all_valid(32, "after the restarts");

    // Valid returns only after the block would have ended. The timer does
    // not fuse that block, and the fusion after it flags no missed estimate.
    clear_flags();
    cut_next_block(20, 60);
    run_blocks(6);
    check_flags("a stop in mid-block");

    // Stray pilot flags in block cycles 0, 60 and 63, and a lane that stops
    // in mid-block and returns at the next block start
    clear_flags();
    wait_tx_cycle(63);
    stray_pilots = 8'h01;
    stray_pilot_cycle = 0;
    wait_tx_cycle(1);
    stray_pilots = 8'h10;
    stray_pilot_cycle = 60;
    wait_tx_cycle(29);
    gap_left[5] = 34;
    wait_tx_cycle(61);
    stray_pilots = 8'h04;
    stray_pilot_cycle = 63;
    run_blocks(6);
    check_all_valid(32, "after the stray pilots");
    check_flags("stray pilots");

    // Legal gaps on both sides of a late estimate
    clear_flags();
    restart_after(8);
    run_blocks(6);
    restart_after(9);
    run_blocks(6);
    check_flags("gaps of 8 and 9 cycles");

    // One block after a gap of 40 cycles. Its estimate is late for its own
    // segment and must not be taken by the next one either. The flags are
    // cleared between the holds of those two segments.
    stop_traffic();
    repeat (40) @(posedge clk_to_eq);
    start_traffic();
    stop_request = 1;
    while (running) @(negedge clk_to_eq);
    repeat (10) @(posedge clk_to_eq);
    clear_flags();
    repeat (OUTPUT_LATENCY + 40) @(posedge clk_to_dm);
    check_flags("a single late block");

    start_traffic();
    run_blocks(8);
    check_all_valid(64, "after the late block");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // WINDOW AND GAINS

  task automatic run_window();
    add_plan_model();
    add_model("window_keeps_last", 7, 0, 2, 0, 0);
    for (int offset = 0; offset <= 4; offset++) begin
      if (offset != 2) add_model($sformatf("gains_at_%0d", offset), 7, 0, offset, 1, 0);
    end
    power_on();
    apply_idle(channel_config(4));
    start_traffic();
    run_blocks(20);

    apply_in_traffic(channel_config(3));
    run_blocks(12);
    check_flags("after the window change");
    clear_flags();

    apply_in_traffic(channel_config(3, 8'hFF, 8'h93));
    run_blocks(4);
    apply_in_traffic(channel_config(5, 8'hFF, 8'h93));
    run_blocks(36);
    apply_in_traffic(channel_config(5, 8'hFF, 8'hB5));
    run_blocks(4);
    check_all_valid(64, "after the changes");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // CYCLE SLIP

  task automatic run_slip();
    longint window_start;
    int errors_before [LANES];
    add_plan_model();
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_decisions = 1;
    run_blocks(1);

    // The input turns by 60 degrees from cycle 26 through the pilot of
    // cycle 40 and back at 41. The pilot at 40 turns the refiner a quarter,
    // so the step back leaves it on the rotated grid until the pilot at 56.
    wait_tx_cycle(25);
    excursion = PI / 3.0;
    excursion_cycles = 15;
    wait_tx_cycle(8);
    window_start = monitor_cycle + OUTPUT_LATENCY + 1;
    while (monitor_cycle < window_start) @(posedge clk_to_dm);
    for (int i = 0; i < LANES; i++) errors_before[i] = decision_errors[i];
    repeat (48) @(posedge clk_to_dm);
    for (int i = 0; i < LANES; i++) begin
      if (decision_errors[i] != errors_before[i])
        fail($sformatf("lane %0d: %0d wrong decisions from 16 cycles after the pilot", i,
                       decision_errors[i] - errors_before[i]));
    end
    run_blocks(4);
    check_decisions = 0;
    for (int i = 0; i < LANES; i++)
      $display("NOTE %s lane %0d: %0d wrong decisions in all", test_name, i, decision_errors[i]);
    if (models[0].flag_slip == 8'h00) fail("the model saw no slip");
    check_flags("after the slip");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // LASER FREQUENCY OFFSET
  // A steady offset turns the phase through several full turns, so the block
  // angles cross every branch boundary of the partitions and the fusion.

  task automatic run_drift();
    add_plan_model();
    power_on();
    channel.frequency_offset = 2.0 * PI * DRIFT_TURNS / (DRIFT_BLOCKS * 128.0);
    apply_idle(channel_config(3));
    start_traffic();
    run_blocks(DRIFT_BLOCKS);
    check_all_valid(64, "with the frequency offset");
    check_flags("with the frequency offset");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // AHB-LITE

  task automatic run_ahb();
    logic [31:0] data;
    bit error;
    cpr_config_t value;
    int handshake;
    logic [31:0] status;

    add_plan_model();
    power_on();

    // Reset values and read-back
    check_reset_values();
    check_register(CONTROL_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
    check_register(FLAGS_FRAMING_ADDRESS, 32'h0);
    check_register(FLAGS_ESTIMATE_ADDRESS, 32'h0);
    check_register(FLAGS_SLIP_ADDRESS, 32'h0);
    write_register(OFFSET_ADDRESS + 12'hC, 32'hFFFF_FFFF);
    check_register(OFFSET_ADDRESS + 12'hC, 32'h0000_FFFF);
    write_register(LANE_ENABLE_ADDRESS, 32'hFFFF_FF5A);
    check_register(LANE_ENABLE_ADDRESS, 32'h0000_005A);
    write_register(LOOP_GAIN_ADDRESS, 32'hFFFF_FF37);
    check_register(LOOP_GAIN_ADDRESS, 32'h0000_0037);
    write_register(WINDOW_ADDRESS, 32'hFFFF_FFF5);
    check_register(WINDOW_ADDRESS, 32'h0000_0005);
    write_register(PLL_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    check_register(PLL_CONTROL_ADDRESS, 32'h0);

    // Refused values
    write_register(WINDOW_ADDRESS, 32'h6, 1);
    write_register(WINDOW_ADDRESS, 32'h7, 1);
    check_register(WINDOW_ADDRESS, 32'h5);
    write_register(PLL_SETTING_ADDRESS, 32'h0_1234, 1);
    check_register(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_RESET});

    // Size and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.transfer(1, LANE_ENABLE_ADDRESS, 32'h11, 3'(size), data, error);
      if (!error) fail($sformatf("write of size %0d taken", size));
      ahb.transfer(0, LANE_ENABLE_ADDRESS, 32'h0, 3'(size), data, error);
      if (!error) fail($sformatf("read of size %0d taken", size));
    end
    for (int low = 1; low < 4; low++) begin
      write_register(LANE_ENABLE_ADDRESS + 12'(low), 32'h22, 1);
      check_register(LANE_ENABLE_ADDRESS + 12'(low), 32'h0, 32'h0, 1);
    end
    check_register(LANE_ENABLE_ADDRESS, 32'h5A);

    // Addresses outside the map
    begin
      logic [11:0] holes [9] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h05C, 12'h060, 12'h100, 12'h800, 12'hFFC};
      foreach (holes[n]) begin
        write_register(holes[n], 32'h1, 1);
        check_register(holes[n], 32'h0, 32'h0, 1);
      end
    end

    // Read-only registers
    write_register(ID_ADDRESS, 32'h0, 1);
    write_register(FLAGS_FRAMING_ADDRESS, 32'hFF, 1);
    write_register(FLAGS_ESTIMATE_ADDRESS, 32'hFFFF, 1);
    write_register(FLAGS_SLIP_ADDRESS, 32'hFF, 1);
    check_register(ID_ADDRESS, ID_VALUE);

    // hresetn sampled at the end of the first ERROR cycle
    fork
      write_register(ID_ADDRESS, 32'h0, 1);
      begin
        do @(negedge hclk); while (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0));
        hresetn = 0;
        @(posedge hclk);
        @(posedge hclk);
        hresetn <= 1;
      end
    join
    if (!ahb.dropped) fail("ERROR response not cut by hresetn");
    repeat (2) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("slave not idle after hresetn: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    check_register(ID_ADDRESS, ID_VALUE);

    // Core held in reset: core registers refuse, handshakes wait
    // STATUS.core_ready is left out here, because it is registered on the
    // core clock and that clock stops with the PLL.
    write_register(PLL_CONTROL_ADDRESS, 32'h1);
    #60;
    check_register(STATUS_ADDRESS, 32'h0000_0008, 32'h0000_000F);
    check_register(FLAGS_FRAMING_ADDRESS, 32'h0, 32'h0, 1);
    check_register(FLAGS_ESTIMATE_ADDRESS, 32'h0, 32'h0, 1);
    check_register(FLAGS_SLIP_ADDRESS, 32'h0, 32'h0, 1);
    write_register(PLL_SETTING_ADDRESS, 32'hF_1234);
    check_register(PLL_SETTING_ADDRESS, 32'h000F_1234);
    write_register(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_OTHER});
    check_register(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_OTHER});
    pll_setting = PLL_SETTING_OTHER;
    write_register(CONTROL_ADDRESS, 32'h2);
    write_register(CONTROL_ADDRESS, 32'h2, 1);
    write_register(CONTROL_ADDRESS, 32'h1);
    write_register(CONTROL_ADDRESS, 32'h1, 1);
    write_register(CONTROL_ADDRESS, 32'h3, 1);
    check_register(STATUS_ADDRESS, 32'h0000_0003, 32'h0000_0003);
    registers.enable = 8'h5A;
    registers.kp_shift = 4'h7;
    registers.ki_shift = 4'h3;
    registers.log2_window = 3'd5;
    registers.offsets[16 * 3 +: 16] = 16'hFFFF;
    holding = registers;
    write_register(PLL_CONTROL_ADDRESS, 32'h0);
    wait_core_ready();
    wait_status_clear(STATUS_APPLY_BUSY, 40, "apply after the hold");
    wait_status_clear(STATUS_CLEAR_BUSY, 40, "clear after the hold");
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_001F);

    // Traffic, then hresetn in every cycle of an apply handshake
    value = channel_config(2);
    apply_idle(value);
    start_traffic();
    run_blocks(8);

    write_config(value);
    wait_tx_cycle(2);
    write_register(CONTROL_ADDRESS, 32'h1);
    write_register(CONTROL_ADDRESS, 32'h1, 1);
    write_register(CONTROL_ADDRESS, 32'h3, 1);
    models_apply_at_block(value);
    handshake = 0;
    forever begin
      ahb.read(STATUS_ADDRESS, status, error);
      handshake += 2;
      if (!status[STATUS_APPLY_BUSY] || handshake > 200) break;
    end
    $display("NOTE %s apply handshake in traffic ends within %0d hclk cycles", test_name, handshake);

    for (int delay = 0; delay <= handshake + 2; delay++) begin
      value.offsets[16 * (delay % LANES) +: 16] = channel.offset_code(delay % LANES) + 16'(100 * ((delay % 3) - 1));
      write_register(OFFSET_ADDRESS + 12'(4 * (delay % LANES)), {16'h0, value.offsets[16 * (delay % LANES) +: 16]});
      registers = value;
      wait_tx_cycle(2);
      write_register(CONTROL_ADDRESS, 32'h1);
      holding = value;
      models_apply_at_block(value);
      repeat (delay) @(posedge hclk);
      pulse_hresetn();
      check_register(ID_ADDRESS, ID_VALUE);
      wait_status_clear(STATUS_APPLY_BUSY, 60, "apply across hresetn");
    end
    run_blocks(6);
    check_config(registers);
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // LOSS OF LOCK

  task automatic run_lock();
    cpr_config_t applied;
    cpr_config_t written;
    int waited;

    add_plan_model();
    power_on();
    applied = channel_config(2, 8'hFF, 8'h95);
    apply_idle(applied);
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "before the loss of lock");

    // The register file moves on without an apply
    written = channel_config(3, 8'hF0, 8'hA6);
    write_config(written);

    wait_tx_cycle(30);
    pll_model_pkg::drop_lock = 1;
    running = 0;
    garbage = 1;
    waited = 0;
    while (core_ready === 1'b1 && waited < 200) begin
      #1;
      waited++;
    end
    if (core_ready !== 1'b0) fail("core_ready did not fall after the loss of lock");
    #40;
    check_register(STATUS_ADDRESS, 32'h0000_0108, 32'h0000_0118);
    check_register(FLAGS_FRAMING_ADDRESS, 32'h0, 32'h0, 1);
    #100;
    garbage = 0;
    pll_model_pkg::drop_lock = 0;
    wait_core_ready();
    wait_status_clear(STATUS_APPLY_BUSY, 40, "automatic apply");
    check_register(STATUS_ADDRESS, 32'h0000_0114, 32'h0000_011F);
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
    check_config(written);
    check_flags("after the loss of lock");

    start_traffic();
    run_blocks(10);
    check_all_valid(32, "after the loss of lock");

    // A glitch shorter than one core cycle resets the partitions for a
    // single cycle while strobes are still in their delay lines
    wait_tx_cycle(30);
    glitch_lock();
    running = 0;
    waited = 0;
    while (core_ready === 1'b1 && waited < 50) begin
      #1;
      waited++;
    end
    if (core_ready !== 1'b0) fail("core_ready did not fall after the lock glitch");
    wait_core_ready();
    check_register(STATUS_ADDRESS, 32'h0000_0114, 32'h0000_011F);
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    check_flags("after the lock glitch");

    start_traffic();
    run_blocks(8);
    check_all_valid(32, "after the lock glitch");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // Drops lock across one rising edge of the core clock and one of hclk, and
  // between two edges of the reference, which would restart the lock count.
  // The core clock runs at exactly half the hclk period, so the phase
  // measured at one hclk edge holds at the next.
  task automatic glitch_lock();
    realtime hclk_edge;
    realtime phase;
    realtime start;
    realtime length;
    @(posedge ref_clk);
    @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge clk_to_eq);
    phase = $realtime - hclk_edge;
    while (phase > 1.0) phase -= 1.0;
    hclk_edge += 2.0;
    if (phase <= 0.5) begin
      start = hclk_edge - 0.2;
      length = phase + 0.4;
    end else begin
      start = hclk_edge + phase - 1.2;
      length = 1.4 - phase;
    end
    #(start - $realtime);
    pll_model_pkg::drop_lock = 1;
    #(length);
    pll_model_pkg::drop_lock = 0;
    $display("NOTE %s lock glitch of %0.2f ns at %0.2f ns", test_name, length, start);
  endtask

  // RESETS

  task automatic run_resets();
    cpr_config_t value;
    int waited;

    add_plan_model();
    power_on();
    value = channel_config(2);
    apply_idle(value);
    start_traffic();
    run_blocks(8);

    // rst_n alone, at its minimum length, in traffic
    wait_tx_cycle(30);
    running = 0;
    garbage = 1;
    pulse_rst_n();
    garbage = 0;
    first_access_after_reset("rst_n");
    check_reset_values();
    wait_core_ready();
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
    apply_idle(value);
    start_traffic();
    run_blocks(8);
    check_all_valid(32, "after rst_n");

    // hresetn alone: traffic and registers carry on
    wait_tx_cycle(30);
    pulse_hresetn();
    check_register(ID_ADDRESS, ID_VALUE);
    check_config(value);
    run_blocks(4);
    check_all_valid(32, "after hresetn");

    // Both together
    wait_tx_cycle(30);
    running = 0;
    pulse_rst_n(1);
    first_access_after_reset("rst_n with hresetn");
    check_reset_values();
    wait_core_ready();

    // rst_n in the data phase of a write ends it with ERROR
    fork
      begin
        bit error;
        ahb.write(OFFSET_ADDRESS, 32'h1234, error);
        if (!error) fail("write cut by rst_n ended OKAY");
      end
      begin
        @(posedge hclk);
        #0.5;
        pulse_rst_n();
      end
    join
    first_access_after_reset("rst_n in a data phase", 0);
    check_register(OFFSET_ADDRESS, 32'h0);
    wait_core_ready();

    // rst_n in each nanosecond of an apply with the timer stopped. A pulse
    // that meets the CONTROL write itself may end it with ERROR.
    for (int delay = 0; delay <= 24; delay++) begin
      write_register(LOOP_GAIN_ADDRESS, 32'h95);
      fork
        begin
          bit error;
          ahb.write(CONTROL_ADDRESS, 32'h1, error);
        end
        begin
          #(delay);
          pulse_rst_n();
        end
      join
      first_access_after_reset($sformatf("rst_n %0d ns into an apply", delay), 0);
      wait_core_ready();
      wait_status_clear(STATUS_APPLY_BUSY, 40, "apply after rst_n");
      check_register(LOOP_GAIN_ADDRESS, 32'hA4);
      check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
    end
    value = channel_config(2);
    apply_idle(value);
    start_traffic();
    run_blocks(8);
    check_all_valid(32, "after the reset sweep");
    stop_traffic();

    // scan_mode holds the PLL in reset
    scan_mode = 1;
    #30;
    if (pll_lock !== 1'b0) fail("PLL still locked with scan_mode high");
    #100;
    scan_mode = 0;
    waited = 0;
    while (pll_lock !== 1'b1 && waited < 1000) begin
      #1;
      waited++;
    end
    if (pll_lock !== 1'b1) fail("PLL did not lock after scan_mode fell");
    wait_core_ready();
    if (pll_model_pkg::rule_violations != 0)
      fail($sformatf("%0d PLL settings changes within 20 ns of the reset release", pll_model_pkg::rule_violations));
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // IDLE TIMER

  task automatic run_idle();
    add_plan_model();
    add_model("idle_block_at_end", 7, 0, 2, 1, 1);
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "first run");
    stop_traffic();

    repeat (150) @(posedge clk_to_dm);
    apply_idle(channel_config(2, 8'hFF, 8'h95));
    repeat (37) @(posedge clk_to_dm);
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "second run");
    check_flags("second run", 32'h0000_0000);
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "gaps":     run_gaps();
      "framing":  run_framing();
      "violation": run_violation();
      "window":   run_window();
      "slip":     run_slip();
      "ahb":      run_ahb();
      "lock":     run_lock();
      "resets":   run_resets();
      "idle":     run_idle();
      "drift":    run_drift();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    channel = new(seed);
    run_test();
  end

endmodule
