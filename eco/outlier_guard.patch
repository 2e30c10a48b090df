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
@@ -22,6 +23,8 @@
     localparam logic [2:0] STEP_RESET = 3'd4;
     localparam logic [5:0] BLANK_RESET = 6'd2;
     localparam logic [3:0] GAIN_RESET = 4'd4;
+    localparam logic [7:0] THRESHOLD_ADDRESS = 8'h24;
+    localparam logic [3:0] THRESHOLD_RESET = 4'd15;
 
     logic [GROUPS-1:0] group_write;
     logic [LANES-1:0] gain_write;
@@ -95,6 +98,17 @@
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
@@ -245,6 +247,7 @@
             .group_resume(group_resume[8 * L +: 8]),
             .load_enable(load_enable),
             .load_value(load_value),
+            .outlier_threshold(outlier_threshold),
             .template_values(template_values),
             .p3_valid(p3_valid),
             .p3_frame_start(p3_frame_start),
diff -ruN a/rtl/outlier_guard.sv b/rtl/outlier_guard.sv
--- a/rtl/outlier_guard.sv
+++ b/rtl/outlier_guard.sv
@@ -0,0 +1,106 @@
+// Outlier guard
+
+// Kept whole, so that each lane's guard stays its own and the ECO can place it
+// beside that lane's subtractor
+(* keep_hierarchy *)
+module outlier_guard (
+    input  logic [15:4] term,
+    input  logic [16:3] error_high,
+    input  logic [2:0]  template_low,
+    input  logic [3:0]  threshold,
+    output logic        outlier
+);
+
+    logic [16:0] error;
+    logic [1:0]  nibble_select;
+    logic [1:0]  bit_select;
+    logic [3:0]  nibbles [4];
+    logic [3:0]  ones;
+    logic [3:0]  zeros;
+    logic [3:0]  chosen;
+    logic        ones_above;
+    logic        zeros_above;
+    logic        zero_below;
+    logic        chosen_ones_above;
+    logic        chosen_zeros_above;
+    logic        chosen_zero_below;
+    logic        positive_outlier;
+    logic        negative_outlier;
+    logic        at_rail;
+
+    // Rebuild d
+    assign error = {error_high, 3'(-template_low)};
+
+    // Split k into a nibble and a bit within it
+    assign nibble_select = threshold[3:2];
+    assign bit_select = threshold[1:0];
+
+    // Flag each nibble of d that holds a one, or a zero
+    for (genvar n = 0; n < 4; n++) begin : nibble
+        assign nibbles[n] = error[4*n +: 4];
+        assign ones[n] = |nibbles[n];
+        assign zeros[n] = !(&nibbles[n]);
+    end
+
+    // Look for ones and zeros at or above k, and for ones below it
+    assign chosen = nibbles[nibble_select];
+    always_comb begin
+        case (nibble_select)
+            2'd0: begin
+                ones_above = |ones[3:1];
+                zeros_above = |zeros[3:1];
+                zero_below = 1'b1;
+            end
+            2'd1: begin
+                ones_above = |ones[3:2];
+                zeros_above = |zeros[3:2];
+                zero_below = !ones[0];
+            end
+            2'd2: begin
+                ones_above = ones[3];
+                zeros_above = zeros[3];
+                zero_below = !(|ones[1:0]);
+            end
+            default: begin
+                ones_above = 1'b0;
+                zeros_above = 1'b0;
+                zero_below = !(|ones[2:0]);
+            end
+        endcase
+        case (bit_select)
+            2'd0: begin
+                chosen_ones_above = |chosen;
+                chosen_zeros_above = !(&chosen);
+                chosen_zero_below = 1'b1;
+            end
+            2'd1: begin
+                chosen_ones_above = |chosen[3:1];
+                chosen_zeros_above = !(&chosen[3:1]);
+                chosen_zero_below = !chosen[0];
+            end
+            2'd2: begin
+                chosen_ones_above = |chosen[3:2];
+                chosen_zeros_above = !(&chosen[3:2]);
+                chosen_zero_below = !(|chosen[1:0]);
+            end
+            default: begin
+                chosen_ones_above = chosen[3];
+                chosen_zeros_above = !chosen[3];
+                chosen_zero_below = !(|chosen[2:0]);
+            end
+        endcase
+    end
+
+    // Compare |d| with 2^k for either sign
+    // A positive d reaches 2^k with a one at or above k. A negative d reaches
+    // it with a zero at or above k, or as -2^k with every bit below k clear.
+    // The sign comes last out of the subtractor, so it selects at the end.
+    assign positive_outlier = ones_above || chosen_ones_above;
+    assign negative_outlier = zeros_above || chosen_zeros_above || (zero_below && chosen_zero_below);
+
+    // Flag raw samples 0 and 4095
+    assign at_rail = term == 12'h800 || term == 12'h7FF;
+
+    assign outlier = at_rail || (error[16] ? negative_outlier : positive_outlier);
+
+endmodule
diff -ruN a/rtl/template_engine.sv b/rtl/template_engine.sv
--- a/rtl/template_engine.sv
+++ b/rtl/template_engine.sv
@@ -17,6 +17,7 @@
     input  logic [7:0]   group_resume,
     input  logic [7:0]   load_enable,
     input  logic [31:0]  load_value,
+    input  logic [3:0]   outlier_threshold,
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
@@ -73,8 +75,19 @@
     assign resume_selected = |(p2_group_select & group_resume);
     assign freeze_selected = |(p2_group_select & group_freeze);
 
+    // Skip updates on outliers
+    // The guard reads d = x - t from the error module above bit 2. Bits 2:0
+    // of x are zero, so those of d are the low bits of -t.
+    outlier_guard u_guard (
+        .term(p2_term[15:4]),
+        .error_high(error[16:3]),
+        .template_low(selected[2:0]),
+        .threshold(outlier_threshold),
+        .outlier(outlier)
+    );
+
     // Enable the template write
-    assign update_enable = p2_process && resume_selected;
+    assign update_enable = p2_process && resume_selected && !outlier;
 
     // Hold the running templates behind enable multiplexers. The write enable
     // arrives late in the cycle, too late for a clock gate.
