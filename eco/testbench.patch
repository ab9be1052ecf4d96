diff --git a/designs/cpr_top.json b/designs/cpr_top.json
index 2bfa0e0..59f63d8 100644
--- a/designs/cpr_top.json
+++ b/designs/cpr_top.json
@@ -83,7 +83,8 @@
       "+test=lock",
       "+test=resets",
       "+test=idle",
-      "+test=drift"
+      "+test=drift",
+      "+test=phase_step"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/tracker.json b/designs/tracker.json
index 988772b..4aebca3 100644
--- a/designs/tracker.json
+++ b/designs/tracker.json
@@ -66,7 +66,8 @@
       "+test=lock",
       "+test=resets",
       "+test=idle",
-      "+test=drift"
+      "+test=drift",
+      "+test=phase_step"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_tracker_0"
diff --git a/tb/cpr_model_pkg.sv b/tb/cpr_model_pkg.sv
index c1d0cdc..684ae64 100644
--- a/tb/cpr_model_pkg.sv
+++ b/tb/cpr_model_pkg.sv
@@ -100,6 +100,38 @@ package cpr_model_pkg;
     out_im = sa * im - sb * re;
   endfunction
 
+  // Angle of the pilot product, turned back to its quadrant first
+  function automatic int pilot_error(int w_re, int w_im, int quadrant);
+    int x;
+    int y;
+    int z;
+    int x_next;
+
+    case (quadrant)
+      0: begin x = w_re;  y = w_im;  end
+      1: begin x = w_im;  y = -w_re; end
+      2: begin x = -w_re; y = -w_im; end
+      default: begin x = -w_im; y = w_re; end
+    endcase
+    x = 2 * x;
+    y = 2 * y;
+
+    z = 0;
+    for (int i = 1; i <= 5; i++) begin
+      if (y >= 0) begin
+        x_next = x + (y >>> i);
+        y = y - (x >>> i);
+        z = z + cordic_table[i];
+      end else begin
+        x_next = x - (y >>> i);
+        y = y + (x >>> i);
+        z = z - cordic_table[i];
+      end
+      x = x_next;
+    end
+    return (16384 * quadrant + z) & 16'hFFFF;
+  endfunction
+
   function automatic int slice(int value);
     if (value < -32) return -48;
     if (value < 0) return -16;
@@ -109,7 +141,17 @@ package cpr_model_pkg;
 
   // BLOCK PHASE
 
-  function automatic int block_angle(int c [8], int previous);
+  // Octant of a complex value, counted from the positive real axis
+  function automatic int octant(int re, int im);
+    bit wide;
+    wide = ((re < 0) ? -re : re) >= ((im < 0) ? -im : im);
+    if (re >= 0 && im >= 0) return wide ? 0 : 1;
+    if (re < 0 && im >= 0) return wide ? 3 : 2;
+    if (re < 0) return wide ? 4 : 5;
+    return wide ? 7 : 6;
+  endfunction
+
+  function automatic int block_angle(int c [8], int previous, int window [8], int fill);
     int d_re;
     int d_im;
     int magnitude;
@@ -119,7 +161,12 @@ package cpr_model_pkg;
     int z;
     int x_next;
     int half;
+    int reference;
     int difference;
+    int mean_re;
+    int mean_im;
+    int x_re;
+    int x_im;
 
     d_re = c[0] * c[6] - c[1] * c[7] - (c[2] * c[4] - c[3] * c[5]);
     d_im = c[0] * c[7] + c[1] * c[6] - (c[2] * c[5] + c[3] * c[4]);
@@ -149,8 +196,21 @@ package cpr_model_pkg;
       x = x_next;
     end
 
+    // Branch against the window, or the last angle when it is empty
     half = (z & 16'hFFFF) >> 1;
-    difference = wrap16(half - previous);
+    reference = previous;
+    if (fill >= 1) begin
+      x_re = 0;
+      x_im = 0;
+      for (int k = 0; k < 4; k++) begin
+        mean_re = window[2 * k] >>> 6;
+        mean_im = window[2 * k + 1] >>> 6;
+        x_re += c[2 * k] * mean_re + c[2 * k + 1] * mean_im;
+        x_im += c[2 * k + 1] * mean_re - c[2 * k] * mean_im;
+      end
+      reference = 8192 * octant(x_re, x_im) + 4096;
+    end
+    difference = wrap16(half - reference);
     if (difference < -16384 || difference > 16383) return (half + 32768) & 16'hFFFF;
     return half;
   endfunction
@@ -201,7 +261,7 @@ package cpr_model_pkg;
   // PARTITION TIMING
   // In cycles of the partition's input register
 
-  localparam int ESTIMATE_ARRIVAL = 16;    // est_in register, after block cycle 63
+  localparam int ESTIMATE_ARRIVAL = 18;    // est_in register, after block cycle 63
   localparam int ESTIMATE_LOAD = 7;        // inverse, from est_in to the pending estimate
   localparam int SEGMENT_LEAD = 5;         // segment start, before its symbol's output register
   localparam int CUT_NOTICE = 7;           // end of a cut block, after the new block cycle 0
@@ -273,6 +333,7 @@ package cpr_model_pkg;
     int estimate_angle [LANES];
     int estimate_matrix [LANES][8];
     bit delivered_previous [LANES];
+    bit other_branch [LANES];        // branch taken in the last fusion
     int previous_fused_block;
 
     // Fusion
@@ -345,6 +406,7 @@ package cpr_model_pkg;
         last_good[i] = 0;
         estimate_valid[i] = 0;
         delivered_previous[i] = 0;
+        other_branch[i] = 0;
         arriving[i].delete();
         accepted[i].delete();
         for (int t = 0; t < 256; t++) begin
@@ -642,7 +704,7 @@ package cpr_model_pkg;
         return;
       end
 
-      theta = block_angle(correlation[lane], theta_previous[lane]);
+      theta = block_angle(correlation[lane], theta_previous[lane], window_sum[lane], window_fill[lane]);
       theta_previous[lane] = theta;
       c = cos_of(theta);
       s = sin_of(theta);
@@ -676,12 +738,16 @@ package cpr_model_pkg;
 
     function void fuse(int block);
       bit present [LANES];
+      bit keep_branch [LANES];
       int unwrapped [LANES];
+      int difference [LANES];
       int matrix [LANES][8];
       int count;
       int reference_phase;
-      int difference;
-      int difference_sum;
+      int pivot;
+      int offset;
+      int step;
+      int step_sum;
       int phase;
       bit left_present;
       bit right_present;
@@ -694,6 +760,7 @@ package cpr_model_pkg;
       for (int i = 0; i < LANES; i++) begin
         present[i] = top_config.enable[i] && estimate_valid[i];
         if (present[i]) count++;
+        keep_branch[i] = common_known && previous_fused_block == ((block - 1) & 255) && delivered_previous[i];
         if (previous_fused_block == ((block - 1) & 255) && top_config.enable[i] && delivered_previous[i] && !present[i])
           flag_missed[i] = 1;
         delivered_previous[i] = present[i];
@@ -708,21 +775,44 @@ package cpr_model_pkg;
         end
       end
 
-      difference_sum = 0;
+      // Branch of each lane
       for (int i = 0; i < LANES; i++) begin
         if (!present[i]) continue;
         unwrapped[i] = (estimate_angle[i] - int'(top_config.offsets[16 * i +: 16])) & 16'hFFFF;
-        difference = wrap16(unwrapped[i] - reference_phase);
-        if (difference < -16384 || difference > 16383) begin
+        difference[i] = wrap16(unwrapped[i] - reference_phase);
+        if (!keep_branch[i]) other_branch[i] = difference[i] < -16384 || difference[i] > 16383;
+        if (other_branch[i]) begin
           unwrapped[i] = (unwrapped[i] + 32768) & 16'hFFFF;
-          difference = wrap16(unwrapped[i] - reference_phase);
+          difference[i] = wrap16(unwrapped[i] - reference_phase);
           for (int k = 0; k < 8; k++) matrix[i][k] = -estimate_matrix[i][k];
         end else begin
           for (int k = 0; k < 8; k++) matrix[i][k] = estimate_matrix[i][k];
         end
-        difference_sum += difference;
       end
-      phase = (reference_phase + ((difference_sum * lane_table[count]) >>> 12)) & 16'hFFFF;
+
+      // Pivot, then the steps of the lanes near it
+      pivot = -1;
+      for (int i = LANES - 1; i >= 0; i--) begin
+        if (present[i] && difference[i] >= -8192 && difference[i] < 8192) pivot = i;
+      end
+      if (pivot < 0) begin
+        for (int i = LANES - 1; i >= 0; i--) if (present[i]) pivot = i;
+      end
+      count = 0;
+      step_sum = 0;
+      for (int i = 0; i < LANES; i++) begin
+        if (!present[i]) continue;
+        offset = wrap16(unwrapped[i] - unwrapped[pivot]);
+        if (offset < -16384 || offset >= 16384) continue;
+
+        // Taper beyond an eighth of a turn
+        if (offset >= 8192) step = difference[pivot] + 16384 - offset;
+        else if (offset < -8192) step = difference[pivot] - 16384 - offset;
+        else step = difference[pivot] + offset;
+        step_sum += step;
+        count++;
+      end
+      phase = (reference_phase + ((step_sum * lane_table[count]) >>> 12)) & 16'hFFFF;
       common_phase = phase;
       common_known = 1;
 
@@ -791,7 +881,10 @@ package cpr_model_pkg;
       int ki;
       int w_re;
       int w_im;
+      int y_w_re;
+      int y_w_im;
       int quadrant;
+      int alpha;
       bit symbol_valid;
       int count_position;
       longint segment_cycle;
@@ -893,12 +986,14 @@ package cpr_model_pkg;
         accumulator[lane] = accumulator[lane] + ((256 * error) >>> kp) + integral[lane];
         if (delayed_pilot) begin
           pilot_product(j, z[0], z[1], w_re, w_im);
+          pilot_product(j, z[2], z[3], y_w_re, y_w_im);
+          w_re += pilot_sign(j) * y_w_re;
+          w_im += pilot_sign(j) * y_w_im;
           if (abs_value(w_re) >= abs_value(w_im)) quadrant = (w_re >= 0) ? 0 : 2;
           else quadrant = (w_im >= 0) ? 1 : 3;
-          accumulator[lane] += quadrant << 22;
-          if (quadrant != 0) begin
-            flag_slip[lane] = 1;
-          end
+          if (quadrant != 0) flag_slip[lane] = 1;
+          alpha = pilot_error(w_re, w_im, quadrant);
+          if (abs_value(wrap16(alpha)) > 2048) accumulator[lane] += alpha << 8;
         end
         accumulator[lane] = accumulator[lane] & 24'hFFFFFF;
       end
diff --git a/tb/cpr_stimulus_pkg.sv b/tb/cpr_stimulus_pkg.sv
index 69f7014..479aec0 100644
--- a/tb/cpr_stimulus_pkg.sv
+++ b/tb/cpr_stimulus_pkg.sv
@@ -53,7 +53,8 @@ package cpr_stimulus_pkg;
 
     real h_re [LANES][4];            // XX, XY, YX, YY
     real h_im [LANES][4];
-    real lane_offset [LANES];        // radians
+    real lane_offset [LANES];        // radians, as calibrated
+    real lane_phase [LANES];         // radians added to one lane after calibration
     real common_phase;
     real phase_step_size;            // radians of random walk per symbol
     real frequency_offset;           // radians per symbol, a steady laser offset
@@ -93,6 +94,7 @@ package cpr_stimulus_pkg;
         h_re[i][3] = gain * loss * $cos(angle);
         h_im[i][3] = 0.0;
         lane_offset[i] = 2.0 * PI * random.uniform();
+        lane_phase[i] = 0.0;
       end
     endfunction
 
@@ -115,6 +117,10 @@ package cpr_stimulus_pkg;
       common_phase += radians;
     endfunction
 
+    function void add_lane_phase(int lane, real radians);
+      lane_phase[lane] += radians;
+    endfunction
+
     // One cycle of all lanes. The pilot goes on symbol 0 in block cycles 8,
     // 24, 40 and 56, and a lane whose send bit is low carries zeros.
     function void next_cycle(logic [7:0] send, int block_cycle, logic [7:0] pilot_flags,
@@ -145,7 +151,7 @@ package cpr_stimulus_pkg;
           end
           for (int k = 0; k < 4; k++) sent[64 * i + 32 * symbol + 8 * k +: 8] = 8'(tx[k]);
 
-          phase = common_phase + lane_offset[i];
+          phase = common_phase + lane_offset[i] + lane_phase[i];
           for (int row = 0; row < 2; row++) begin
             real a_re;
             real a_im;
diff --git a/tb/cpr_tb.sv b/tb/cpr_tb.sv
index 7b351cf..baaa8bd 100644
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -37,6 +37,10 @@ module cpr_tb;
   localparam int DRIFT_BLOCKS = 30;
   localparam real DRIFT_TURNS = 3.0;
 
+  localparam int RECOVERY_BOUND_CYCLES = 384;
+  localparam int STEP_LEAD_CYCLES = 64;      // the pilot phase moves from the anchor before a step
+  localparam int STEP_BLOCKS = 100;
+
   // CLOCKS AND RESETS
 
   real ref_half_period = 3.2;
@@ -190,6 +194,7 @@ module cpr_tb;
   bit excursion_on = 0;
   lane_symbols_t sent_queue [$];
   logic [511:0] sent_data_queue [$];
+  longint lines_sent = 0;
 
   initial begin
     for (int i = 0; i < LANES; i++) gap_left[i] = 0;
@@ -264,6 +269,7 @@ module cpr_tb;
     sym_in_data <= line.data;
     sent_queue.push_back(line);
     sent_data_queue.push_back(sent);
+    lines_sent++;
   end
 
   task automatic wait_tx_cycle(int block_cycle);
@@ -318,6 +324,26 @@ module cpr_tb;
   bit check_decisions = 0;
   logic [511:0] sent_ring [256];
   logic [7:0]   pilot_ring [256];
+  longint       line_ring [256];   // number of the line sent, -1 for none
+  longint lines_received = 0;
+
+  // Decisions after each phase step, counted by the line that carried them
+  typedef struct {
+    int degrees;
+    int lane;                      // -1 for all lanes
+    int block_cycle;
+    longint first_line;            // first line that carries the step
+    longint last_wrong;            // -1 while every decision was right
+    int late;                      // wrong decisions from RECOVERY_BOUND_CYCLES on
+    int invalid;                   // lane cycles without valid output
+    int wrong [LANES];
+    logic [7:0] slip;
+  } phase_step_t;
+
+  phase_step_t phase_steps [$];
+  bit score_steps = 0;
+  int scored_step = -1;
+  int settling_errors = 0;
 
   initial begin
     for (int i = 0; i < LANES; i++) begin
@@ -327,6 +353,7 @@ module cpr_tb;
     for (int t = 0; t < 256; t++) begin
       sent_ring[t] = '0;
       pilot_ring[t] = '0;
+      line_ring[t] = -1;
     end
     holding = CONFIG_RESET;
     registers = CONFIG_RESET;
@@ -364,6 +391,26 @@ module cpr_tb;
     return slice(int'($signed(value)));
   endfunction
 
+  function automatic void score_step(int lane, longint line, bit valid, int wrong);
+    longint age;
+    if (line < 0) return;
+    while (scored_step + 1 < phase_steps.size() && line >= phase_steps[scored_step + 1].first_line - STEP_LEAD_CYCLES)
+      scored_step++;
+    if (scored_step < 0) begin
+      settling_errors += wrong;
+      return;
+    end
+    if (!valid) begin
+      phase_steps[scored_step].invalid++;
+      return;
+    end
+    if (wrong == 0) return;
+    age = line - phase_steps[scored_step].first_line;
+    phase_steps[scored_step].wrong[lane] += wrong;
+    if (line > phase_steps[scored_step].last_wrong) phase_steps[scored_step].last_wrong = line;
+    if (age >= RECOVERY_BOUND_CYCLES) phase_steps[scored_step].late += wrong;
+  endfunction
+
   // DEMAPPER SIDE
 
   always @(posedge clk_to_dm) begin
@@ -374,6 +421,8 @@ module cpr_tb;
     logic [7:0] lane_valid;
     logic [511:0] lane_data;
     int sent_slot;
+    int wrong;
+    longint line_number;
     string message;
 
     observed_valid = sym_out_valid;
@@ -382,12 +431,15 @@ module cpr_tb;
     if (sent_queue.size() > 0) begin
       line = sent_queue.pop_front();
       sent = sent_data_queue.pop_front();
+      line_number = lines_received++;
     end else begin
       line = '0;
       sent = '0;
+      line_number = -1;
     end
     sent_ring[monitor_cycle & 255] = sent;
     pilot_ring[monitor_cycle & 255] = line.pilot;
+    line_ring[monitor_cycle & 255] = line_number;
 
     // Outputs against the models
     if (armed && prediction_ready && core_ready) begin
@@ -437,13 +489,16 @@ module cpr_tb;
     if (check_decisions && monitor_cycle > OUTPUT_LATENCY) begin
       sent_slot = int'((monitor_cycle - OUTPUT_LATENCY - 1) & 255);
       for (int i = 0; i < LANES; i++) begin
-        if (observed_valid[i] !== 1'b1) continue;
-        for (int k = 0; k < 8; k++) begin
-          if (k < 4 && pilot_ring[sent_slot][i]) continue;
-          if (slice_level(observed_data[64 * i + 8 * k +: 8]) != int'($signed(sent_ring[sent_slot][64 * i + 8 * k +: 8]))) begin
-            decision_errors[i]++;
+        wrong = 0;
+        if (observed_valid[i] === 1'b1) begin
+          for (int k = 0; k < 8; k++) begin
+            if (k < 4 && pilot_ring[sent_slot][i]) continue;
+            if (slice_level(observed_data[64 * i + 8 * k +: 8]) != int'($signed(sent_ring[sent_slot][64 * i + 8 * k +: 8])))
+              wrong++;
           end
         end
+        decision_errors[i] += wrong;
+        if (score_steps) score_step(i, line_ring[sent_slot], observed_valid[i] === 1'b1, wrong);
       end
     end
 
@@ -644,9 +699,14 @@ module cpr_tb;
     $finish;
   endtask
 
-  // Watchdog, in simulated time: the longest run takes about 7 us.
+  // Watchdog, in simulated time. The phase step run takes about 440 us, the
+  // others 8 us at most.
   initial begin
-    #20000;
+    string name;
+    int limit_ns;
+    limit_ns = 20000;
+    if ($value$plusargs("test=%s", name) && name == "phase_step") limit_ns = 600000;
+    #(limit_ns);
     if (!finished) begin
       $display("BENCH FAIL");
       $error("watchdog: %s did not finish", test_name);
@@ -985,6 +1045,128 @@ module cpr_tb;
     finish_run();
   endtask
 
+  // PHASE STEPS
+  // Lasting steps on one lane and on all lanes at once. A step lands in block
+  // cycle 9, just after the first pilot, so three pilots of the block carry
+  // it; in cycle 55, one cycle before the last pilot, whose slip check sees it
+  // before the loop can respond; or in cycle 32, the estimate anchor, where
+  // the pilots split two and two.
+
+  task automatic run_phase_step();
+    int sizes [11] = '{30, -30, 60, -60, 90, -90, 120, -120, 150, -150, 180};
+    int positions [3] = '{9, 55, 32};
+    int single_lanes [4] = '{0, 3, 7, 4};
+    int restart_sizes [6] = '{60, -60, 120, -120, 180, -180};
+    int restart_lanes [6] = '{0, 0, 0, -1, 0, 0};
+    phase_step_t step;
+    int recovery;
+    int worst;
+    int late_total;
+    string size_text;
+    string lanes_text;
+    string counts_text;
+
+    add_plan_model();
+    power_on();
+    apply_idle(channel_config(4));
+    start_traffic();
+    run_blocks(22);
+    check_decisions = 1;
+    score_steps = 1;
+    run_blocks(2);
+
+    // A step and its opposite go to the same lane, so only the 180 degree
+    // steps leave a lane off its calibrated offset.
+    foreach (positions[p]) begin
+      foreach (sizes[s]) begin
+        for (int everywhere = 0; everywhere < 2; everywhere++) begin
+          step.degrees = sizes[s];
+          step.lane = everywhere ? -1 : single_lanes[(s / 2 + p) % 4];
+          step.block_cycle = positions[p];
+          step.last_wrong = -1;
+          step.late = 0;
+          step.invalid = 0;
+          step.slip = '0;
+          foreach (step.wrong[i]) step.wrong[i] = 0;
+          clear_flags();
+
+          wait_tx_cycle(positions[p] - 1);
+          if (step.lane < 0) channel.add_phase(step.degrees * PI / 180.0);
+          else channel.add_lane_phase(step.lane, step.degrees * PI / 180.0);
+          step.first_line = lines_sent;
+          phase_steps.push_back(step);
+
+          while (lines_sent < step.first_line + 64 * STEP_BLOCKS + STEP_LEAD_CYCLES) @(negedge clk_to_eq);
+          repeat (OUTPUT_LATENCY + 8) @(posedge clk_to_dm);
+          check_flags($sformatf("step %0d", phase_steps.size() - 1));
+          phase_steps[phase_steps.size() - 1].slip = models[0].flag_slip;
+        end
+      end
+    end
+    score_steps = 0;
+    check_decisions = 0;
+
+    // Results
+    worst = 0;
+    late_total = 0;
+    if (settling_errors != 0) fail($sformatf("%0d wrong decisions before the first step", settling_errors));
+    foreach (phase_steps[n]) begin
+      step = phase_steps[n];
+      recovery = (step.last_wrong < 0) ? 0 : int'(step.last_wrong - step.first_line) + 1;
+      size_text = (step.degrees > 0) ? $sformatf("+%0d", step.degrees) : $sformatf("%0d", step.degrees);
+      lanes_text = (step.lane < 0) ? "all lanes" : $sformatf("lane %0d", step.lane);
+      counts_text = "";
+      foreach (step.wrong[i]) counts_text = {counts_text, $sformatf(" %0d", step.wrong[i])};
+      $display("NOTE %s step %0d: %s degrees on %s at block cycle %0d: recovery %0d cycles, %0d wrong after %0d, slip %h, wrong per lane%s",
+               test_name, n, size_text, lanes_text, step.block_cycle, recovery, step.late, RECOVERY_BOUND_CYCLES,
+               step.slip, counts_text);
+      if (recovery > worst) worst = recovery;
+      late_total += step.late;
+      if (step.late > 0)
+        fail($sformatf("step %0d (%s degrees on %s at block cycle %0d): %0d wrong decisions after %0d cycles",
+                       n, size_text, lanes_text, step.block_cycle, step.late, RECOVERY_BOUND_CYCLES));
+      if (step.invalid > 0)
+        fail($sformatf("step %0d: output invalid in %0d lane cycles", n, step.invalid));
+    end
+    $display("FIGURE phase_step_recovery_cycles %0d", worst);
+    $display("FIGURE phase_step_late_errors %0d", late_total);
+
+    // WINDOW CLEARS IN EVERY SECTOR
+    // The common phase moves by 7.5 degrees 24 times. Each time, once the
+    // loops have taken the step up, a change of W clears every window while
+    // the lanes stay present, so the fusion keeps each lane's branch. The
+    // first block after a clear takes its branch against the previous angle,
+    // which a clear sets to 0 (plan, section Block phase), and over the 24
+    // clears every lane's half angle lies about three times in each eighth of
+    // a half turn, against the channel's random walk between clears.
+    for (int k = 0; k < 24; k++) begin
+      channel.add_phase(PI / 24.0);
+      run_blocks(6);
+      apply_in_traffic(channel_config((k % 2) ? 2 : 1));
+      run_blocks(6);
+    end
+    check_all_valid(64, "after the window clears");
+
+    // TIMER RESTARTS AFTER STEPS
+    // Lane 0 steps alone, and once all lanes step, while the block timer is
+    // stopped. After each restart the fusion has no previous common phase and
+    // takes lane 0's as the reference, with no branch kept (plan, section
+    // Fusion), so a reference left from before the stop would move the
+    // common phase by the step.
+    foreach (restart_sizes[k]) begin
+      stop_traffic();
+      if (restart_lanes[k] < 0) channel.add_phase(restart_sizes[k] * PI / 180.0);
+      else channel.add_lane_phase(restart_lanes[k], restart_sizes[k] * PI / 180.0);
+      repeat (100) @(negedge clk_to_eq);
+      start_traffic();
+      run_blocks(8);
+    end
+    check_all_valid(64, "after the restarts");
+    stop_traffic();
+    repeat (OUTPUT_LATENCY + 20) @(posedge clk_to_dm);
+    finish_run();
+  endtask
+
   // AHB-LITE
 
   task automatic run_ahb();
@@ -1389,6 +1571,7 @@ module cpr_tb;
       "resets":   run_resets();
       "idle":     run_idle();
       "drift":    run_drift();
+      "phase_step": run_phase_step();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run(0);
