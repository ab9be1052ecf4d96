package cpr_model_pkg;

  import cpr_pkg::*;

  // CONFIGURATION AS THE CORE USES IT

  typedef struct packed {
    logic [7:0]   enable;
    logic [3:0]   ki_shift;
    logic [3:0]   kp_shift;
    logic [2:0]   log2_window;
    logic [127:0] offsets;           // lane i on bits 16i+15 to 16i
  } cpr_config_t;

  localparam cpr_config_t CONFIG_RESET = '{
    enable: 8'hFF, ki_shift: 4'hA, kp_shift: 4'h4, log2_window: 3'd4, offsets: '0
  };

  // ARITHMETIC HELPERS

  function automatic int saturate(int value, int width);
    int high;
    high = (1 << (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int round_shift(int value, int shift);
    if (shift <= 0) return value <<< (-shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int wrap16(int value);
    int low;
    low = value & 16'hFFFF;
    return (low >= 32768) ? low - 65536 : low;
  endfunction

  function automatic int bit_length(int value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  // TABLES

  int cosine_table [1024];
  int cordic_table [14];
  int seed_table [1024];
  int lane_table [9];
  bit tables_loaded = 0;

  function automatic void load_tables();
    if (tables_loaded) return;
    for (int i = 0; i < 1024; i++) cosine_table[i] = int'(cpr_tables_pkg::cosine(10'(i)));
    for (int i = 0; i < 14; i++) cordic_table[i] = int'(cpr_tables_pkg::cordic_angle(i));
    for (int m = 0; m < 1024; m++) seed_table[m] = int'(cpr_tables_pkg::reciprocal_seed(10'(m)));
    for (int n = 0; n < 9; n++) lane_table[n] = int'(cpr_tables_pkg::lane_reciprocal(4'(n)));
    tables_loaded = 1;
  endfunction

  function automatic int cos_of(int angle);
    return cosine_table[(angle & 16'hFFFF) >> 6];
  endfunction

  function automatic int sin_of(int angle);
    return cosine_table[(((angle & 16'hFFFF) >> 6) - 256) & 10'h3FF];
  endfunction

  // PILOTS

  function automatic int pilot_i(int j);
    return (j == 0 || j == 3) ? 32 : -32;
  endfunction

  function automatic int pilot_q(int j);
    return (j == 0 || j == 1) ? 32 : -32;
  endfunction

  function automatic int pilot_sign(int j);
    return (j % 2 == 0) ? 1 : -1;
  endfunction

  // Conjugate pilot product with signs alone, as in the correlator.
  function automatic void pilot_product(int j, int re, int im, output int out_re, output int out_im);
    int sa;
    int sb;
    sa = (pilot_i(j) > 0) ? 1 : -1;
    sb = (pilot_q(j) > 0) ? 1 : -1;
    out_re = sa * re + sb * im;
    out_im = sa * im - sb * re;
  endfunction

  // Angle of the pilot product, turned back to its quadrant first
  function automatic int pilot_error(int w_re, int w_im, int quadrant);
    int x;
    int y;
    int z;
    int x_next;

    case (quadrant)
      0: begin x = w_re;  y = w_im;  end
      1: begin x = w_im;  y = -w_re; end
      2: begin x = -w_re; y = -w_im; end
      default: begin x = -w_im; y = w_re; end
    endcase
    x = 2 * x;
    y = 2 * y;

    z = 0;
    for (int i = 1; i <= 5; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + cordic_table[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - cordic_table[i];
      end
      x = x_next;
    end
    return (16384 * quadrant + z) & 16'hFFFF;
  endfunction

  function automatic int slice(int value);
    if (value < -32) return -48;
    if (value < 0) return -16;
    if (value < 32) return 16;
    return 48;
  endfunction

  // BLOCK PHASE

  // Octant of a complex value, counted from the positive real axis
  function automatic int octant(int re, int im);
    bit wide;
    wide = ((re < 0) ? -re : re) >= ((im < 0) ? -im : im);
    if (re >= 0 && im >= 0) return wide ? 0 : 1;
    if (re < 0 && im >= 0) return wide ? 3 : 2;
    if (re < 0) return wide ? 4 : 5;
    return wide ? 7 : 6;
  endfunction

  function automatic int block_angle(int c [8], int previous, int window [8], int fill);
    int d_re;
    int d_im;
    int magnitude;
    int shift;
    int x;
    int y;
    int z;
    int x_next;
    int half;
    int reference;
    int difference;
    int mean_re;
    int mean_im;
    int x_re;
    int x_im;

    d_re = c[0] * c[6] - c[1] * c[7] - (c[2] * c[4] - c[3] * c[5]);
    d_im = c[0] * c[7] + c[1] * c[6] - (c[2] * c[5] + c[3] * c[4]);

    magnitude = (abs_value(d_re) > abs_value(d_im)) ? abs_value(d_re) : abs_value(d_im);
    shift = bit_length(magnitude) - 13;
    if (shift < 0) shift = 0;
    x = d_re >>> shift;
    y = d_im >>> shift;

    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + cordic_table[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - cordic_table[i];
      end
      x = x_next;
    end

    // Branch against the window, or the last angle when it is empty
    half = (z & 16'hFFFF) >> 1;
    reference = previous;
    if (fill >= 1) begin
      x_re = 0;
      x_im = 0;
      for (int k = 0; k < 4; k++) begin
        mean_re = window[2 * k] >>> 6;
        mean_im = window[2 * k + 1] >>> 6;
        x_re += c[2 * k] * mean_re + c[2 * k + 1] * mean_im;
        x_im += c[2 * k + 1] * mean_re - c[2 * k] * mean_im;
      end
      reference = 8192 * octant(x_re, x_im) + 4096;
    end
    difference = wrap16(half - reference);
    if (difference < -16384 || difference > 16383) return (half + 32768) & 16'hFFFF;
    return half;
  endfunction

  // MATRIX INVERSE

  // Returns 0 when the fused matrix is unusable.
  function automatic bit invert(int f [8], output int a [8]);
    int e;
    int length;
    int mantissa;
    int reciprocal;
    int shift;
    int g [8];

    e = f[0] * f[6] - f[1] * f[7] - (f[2] * f[4] - f[3] * f[5]);
    for (int i = 0; i < 8; i++) a[i] = 0;
    if (e < 1024) return 0;

    length = bit_length(e);
    mantissa = e >> (length - 10);
    reciprocal = seed_table[mantissa];
    shift = length + 1 - COEFF_FRACTION;

    g[0] = f[6];
    g[1] = f[7];
    g[2] = -f[2];
    g[3] = -f[3];
    g[4] = -f[4];
    g[5] = -f[5];
    g[6] = f[0];
    g[7] = f[1];
    for (int i = 0; i < 8; i++) a[i] = saturate(round_shift(g[i] * reciprocal, shift), COEFF_WIDTH);
    return 1;
  endfunction

  // FUSED ESTIMATE OF ONE LANE

  class fused_estimate;
    bit real_estimate;
    int block;
    int phase;
    int coefficient [8];
    longint arrival;                 // cycle in the partition's est_in register
    longint loaded;                  // first cycle in which the interpolator holds it
  endclass

  // PARTITION TIMING
  // In cycles of the partition's input register

  localparam int ESTIMATE_ARRIVAL = 18;    // est_in register, after block cycle 63
  localparam int ESTIMATE_LOAD = 7;        // inverse, from est_in to the pending estimate
  localparam int SEGMENT_LEAD = 5;         // segment start, before its symbol's output register
  localparam int COUNT_LEAD = 4;           // estimate count, before its symbol's output register
  localparam int CUT_NOTICE = 7;           // end of a cut block, after the new block cycle 0
  localparam int LATE_SPACING = 72;        // block ends this far apart or more drop the estimate
  localparam int ENABLE_LOAD = 7;          // first cycle with cfg_enable loaded, after the timer's block start
  localparam int LAST_CUT_CYCLE = 57;      // a later restart leaves the block whole

  // REFERENCE MODEL

  class cpr_model;

    // Timing readings, the plan's by default
    int loop_delay = 7;              // update of output cycle t first used at t + loop_delay
    int count_lead = 0;              // 0: count at segment start, 10: at the estimate load
    int gain_offset = 2;             // gains of the update of output t taken at cycle t + gain_offset
    bit clear_drops_last = 1;        // window clear by an apply also drops the block just ended
    bit idle_block_at_end = 0;       // the timer starts one idle block when traffic ends on a boundary
    string name = "model";

    // Configuration
    cpr_config_t top_config;
    cpr_config_t lane_config;
    cpr_config_t pending_config;
    bit pending_apply;

    // Gains by the cycle from which they hold
    int gain_time [$];
    int gain_kp [$];
    int gain_ki [$];

    // Block timer
    longint cycle;
    bit previous_any_valid;
    int block_cycle;
    int block_index;
    bit fusion_due;

    // Partition block, on the grid of the strobes
    bit open_block;
    longint open_start;
    int open_index;
    bit tail_block;                  // runs on to cycle 63 past a late restart
    longint tail_start;
    int tail_index;
    bit tail_any_valid [LANES];

    // Ended blocks as the interpolators see them
    longint end_cycle [$];
    int end_index [$];
    int ended_block;
    longint last_end;
    bit late;
    bit late_before;
    longint late_from;

    // Per lane block state
    int correlation [LANES][8];
    bit all_valid [LANES];
    bit none_valid [LANES];
    bit pilots_right [LANES];
    int theta_previous [LANES];
    int window_sum [LANES][8];
    int window_fill [LANES];
    int history [LANES][HISTORY_SLOTS][8];
    bit last_good [LANES];
    int last_phase_free [LANES][8];

    // Lane estimates of the block just ended
    bit estimate_valid [LANES];
    int estimate_angle [LANES];
    int estimate_matrix [LANES][8];
    bit delivered_previous [LANES];
    bit other_branch [LANES];        // branch taken in the last fusion
    int previous_fused_block;

    // Fusion
    bit common_known;
    int common_phase;
    fused_estimate arriving [LANES][$];
    fused_estimate accepted [LANES][$];

    // Input history by cycle
    bit  input_valid [LANES][256];
    bit  input_pilot [LANES][256];
    logic [63:0] input_data [LANES][256];
    int  input_block_cycle [256];

    // Interpolator
    int previous_coefficient [LANES][8];
    int current_coefficient [LANES][8];
    int previous_phase [LANES];
    int current_phase [LANES];
    int real_count [LANES];
    longint enabled_from [LANES];    // cycle from which an enable clears the count, -1 for none

    // Refiner
    int integral [LANES];
    int accumulator [LANES];
    int accumulator_history [LANES][32];

    // Sticky flags
    logic [7:0] flag_framing;
    logic [7:0] flag_missed;
    logic [7:0] flag_hold;
    logic [7:0] flag_slip;

    function new(string model_name = "model");
      name = model_name;
      load_tables();
      top_config = CONFIG_RESET;
      lane_config = CONFIG_RESET;
      core_reset();
    endfunction

    // RESET AND CONFIGURATION

    function void core_reset();
      pending_apply = 0;
      gain_time.delete();
      gain_kp.delete();
      gain_ki.delete();
      gain_time.push_back(0);
      gain_kp.push_back(lane_config.kp_shift);
      gain_ki.push_back(lane_config.ki_shift);
      cycle = 0;
      previous_any_valid = 0;
      block_cycle = -1;
      block_index = 0;
      fusion_due = 0;
      common_known = 0;
      common_phase = 0;
      previous_fused_block = 0;
      open_block = 0;
      tail_block = 0;
      end_cycle.delete();
      end_index.delete();
      ended_block = 0;
      last_end = -1;
      late = 0;
      late_before = 0;
      late_from = 0;
      for (int i = 0; i < LANES; i++) begin
        clear_window(i);
        last_good[i] = 0;
        estimate_valid[i] = 0;
        delivered_previous[i] = 0;
        other_branch[i] = 0;
        arriving[i].delete();
        accepted[i].delete();
        for (int t = 0; t < 256; t++) begin
          input_valid[i][t] = 0;
          input_pilot[i][t] = 0;
          input_data[i][t] = '0;
        end
        for (int c = 0; c < 8; c++) begin
          previous_coefficient[i][c] = 0;
          current_coefficient[i][c] = 0;
        end
        previous_phase[i] = 0;
        current_phase[i] = 0;
        real_count[i] = 0;
        enabled_from[i] = -1;
        integral[i] = 0;
        accumulator[i] = 0;
        for (int t = 0; t < 32; t++) accumulator_history[i][t] = 0;
      end
      for (int t = 0; t < 256; t++) begin
        input_block_cycle[t] = -1;
      end
      clear_flags();
    endfunction

    function void clear_flags();
      flag_framing = '0;
      flag_missed = '0;
      flag_hold = '0;
      flag_slip = '0;
    endfunction

    function void clear_window(int lane);
      for (int c = 0; c < 8; c++) window_sum[lane][c] = 0;
      window_fill[lane] = 0;
      theta_previous[lane] = 0;
    endfunction

    // Loads both shadows now, as while the block timer is stopped.
    function void apply_now(cpr_config_t config_value);
      top_config = config_value;
      load_lane_config(config_value, 0);
      gain_time.push_back(int'(cycle));
      gain_kp.push_back(config_value.kp_shift);
      gain_ki.push_back(config_value.ki_shift);
    endfunction

    // Takes effect at the next block start of the timer.
    function void apply_at_block(cpr_config_t config_value);
      pending_config = config_value;
      pending_apply = 1;
    endfunction

    function void load_lane_config(cpr_config_t config_value, bit after_block);
      bit clear;
      for (int i = 0; i < LANES; i++) begin
        if (!lane_config.enable[i] && config_value.enable[i]) enabled_from[i] = after_block ? cycle + ENABLE_LOAD : cycle;
        clear = (config_value.log2_window != lane_config.log2_window) ||
                (lane_config.enable[i] && !config_value.enable[i]);
        if (clear) begin
          clear_window(i);
          if (after_block && !clear_drops_last && last_good[i] && config_value.enable[i]) begin
            for (int c = 0; c < 8; c++) window_sum[i][c] = last_phase_free[i][c];
            window_fill[i] = 1;
          end
        end
      end
      lane_config = config_value;
    endfunction

    function void gains_at(int when, output int kp, output int ki);
      kp = gain_kp[0];
      ki = gain_ki[0];
      foreach (gain_time[n]) begin
        if (gain_time[n] <= when) begin
          kp = gain_kp[n];
          ki = gain_ki[n];
        end
      end
      while (gain_time.size() > 1 && gain_time[1] + 64 < when) begin
        void'(gain_time.pop_front());
        void'(gain_kp.pop_front());
        void'(gain_ki.pop_front());
      end
    endfunction

    // ONE CORE CYCLE
    // Takes the inputs sampled at this edge and returns the output register
    // loaded at the same edge.

    function void step(input logic [7:0] valid, input logic [7:0] pilot, input logic [511:0] data,
                       output logic [7:0] out_valid, output logic [511:0] out_data);
      int slot;
      bit any_valid;
      bit block_start;
      bit restart;

      slot = int'(cycle & 255);
      any_valid = |(valid & top_config.enable);

      // Block timer
      block_start = 0;
      restart = 0;
      if (any_valid && !previous_any_valid) begin
        restart = 1;
        block_start = 1;
      end else if (block_cycle == 63) begin
        block_start = previous_any_valid && (idle_block_at_end || any_valid);
      end
      if (block_start) begin
        block_cycle = 0;
        block_index = (block_index + 1) & 255;
      end else if (block_cycle >= 0 && block_cycle < 63) begin
        block_cycle++;
      end else begin
        block_cycle = -1;
      end
      previous_any_valid = any_valid;

      // A restart cuts the open block short, or leaves it to run to its
      // cycle 63 when the strobe comes after that
      if (block_start) begin
        if (open_block) begin
          if (cycle - open_start <= LAST_CUT_CYCLE) begin
            for (int i = 0; i < LANES; i++) end_unfinished(i, !none_valid[i]);
            add_block_end(cycle + CUT_NOTICE, open_index);
          end else begin
            tail_block = 1;
            tail_start = open_start;
            tail_index = open_index;
            for (int i = 0; i < LANES; i++) tail_any_valid[i] = !none_valid[i];
          end
        end
        open_block = 1;
        open_start = cycle;
        open_index = block_index;
      end

      // Apply at the block start, then the fusion of the block just ended
      if (block_start && pending_apply) begin
        top_config = pending_config;
        load_lane_config(pending_config, 1);
        gain_time.push_back(int'(cycle) + 7);
        gain_kp.push_back(pending_config.kp_shift);
        gain_ki.push_back(pending_config.ki_shift);
        pending_apply = 0;
      end
      if (fusion_due) begin
        fuse((block_index - (block_start ? 1 : 0)) & 255);
        fusion_due = 0;
      end
      if (restart) common_known = 0;

      // Input history
      input_block_cycle[slot] = block_cycle;
      for (int i = 0; i < LANES; i++) begin
        input_valid[i][slot] = valid[i];
        input_pilot[i][slot] = pilot[i];
        input_data[i][slot] = data[64 * i +: 64];
      end

      // Partition block logic
      if (tail_block) begin
        for (int i = 0; i < LANES; i++) if (valid[i]) tail_any_valid[i] = 1;
        if (cycle - tail_start == 63) begin
          for (int i = 0; i < LANES; i++) end_unfinished(i, tail_any_valid[i]);
          add_block_end(cycle + 1, tail_index);
          tail_block = 0;
        end
      end
      if (open_block) begin
        for (int i = 0; i < LANES; i++) lane_input(i, int'(cycle - open_start), valid[i], pilot[i], data[64 * i +: 64]);
        if (cycle - open_start == 63) begin
          for (int i = 0; i < LANES; i++) end_block(i);
          add_block_end(cycle + 1, open_index);
          open_block = 0;
        end
      end

      // The timer fuses a block only if its cycle 63 was valid on an enabled lane
      if (block_cycle == 63 && any_valid) fusion_due = 1;

      // Estimates reach the partitions
      take_block_ends();
      for (int i = 0; i < LANES; i++) take_estimates(i);

      // Output side
      for (int i = 0; i < LANES; i++) begin
        logic lane_valid;
        logic [63:0] lane_data;
        lane_output(i, lane_valid, lane_data);
        out_valid[i] = lane_valid;
        out_data[64 * i +: 64] = lane_data;
      end

      cycle++;
    endfunction

    // CORRELATOR AND FRAMING

    function void lane_input(int lane, int position, bit valid, bit pilot, logic [63:0] data);
      bit pilot_cycle;
      int j;
      int row_re;
      int row_im;
      int g_re;
      int g_im;

      if (position == 0) begin
        for (int c = 0; c < 8; c++) correlation[lane][c] = 0;
        all_valid[lane] = 1;
        none_valid[lane] = 1;
        pilots_right[lane] = 1;
      end

      pilot_cycle = (position & 15) == 8;
      j = (position >> 4) & 3;
      if (!valid) all_valid[lane] = 0;
      if (valid) none_valid[lane] = 0;
      if (pilot != pilot_cycle) pilots_right[lane] = 0;

      if (valid && pilot && pilot_cycle) begin
        for (int row = 0; row < 2; row++) begin
          row_re = int'($signed(data[16 * row +: 8]));
          row_im = int'($signed(data[16 * row + 8 +: 8]));
          pilot_product(j, row_re, row_im, g_re, g_im);
          correlation[lane][4 * row] += g_re;
          correlation[lane][4 * row + 1] += g_im;
          correlation[lane][4 * row + 2] += pilot_sign(j) * g_re;
          correlation[lane][4 * row + 3] += pilot_sign(j) * g_im;
        end
      end
    endfunction

    // BLOCK END: PHASE, WINDOW, ESTIMATE

    // A block that was cut short, or that a late restart left behind, is
    // never good. It counts as idle when no cycle of it was valid.
    function void end_unfinished(int lane, bit any_valid);
      last_good[lane] = 0;
      if (lane_config.enable[lane] && any_valid) flag_framing[lane] = 1;
      clear_window(lane);
    endfunction

    function void add_block_end(longint when, int index);
      end_cycle.push_back(when);
      end_index.push_back(index);
    endfunction

    // ended_block holds from the given cycle, the late flag from the next
    function void take_block_ends();
      while (end_cycle.size() > 0 && end_cycle[0] <= cycle) begin
        late_before = (cycle >= late_from) ? late : late_before;
        late = last_end >= 0 && end_cycle[0] - last_end >= LATE_SPACING;
        late_from = end_cycle[0] + 1;
        last_end = end_cycle[0];
        ended_block = end_index[0];
        void'(end_cycle.pop_front());
        void'(end_index.pop_front());
      end
    endfunction

    // The inverse starts only for the estimate of the last ended block, and
    // only if that block did not end late.
    function void take_estimates(int lane);
      fused_estimate estimate;
      bit is_late;
      is_late = (cycle >= late_from) ? late : late_before;
      while (arriving[lane].size() > 0 && arriving[lane][0].arrival <= cycle) begin
        estimate = arriving[lane].pop_front();
        if (estimate.real_estimate && estimate.block == ended_block && !is_late) begin
          estimate.loaded = estimate.arrival + ESTIMATE_LOAD;
          accepted[lane].push_back(estimate);
        end
      end
    endfunction

    function void end_block(int lane);
      bit enabled;
      bit good;
      int theta;
      int c;
      int s;
      int phase_free [8];
      int window;
      int log2_window;
      int old_slot;

      enabled = lane_config.enable[lane];
      good = enabled && all_valid[lane] && pilots_right[lane];
      estimate_valid[lane] = 0;
      last_good[lane] = good;

      if (!good) begin
        if (enabled && !none_valid[lane]) flag_framing[lane] = 1;
        clear_window(lane);
        return;
      end

      theta = block_angle(correlation[lane], theta_previous[lane], window_sum[lane], window_fill[lane]);
      theta_previous[lane] = theta;
      c = cos_of(theta);
      s = sin_of(theta);
      for (int k = 0; k < 4; k++) begin
        phase_free[2 * k] = round_shift(correlation[lane][2 * k] * c + correlation[lane][2 * k + 1] * s, 11);
        phase_free[2 * k + 1] = round_shift(correlation[lane][2 * k + 1] * c - correlation[lane][2 * k] * s, 11);
      end

      log2_window = lane_config.log2_window;
      window = 1 << log2_window;
      if (window_fill[lane] == window) begin
        estimate_valid[lane] = 1;
        estimate_angle[lane] = theta;
        for (int k = 0; k < 8; k++) estimate_matrix[lane][k] = window_sum[lane][k] >>> log2_window;
      end

      old_slot = (block_index - window) & (HISTORY_SLOTS - 1);
      if (window_fill[lane] < window) begin
        for (int k = 0; k < 8; k++) window_sum[lane][k] += phase_free[k];
        window_fill[lane]++;
      end else begin
        for (int k = 0; k < 8; k++) window_sum[lane][k] += phase_free[k] - history[lane][old_slot][k];
      end
      for (int k = 0; k < 8; k++) begin
        history[lane][block_index & (HISTORY_SLOTS - 1)][k] = phase_free[k];
        last_phase_free[lane][k] = phase_free[k];
      end
    endfunction

    // FUSION

    function void fuse(int block);
      bit present [LANES];
      bit keep_branch [LANES];
      int unwrapped [LANES];
      int difference [LANES];
      int matrix [LANES][8];
      int count;
      int reference_phase;
      int pivot;
      int offset;
      int step;
      int step_sum;
      int phase;
      bit left_present;
      bit right_present;
      int smoothed [8];
      bit have_matrix;
      int lane_phase;
      fused_estimate slot_estimate;

      count = 0;
      for (int i = 0; i < LANES; i++) begin
        present[i] = top_config.enable[i] && estimate_valid[i];
        if (present[i]) count++;
        keep_branch[i] = common_known && previous_fused_block == ((block - 1) & 255) && delivered_previous[i];
        if (previous_fused_block == ((block - 1) & 255) && top_config.enable[i] && delivered_previous[i] && !present[i])
          flag_missed[i] = 1;
        delivered_previous[i] = present[i];
      end
      previous_fused_block = block;
      if (count == 0) return;

      reference_phase = common_phase;
      if (!common_known) begin
        for (int i = LANES - 1; i >= 0; i--) begin
          if (present[i]) reference_phase = (estimate_angle[i] - int'(top_config.offsets[16 * i +: 16])) & 16'hFFFF;
        end
      end

      // Branch of each lane
      for (int i = 0; i < LANES; i++) begin
        if (!present[i]) continue;
        unwrapped[i] = (estimate_angle[i] - int'(top_config.offsets[16 * i +: 16])) & 16'hFFFF;
        difference[i] = wrap16(unwrapped[i] - reference_phase);
        if (!keep_branch[i]) other_branch[i] = difference[i] < -16384 || difference[i] > 16383;
        if (other_branch[i]) begin
          unwrapped[i] = (unwrapped[i] + 32768) & 16'hFFFF;
          difference[i] = wrap16(unwrapped[i] - reference_phase);
          for (int k = 0; k < 8; k++) matrix[i][k] = -estimate_matrix[i][k];
        end else begin
          for (int k = 0; k < 8; k++) matrix[i][k] = estimate_matrix[i][k];
        end
      end

      // Pivot, then the steps of the lanes near it
      pivot = -1;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (present[i] && difference[i] >= -8192 && difference[i] < 8192) pivot = i;
      end
      if (pivot < 0) begin
        for (int i = LANES - 1; i >= 0; i--) if (present[i]) pivot = i;
      end
      count = 0;
      step_sum = 0;
      for (int i = 0; i < LANES; i++) begin
        if (!present[i]) continue;
        offset = wrap16(unwrapped[i] - unwrapped[pivot]);
        if (offset < -16384 || offset >= 16384) continue;

        // Taper beyond an eighth of a turn
        if (offset >= 8192) step = difference[pivot] + 16384 - offset;
        else if (offset < -8192) step = difference[pivot] - 16384 - offset;
        else step = difference[pivot] + offset;
        step_sum += step;
        count++;
      end
      phase = (reference_phase + ((step_sum * lane_table[count]) >>> 12)) & 16'hFFFF;
      common_phase = phase;
      common_known = 1;

      for (int i = 0; i < LANES; i++) begin
        if (!top_config.enable[i]) continue;
        left_present = (i > 0) && present[i - 1];
        right_present = (i < LANES - 1) && present[i + 1];
        have_matrix = 1;
        if (present[i]) begin
          for (int k = 0; k < 8; k++) begin
            smoothed[k] = (left_present ? matrix[i - 1][k] : matrix[i][k]) + 2 * matrix[i][k] +
                          (right_present ? matrix[i + 1][k] : matrix[i][k]);
            smoothed[k] = smoothed[k] >>> 2;
          end
        end else if (left_present && right_present) begin
          for (int k = 0; k < 8; k++) smoothed[k] = (matrix[i - 1][k] + matrix[i + 1][k]) >>> 1;
        end else if (left_present) begin
          for (int k = 0; k < 8; k++) smoothed[k] = matrix[i - 1][k];
        end else if (right_present) begin
          for (int k = 0; k < 8; k++) smoothed[k] = matrix[i + 1][k];
        end else begin
          have_matrix = 0;
        end
        if (!have_matrix) continue;

        lane_phase = (phase + int'(top_config.offsets[16 * i +: 16])) & 16'hFFFF;
        slot_estimate = new();
        slot_estimate.block = block;
        slot_estimate.phase = lane_phase;
        slot_estimate.real_estimate = invert(smoothed, slot_estimate.coefficient);
        slot_estimate.arrival = cycle - 1 + ESTIMATE_ARRIVAL;
        arriving[i].push_back(slot_estimate);
      end
    endfunction

    // INTERPOLATOR, CORRECTOR AND REFINER

    function fused_estimate fresh_estimate(int lane, longint when);
      fused_estimate newest;
      newest = null;
      foreach (accepted[lane][n]) if (accepted[lane][n].loaded <= when) newest = accepted[lane][n];
      return newest;
    endfunction

    function void lane_output(int lane, output logic out_valid, output logic [63:0] out_data);
      longint symbol_cycle;
      int slot;
      int position;
      bit delayed_valid;
      bit delayed_pilot;
      int coefficient [8];
      int pilot_phase;
      int phase;
      int history_slot;
      int c;
      int s;
      int x [4];
      int y_re;
      int y_im;
      int z [8];
      int error;
      int decision_re;
      int decision_im;
      int j;
      int kp;
      int ki;
      int w_re;
      int w_im;
      int y_w_re;
      int y_w_im;
      int quadrant;
      int alpha;
      bit symbol_valid;
      int count_position;
      longint segment_cycle;
      fused_estimate next_estimate;

      out_valid = 0;
      out_data = '0;
      symbol_cycle = cycle - (DELAY_CYCLES + 4);
      if (symbol_cycle < 0) begin
        accumulator_history[lane][int'(cycle & 31)] = 0;
        return;
      end

      slot = int'(symbol_cycle & 255);
      delayed_valid = input_valid[lane][slot];
      delayed_pilot = input_pilot[lane][slot];
      position = input_block_cycle[slot];

      // An enable restarts the count, and estimates loaded up to it are dropped
      if (enabled_from[lane] >= 0 && cycle - COUNT_LEAD >= enabled_from[lane]) begin
        real_count[lane] = 0;
        while (accepted[lane].size() > 0 && accepted[lane][0].loaded <= enabled_from[lane]) void'(accepted[lane].pop_front());
        enabled_from[lane] = -1;
      end

      // Real estimate count
      segment_cycle = cycle - SEGMENT_LEAD;
      count_position = 32 - count_lead;
      if (position == count_position) begin
        if (fresh_estimate(lane, segment_cycle + count_lead) != null) begin
          if (real_count[lane] < 2) real_count[lane]++;
        end else begin
          flag_hold[lane] = 1;
        end
      end

      // Segment start: the newest estimate loaded since the last start, else
      // the current one is held. One not loaded by then has missed its segment.
      if (position == 32) begin
        next_estimate = fresh_estimate(lane, segment_cycle);
        for (int k = 0; k < 8; k++) previous_coefficient[lane][k] = current_coefficient[lane][k];
        previous_phase[lane] = current_phase[lane];
        if (next_estimate != null) begin
          for (int k = 0; k < 8; k++) current_coefficient[lane][k] = next_estimate.coefficient[k];
          current_phase[lane] = next_estimate.phase;
        end
        accepted[lane].delete();
      end
      if (!delayed_valid) real_count[lane] = 0;
      symbol_valid = delayed_valid && real_count[lane] == 2;

      // Interpolation
      if (position < 0) begin
        for (int k = 0; k < 8; k++) coefficient[k] = current_coefficient[lane][k];
        pilot_phase = current_phase[lane];
      end else begin
        position = (position + 32) & 63;
        for (int k = 0; k < 8; k++) begin
          coefficient[k] = (64 * previous_coefficient[lane][k] +
                            position * (current_coefficient[lane][k] - previous_coefficient[lane][k])) >>> 6;
        end
        pilot_phase = (previous_phase[lane] +
                       ((position * wrap16(current_phase[lane] - previous_phase[lane])) >>> 6)) & 16'hFFFF;
      end

      // Loop phase from the update loop_delay cycles back
      history_slot = int'((cycle - loop_delay) & 31);
      phase = (pilot_phase + (accumulator_history[lane][history_slot] >> 8)) & 16'hFFFF;
      c = cos_of(phase);
      s = sin_of(phase);

      // Correction and rotation of both symbols
      for (int symbol = 0; symbol < 2; symbol++) begin
        for (int k = 0; k < 4; k++) x[k] = int'($signed(input_data[lane][slot][32 * symbol + 8 * k +: 8]));
        for (int row = 0; row < 2; row++) begin
          y_re = coefficient[4 * row] * x[0] - coefficient[4 * row + 1] * x[1] +
                 coefficient[4 * row + 2] * x[2] - coefficient[4 * row + 3] * x[3];
          y_im = coefficient[4 * row] * x[1] + coefficient[4 * row + 1] * x[0] +
                 coefficient[4 * row + 2] * x[3] + coefficient[4 * row + 3] * x[2];
          y_re = saturate(round_shift(y_re, COEFF_FRACTION), 10);
          y_im = saturate(round_shift(y_im, COEFF_FRACTION), 10);
          z[4 * symbol + 2 * row] = saturate(round_shift(y_re * c + y_im * s, 11), 8);
          z[4 * symbol + 2 * row + 1] = saturate(round_shift(y_im * c - y_re * s, 11), 8);
        end
      end

      // Loop update
      if (!symbol_valid) begin
        integral[lane] = 0;
        accumulator[lane] = 0;
      end else begin
        error = 0;
        j = (input_block_cycle[slot] >> 4) & 3;
        for (int k = 0; k < 4; k++) begin
          if (delayed_pilot && k < 2) begin
            decision_re = ((k == 0) ? 1 : pilot_sign(j)) * pilot_i(j);
            decision_im = ((k == 0) ? 1 : pilot_sign(j)) * pilot_q(j);
          end else begin
            decision_re = slice(z[2 * k]);
            decision_im = slice(z[2 * k + 1]);
          end
          error += z[2 * k + 1] * decision_re - z[2 * k] * decision_im;
        end
        gains_at(int'(cycle) + gain_offset, kp, ki);
        integral[lane] = saturate(integral[lane] + ((256 * error) >>> ki), 24);
        accumulator[lane] = accumulator[lane] + ((256 * error) >>> kp) + integral[lane];
        if (delayed_pilot) begin
          pilot_product(j, z[0], z[1], w_re, w_im);
          pilot_product(j, z[2], z[3], y_w_re, y_w_im);
          w_re += pilot_sign(j) * y_w_re;
          w_im += pilot_sign(j) * y_w_im;
          if (abs_value(w_re) >= abs_value(w_im)) quadrant = (w_re >= 0) ? 0 : 2;
          else quadrant = (w_im >= 0) ? 1 : 3;
          if (quadrant != 0) flag_slip[lane] = 1;
          alpha = pilot_error(w_re, w_im, quadrant);
          if (abs_value(wrap16(alpha)) > 2048) accumulator[lane] += alpha << 8;
        end
        accumulator[lane] = accumulator[lane] & 24'hFFFFFF;
      end
      accumulator_history[lane][int'(cycle & 31)] = accumulator[lane];

      out_valid = symbol_valid;
      if (symbol_valid) begin
        for (int k = 0; k < 8; k++) out_data[8 * k +: 8] = 8'(z[k]);
      end
    endfunction

  endclass

endpackage
