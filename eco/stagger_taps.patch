Stagger taps of release 1.1: lane 2's select after 38 pairs of its step and lane 3's after 35.
Applied by make to a copy of rtl/ (flow/top.mk, STAGGER TAP ECO).

diff --git a/rtl/rsmp_shift_stagger.sv b/rtl/rsmp_shift_stagger.sv
index b13f95c..5e574ae 100644
--- a/rtl/rsmp_shift_stagger.sv
+++ b/rtl/rsmp_shift_stagger.sv
@@ -1,6 +1,7 @@
 // One step of the shift-clock stagger chain and the group's clock select.
 module rsmp_shift_stagger #(
-  parameter int STEP_PAIRS = 40         // inverter pairs in this step, 0 for the top group
+  parameter int STEP_PAIRS = 40,        // inverter pairs in this step, 0 for the top group
+  parameter int TAP_PAIRS  = STEP_PAIRS // pairs ahead of the group's select, at most STEP_PAIRS
 ) (
   input  logic clk,                     // undelayed core clock
   input  logic delay_in,                // previous group's tap
@@ -14,8 +15,10 @@ module rsmp_shift_stagger #(
   assign chain[0] = delay_in;
 
   // Inverters have the lowest slow-to-fast delay ratio in the kit, which the
-  // stagger budget needs at both corners.
+  // stagger budget needs at both corners. Inverters past an early tap are kept
+  // unloaded, as the metal-only change that moved the tap left them.
   for (genvar step = 0; step < 2 * STEP_PAIRS; step++) begin : g_step
+    (* keep *)
     sg13g2_inv_1 u_delay (
       .A (chain[step]),
       .Y (chain[step+1])
@@ -26,7 +29,7 @@ module rsmp_shift_stagger #(
 
   rsmp_clock_mux u_select (
     .clk_a    (clk),
-    .clk_b    (delay_out),
+    .clk_b    (chain[2*TAP_PAIRS]),
     .select_b (shift),
     .clk_out  (group_clk)
   );
diff --git a/rtl/rsmp_top.sv b/rtl/rsmp_top.sv
index b870a93..ca4d904 100644
--- a/rtl/rsmp_top.sv
+++ b/rtl/rsmp_top.sv
@@ -57,6 +57,9 @@ module rsmp_top
 
   assign shift = test_mode & scan_en;
 
+  // Tap of each lane group's select, in inverter pairs into its own step.
+  localparam int STAGGER_TAP_PAIRS [4] = '{40, 40, 38, 35};
+
   rsmp_shift_stagger #(
     .STEP_PAIRS (0)
   ) u_stagger_top (
@@ -68,7 +71,8 @@ module rsmp_top
   );
 
   rsmp_shift_stagger #(
-    .STEP_PAIRS (STAGGER_STEP_PAIRS)
+    .STEP_PAIRS (STAGGER_STEP_PAIRS),
+    .TAP_PAIRS  (STAGGER_TAP_PAIRS[0])
   ) u_stagger_lane0 (
     .clk       (clk),
     .delay_in  (stagger_delay[0]),
@@ -78,7 +82,8 @@ module rsmp_top
   );
 
   rsmp_shift_stagger #(
-    .STEP_PAIRS (STAGGER_STEP_PAIRS)
+    .STEP_PAIRS (STAGGER_STEP_PAIRS),
+    .TAP_PAIRS  (STAGGER_TAP_PAIRS[1])
   ) u_stagger_lane1 (
     .clk       (clk),
     .delay_in  (stagger_delay[1]),
@@ -88,7 +93,8 @@ module rsmp_top
   );
 
   rsmp_shift_stagger #(
-    .STEP_PAIRS (STAGGER_STEP_PAIRS)
+    .STEP_PAIRS (STAGGER_STEP_PAIRS),
+    .TAP_PAIRS  (STAGGER_TAP_PAIRS[2])
   ) u_stagger_lane2 (
     .clk       (clk),
     .delay_in  (stagger_delay[2]),
@@ -98,7 +104,8 @@ module rsmp_top
   );
 
   rsmp_shift_stagger #(
-    .STEP_PAIRS (STAGGER_STEP_PAIRS)
+    .STEP_PAIRS (STAGGER_STEP_PAIRS),
+    .TAP_PAIRS  (STAGGER_TAP_PAIRS[3])
   ) u_stagger_lane3 (
     .clk       (clk),
     .delay_in  (stagger_delay[3]),
