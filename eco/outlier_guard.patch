diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -12,7 +12,8 @@
     input  logic [LANES-1:0]     lane_copy,
     output logic [32*3-1:0]      active_step,
     output logic [32*6-1:0]      active_blank,
-    output logic [LANES*4-1:0]   active_gain
+    output logic [LANES*4-1:0]   active_gain,
+    output logic [3:0]           outlier_threshold
 );
 
     localparam int GROUPS = 32;
@@ -104,6 +105,16 @@
         assign shadow_gain[4*lane +: 4] = gain;
     end
 
+    // Outlier threshold
+    threshold_register u_threshold (
+        .clk(clk),
+        .reset_n(reset_n),
+        .write_enable(write_enable),
+        .write_address(write_address),
+        .write_data(write_data[3:0]),
+        .threshold(outlier_threshold)
+    );
+
     // Active sets
     for (genvar lane = 0; lane < LANES; lane++) begin : lane_active
         logic copy_clk;
diff -ruN a/rtl/hermippe.sv b/rtl/hermippe.sv
--- a/rtl/hermippe.sv
+++ b/rtl/hermippe.sv
@@ -74,6 +74,7 @@
     logic [32*3-1:0]     active_step;
     logic [32*6-1:0]     active_blank;
     logic [LANES*4-1:0]  active_gain;
+    logic [3:0]          outlier_threshold;
 
     logic [31:0]         group_freeze;
     logic [31:0]         group_resume;
@@ -146,7 +147,8 @@
         .lane_copy(lane_copy),
         .active_step(active_step),
         .active_blank(active_blank),
-        .active_gain(active_gain)
+        .active_gain(active_gain),
+        .outlier_threshold(outlier_threshold)
     );
 
     // Stimulus tracker
@@ -174,6 +176,18 @@
     assign adc_frame_start = {adc3_frame_start, adc2_frame_start, adc1_frame_start, adc0_frame_start};
 
     // Lanes
+    // Outlier threshold masks, one decoder for each pair of lanes
+    logic [15:0] threshold_mask [LANES / 2];
+    logic [15:0] threshold_below [LANES / 2];
+
+    for (genvar P = 0; P < LANES / 2; P++) begin : lane_pair
+        threshold_mask u_mask (
+            .threshold(outlier_threshold),
+            .at_or_above(threshold_mask[P]),
+            .below(threshold_below[P])
+        );
+    end
+
     for (genvar L = 0; L < LANES; L++) begin : lane
         logic [4:0]   sequence_step;
         logic         clear_active;
@@ -277,6 +291,8 @@
             .group_resume(group_resume[8 * L +: 8]),
             .load_enable(load_enable),
             .load_value(load_value),
+            .threshold_mask(threshold_mask[L / 2]),
+            .threshold_below(threshold_below[L / 2]),
             .template_values(template_values),
             .p3_valid(p3_valid),
             .p3_frame_start(p3_frame_start),
diff -ruN a/rtl/outlier_guard.sv b/rtl/outlier_guard.sv
--- a/rtl/outlier_guard.sv
+++ b/rtl/outlier_guard.sv
@@ -0,0 +1,41 @@
+// Outlier guard
+
+(* keep_hierarchy *)
+module outlier_guard (
+    input  logic [15:4] term,
+    input  logic [16:3] error_high,
+    input  logic [2:0]  template_low,
+    input  logic [15:0] at_or_above,
+    input  logic [15:0] below,
+    input  logic        enable,
+    output logic        gated_enable
+);
+
+    logic [16:0] error;
+    logic        one_above;
+    logic        zero_above;
+    logic        one_below;
+    logic        at_rail;
+    logic        outlier;
+
+    // Rebuild d
+    // The low four bits of x are zero, so those of d are the low bits of -t.
+    assign error = {error_high, 3'(-template_low)};
+
+    // Look for ones and zeros of d at or above k, and for ones below it
+    assign one_above = |(error[15:0] & at_or_above);
+    assign zero_above = !(&(error[15:0] | below));
+    assign one_below = |(error[15:0] & below);
+
+    // Flag raw samples 0 and 4095
+    assign at_rail = term == 12'h800 || term == 12'h7FF;
+
+    // Compare |d| with 2^k
+    // A positive d reaches 2^k with a one at or above k. A negative d reaches
+    // it with a zero at or above k, or as -2^k with no one below k.
+    assign outlier = at_rail || (error[16] ? zero_above || !one_below : one_above);
+
+    // Gate the template write
+    assign gated_enable = enable && !outlier;
+
+endmodule
diff -ruN a/rtl/template_engine.sv b/rtl/template_engine.sv
--- a/rtl/template_engine.sv
+++ b/rtl/template_engine.sv
@@ -19,6 +19,8 @@
     input  logic [7:0]   group_resume,
     input  logic [7:0]   load_enable,
     input  logic [31:0]  load_value,
+    input  logic [15:0]  threshold_mask,
+    input  logic [15:0]  threshold_below,
     output logic [127:0] template_values,
     output logic         p3_valid,
     output logic         p3_frame_start,
@@ -40,6 +42,7 @@
     logic [15:0] updated;
     logic        resume_selected;
     logic        freeze_selected;
+    logic        update_request;
     logic        update_enable;
 
     logic [16:0] error;
@@ -77,8 +80,18 @@
     assign resume_selected = |(p2_group_select & group_resume);
     assign freeze_selected = |(p2_group_select & group_freeze);
 
-    // Enable the template write
-    assign update_enable = p2_process && resume_selected;
+    // Enable the template write, but for outliers
+    assign update_request = p2_process && resume_selected;
+
+    outlier_guard u_guard (
+        .term(p2_term[15:4]),
+        .error_high(error[16:3]),
+        .template_low(selected[2:0]),
+        .at_or_above(threshold_mask),
+        .below(threshold_below),
+        .enable(update_request),
+        .gated_enable(update_enable)
+    );
 
     // Gate the running templates while no sample is in P2 and no load is due
     // The write enable arrives late in the cycle, too late for a clock gate, so
diff -ruN a/rtl/threshold_mask.sv b/rtl/threshold_mask.sv
--- a/rtl/threshold_mask.sv
+++ b/rtl/threshold_mask.sv
@@ -0,0 +1,16 @@
+// Threshold mask
+
+(* keep_hierarchy *)
+module threshold_mask (
+    input  logic [3:0]  threshold,
+    output logic [15:0] at_or_above,
+    output logic [15:0] below
+);
+
+    // Mark the bits of d at and above k, and those below it
+    for (genvar i = 0; i < 16; i++) begin : position
+        assign at_or_above[i] = 4'(i) >= threshold;
+        assign below[i] = 4'(i) < threshold;
+    end
+
+endmodule
diff -ruN a/rtl/threshold_register.sv b/rtl/threshold_register.sv
--- a/rtl/threshold_register.sv
+++ b/rtl/threshold_register.sv
@@ -0,0 +1,27 @@
+// Outlier threshold register
+
+(* keep_hierarchy *)
+module threshold_register (
+    input  logic       clk,
+    input  logic       reset_n,
+    input  logic       write_enable,
+    input  logic [7:0] write_address,
+    input  logic [3:0] write_data,
+    output logic [3:0] threshold
+);
+
+    localparam logic [7:0] THRESHOLD_ADDRESS = 8'h24;
+    localparam logic [3:0] THRESHOLD_RESET = 4'd15;
+
+    // Hold k
+    // It has no shadow copy, because the revision may add only four
+    // flip-flops, so a write applies from the sample at which it lands.
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            threshold <= THRESHOLD_RESET;
+        end else if (write_enable && write_address == THRESHOLD_ADDRESS) begin
+            threshold <= write_data;
+        end
+    end
+
+endmodule
