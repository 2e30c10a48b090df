--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -12,7 +12,8 @@
     input  logic [LANES-1:0]     lane_copy,
     output logic [32*3-1:0]      active_step,
     output logic [32*6-1:0]      active_blank,
-    output logic [LANES*4-1:0]   active_gain
+    output logic [LANES*4-1:0]   active_gain,
+    output logic [15:0]          threshold_mask
 );
 
     localparam int GROUPS = 32;
@@ -22,6 +23,8 @@
     localparam logic [2:0] STEP_RESET = 3'd4;
     localparam logic [5:0] BLANK_RESET = 6'd2;
     localparam logic [3:0] GAIN_RESET = 4'd4;
+    localparam logic [7:0] THRESHOLD_ADDRESS = 8'h24;
+    localparam logic [3:0] THRESHOLD_RESET = 4'd15;
 
     logic [GROUPS-1:0] group_write;
     logic [LANES-1:0] gain_write;
@@ -29,6 +32,7 @@
     logic [GROUPS*6-1:0] shadow_blank;
     logic [LANES*4-1:0] shadow_gain;
     logic [5:0] unused_data;
+    logic [3:0] outlier_threshold;
 
     // Bits outside every field
     assign unused_data = {write_data[15:14], write_data[7:4]};
@@ -95,6 +99,20 @@
         assign shadow_gain[4*lane +: 4] = gain;
     end
 
+    // Outlier threshold
+    // It has no shadow copy, because the revision may add only four
+    // flip-flops, so a write takes effect as it lands.
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            outlier_threshold <= THRESHOLD_RESET;
+        end else if (write_enable && write_address == THRESHOLD_ADDRESS) begin
+            outlier_threshold <= write_data[3:0];
+        end
+    end
+
+    // Decode k into the mask of bits at or above it, once for all lanes
+    assign threshold_mask = ~((16'd1 << outlier_threshold) - 16'd1);
+
     // Active sets
     for (genvar lane = 0; lane < LANES; lane++) begin : lane_active
         logic copy_clk;
--- a/rtl/hermippe.sv
+++ b/rtl/hermippe.sv
@@ -74,6 +74,7 @@
     logic [32*3-1:0]     active_step;
     logic [32*6-1:0]     active_blank;
     logic [LANES*4-1:0]  active_gain;
+    logic [15:0]         threshold_mask;
 
     logic [31:0]         group_freeze;
     logic [31:0]         group_resume;
@@ -146,7 +147,8 @@
         .lane_copy(lane_copy),
         .active_step(active_step),
         .active_blank(active_blank),
-        .active_gain(active_gain)
+        .active_gain(active_gain),
+        .threshold_mask(threshold_mask)
     );
 
     // Stimulus tracker
@@ -245,6 +247,7 @@
             .group_resume(group_resume[8 * L +: 8]),
             .load_enable(load_enable),
             .load_value(load_value),
+            .threshold_mask(threshold_mask),
             .template_values(template_values),
             .p3_valid(p3_valid),
             .p3_frame_start(p3_frame_start),
--- a/rtl/outlier_guard.sv
+++ b/rtl/outlier_guard.sv
@@ -0,0 +1,27 @@
+// Outlier guard
+
+module outlier_guard (
+    input  logic [15:0] term,
+    input  logic [16:0] error,
+    input  logic [15:0] threshold_mask,
+    output logic        outlier
+);
+
+    logic        at_rail;
+    logic [15:0] magnitude;
+    logic        above;
+    logic        reaches;
+
+    // Flag raw samples 0 and 4095
+    assign at_rail = term[15:4] == 12'h800 || term[15:4] == 12'h7FF;
+
+    // Compare |d| with 2^k
+    // The ones' complement of a negative d is |d| - 1, so |d| reaches 2^k
+    // when a bit at or above k is set, or when every bit below k is set.
+    assign magnitude = error[15:0] ^ {16{error[16]}};
+    assign above = |(magnitude & threshold_mask);
+    assign reaches = error[16] && &(magnitude | threshold_mask);
+
+    assign outlier = at_rail || above || reaches;
+
+endmodule
--- a/rtl/template_engine.sv
+++ b/rtl/template_engine.sv
@@ -17,6 +17,7 @@
     input  logic [7:0]   group_resume,
     input  logic [7:0]   load_enable,
     input  logic [31:0]  load_value,
+    input  logic [15:0]  threshold_mask,
     output logic [127:0] template_values,
     output logic         p3_valid,
     output logic         p3_frame_start,
@@ -39,6 +40,7 @@
     logic        resume_selected;
     logic        freeze_selected;
     logic        update_enable;
+    logic        outlier;
 
     logic [16:0] error;
     logic [13:0] corrected;
@@ -73,8 +75,16 @@
     assign resume_selected = |(p2_group_select & group_resume);
     assign freeze_selected = |(p2_group_select & group_freeze);
 
+    // Skip updates on outliers
+    outlier_guard u_guard (
+        .term(p2_term),
+        .error(error),
+        .threshold_mask(threshold_mask),
+        .outlier(outlier)
+    );
+
     // Enable the template write
-    assign update_enable = p2_process && resume_selected;
+    assign update_enable = p2_process && resume_selected && !outlier;
 
     // Hold the running templates behind enable multiplexers. The write enable
     // arrives late in the cycle, too late for a clock gate.
