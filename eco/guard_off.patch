diff -ruN a/rtl/hermippe.sv b/rtl/hermippe.sv
--- a/rtl/hermippe.sv
+++ b/rtl/hermippe.sv
@@ -179,12 +179,14 @@
     // Outlier threshold masks, one decoder for each pair of lanes
     logic [15:0] threshold_mask [LANES / 2];
     logic [15:0] threshold_below [LANES / 2];
+    logic        guard_off [LANES / 2];
 
     for (genvar P = 0; P < LANES / 2; P++) begin : lane_pair
         threshold_mask u_mask (
             .threshold(outlier_threshold),
             .at_or_above(threshold_mask[P]),
-            .below(threshold_below[P])
+            .below(threshold_below[P]),
+            .guard_off(guard_off[P])
         );
     end
 
@@ -293,6 +295,7 @@
             .load_value(load_value),
             .threshold_mask(threshold_mask[L / 2]),
             .threshold_below(threshold_below[L / 2]),
+            .guard_off(guard_off[L / 2]),
             .template_values(template_values),
             .p3_valid(p3_valid),
             .p3_frame_start(p3_frame_start),
diff -ruN a/rtl/outlier_guard.sv b/rtl/outlier_guard.sv
--- a/rtl/outlier_guard.sv
+++ b/rtl/outlier_guard.sv
@@ -7,6 +7,7 @@
     input  logic [2:0]  template_low,
     input  logic [15:0] at_or_above,
     input  logic [15:0] below,
+    input  logic        off,
     input  logic        enable,
     output logic        gated_enable
 );
@@ -33,7 +34,8 @@
     // Compare |d| with 2^k
     // A positive d reaches 2^k with a one at or above k. A negative d reaches
     // it with a zero at or above k, or as -2^k with no one below k.
-    assign outlier = at_rail || (error[16] ? zero_above || !one_below : one_above);
+    // k = 15 turns the guard off, rails and magnitude test alike.
+    assign outlier = !off && (at_rail || (error[16] ? zero_above || !one_below : one_above));
 
     // Gate the template write
     assign gated_enable = enable && !outlier;
diff -ruN a/rtl/template_engine.sv b/rtl/template_engine.sv
--- a/rtl/template_engine.sv
+++ b/rtl/template_engine.sv
@@ -21,6 +21,7 @@
     input  logic [31:0]  load_value,
     input  logic [15:0]  threshold_mask,
     input  logic [15:0]  threshold_below,
+    input  logic         guard_off,
     output logic [127:0] template_values,
     output logic         p3_valid,
     output logic         p3_frame_start,
@@ -89,6 +90,7 @@
         .template_low(selected[2:0]),
         .at_or_above(threshold_mask),
         .below(threshold_below),
+        .off(guard_off),
         .enable(update_request),
         .gated_enable(update_enable)
     );
diff -ruN a/rtl/threshold_mask.sv b/rtl/threshold_mask.sv
--- a/rtl/threshold_mask.sv
+++ b/rtl/threshold_mask.sv
@@ -4,7 +4,8 @@
 module threshold_mask (
     input  logic [3:0]  threshold,
     output logic [15:0] at_or_above,
-    output logic [15:0] below
+    output logic [15:0] below,
+    output logic        guard_off
 );
 
     // Mark the bits of d at and above k, and those below it
@@ -13,4 +14,7 @@
         assign below[i] = 4'(i) < threshold;
     end
 
+    // Turn the guard off at k = 15
+    assign guard_off = threshold == 4'd15;
+
 endmodule
