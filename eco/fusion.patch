diff --git a/rtl/fusion_half.sv b/rtl/fusion_half.sv
index 0fcdc77..76c8fa6 100644
--- a/rtl/fusion_half.sv
+++ b/rtl/fusion_half.sv
@@ -59,6 +59,8 @@ module fusion_half #(
   logic at_12;
   logic at_13;
   logic at_14;
+  logic at_15;
+  logic at_16;
 
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -69,6 +71,8 @@ module fusion_half #(
       at_12 <= 1'b0;
       at_13 <= 1'b0;
       at_14 <= 1'b0;
+      at_15 <= 1'b0;
+      at_16 <= 1'b0;
     end else begin
       at_8 <= start;
       at_9 <= at_8;
@@ -77,6 +81,8 @@ module fusion_half #(
       at_12 <= at_11;
       at_13 <= at_12;
       at_14 <= at_13;
+      at_15 <= at_14;
+      at_16 <= at_15;
     end
   end
 
@@ -174,8 +180,22 @@ module fusion_half #(
   logic [15:0]       lowest_angle;
   logic [15:0]       reference;
   logic [7:0][15:0]  difference;
-  logic [7:0][14:0]  delta;
+  logic [7:0][16:0]  delta;
+  logic [7:0][15:0]  pivot_difference;
+  logic [15:0]       pivot_angle;
+  logic              pivot_flip;
+  logic [15:0]       pivot_step;
+  logic [15:0]       pivot_angle_11;
+  logic              pivot_flip_11;
+  logic [15:0]       pivot_step_11;
+  logic [7:0][15:0]  lane_step_10;
+  logic [7:0]        counted_12;
   logic [7:0]        flip;
+  logic [7:0]        keep;
+  logic [7:0]        chosen_flip;
+  logic [7:0]        kept_flip;
+  logic [7:0]        kept_present;
+  logic              consecutive;
   logic [3:0]        count;
   logic [15:0]       reference_10;
   logic              first_10;
@@ -195,39 +215,152 @@ module fusion_half #(
     assign difference[i] = lane_angle[i] - reference;
   end
 
-  // A difference outside a quarter turn takes the other branch, which
-  // leaves its low 15 bits as the signed step and negates the matrix.
+  // A lane present in the previous block keeps its branch, so that a step
+  // of its own phase never turns its matrix. Any other lane takes the other
+  // branch when its difference lies outside a quarter turn. The other branch
+  // adds half a turn to the step and negates the matrix.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      consecutive <= 1'b0;
+    end else if (start) begin
+      consecutive <= (previous_block == block - 8'd1);
+    end
+  end
+
+  for (genvar i = 0; i < 8; i++) begin : g_branch
+    assign keep[i] = consecutive & kept_present[i] & reference_valid & ~first_8;
+    assign chosen_flip[i] = keep[i] ? kept_flip[i] : difference[i][15] ^ difference[i][14];
+  end
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      kept_present <= '0;
+    end else if (at_9) begin
+      kept_present <= lane_present;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (at_9) begin
-      for (int i = 0; i < 8; i++) begin
-        delta[i] <= lane_present[i] ? difference[i][14:0] : 15'd0;
-        flip[i] <= difference[i][15] ^ difference[i][14];
-      end
-      count <= 4'(lane_present[0]) + 4'(lane_present[1]) + 4'(lane_present[2]) + 4'(lane_present[3])
-             + 4'(lane_present[4]) + 4'(lane_present[5]) + 4'(lane_present[6]) + 4'(lane_present[7]);
+      kept_flip <= chosen_flip;
+    end
+  end
+
+  // The branches go into flip and the steps into registers of their own.
+  // Lane angles and presence hold until the next fusion, so the pivot and
+  // the offsets from it are taken from them in the cycles that follow.
+  logic [7:0][15:0] lane_step;
+
+  for (genvar i = 0; i < 8; i++) begin : g_step
+    assign lane_step[i] = difference[i] ^ {chosen_flip[i], 15'd0};
+  end
+
+  always_ff @(posedge clock) begin
+    if (at_9) begin
+      flip <= chosen_flip;
+      lane_step_10 <= lane_step;
       reference_10 <= reference;
       first_10 <= first_8;
     end
   end
 
-  // SUM (CYCLE 11)
-  logic signed [17:0] sum;
+  // PIVOT (CYCLE 11)
+  // Steps are taken around a pivot lane, so that lanes that all moved by
+  // half a turn cannot wrap to opposite signs. The pivot is the lowest lane
+  // present within an eighth of a turn of the reference, else the lowest
+  // lane present, so that a lane that stepped alone is not the pivot.
+  logic [7:0] near;
+  logic       near_found;
+
+  for (genvar i = 0; i < 8; i++) begin : g_near
+    assign near[i] = lane_present[i] & (lane_step_10[i][15:13] == 3'b000 || lane_step_10[i][15:13] == 3'b111);
+  end
+
+  always_comb begin
+    pivot_angle = '0;
+    pivot_flip = 1'b0;
+    pivot_step = '0;
+    near_found = |near;
+    for (int i = 7; i >= 0; i--) begin
+      if (near_found ? near[i] : lane_present[i]) begin
+        pivot_angle = lane_angle[i];
+        pivot_flip = flip[i];
+        pivot_step = lane_step_10[i];
+      end
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (at_10) begin
+      pivot_angle_11 <= pivot_angle;
+      pivot_flip_11 <= pivot_flip;
+      pivot_step_11 <= pivot_step;
+    end
+  end
+
+  // OFFSETS FROM THE PIVOT (CYCLE 12)
+  // A lane more than a quarter turn from the pivot has moved alone, and is
+  // left out of the common phase, which its own refiner then follows.
+  // Beyond an eighth of a turn a lane's share falls linearly to zero at the
+  // quarter turn, so that noise on a lane near that boundary cannot move the
+  // common phase by a step as it goes in and out of the count.
+  logic [7:0]             counted;
+  logic [7:0]             inner;
+  logic [7:0][16:0]       inner_delta;
+  logic [7:0][16:0]       outer_delta;
+  logic [7:0][16:0]       outer_base;
+
+  for (genvar i = 0; i < 8; i++) begin : g_pivot
+    assign pivot_difference[i] = (lane_angle[i] - pivot_angle_11) ^ {flip[i] ^ pivot_flip_11, 15'd0};
+    assign counted[i] = lane_present[i] & (pivot_difference[i][15] == pivot_difference[i][14]);
+    assign inner[i] = pivot_difference[i][15:13] == 3'b000 || pivot_difference[i][15:13] == 3'b111;
+  end
+
+  // The sum d_p + e_i has the lane's own step as its low 16 bits, so only
+  // its sign is left after the offset, and d_p - e_i is taken as
+  // 2 d_p - (d_p + e_i). Both adders then work on registers, in parallel
+  // with the offset. This holds for every lane counted, as a lane present
+  // implies a pivot.
+  for (genvar i = 0; i < 8; i++) begin : g_delta
+    assign inner_delta[i] = {pivot_step_11[15] == pivot_difference[i][15] ? pivot_step_11[15] : lane_step_10[i][15],
+                             lane_step_10[i]};
+    assign outer_base[i] = 17'(signed'(pivot_step_11)) + 17'(signed'(pivot_step_11)) - {1'b0, lane_step_10[i]};
+    assign outer_delta[i] = (outer_base[i] + (pivot_difference[i][15] ? -17'sd16384 : 17'sd16384))
+                          ^ {inner_delta[i][16], 16'd0};
+  end
+
+  always_ff @(posedge clock) begin
+    if (at_11) begin
+      for (int i = 0; i < 8; i++) begin
+        delta[i] <= !counted[i] ? 17'd0 : inner[i] ? inner_delta[i] : outer_delta[i];
+      end
+      counted_12 <= counted;
+    end
+  end
+
+  // SUM (CYCLE 13)
+  logic signed [19:0] sum;
   logic [12:0]        scale;
-  logic signed [17:0] sum_next;
+  logic signed [19:0] sum_next;
+  logic [3:0]         count_next;
 
   always_comb begin
     sum_next = '0;
     for (int i = 0; i < 8; i++) begin
-      sum_next = sum_next + 18'(signed'(delta[i]));
+      sum_next = sum_next + 20'(signed'(delta[i]));
     end
   end
 
+  assign count_next = 4'(counted_12[0]) + 4'(counted_12[1]) + 4'(counted_12[2]) + 4'(counted_12[3])
+                    + 4'(counted_12[4]) + 4'(counted_12[5]) + 4'(counted_12[6]) + 4'(counted_12[7]);
+
   always_ff @(posedge clock) begin
     sum <= sum_next;
-    scale <= cpr_tables_pkg::lane_reciprocal(count);
+    count <= count_next;
+    scale <= cpr_tables_pkg::lane_reciprocal(count_next);
   end
 
-  // COMMON PHASE PRODUCT (CYCLE 12)
+  // COMMON PHASE PRODUCT (CYCLE 14)
   logic [15:0]        phase_step;
   logic signed [31:0] product;
 
@@ -237,14 +370,14 @@ module fusion_half #(
     phase_step <= product[27:12];
   end
 
-  // COMMON PHASE (CYCLE 13)
+  // COMMON PHASE (CYCLE 15)
   // With no lane present the phase keeps its value. The first block of a
   // run leaves no reference behind unless it had a lane present.
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       psi <= '0;
       reference_valid <= 1'b0;
-    end else if (at_12) begin
+    end else if (at_14) begin
       if (count != 4'd0) begin
         psi <= reference_10 + phase_step;
         reference_valid <= 1'b1;
@@ -347,14 +480,14 @@ module fusion_half #(
     fused_valid[3] = enabled[3] & (local_present[2] | local_present[3] | local_present[4]);
   end
 
-  // DRIVE BESIDE PARTITIONS (CYCLE 15)
+  // DRIVE BESIDE PARTITIONS (CYCLE 17)
   // The phase, the smoothed matrices and the block index are held from
-  // cycle 13 on, so the output format needs no register of its own.
+  // cycle 15 on, so the output format needs no register of its own.
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       est_in_valid <= '0;
     end else begin
-      est_in_valid <= at_14 ? fused_valid : 4'd0;
+      est_in_valid <= at_16 ? fused_valid : 4'd0;
     end
   end
 
