diff -ruN a/rtl/hermippe.sv b/rtl/hermippe.sv
--- a/rtl/hermippe.sv
+++ b/rtl/hermippe.sv
@@ -94,6 +94,14 @@
 
     logic [7:0]          scan_in_unused;
 
+    logic                core_clk;
+    logic                sleep_enable;
+    logic [LANES-1:0]    lane_quiet;
+    logic [LANES-1:0]    sample_waiting;
+    logic                tracker_quiet;
+    logic                strobe_waiting;
+    logic                file_quiet;
+
     // Synchronize resets
     reset_sync u_core_reset (
         .clk(clk),
@@ -135,10 +143,37 @@
         .write_data(write_data)
     );
 
+    // Stop the clock of every unit while the block is quiescent
+    // Only the port registers, the synchronizers, the bridge's core half and
+    // the awake flags stay on clk.
+    sleep_control #(
+        .LANES(LANES)
+    ) u_sleep (
+        .clk(clk),
+        .reset_n(core_reset_n),
+        .lane_quiet(lane_quiet),
+        .sample_waiting(sample_waiting),
+        .tracker_quiet(tracker_quiet),
+        .strobe_waiting(strobe_waiting),
+        .file_quiet(file_quiet),
+        .write_waiting(write_enable),
+        .enable(sleep_enable)
+    );
+
+    clock_gate u_sleep_gate (
+        .clk(clk),
+        .enable(sleep_enable),
+        .test_enable(scan_en),
+        .gated_clk(core_clk)
+    );
+
+    // The register file changes only at a write or a lane's copy pulse
+    assign file_quiet = ~write_enable & ~(|lane_copy);
+
     config_registers #(
         .LANES(LANES)
     ) u_config (
-        .clk(clk),
+        .clk(core_clk),
         .reset_n(core_reset_n),
         .scan_en(scan_en),
         .write_enable(write_enable),
@@ -156,6 +191,7 @@
         .LANES(LANES)
     ) u_tracker (
         .clk(clk),
+        .core_clk(core_clk),
         .reset_n(core_reset_n),
         .scan_en(scan_en),
         .stim_strobe(stim_strobe),
@@ -167,7 +203,9 @@
         .group_freeze(group_freeze),
         .group_resume(group_resume),
         .group_slot(group_slot),
-        .group_phase(group_phase)
+        .group_phase(group_phase),
+        .strobe_waiting(strobe_waiting),
+        .quiet(tracker_quiet)
     );
 
     // Gather lane ports
@@ -225,10 +263,13 @@
         logic         servo_busy;
         logic         output_busy;
         logic         store_busy;
+        logic         ingest_idle;
+        logic         store_request;
+        logic         servo_request;
 
         // Gate the clock of the lane's gates while no sample, clear or boundary sequence is under way
         clock_gate u_lane_gate (
-            .clk(clk),
+            .clk(core_clk),
             .enable(flags_enable | store_busy),
             .test_enable(scan_en),
             .gated_clk(lane_clk)
@@ -247,6 +288,7 @@
 
         sample_ingest u_ingest (
             .clk(clk),
+            .core_clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -271,11 +313,13 @@
             .p2_term_shifted(p2_term_shifted),
             .p2_term_low(p2_term_low),
             .p2_channel(p2_channel),
-            .flags_busy(ingest_busy)
+            .flags_busy(ingest_busy),
+            .sample_waiting(sample_waiting[L]),
+            .idle(ingest_idle)
         );
 
         template_engine u_engine (
-            .clk(clk),
+            .clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -306,7 +350,7 @@
         );
 
         template_store u_store (
-            .clk(clk),
+            .clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -320,11 +364,12 @@
             .clear_active(clear_active),
             .clear_address(clear_address),
             .clear_done(clear_done),
-            .busy(store_busy)
+            .busy(store_busy),
+            .sram_request(store_request)
         );
 
         offset_servo u_servo (
-            .clk(clk),
+            .clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -341,11 +386,12 @@
             .dac_valid(servo_valid),
             .dac_channel(servo_channel),
             .dac_code(servo_code),
-            .flags_busy(servo_busy)
+            .flags_busy(servo_busy),
+            .sram_request(servo_request)
         );
 
         sample_output u_output (
-            .clk(clk),
+            .clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -362,7 +408,7 @@
         );
 
         dac_output u_dac (
-            .clk(clk),
+            .clk(core_clk),
             .lane_clk(lane_clk),
             .reset_n(core_reset_n),
             .scan_en(scan_en),
@@ -374,6 +420,9 @@
             .channel(dac_channel[8 * L +: 8]),
             .code(dac_code[8 * L +: 8])
         );
+
+        // Let the lane sleep once nothing in it can change
+        assign lane_quiet[L] = ingest_idle & ~flags_enable & ~store_busy & ~store_request & ~servo_request;
     end
 
     // Drive lane ports
diff -ruN a/rtl/offset_servo.sv b/rtl/offset_servo.sv
--- a/rtl/offset_servo.sv
+++ b/rtl/offset_servo.sv
@@ -18,7 +18,8 @@
     output logic        dac_valid,
     output logic [7:0]  dac_channel,
     output logic [7:0]  dac_code,
-    output logic        flags_busy
+    output logic        flags_busy,
+    output logic        sram_request
 );
 
     logic read_clk;
@@ -171,6 +172,8 @@
         end
     end
 
+    assign sram_request = read_enable | write_enable;
+
     always_ff @(posedge write_clk) begin
         if (clear_write) begin
             write_address <= clear_address[7:0];
diff -ruN a/rtl/sample_ingest.sv b/rtl/sample_ingest.sv
--- a/rtl/sample_ingest.sv
+++ b/rtl/sample_ingest.sv
@@ -2,6 +2,7 @@
 
 module sample_ingest (
     input  logic        clk,
+    input  logic        core_clk,
     input  logic        lane_clk,
     input  logic        reset_n,
     input  logic        scan_en,
@@ -26,7 +27,9 @@
     output logic [15:0] p2_term_shifted,
     output logic [6:0]  p2_term_low,
     output logic [7:0]  p2_channel,
-    output logic        flags_busy
+    output logic        flags_busy,
+    output logic        sample_waiting,
+    output logic        idle
 );
 
     `include "scan_order_table.svh"
@@ -69,16 +72,32 @@
 
     logic        p1_clock;
     logic        p2_clock;
+    logic        port_clock;
 
     // Sample ADC ports
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             p0_valid <= 1'b0;
             p0_frame_start <= 1'b0;
-            p0_sample <= 12'd0;
         end else begin
             p0_valid <= adc_valid;
             p0_frame_start <= adc_frame_start;
+        end
+    end
+
+    // Load the sample only with its valid
+    // The enable is the port itself, so the gate sees it 3.4 ns into the cycle.
+    clock_gate u_port_gate (
+        .clk(clk),
+        .enable(adc_valid | ~reset_n),
+        .test_enable(scan_en),
+        .gated_clk(port_clock)
+    );
+
+    always_ff @(posedge port_clock or negedge reset_n) begin
+        if (!reset_n) begin
+            p0_sample <= 12'd0;
+        end else begin
             p0_sample <= adc_sample;
         end
     end
@@ -106,7 +125,7 @@
     assign sample_group = sample_channel[7:5];
 
     // Mark ports live from edge R
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge core_clk or negedge reset_n) begin
         if (!reset_n) begin
             ports_live <= 1'b0;
         end else begin
@@ -115,7 +134,7 @@
     end
 
     // Count empty cycles for the gap rule
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge core_clk or negedge reset_n) begin
         if (!reset_n) begin
             gap_count <= 6'd0;
         end else if (p0_valid) begin
@@ -126,7 +145,7 @@
     end
 
     // Track the burst
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge core_clk or negedge reset_n) begin
         if (!reset_n) begin
             in_burst <= 1'b0;
             burst_process <= 1'b0;
@@ -150,7 +169,7 @@
     end
 
     // Count the boundary sequence from edge F + 1
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge core_clk or negedge reset_n) begin
         if (!reset_n) begin
             sequence_step <= 5'd0;
         end else if (burst_end && burst_owning) begin
@@ -163,7 +182,7 @@
     end
 
     // Pulse configuration copy and tracker update
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge core_clk or negedge reset_n) begin
         if (!reset_n) begin
             lane_copy <= 1'b0;
             lane_update <= 1'b0;
@@ -262,4 +281,9 @@
     // Hold the flag gate open while a sample is on its way or a flag is set
     assign flags_busy = p0_valid | p1_valid | p2_valid;
 
+    // Report a waiting sample, and a lane with nothing left to count
+    // A saturated gap count no longer changes, so the lane may sleep with it.
+    assign sample_waiting = p0_valid;
+    assign idle = gap_count[5] & ~in_burst & (sequence_step == 5'd0) & ~lane_copy & ~lane_update;
+
 endmodule
diff -ruN a/rtl/sleep_control.sv b/rtl/sleep_control.sv
--- a/rtl/sleep_control.sv
+++ b/rtl/sleep_control.sv
@@ -0,0 +1,41 @@
+// Sleep control
+
+module sleep_control #(
+    parameter int LANES = 4
+) (
+    input  logic             clk,
+    input  logic             reset_n,
+    input  logic [LANES-1:0] lane_quiet,
+    input  logic [LANES-1:0] sample_waiting,
+    input  logic             tracker_quiet,
+    input  logic             strobe_waiting,
+    input  logic             file_quiet,
+    input  logic             write_waiting,
+    output logic             enable
+);
+
+    logic [LANES-1:0] lane_awake;
+    logic             tracker_awake;
+    logic             file_awake;
+
+    // Flag each unit awake for the edge after any cycle in which it was busy
+    // The flags reset to 1, so the gate stays open through reset and the SRAM
+    // clear until clear_done holds every lane awake by itself.
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            lane_awake <= '1;
+            tracker_awake <= 1'b1;
+            file_awake <= 1'b1;
+        end else begin
+            lane_awake <= ~lane_quiet;
+            tracker_awake <= ~tracker_quiet;
+            file_awake <= ~file_quiet;
+        end
+    end
+
+    // Open the gate at the edge that takes a sample, a strobe or a write
+    // These terms come straight from the free port registers and the bridge,
+    // so a quiescent block wakes with no cycle added.
+    assign enable = (|lane_awake) | tracker_awake | file_awake | (|sample_waiting) | strobe_waiting | write_waiting;
+
+endmodule
diff -ruN a/rtl/stimulus_tracker.sv b/rtl/stimulus_tracker.sv
--- a/rtl/stimulus_tracker.sv
+++ b/rtl/stimulus_tracker.sv
@@ -4,6 +4,7 @@
     parameter int LANES = 4
 ) (
     input  logic             clk,
+    input  logic             core_clk,
     input  logic             reset_n,
     input  logic             scan_en,
     input  logic             stim_strobe,
@@ -15,7 +16,9 @@
     output logic [31:0]      group_freeze,
     output logic [31:0]      group_resume,
     output logic [32*3-1:0]  group_slot,
-    output logic [32*6-1:0]  group_phase
+    output logic [32*6-1:0]  group_phase,
+    output logic             strobe_waiting,
+    output logic             quiet
 );
 
     localparam int GROUPS_PER_LANE = 32 / LANES;
@@ -26,16 +29,31 @@
     logic [31:0] group_strobe;
     logic [2:0]  strobe_slot;
     logic        decode_clock;
+    logic        port_clock;
     logic [LANES-1:0] lane_clock;
 
     // Sample stimulus ports
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             strobe_port <= 1'b0;
+        end else begin
+            strobe_port <= stim_strobe;
+        end
+    end
+
+    // Load site and slot only with a strobe
+    clock_gate u_port_gate (
+        .clk(clk),
+        .enable(stim_strobe | ~reset_n),
+        .test_enable(scan_en),
+        .gated_clk(port_clock)
+    );
+
+    always_ff @(posedge port_clock or negedge reset_n) begin
+        if (!reset_n) begin
             site_port <= 5'd0;
             slot_port <= 3'd0;
         end else begin
-            strobe_port <= stim_strobe;
             site_port <= stim_site;
             slot_port <= stim_slot;
         end
@@ -44,7 +62,7 @@
     // Gate the decode register while no strobe is in it or on its way
     // A gate enabled by the registered strobe alone would never clear a set bit.
     clock_gate u_decode_gate (
-        .clk(clk),
+        .clk(core_clk),
         .enable(strobe_port | (|group_strobe) | ~reset_n),
         .test_enable(scan_en),
         .gated_clk(decode_clock)
@@ -64,7 +82,7 @@
     // Gate each lane's groups until a strobe, a seen sample or an update reaches them
     for (genvar lane = 0; lane < LANES; lane++) begin : lane_gate
         clock_gate u_gate (
-            .clk(clk),
+            .clk(core_clk),
             .enable((|group_strobe[GROUPS_PER_LANE * lane +: GROUPS_PER_LANE]) | lane_seen[lane]
                     | lane_update[lane] | ~reset_n),
             .test_enable(scan_en),
@@ -72,6 +90,12 @@
         );
     end
 
+    // Report a strobe on its way, and a tracker with nothing left to do
+    // A decode bit still set must clear at the next edge, so it keeps the
+    // tracker awake after the strobe register has fallen.
+    assign strobe_waiting = strobe_port;
+    assign quiet = ~strobe_port & ~(|group_strobe) & ~(|lane_seen) & ~(|lane_update);
+
     // Group state machines
     for (genvar g = 0; g < 32; g++) begin : group
         group_sequencer u_sequencer (
diff -ruN a/rtl/template_store.sv b/rtl/template_store.sv
--- a/rtl/template_store.sv
+++ b/rtl/template_store.sv
@@ -15,7 +15,8 @@
     output logic         clear_active,
     output logic [8:0]   clear_address,
     output logic         clear_done,
-    output logic         busy
+    output logic         busy,
+    output logic         sram_request
 );
 
     logic [9:0]  clear_count;
@@ -33,6 +34,7 @@
 
     logic        store_clock;
     logic        clear_clock;
+    logic [1:0]  macro_request;
 
     // Gate the clear count once the clear is done
     clock_gate u_clear_gate (
@@ -176,8 +178,11 @@
         end
 
         assign load_value[16 * m +: 16] = read_field;
+        assign macro_request[m] = sram_enable | sram_write;
     end
 
+    assign sram_request = |macro_request;
+
     // Load both macros' groups together
     assign load_enable = loading ? 8'b0001_0001 << load_pair : 8'd0;
 
