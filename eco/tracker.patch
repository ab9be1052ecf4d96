diff --git a/rtl/phase_refiner.sv b/rtl/phase_refiner.sv
index 24f4bd5..41a6230 100644
--- a/rtl/phase_refiner.sv
+++ b/rtl/phase_refiner.sv
@@ -37,15 +37,36 @@ module phase_refiner (
   logic signed [10:0] detector_term [4];
   logic               inphase_negative;
   logic               quadrature_negative;
-  logic signed [9:0]  slip_real;
-  logic signed [9:0]  slip_imag;
-  logic        [9:0]  slip_real_magnitude;
-  logic        [9:0]  slip_imag_magnitude;
+  logic               column_negative;
+  logic signed [9:0]  pilot_x_real;
+  logic signed [9:0]  pilot_x_imag;
+  logic signed [9:0]  pilot_y_real;
+  logic signed [9:0]  pilot_y_imag;
+  logic signed [10:0] slip_real;
+  logic signed [10:0] slip_imag;
+  logic        [10:0] slip_real_magnitude;
+  logic        [10:0] slip_imag_magnitude;
   logic        [1:0]  slip_now;
+  logic signed [13:0] turned_x;
+  logic signed [13:0] turned_y;
 
   logic signed [10:0] term_register [4];
   logic        [2:0]  loop_valid;            // one cycle to three cycles after the output register
-  logic        [1:0]  slip_quadrant [3];
+  logic        [1:0]  slip_quadrant [2];
+  logic               pilot_check [2];
+  logic signed [13:0] pilot_x [2];
+  logic signed [13:0] pilot_y [2];
+  logic        [15:0] pilot_angle;
+  logic signed [13:0] middle_x;
+  logic signed [13:0] middle_y;
+  logic        [15:0] middle_angle;
+  logic signed [13:0] step_x;
+  logic signed [13:0] final_x;
+  logic signed [13:0] last_x;
+  logic signed [13:0] final_y;
+  logic        [15:0] final_angle;
+  logic        [15:0] pilot_error;
+  logic        [15:0] pilot_correction;
   logic signed [12:0] phase_error;
   logic signed [24:0] scaled_error;
   logic signed [24:0] integral_increment;
@@ -171,40 +192,126 @@ module phase_refiner (
   end
 
   // SLIP CHECK
-  assign slip_real = (inphase_negative ? -10'(decided_real[0]) : 10'(decided_real[0]))
-                   + (quadrature_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]));
-  assign slip_imag = (inphase_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]))
-                   - (quadrature_negative ? -10'(decided_real[0]) : 10'(decided_real[0]));
-  assign slip_real_magnitude = slip_real[9] ? -slip_real : slip_real;
-  assign slip_imag_magnitude = slip_imag[9] ? -slip_imag : slip_imag;
+  // Both polarizations of the pilot symbol are taken, Y with the column sign.
+  assign column_negative = number_pipe[3][0];
+  assign pilot_x_real = (inphase_negative ? -10'(decided_real[0]) : 10'(decided_real[0]))
+                      + (quadrature_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]));
+  assign pilot_x_imag = (inphase_negative ? -10'(decided_imag[0]) : 10'(decided_imag[0]))
+                      - (quadrature_negative ? -10'(decided_real[0]) : 10'(decided_real[0]));
+  assign pilot_y_real = ((inphase_negative ^ column_negative) ? -10'(decided_real[1]) : 10'(decided_real[1]))
+                      + ((quadrature_negative ^ column_negative) ? -10'(decided_imag[1]) : 10'(decided_imag[1]));
+  assign pilot_y_imag = ((inphase_negative ^ column_negative) ? -10'(decided_imag[1]) : 10'(decided_imag[1]))
+                      - ((quadrature_negative ^ column_negative) ? -10'(decided_real[1]) : 10'(decided_real[1]));
+  assign slip_real = 11'(pilot_x_real) + 11'(pilot_y_real);
+  assign slip_imag = 11'(pilot_x_imag) + 11'(pilot_y_imag);
+  assign slip_real_magnitude = slip_real[10] ? -slip_real : slip_real;
+  assign slip_imag_magnitude = slip_imag[10] ? -slip_imag : slip_imag;
 
   always_comb begin
     if (!pilot_pipe[3]) begin
       slip_now = 2'd0;
     end else if (slip_real_magnitude >= slip_imag_magnitude) begin
-      slip_now = slip_real[9] ? 2'd2 : 2'd0;
+      slip_now = slip_real[10] ? 2'd2 : 2'd0;
     end else begin
-      slip_now = slip_imag[9] ? 2'd3 : 2'd1;
+      slip_now = slip_imag[10] ? 2'd3 : 2'd1;
     end
   end
 
+  // PILOT ANGLE
+  // The pilot product is turned back by its quadrant and scaled by 2, so the
+  // CORDIC below measures what is left, within 45 degrees.
+  always_comb begin
+    case (slip_now)
+      2'd0: begin
+        turned_x = 14'(slip_real) <<< 1;
+        turned_y = 14'(slip_imag) <<< 1;
+      end
+      2'd1: begin
+        turned_x = 14'(slip_imag) <<< 1;
+        turned_y = -(14'(slip_real) <<< 1);
+      end
+      2'd2: begin
+        turned_x = -(14'(slip_real) <<< 1);
+        turned_y = -(14'(slip_imag) <<< 1);
+      end
+      default: begin
+        turned_x = -(14'(slip_imag) <<< 1);
+        turned_y = 14'(slip_real) <<< 1;
+      end
+    endcase
+  end
+
+  always_comb begin
+    middle_x = pilot_x[0];
+    middle_y = pilot_y[0];
+    middle_angle = '0;
+    for (int step = 1; step <= 3; step++) begin
+      if (middle_y >= 0) begin
+        step_x = middle_x + (middle_y >>> step);
+        middle_y = middle_y - (middle_x >>> step);
+        middle_angle = middle_angle + cpr_tables_pkg::cordic_angle(step);
+      end else begin
+        step_x = middle_x - (middle_y >>> step);
+        middle_y = middle_y + (middle_x >>> step);
+        middle_angle = middle_angle - cpr_tables_pkg::cordic_angle(step);
+      end
+      middle_x = step_x;
+    end
+  end
+
+  always_comb begin
+    final_x = pilot_x[1];
+    final_y = pilot_y[1];
+    final_angle = pilot_angle;
+    for (int step = 4; step <= 5; step++) begin
+      if (final_y >= 0) begin
+        last_x = final_x + (final_y >>> step);
+        final_y = final_y - (final_x >>> step);
+        final_angle = final_angle + cpr_tables_pkg::cordic_angle(step);
+      end else begin
+        last_x = final_x - (final_y >>> step);
+        final_y = final_y + (final_x >>> step);
+        final_angle = final_angle - cpr_tables_pkg::cordic_angle(step);
+      end
+      final_x = last_x;
+    end
+    pilot_error = {slip_quadrant[1], 14'd0} + final_angle;
+  end
+
   // LOOP FILTER
+  // Errors within 11.25 degrees are left to the loop.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       loop_valid <= '0;
       status_slip <= 1'b0;
-      for (int stage = 0; stage < 3; stage++) begin
+      pilot_correction <= '0;
+      for (int stage = 0; stage < 2; stage++) begin
         slip_quadrant[stage] <= '0;
+        pilot_check[stage] <= 1'b0;
       end
     end else begin
       loop_valid <= {loop_valid[1:0], sym_out_valid};
       status_slip <= (slip_now != 2'd0);
       slip_quadrant[0] <= slip_now;
       slip_quadrant[1] <= slip_quadrant[0];
-      slip_quadrant[2] <= slip_quadrant[1];
+      pilot_check[0] <= pilot_pipe[3];
+      pilot_check[1] <= pilot_check[0];
+      if (pilot_check[1] && ($signed(pilot_error) > 16'sd2048 || $signed(pilot_error) < -16'sd2048)) begin
+        pilot_correction <= pilot_error;
+      end else begin
+        pilot_correction <= '0;
+      end
     end
   end
 
+  always_ff @(posedge clk) begin
+    pilot_x[0] <= turned_x;
+    pilot_y[0] <= turned_y;
+    pilot_x[1] <= middle_x;
+    pilot_y[1] <= middle_y;
+    pilot_angle <= middle_angle;
+  end
+
   always_ff @(posedge clk) begin
     term_register <= detector_term;
     phase_error <= 13'(term_register[0]) + 13'(term_register[1])
@@ -236,7 +343,7 @@ module phase_refiner (
     if (!rst_n || !loop_valid[2]) begin
       phase_accumulator <= '0;
     end else begin
-      phase_accumulator <= phase_accumulator + proportional + integral + {slip_quadrant[2], 22'd0};
+      phase_accumulator <= phase_accumulator + proportional + integral + {pilot_correction, 8'd0};
     end
   end
 
diff --git a/rtl/pilot_correlator.sv b/rtl/pilot_correlator.sv
index cfcce4f..e8b339a 100644
--- a/rtl/pilot_correlator.sv
+++ b/rtl/pilot_correlator.sv
@@ -42,6 +42,8 @@ module pilot_correlator (
   logic        [2:0]  run_window;
 
   logic               determinant_step;
+  logic               reference_x_step;
+  logic               reference_y_step;
   logic               row_x_step;
   logic               row_y_step;
   logic        [1:0]  first_component;
@@ -64,7 +66,20 @@ module pilot_correlator (
   logic        [15:0] start_angle;
   logic        [15:0] cordic_result;
 
+  logic               reference_valid;
+  logic signed [11:0] reference_real [4];
+  logic signed [11:0] reference_imag [4];
+  logic signed [26:0] cross_real_next;
+  logic signed [26:0] cross_imag_next;
+  logic signed [26:0] cross_real;
+  logic signed [26:0] cross_imag;
+  logic        [26:0] cross_real_magnitude;
+  logic        [26:0] cross_imag_magnitude;
+  logic        [2:0]  cross_octant;
+  logic        [15:0] cross_angle;
+
   logic        [15:0] half_angle;
+  logic        [15:0] branch_reference;
   logic signed [15:0] branch_difference;
   logic               far_branch;
   logic        [15:0] block_angle;
@@ -179,10 +194,14 @@ module pilot_correlator (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       determinant_step <= 1'b0;
+      reference_x_step <= 1'b0;
+      reference_y_step <= 1'b0;
       row_x_step <= 1'b0;
       row_y_step <= 1'b0;
     end else begin
       determinant_step <= block_open && !blk_strobe && block_cycle == 6'd56;
+      reference_x_step <= (run_step == 4'd1);
+      reference_y_step <= (run_step == 4'd2);
       row_x_step <= (run_step == 4'd12);
       row_y_step <= (run_step == 4'd13);
     end
@@ -205,9 +224,10 @@ module pilot_correlator (
   end
 
   // SHARED MULTIPLIERS
-  // Step 1 forms the determinant products, steps 13 and 14 rotate rows X
-  // and Y by the block angle.
-  assign first_component = row_y_step ? 2'd2 : 2'd0;
+  // Step 1 forms the determinant products, steps 2 and 3 the products of
+  // rows X and Y with the reference matrix, and steps 13 and 14 rotate rows
+  // X and Y by the block angle.
+  assign first_component = (row_y_step || reference_y_step) ? 2'd2 : 2'd0;
   assign second_component = first_component + 2'd1;
 
   always_comb begin
@@ -223,6 +243,9 @@ module pilot_correlator (
       if (determinant_step) begin
         right_operand[index] = index[0] ? correlation_imag[index < 4 ? 3 : 2]
                                         : correlation_real[index < 4 ? 3 : 2];
+      end else if (reference_x_step || reference_y_step) begin
+        right_operand[index] = index[0] ? reference_imag[index < 4 ? first_component : second_component]
+                                        : reference_real[index < 4 ? first_component : second_component];
       end else begin
         right_operand[index] = index[0] ? rotation_sine : rotation_cosine;
       end
@@ -230,7 +253,7 @@ module pilot_correlator (
   end
 
   always_ff @(posedge clk) begin
-    if (determinant_step || row_x_step || row_y_step) begin
+    if (determinant_step || reference_x_step || reference_y_step || row_x_step || row_y_step) begin
       for (int index = 0; index < 8; index++) begin
         product[index] <= left_operand[index] * right_operand[index];
       end
@@ -252,6 +275,47 @@ module pilot_correlator (
     end
   end
 
+  // MATRIX REFERENCE
+  // The window sum before this block stands for the matrix. A fixed shift
+  // brings it to the multiplier width, since only its direction counts.
+  assign reference_valid = (window_fill != 6'd0);
+
+  always_comb begin
+    for (int component = 0; component < 4; component++) begin
+      reference_real[component] = 12'(window_real[component] >>> 6);
+      reference_imag[component] = 12'(window_imag[component] >>> 6);
+    end
+  end
+
+  assign cross_real_next = 27'(product[0]) + 27'(product[1]) + 27'(product[4]) + 27'(product[5]);
+  assign cross_imag_next = 27'(product[2]) - 27'(product[3]) + 27'(product[6]) - 27'(product[7]);
+
+  always_ff @(posedge clk) begin
+    if (run_step == 4'd3) begin
+      cross_real <= cross_real_next;
+      cross_imag <= cross_imag_next;
+    end else if (run_step == 4'd4) begin
+      cross_real <= cross_real + cross_real_next;
+      cross_imag <= cross_imag + cross_imag_next;
+    end
+  end
+
+  // The octant of the sum, counted from the positive real axis, places the
+  // channel phase within 22.5 degrees, which is all the branch needs.
+  assign cross_real_magnitude = cross_real[26] ? -cross_real : cross_real;
+  assign cross_imag_magnitude = cross_imag[26] ? -cross_imag : cross_imag;
+
+  always_comb begin
+    case ({cross_real[26], cross_imag[26]})
+      2'b00: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd0 : 3'd1;
+      2'b10: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd3 : 3'd2;
+      2'b11: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd4 : 3'd5;
+      default: cross_octant = (cross_real_magnitude >= cross_imag_magnitude) ? 3'd7 : 3'd6;
+    endcase
+  end
+
+  assign cross_angle = {cross_octant, 13'h1000};
+
   // NORMALIZATION
   // The bit length of the larger magnitude equals that of the OR of both.
   function automatic logic [4:0] bit_length(logic [24:0] value);
@@ -284,7 +348,8 @@ module pilot_correlator (
 
   // HALF ANGLE AND BRANCH
   assign half_angle = cordic_result >> 1;
-  assign branch_difference = half_angle - previous_angle;
+  assign branch_reference = reference_valid ? cross_angle : previous_angle;
+  assign branch_difference = half_angle - branch_reference;
   assign far_branch = (branch_difference < -16'sd16384) || (branch_difference > 16'sd16383);
 
   always_ff @(posedge clk) begin
