diff --git a/rtl/fusion_half.sv b/rtl/fusion_half.sv
index 0fcdc77..dcee710 100644
--- a/rtl/fusion_half.sv
+++ b/rtl/fusion_half.sv
@@ -174,8 +174,17 @@ module fusion_half #(
   logic [15:0]       lowest_angle;
   logic [15:0]       reference;
   logic [7:0][15:0]  difference;
-  logic [7:0][14:0]  delta;
+  logic [7:0][16:0]  delta;
+  logic [7:0][15:0]  pivot_difference;
+  logic [15:0]       pivot_angle;
+  logic              pivot_flip;
+  logic [15:0]       pivot_step;
   logic [7:0]        flip;
+  logic [7:0]        keep;
+  logic [7:0]        chosen_flip;
+  logic [7:0]        kept_flip;
+  logic [7:0]        kept_present;
+  logic              consecutive;
   logic [3:0]        count;
   logic [15:0]       reference_10;
   logic              first_10;
@@ -195,30 +204,95 @@ module fusion_half #(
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
+  always_ff @(posedge clock) begin
+    if (at_9) begin
+      kept_flip <= chosen_flip;
+    end
+  end
+
+  // Steps are taken around a pivot lane, so that lanes that all moved by
+  // half a turn cannot wrap to opposite signs. The pivot is the lowest lane
+  // present within an eighth of a turn of the reference, else the lowest
+  // lane present, so that a lane that stepped alone is not the pivot.
+  logic [7:0][15:0] lane_step;
+  logic [7:0]       near;
+  logic             near_found;
+
+  for (genvar i = 0; i < 8; i++) begin : g_step
+    assign lane_step[i] = difference[i] ^ {chosen_flip[i], 15'd0};
+    assign near[i] = lane_present[i] & (lane_step[i][15:13] == 3'b000 || lane_step[i][15:13] == 3'b111);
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
+        pivot_flip = chosen_flip[i];
+        pivot_step = lane_step[i];
+      end
+    end
+  end
+
+  // A lane more than a quarter turn from the pivot has moved alone, and is
+  // left out of the common phase, which its own refiner then follows.
+  logic [7:0] counted;
+
+  for (genvar i = 0; i < 8; i++) begin : g_pivot
+    assign pivot_difference[i] = (lane_angle[i] - pivot_angle) ^ {chosen_flip[i] ^ pivot_flip, 15'd0};
+    assign counted[i] = lane_present[i] & (pivot_difference[i][15] == pivot_difference[i][14]);
+  end
+
   always_ff @(posedge clock) begin
     if (at_9) begin
       for (int i = 0; i < 8; i++) begin
-        delta[i] <= lane_present[i] ? difference[i][14:0] : 15'd0;
-        flip[i] <= difference[i][15] ^ difference[i][14];
+        delta[i] <= counted[i] ? 17'(signed'(pivot_step)) + 17'(signed'(pivot_difference[i])) : 17'd0;
+        flip[i] <= chosen_flip[i];
       end
-      count <= 4'(lane_present[0]) + 4'(lane_present[1]) + 4'(lane_present[2]) + 4'(lane_present[3])
-             + 4'(lane_present[4]) + 4'(lane_present[5]) + 4'(lane_present[6]) + 4'(lane_present[7]);
+      count <= 4'(counted[0]) + 4'(counted[1]) + 4'(counted[2]) + 4'(counted[3])
+             + 4'(counted[4]) + 4'(counted[5]) + 4'(counted[6]) + 4'(counted[7]);
       reference_10 <= reference;
       first_10 <= first_8;
     end
   end
 
   // SUM (CYCLE 11)
-  logic signed [17:0] sum;
+  logic signed [19:0] sum;
   logic [12:0]        scale;
-  logic signed [17:0] sum_next;
+  logic signed [19:0] sum_next;
 
   always_comb begin
     sum_next = '0;
     for (int i = 0; i < 8; i++) begin
-      sum_next = sum_next + 18'(signed'(delta[i]));
+      sum_next = sum_next + 20'(signed'(delta[i]));
     end
   end
 
