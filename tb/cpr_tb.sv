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

  localparam int RECOVERY_BOUND_CYCLES = 384;
  localparam int STEP_LEAD_CYCLES = 64;      // the pilot phase moves from the anchor before a step
  localparam int STEP_BLOCKS = 100;

  // CLOCKS AND RESETS

  real ref_half_period = 3.2;
  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  bit scan_clock_on = 1;           // scan_clk stops low while this is 0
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
  always #5.0 scan_clk = scan_clock_on ? ~scan_clk : 1'b0;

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
  // A run takes one test or a comma-separated list of them, each from its
  // own power-on.

  string run_name = "workload";
  string test_list [$];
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
  logic [7:0] dropped_pilots = '0; // lanes that omit the pilot flag at dropped_pilot_cycle, once
  int dropped_pilot_cycle = -1;
  int cut_at = -1;                 // all lanes drop valid at this block cycle, once
  int cut_length = 0;              // cycles without valid before a new block starts
  int paused = 0;
  real excursion = 0.0;            // radians, held for excursion_cycles cycles
  int excursion_cycles = 0;
  bit excursion_on = 0;
  lane_symbols_t sent_queue [$];
  logic [511:0] sent_data_queue [$];
  longint lines_sent = 0;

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
    if (running && paused == 0 && tx_block_cycle == dropped_pilot_cycle) begin
      pilot_flags &= ~dropped_pilots;
      dropped_pilot_cycle = -1;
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
    lines_sent++;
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
  longint       line_ring [256];   // number of the line sent, -1 for none
  longint lines_received = 0;
  longint watch_from = -1;         // line from which valid edges are recorded
  longint fall_line [LANES];       // first line from watch_from without valid, -1 for none
  longint rise_line [LANES];       // first line with valid after fall_line, -1 for none
  int watched_errors [LANES];      // wrong decisions from watch_from on

  // Decisions after each phase step, counted by the line that carried them
  typedef struct {
    int degrees;
    int lane;                      // -1 for all lanes
    int block_cycle;
    longint first_line;            // first line that carries the step
    longint last_wrong;            // -1 while every decision was right
    int late;                      // wrong decisions from RECOVERY_BOUND_CYCLES on
    int invalid;                   // lane cycles without valid output
    int wrong [LANES];
    logic [7:0] slip;
  } phase_step_t;

  phase_step_t phase_steps [$];
  bit score_steps = 0;
  int scored_step = -1;
  int settling_errors = 0;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      valid_count[i] = 0;
      decision_errors[i] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      sent_ring[t] = '0;
      pilot_ring[t] = '0;
      line_ring[t] = -1;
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

  function automatic void score_step(int lane, longint line, bit valid, int wrong);
    longint age;
    if (line < 0) return;
    while (scored_step + 1 < phase_steps.size() && line >= phase_steps[scored_step + 1].first_line - STEP_LEAD_CYCLES)
      scored_step++;
    if (scored_step < 0) begin
      settling_errors += wrong;
      return;
    end
    if (!valid) begin
      phase_steps[scored_step].invalid++;
      return;
    end
    if (wrong == 0) return;
    age = line - phase_steps[scored_step].first_line;
    phase_steps[scored_step].wrong[lane] += wrong;
    if (line > phase_steps[scored_step].last_wrong) phase_steps[scored_step].last_wrong = line;
    if (age >= RECOVERY_BOUND_CYCLES) phase_steps[scored_step].late += wrong;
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
    int wrong;
    longint line_number;
    longint output_line;
    string message;

    observed_valid = sym_out_valid;
    observed_data = sym_out_data;

    if (sent_queue.size() > 0) begin
      line = sent_queue.pop_front();
      sent = sent_data_queue.pop_front();
      line_number = lines_received++;
    end else begin
      line = '0;
      sent = '0;
      line_number = -1;
    end
    sent_ring[monitor_cycle & 255] = sent;
    pilot_ring[monitor_cycle & 255] = line.pilot;
    line_ring[monitor_cycle & 255] = line_number;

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
        wrong = 0;
        if (observed_valid[i] === 1'b1) begin
          for (int k = 0; k < 8; k++) begin
            if (k < 4 && pilot_ring[sent_slot][i]) continue;
            if (slice_level(observed_data[64 * i + 8 * k +: 8]) != int'($signed(sent_ring[sent_slot][64 * i + 8 * k +: 8])))
              wrong++;
          end
        end
        decision_errors[i] += wrong;
        if (watch_from >= 0 && line_ring[sent_slot] >= watch_from) watched_errors[i] += wrong;
        if (score_steps) score_step(i, line_ring[sent_slot], observed_valid[i] === 1'b1, wrong);
      end
    end

    // Valid edges from the marked line
    if (watch_from >= 0 && monitor_cycle > OUTPUT_LATENCY) begin
      output_line = line_ring[int'((monitor_cycle - OUTPUT_LATENCY - 1) & 255)];
      for (int i = 0; i < LANES && output_line >= watch_from; i++) begin
        if (fall_line[i] < 0 && observed_valid[i] !== 1'b1) fall_line[i] = output_line;
        else if (fall_line[i] >= 0 && rise_line[i] < 0 && observed_valid[i] === 1'b1) rise_line[i] = output_line;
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

  function automatic void start_test(string name);
    test_name = name;
    channel = new(seed);
    models.delete();
    mismatches.delete();
    first_mismatch.delete();
    predicted_valid.delete();
    predicted_data.delete();
    prediction_ready = 0;
    armed = 0;
    compared_symbols = 0;
    count_valid = 0;
    counted_cycles = 0;
    check_decisions = 0;
    watch_from = -1;
    for (int i = 0; i < LANES; i++) begin
      valid_count[i] = 0;
      decision_errors[i] = 0;
      gap_left[i] = 0;
    end
    garbage = 0;
    cut_at = -1;
    stray_pilot_cycle = -1;
    dropped_pilot_cycle = -1;
    pilot_move_lane = -1;
    scan_clock_on = 1;
    pll_model_pkg::drop_lock = 0;
  endfunction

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
    if (test_list.size() > 0) return;

    errors += ahb.protocol_errors + bus_reset_faults;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d failed checks", run_name, errors);
    end
    $finish;
  endtask

  // Watchdog, in simulated time. The phase step test takes about 440 us,
  // pll_scan about 50 us and the others 8 us at most.
  function automatic longint watchdog_limit_ns();
    longint limit_ns;
    limit_ns = 0;
    foreach (test_list[n]) begin
      case (test_list[n])
        "phase_step": limit_ns += 600000;
        "pll_scan":   limit_ns += 80000;
        default:      limit_ns += 20000;
      endcase
    end
    return limit_ns;
  endfunction

  task automatic watchdog(longint limit_ns);
    #(limit_ns);
    if (!finished) begin
      $display("BENCH FAIL");
      $error("watchdog: %s did not finish", test_name);
      $finish;
    end
  endtask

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

  // PHASE STEPS
  // Lasting steps on one lane and on all lanes at once. A step lands in block
  // cycle 9, just after the first pilot, so three pilots of the block carry
  // it; in cycle 55, one cycle before the last pilot, whose slip check sees it
  // before the loop can respond; or in cycle 32, the estimate anchor, where
  // the pilots split two and two.

  task automatic run_phase_step();
    int sizes [11] = '{30, -30, 60, -60, 90, -90, 120, -120, 150, -150, 180};
    int positions [3] = '{9, 55, 32};
    int single_lanes [4] = '{0, 3, 7, 4};
    int restart_sizes [6] = '{60, -60, 120, -120, 180, -180};
    int restart_lanes [6] = '{0, 0, 0, -1, 0, 0};
    phase_step_t step;
    int recovery;
    int worst;
    int late_total;
    string size_text;
    string lanes_text;
    string counts_text;

    add_plan_model();
    power_on();
    apply_idle(channel_config(4));
    start_traffic();
    run_blocks(22);
    check_decisions = 1;
    score_steps = 1;
    run_blocks(2);

    // A step and its opposite go to the same lane, so only the 180 degree
    // steps leave a lane off its calibrated offset.
    foreach (positions[p]) begin
      foreach (sizes[s]) begin
        for (int everywhere = 0; everywhere < 2; everywhere++) begin
          step.degrees = sizes[s];
          step.lane = everywhere ? -1 : single_lanes[(s / 2 + p) % 4];
          step.block_cycle = positions[p];
          step.last_wrong = -1;
          step.late = 0;
          step.invalid = 0;
          step.slip = '0;
          foreach (step.wrong[i]) step.wrong[i] = 0;
          clear_flags();

          wait_tx_cycle(positions[p] - 1);
          if (step.lane < 0) channel.add_phase(step.degrees * PI / 180.0);
          else channel.add_lane_phase(step.lane, step.degrees * PI / 180.0);
          step.first_line = lines_sent;
          phase_steps.push_back(step);

          while (lines_sent < step.first_line + 64 * STEP_BLOCKS + STEP_LEAD_CYCLES) @(negedge clk_to_eq);
          repeat (OUTPUT_LATENCY + 8) @(posedge clk_to_dm);
          check_flags($sformatf("step %0d", phase_steps.size() - 1));
          phase_steps[phase_steps.size() - 1].slip = models[0].flag_slip;
        end
      end
    end
    score_steps = 0;
    check_decisions = 0;

    // Results
    worst = 0;
    late_total = 0;
    if (settling_errors != 0) fail($sformatf("%0d wrong decisions before the first step", settling_errors));
    foreach (phase_steps[n]) begin
      step = phase_steps[n];
      recovery = (step.last_wrong < 0) ? 0 : int'(step.last_wrong - step.first_line) + 1;
      size_text = (step.degrees > 0) ? $sformatf("+%0d", step.degrees) : $sformatf("%0d", step.degrees);
      lanes_text = (step.lane < 0) ? "all lanes" : $sformatf("lane %0d", step.lane);
      counts_text = "";
      foreach (step.wrong[i]) counts_text = {counts_text, $sformatf(" %0d", step.wrong[i])};
      $display("NOTE %s step %0d: %s degrees on %s at block cycle %0d: recovery %0d cycles, %0d wrong after %0d, slip %h, wrong per lane%s",
               test_name, n, size_text, lanes_text, step.block_cycle, recovery, step.late, RECOVERY_BOUND_CYCLES,
               step.slip, counts_text);
      if (recovery > worst) worst = recovery;
      late_total += step.late;
      if (step.late > 0)
        fail($sformatf("step %0d (%s degrees on %s at block cycle %0d): %0d wrong decisions after %0d cycles",
                       n, size_text, lanes_text, step.block_cycle, step.late, RECOVERY_BOUND_CYCLES));
      if (step.invalid > 0)
        fail($sformatf("step %0d: output invalid in %0d lane cycles", n, step.invalid));
    end
    $display("FIGURE phase_step_recovery_cycles %0d", worst);
    $display("FIGURE phase_step_late_errors %0d", late_total);

    // WINDOW CLEARS IN EVERY SECTOR
    // The common phase moves by 7.5 degrees 24 times. Each time, once the
    // loops have taken the step up, a change of W clears every window while
    // the lanes stay present, so the fusion keeps each lane's branch. The
    // first block after a clear takes its branch against the previous angle,
    // which a clear sets to 0 (plan, section Block phase), and over the 24
    // clears every lane's half angle lies about three times in each eighth of
    // a half turn, against the channel's random walk between clears.
    for (int k = 0; k < 24; k++) begin
      channel.add_phase(PI / 24.0);
      run_blocks(6);
      apply_in_traffic(channel_config((k % 2) ? 2 : 1));
      run_blocks(6);
    end
    check_all_valid(64, "after the window clears");

    // TIMER RESTARTS AFTER STEPS
    // Lane 0 steps alone, and once all lanes step, while the block timer is
    // stopped. After each restart the fusion has no previous common phase and
    // takes lane 0's as the reference, with no branch kept (plan, section
    // Fusion), so a reference left from before the stop would move the
    // common phase by the step.
    foreach (restart_sizes[k]) begin
      stop_traffic();
      if (restart_lanes[k] < 0) channel.add_phase(restart_sizes[k] * PI / 180.0);
      else channel.add_lane_phase(restart_lanes[k], restart_sizes[k] * PI / 180.0);
      repeat (100) @(negedge clk_to_eq);
      start_traffic();
      run_blocks(8);
    end
    check_all_valid(64, "after the restarts");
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

    // rst_n in the data phase of a write that completes at the next edge.
    // The write ends OKAY and the reset then clears it.
    fork
      begin
        bit error;
        ahb.write(OFFSET_ADDRESS, 32'h1234, error);
        if (error) fail("write completing at the first edge after rst_n fell ended with ERROR");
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

  // VALID EDGES

  function automatic void watch_valid(longint from_line);
    for (int i = 0; i < LANES; i++) begin
      fall_line[i] = -1;
      rise_line[i] = -1;
      watched_errors[i] = 0;
    end
    watch_from = from_line;
  endfunction

  // Block and cycle of a line, counted from the given block start
  function automatic string line_place(longint line, longint block_start);
    longint block;
    block = (line >= block_start) ? (line - block_start) / 64 : -((block_start - line + 63) / 64);
    return $sformatf("block %0d cycle %0d", block, line - block_start - 64 * block);
  endfunction

  // WRITES CUT BY HRESETN

  // The write starts at the next edge, and hresetn is sampled low at the
  // two edges after its address phase. hresetn moves between edges, so that
  // no simulator can let the address phase see it low.
  task automatic cut_write(logic [11:0] address, logic [31:0] data, bit wait_state, string what);
    bit error;
    logic [31:0] unused;
    logic ready_in_data_phase;
    @(posedge hclk);
    fork
      ahb.transfer(1, address, data, 3'd2, unused, error);
      begin
        @(posedge hclk);
        @(negedge hclk);
        ready_in_data_phase = ahb_hreadyout;
        hresetn = 0;
        @(posedge hclk);
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
    if (!ahb.dropped) fail($sformatf("%s ended before hresetn", what));
    if (ready_in_data_phase !== !wait_state)
      fail($sformatf("%s: hreadyout %b in the data phase, expected %b", what, ready_in_data_phase, !wait_state));
  endtask

  task automatic run_write_cut();
    cpr_config_t value;
    cpr_config_t unapplied;

    add_plan_model();
    power_on();
    value = channel_config(2);
    apply_idle(value);

    // Register writes, in the wait state and without one
    cut_write(WINDOW_ADDRESS, 32'h5, 1, "WINDOW write");
    cut_write(LOOP_GAIN_ADDRESS, 32'h37, 0, "LOOP_GAIN write");
    cut_write(OFFSET_ADDRESS + 12'h8, 32'h1234, 0, "OFFSET[2] write");
    check_config(value);

    // A clear while an apply waits for the block start
    start_traffic();
    run_blocks(8);
    wait_tx_cycle(2);
    write_register(CONTROL_ADDRESS, 32'h1);
    models_apply_at_block(value);
    cut_write(CONTROL_ADDRESS, 32'h2, 1, "clear during an apply");
    check_register(STATUS_ADDRESS, 32'h0000_0001, 32'h0000_0003);
    wait_status_clear(STATUS_APPLY_BUSY, 60, "apply in traffic");
    run_blocks(2);
    check_flags("a clear cut by hresetn");

    // An apply while a clear is busy, with other gains in the register file
    unapplied = channel_config(2, 8'hFF, 8'h95);
    write_config(unapplied);
    wait_tx_cycle(2);
    write_register(CONTROL_ADDRESS, 32'h2);
    models_clear_flags();
    cut_write(CONTROL_ADDRESS, 32'h1, 1, "apply during a clear");
    check_register(STATUS_ADDRESS, 32'h0, 32'h0000_0001);
    wait_status_clear(STATUS_CLEAR_BUSY, 40, "clear");
    run_blocks(4);
    check_flags("an apply cut by hresetn");
    check_all_valid(32, "after the cut writes");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);

    // Lock-lost clear
    pll_model_pkg::drop_lock = 1;
    #100;
    pll_model_pkg::drop_lock = 0;
    wait_core_ready();
    wait_status_clear(STATUS_APPLY_BUSY, 40, "automatic apply");
    check_register(STATUS_ADDRESS, 32'h0000_0114, 32'h0000_011F);
    cut_write(STATUS_ADDRESS, 32'h0000_0100, 0, "lock-lost clear");
    check_register(STATUS_ADDRESS, 32'h0000_0114, 32'h0000_011F);
    write_register(STATUS_ADDRESS, 32'h0000_0100);
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);

    // PLL settings, while held
    write_register(PLL_CONTROL_ADDRESS, 32'h1);
    #60;
    cut_write(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_OTHER}, 0, "PLL_SETTING write");
    check_register(PLL_SETTING_ADDRESS, {12'h0, PLL_SETTING_RESET});
    write_register(PLL_CONTROL_ADDRESS, 32'h0);
    wait_core_ready();

    check_config(unapplied);
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "after the PLL hold");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // SCAN MODE AND THE PLL RELEASE

  localparam int RELEASE_CYCLES = 16;      // hclk cycles from the fall of scan_mode
  localparam int SCAN_FILL_EDGES = 2048;   // more than any chain has flops

  // Lowers scan_mode and follows the PLL for 300 ns. The release must come
  // once, RELEASE_CYCLES hclk cycles or more after the fall, and the
  // settings must not move within 20 ns of it. A shift can leave
  // PLL_CONTROL.hold set, so the hold is cleared after 60 ns where asked.
  task automatic leave_scan_mode(string when, bit clear_hold);
    int releases;
    int violations;
    realtime fall;
    realtime first_release;
    realtime first_clock;
    bit error;

    releases = pll_model_pkg::releases;
    violations = pll_model_pkg::rule_violations;
    scan_mode = 0;
    fall = $realtime;
    first_release = -1.0;
    first_clock = -1.0;
    fork
      for (int step = 0; step < 3000; step++) begin
        #0.1;
        if (first_release < 0.0 && pll_model_pkg::releases != releases) first_release = $realtime - fall;
        if (first_clock < 0.0 && clk_to_eq === 1'b1) first_clock = $realtime - fall;
      end
      if (clear_hold) begin
        #60;
        ahb.write(PLL_CONTROL_ADDRESS, 32'h0, error);
      end
    join

    $display("NOTE %s %s: PLL released %0.1f ns and core clock running %0.1f ns after scan_mode fell", test_name,
             when, first_release, first_clock);
    if (pll_model_pkg::releases - releases != 1)
      fail($sformatf("%0d PLL releases after %s, expected one", pll_model_pkg::releases - releases, when));
    if (first_release >= 0.0 && first_release < 2.0 * RELEASE_CYCLES)
      fail($sformatf("PLL released %0.1f ns after %s, expected %0d ns or more", first_release, when,
                     2 * RELEASE_CYCLES));
    if (first_clock >= 0.0 && first_clock < 2.0 * RELEASE_CYCLES)
      fail($sformatf("clk_to_eq ran %0.1f ns after %s", first_clock, when));
    if (pll_model_pkg::rule_violations != violations)
      fail($sformatf("PLL settings moved within 20 ns of the release after %s", when));
  endtask

  // Shifts a constant into every chain until all are full, stops scan_clk
  // low and lowers scan_en. Returns about 10 ns after the last shift edge,
  // with hclk low so that the root multiplexers switch without a glitch.
  task automatic scan_shift(bit level);
    realtime last_edge;
    @(negedge hclk);
    #0.5;
    scan_mode = 1;
    scan_clock_on = 1;
    @(negedge scan_clk);
    scan_en = 1;
    scan_in = {SCAN_CHAINS{level}};
    repeat (SCAN_FILL_EDGES) @(posedge scan_clk);
    last_edge = $realtime;
    scan_clock_on = 0;
    @(negedge scan_clk);
    scan_en = 0;
    scan_in = '0;
    #(last_edge + 9.25 - $realtime);
    if (hclk === 1'b1) @(negedge hclk);
    #0.25;
  endtask

  task automatic run_pll_scan();
    add_plan_model();
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(4);
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);

    // scan_mode alone, with scan_clk stopped
    scan_clock_on = 0;
    if (scan_clk === 1'b1) @(negedge scan_clk);
    @(negedge hclk);
    #0.5;
    scan_mode = 1;
    #30;
    if (pll_lock !== 1'b0) fail("PLL still locked with scan_mode high");
    #170;
    leave_scan_mode("scan_mode without scan_clk", 0);
    wait_core_ready();

    // Shift leaves every flop of the chains set and then clear. The chains
    // pass QN to the next SI, so each fill sets only alternate flops. Outputs
    // mean nothing from here to the next reset.
    armed = 0;
    scan_shift(1'b1);
    leave_scan_mode("a shift of ones", 1);
    scan_shift(1'b0);
    leave_scan_mode("a shift of zeros", 1);

    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "after the scan shifts");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // LATE ESTIMATE AFTER A GAP
  // After a gap of 8 cycles the estimate of the first block is loaded in the
  // cycle in which its segment starts. The second block has a framing error,
  // and its window restarts, so blocks 6 and 7 of the new run give the
  // first two estimates in time, and valid returns with segment 7.

  task automatic run_late_estimate();
    longint first_line;
    longint due_line;

    add_plan_model();
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_all_valid(64, "before the gap");

    restart_after(8);
    first_line = lines_sent - 1;
    watch_valid(first_line);
    wait_tx_cycle(63);
    dropped_pilots = 8'hFF;
    dropped_pilot_cycle = 24;
    run_blocks(10);
    check_all_valid(64, "after the gap");

    due_line = first_line + 6 * 64 + 32;
    for (int i = 0; i < LANES; i++) begin
      if (rise_line[i] < 0)
        fail($sformatf("lane %0d not valid again after the gap", i));
      else if (rise_line[i] < due_line)
        fail($sformatf("lane %0d valid again from %s of the new run, expected %s", i,
                       line_place(rise_line[i], first_line), line_place(due_line, first_line)));
    end
    $display("NOTE %s lane 0 valid again from %s of the new run", test_name, line_place(rise_line[0], first_line));
    check_flags("after the late estimate");

    // Restarts at block cycles 10 and 11, on both sides of the last one
    // that drops the estimate of the block before the cut
    for (int at = 9; at <= 10; at++) begin
      clear_flags();
      cut_next_block(at, 1);
      run_blocks(6);
      check_flags($sformatf("a restart at block cycle %0d", at + 1));
    end
    run_blocks(2);
    check_all_valid(32, "after the restarts");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // ENABLE RESTARTS VALID
  // A lane disabled at a block start keeps its traffic, its last estimate
  // and its valid output. The enable clears its count of estimates, so its
  // valid falls and returns only with the second estimate after the enable.

  task automatic disable_and_enable(int lane, bit swap, string when);
    cpr_config_t enabled;
    longint enable_line;
    longint due_line;

    apply_in_traffic(channel_config(2, ~(8'h01 << lane)));
    if (swap) channel.swap_polarizations(lane);
    run_blocks(10);

    enabled = channel_config(2);
    write_config(enabled);
    wait_tx_cycle(2);
    enable_line = lines_sent - 1 + 62;
    watch_valid(enable_line - 64);
    write_register(CONTROL_ADDRESS, 32'h1);
    holding = enabled;
    models_apply_at_block(enabled);
    wait_status_clear(STATUS_APPLY_BUSY, 60, "enable");
    run_blocks(12);

    // Lines are placed from the block start that takes the enable (block 0).
    // Estimates -1 and 0, fused after it, start the segments from block -1
    // cycle 32 and from block 0 cycle 32.
    due_line = enable_line - 32;
    if (fall_line[lane] < 0 || fall_line[lane] >= due_line)
      fail($sformatf("lane %0d valid throughout %s", lane, when));
    else if (rise_line[lane] < 0)
      fail($sformatf("lane %0d not valid again after %s", lane, when));
    else if (rise_line[lane] < due_line)
      fail($sformatf("lane %0d valid again from %s after %s, expected %s", lane, line_place(rise_line[lane], enable_line),
                     when, line_place(due_line, enable_line)));
    else
      $display("NOTE %s lane %0d after %s: invalid from %s, valid again from %s", test_name, lane, when,
               line_place(fall_line[lane], enable_line), line_place(rise_line[lane], enable_line));
    $display("NOTE %s lane %0d after %s: %0d wrong decisions marked valid from block -1 on", test_name, lane, when,
             watched_errors[lane]);

    // A fused estimate leans on the neighbours' matrices, which no longer fit
    // a lane with its polarizations swapped. Such a lane is judged against
    // the model alone.
    if (!swap && watched_errors[lane] != 0)
      fail($sformatf("lane %0d: %0d wrong decisions marked valid after %s", lane, watched_errors[lane], when));
  endtask

  task automatic run_enable_restart();
    add_plan_model();
    power_on();
    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_decisions = 1;

    disable_and_enable(3, 0, "an enable");

    // Every other lane in turn, since each partition restarts its own count
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 3) disable_and_enable(lane, 0, "an enable");
    end

    disable_and_enable(3, 1, "an enable with the polarizations swapped");
    check_flags("after the enables");
    stop_traffic();
    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
    finish_run();
  endtask

  // RESPONSE WHEN RST_N FALLS
  // The slave's outputs may change only at hclk edges. Every change and every
  // edge is recorded while watched, and the outputs are also sampled just
  // after each edge and just before the next.

  bit watch_response = 0;
  realtime response_changes [$];
  realtime hclk_edges [$];

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) if (watch_response) response_changes.push_back($realtime);
  always @(posedge hclk) if (watch_response) hclk_edges.push_back($realtime);

  task automatic sample_response(int edges, string when);
    logic [33:0] after_edge;
    logic [33:0] before_edge;
    repeat (edges) begin
      @(posedge hclk);
      #0.05;
      after_edge = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
      #1.9;
      before_edge = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
      if (before_edge !== after_edge)
        fail($sformatf("%s: hreadyout, hresp, hrdata %b %b %h after an hclk edge, %b %b %h before the next", when,
                       after_edge[33], after_edge[32], after_edge[31:0], before_edge[33], before_edge[32],
                       before_edge[31:0]));
    end
  endtask

  task automatic check_response_edges(string when);
    int between;
    bit on_edge;
    between = 0;
    foreach (response_changes[n]) begin
      on_edge = 0;
      foreach (hclk_edges[e]) if (response_changes[n] - hclk_edges[e] < 0.001 && hclk_edges[e] - response_changes[n] < 0.001) on_edge = 1;
      if (!on_edge) begin
        between++;
        if (between <= 3) fail($sformatf("%s: slave outputs changed at %0.3f ns, between hclk edges", when,
                                         response_changes[n]));
      end
    end
  endtask

  // A STATUS read is taken at edge E and rst_n falls delay_ns later, so the
  // edge after E is the first to sample it low. The read completes there and
  // ends OKAY with the value from before the reset, and the write taken at
  // the next edge gets ERROR. Writes and reads of LOOP_GAIN follow through
  // the reset. A write that ends OKAY must be seen by the read after it, or
  // by the final read when no ERROR followed it, and a transfer that starts
  // and ends with rst_n low must end with ERROR.
  task automatic reset_during_read(real delay_ns);
    string when;
    bit error;
    bit read_error;
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] written;
    bit low_at_start;
    bit written_okay;
    bit errors_seen;
    logic [7:0] expected;

    when = $sformatf("rst_n %0.2f ns after a STATUS read", delay_ns);
    write_register(LOOP_GAIN_ADDRESS, 32'h37);
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
    response_changes.delete();
    hclk_edges.delete();
    watch_response = 1;
    expected = 8'h37;
    errors_seen = 0;

    @(posedge hclk);
    fork
      sample_response(40, when);
      begin
        @(posedge hclk);
        #(delay_ns);
        pulse_rst_n();
      end
      begin
        ahb.read(STATUS_ADDRESS, status, error);
        if (error) begin
          errors_seen = 1;
          fail($sformatf("%s: the read ended with ERROR, though it completes at the first edge after the fall", when));
        end else if ((status & 32'h0000_011F) !== 32'h0000_0014) begin
          fail($sformatf("%s: STATUS read OKAY as %h, expected %h from before the reset", when, status, 32'h14));
        end
        for (int n = 0; n < 8; n++) begin
          written = 8'h40 + 8'(n);
          low_at_start = (rst_n === 1'b0);
          ahb.write(LOOP_GAIN_ADDRESS, {24'h0, written}, error);
          if (n == 0 && !error)
            fail($sformatf("%s: write with its address phase at the second edge after the fall ended OKAY", when));
          else if (low_at_start && rst_n === 1'b0 && !error)
            fail($sformatf("%s: write of LOOP_GAIN ended OKAY with rst_n low throughout", when));
          written_okay = !error;
          if (error) begin
            errors_seen = 1;
            expected = 8'hA4;
          end else begin
            expected = written;
          end
          low_at_start = (rst_n === 1'b0);
          ahb.read(LOOP_GAIN_ADDRESS, data, read_error);
          if (low_at_start && rst_n === 1'b0 && !read_error)
            fail($sformatf("%s: read of LOOP_GAIN ended OKAY with rst_n low throughout", when));
          if (read_error) begin
            errors_seen = 1;
            expected = 8'hA4;
          end else if (written_okay && data !== {24'h0, written}) begin
            fail($sformatf("%s: write of LOOP_GAIN = %h ended OKAY, the read after it gave %h", when, written, data));
          end
        end
      end
    join
    watch_response = 0;
    check_response_edges(when);

    if (!errors_seen) fail($sformatf("%s: no transfer ended with ERROR", when));
    wait_core_ready();
    check_register(LOOP_GAIN_ADDRESS, {24'h0, expected});
    check_register(STATUS_ADDRESS, 32'h0000_0014, 32'h0000_011F);
  endtask

  // rst_n falls 0.5 ns before the address phase of a WINDOW write, so the
  // write is still in its wait state at the second edge that samples rst_n
  // low and must end with ERROR.
  task automatic reset_before_wait_state();
    string when;
    bit error;
    when = "rst_n before a WINDOW write";
    response_changes.delete();
    hclk_edges.delete();
    watch_response = 1;
    @(posedge hclk);
    fork
      sample_response(12, when);
      begin
        ahb.write(WINDOW_ADDRESS, 32'h5, error);
        if (!error) fail("WINDOW write in its wait state after rst_n fell ended OKAY");
      end
      begin
        #1.5;
        pulse_rst_n();
      end
    join
    watch_response = 0;
    check_response_edges(when);
    first_access_after_reset(when, 0);
    check_register(WINDOW_ADDRESS, 32'h4);
    wait_core_ready();
  endtask

  task automatic run_reset_response();
    add_plan_model();
    power_on();
    reset_during_read(0.15);
    reset_during_read(1.7);
    reset_before_wait_state();

    apply_idle(channel_config(2));
    start_traffic();
    run_blocks(10);
    check_all_valid(32, "after the resets");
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
      "phase_step": run_phase_step();
      "write_cut": run_write_cut();
      "pll_scan": run_pll_scan();
      "late_estimate": run_late_estimate();
      "enable_restart": run_enable_restart();
      "reset_response": run_reset_response();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  endtask

  initial begin
    int start;
    longint limit_ns;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int n = 0; n <= run_name.len(); n++) begin
      if (n == run_name.len() || run_name[n] == ",") begin
        test_list.push_back(run_name.substr(start, n - 1));
        start = n + 1;
      end
    end
    limit_ns = watchdog_limit_ns();
    fork
      watchdog(limit_ns);
    join_none
    while (test_list.size() > 0) begin
      start_test(test_list.pop_front());
      run_test();
    end
  end

endmodule
