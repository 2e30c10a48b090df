diff -ruN a/rtl/hermippe.sv b/rtl/hermippe.sv
--- a/rtl/hermippe.sv
+++ b/rtl/hermippe.sv
@@ -1,6 +1,6 @@
 // Hermippe-ASE top
 
-module hermippe #(
+module hermippe_1k #(
     parameter int LANES = 4
 ) (
     input  logic        clk,
@@ -231,7 +231,7 @@
     for (genvar L = 0; L < LANES; L++) begin : lane
         logic [4:0]   sequence_step;
         logic         clear_active;
-        logic [8:0]   clear_address;
+        logic [9:0]   clear_address;
         logic         clear_done;
         logic         p1_process;
         logic [7:0]   p1_channel;
@@ -368,6 +368,9 @@
             .sram_request(store_request)
         );
 
+        // Clear the servo's 256 words in the first 256 cycles of the clear
+        // The servo writes while address bit 8 is 0, which the 1,024-word count
+        // would also give in cycles 512 to 767.
         offset_servo u_servo (
             .clk(core_clk),
             .lane_clk(lane_clk),
@@ -382,7 +385,7 @@
             .p3_channel(p3_channel),
             .gain(active_gain[4 * L +: 4]),
             .clear_active(clear_active),
-            .clear_address(clear_address),
+            .clear_address({|clear_address[9:8], clear_address[7:0]}),
             .dac_valid(servo_valid),
             .dac_channel(servo_channel),
             .dac_code(servo_code),
diff -ruN a/rtl/sram_1024x64.sv b/rtl/sram_1024x64.sv
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,44 @@
+// Template SRAM
+
+module sram_1024x64 (
+    input  logic        clk,
+    input  logic        scan_en,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [9:0]  address,
+    input  logic [63:0] write_data,
+    input  logic [63:0] write_mask,
+    output logic [63:0] read_data
+);
+
+    logic macro_clk;
+
+    // Stop the macro's clock in cycles without an access
+    clock_gate u_clock_gate (
+        .clk(clk),
+        .enable(enable),
+        .test_enable(scan_en),
+        .gated_clk(macro_clk)
+    );
+
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+        .A_CLK(macro_clk),
+        .A_MEN(enable),
+        .A_WEN(write),
+        .A_REN(enable & ~write),
+        .A_ADDR(address),
+        .A_DIN(write_data),
+        .A_DLY(1'b1),
+        .A_DOUT(read_data),
+        .A_BM(write_mask),
+        .A_BIST_CLK(1'b0),
+        .A_BIST_EN(1'b0),
+        .A_BIST_MEN(1'b0),
+        .A_BIST_WEN(1'b0),
+        .A_BIST_REN(1'b0),
+        .A_BIST_ADDR(10'd0),
+        .A_BIST_DIN(64'd0),
+        .A_BIST_BM(64'd0)
+    );
+
+endmodule
diff -ruN a/rtl/template_store.sv b/rtl/template_store.sv
--- a/rtl/template_store.sv
+++ b/rtl/template_store.sv
@@ -13,28 +13,58 @@
     output logic [7:0]   load_enable,
     output logic [31:0]  load_value,
     output logic         clear_active,
-    output logic [8:0]   clear_address,
+    output logic [9:0]   clear_address,
     output logic         clear_done,
     output logic         busy,
     output logic         sram_request
 );
 
-    logic [9:0]  clear_count;
+    logic [10:0] clear_count;
 
     logic        writeback_issue;
     logic        load_issue;
     logic        capture;
+    logic        handover;
+    logic        field_step;
     logic        loading;
-    logic [1:0]  issue_pair;
-    logic [1:0]  load_pair;
+    logic [2:0]  group_index;
+    logic [2:0]  load_group;
 
     logic [7:0]  loaded_mark;
     logic [23:0] loaded_slot;
     logic [47:0] loaded_phase;
+    logic [3:0]  low_mark;
+    logic [11:0] low_slot;
+    logic [23:0] low_phase;
+    logic [3:0]  high_mark;
+    logic [11:0] high_slot;
+    logic [23:0] high_phase;
+    logic [3:0]  next_mark;
+    logic [11:0] next_slot;
+    logic [23:0] next_phase;
+
+    logic        entry_mark;
+    logic [2:0]  entry_slot;
+    logic [5:0]  entry_phase;
+
+    logic        sram_enable;
+    logic        sram_write;
+    logic [9:0]  sram_address;
+    logic [3:0]  sram_field;
+    logic [15:0] sram_data;
+    logic [63:0] write_mask;
+    logic [63:0] read_data;
+    logic [3:0]  read_select;
+    logic [63:0] read_word;
+    logic [3:0]  field_select;
+    logic [15:0] read_field;
 
     logic        store_clock;
     logic        clear_clock;
-    logic [1:0]  macro_request;
+    logic        capture_clock;
+    logic        handover_clock;
+    logic        read_clock;
+    logic        field_clock;
 
     // Gate the clear count once the clear is done
     clock_gate u_clear_gate (
@@ -47,34 +77,36 @@
     // Count the clear from edge R
     always_ff @(posedge clear_clock or negedge reset_n) begin
         if (!reset_n) begin
-            clear_count <= 10'd0;
+            clear_count <= 11'd0;
         end else if (!clear_done) begin
-            clear_count <= clear_count + 10'd1;
+            clear_count <= clear_count + 11'd1;
         end
     end
 
-    // Release samples at edge R + 520
+    // Release samples at edge R + 1032
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             clear_done <= 1'b0;
-        end else if (clear_count == 10'd520) begin
+        end else if (clear_count == 11'd1032) begin
             clear_done <= 1'b1;
         end
     end
 
-    assign clear_active = !clear_count[9];
-    assign clear_address = clear_count[8:0];
+    assign clear_active = !clear_count[10];
+    assign clear_address = clear_count[9:0];
 
     // Hold the lane's gates open through the clear and the boundary sequence
     assign busy = ~clear_done | (sequence_step != 5'd0);
 
     // Decode the boundary steps
-    assign writeback_issue = sequence_step >= 5'd3 && sequence_step <= 5'd6;
+    assign writeback_issue = sequence_step >= 5'd3 && sequence_step <= 5'd10;
     assign capture = sequence_step == 5'd6;
-    assign load_issue = sequence_step >= 5'd7 && sequence_step <= 5'd10;
-    assign loading = sequence_step >= 5'd10 && sequence_step <= 5'd13;
-    assign issue_pair = writeback_issue ? 2'(sequence_step - 5'd3) : 2'(sequence_step - 5'd7);
-    assign load_pair = 2'(sequence_step - 5'd10);
+    assign handover = sequence_step == 5'd10;
+    assign load_issue = sequence_step >= 5'd11 && sequence_step <= 5'd18;
+    assign field_step = sequence_step >= 5'd13 && sequence_step <= 5'd22;
+    assign loading = sequence_step >= 5'd15 && sequence_step <= 5'd22;
+    assign group_index = 3'(sequence_step - 5'd3);
+    assign load_group = 3'(sequence_step - 5'd15);
 
     // Gate interface registers outside clear and sequence
     clock_gate u_store_gate (
@@ -85,105 +117,151 @@
     );
 
     // Capture the loads fixed by the tracker update
+    // Groups 4 to 7 are still to be written back at the capture, so their
+    // entries wait in the next set and join the frame set after step 10.
+    clock_gate u_capture_gate (
+        .clk(lane_clk),
+        .enable(capture | ~reset_n),
+        .test_enable(scan_en),
+        .gated_clk(capture_clock)
+    );
+
+    always_ff @(posedge capture_clock or negedge reset_n) begin
+        if (!reset_n) begin
+            low_mark <= 4'd0;
+            low_slot <= 12'd0;
+            low_phase <= 24'd0;
+        end else begin
+            low_mark <= group_resume[3:0];
+            low_slot <= group_slot[11:0];
+            low_phase <= group_phase[23:0];
+        end
+    end
+
+    always_ff @(posedge capture_clock) begin
+        next_mark <= group_resume[7:4];
+        next_slot <= group_slot[23:12];
+        next_phase <= group_phase[47:24];
+    end
+
+    // Hand groups 4 to 7 over after their write-backs
+    clock_gate u_handover_gate (
+        .clk(lane_clk),
+        .enable(handover | ~reset_n),
+        .test_enable(scan_en),
+        .gated_clk(handover_clock)
+    );
+
+    always_ff @(posedge handover_clock or negedge reset_n) begin
+        if (!reset_n) begin
+            high_mark <= 4'd0;
+            high_slot <= 12'd0;
+            high_phase <= 24'd0;
+        end else begin
+            high_mark <= next_mark;
+            high_slot <= next_slot;
+            high_phase <= next_phase;
+        end
+    end
+
+    assign loaded_mark = {high_mark, low_mark};
+    assign loaded_slot = {high_slot, low_slot};
+    assign loaded_phase = {high_phase, low_phase};
+
+    // Pick the group's address, one group a step
+    assign entry_mark = loaded_mark[group_index];
+    assign entry_slot = loaded_slot[3 * group_index +: 3];
+    assign entry_phase = loaded_phase[6 * group_index +: 6];
+
+    // Issue clear, write-back and load commands
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            sram_enable <= 1'b0;
+            sram_write <= 1'b0;
+        end else begin
+            sram_enable <= clear_active || ((writeback_issue || load_issue) && entry_mark);
+            sram_write <= clear_active || writeback_issue;
+        end
+    end
+
+    always_ff @(posedge store_clock) begin
+        if (clear_active) begin
+            sram_address <= clear_address;
+            sram_field <= 4'hF;
+            sram_data <= 16'd0;
+        end else begin
+            sram_address <= {group_index, entry_slot, entry_phase[5:2]};
+            sram_field <= 4'd1 << entry_phase[1:0];
+            sram_data <= template_values[16 * group_index +: 16];
+        end
+    end
+
+    // Spread the field over the bit mask
+    for (genvar f = 0; f < 4; f++) begin : field
+        assign write_mask[16 * f +: 16] = {16{sram_field[f]}};
+    end
+
+    sram_1024x64 u_sram (
+        .clk(clk),
+        .scan_en(scan_en),
+        .enable(sram_enable),
+        .write(sram_write),
+        .address(sram_address),
+        .write_data({4{sram_data}}),
+        .write_mask(write_mask),
+        .read_data(read_data)
+    );
+
+    assign sram_request = sram_enable | sram_write;
+
+    // Follow a read to its data
     always_ff @(posedge store_clock or negedge reset_n) begin
         if (!reset_n) begin
-            loaded_mark <= 8'd0;
-            loaded_slot <= 24'd0;
-            loaded_phase <= 48'd0;
-        end else if (capture) begin
-            loaded_mark <= group_resume;
-            loaded_slot <= group_slot;
-            loaded_phase <= group_phase;
-        end
-    end
-
-    // Serve groups 4m to 4m + 3 from macro m
-    for (genvar m = 0; m < 2; m++) begin : macro
-        logic [2:0]  group_index;
-        logic        entry_mark;
-        logic [2:0]  entry_slot;
-        logic [5:0]  entry_phase;
-
-        logic        sram_enable;
-        logic        sram_write;
-        logic [8:0]  sram_address;
-        logic [3:0]  sram_field;
-        logic [15:0] sram_data;
-        logic [63:0] write_mask;
-        logic [63:0] read_data;
-        logic [3:0]  read_select;
-        logic [15:0] read_field;
-
-        // Pick the group's load address
-        assign group_index = {1'(m), issue_pair};
-
-        assign entry_mark = loaded_mark[group_index];
-        assign entry_slot = loaded_slot[3 * group_index +: 3];
-        assign entry_phase = loaded_phase[6 * group_index +: 6];
-
-        // Issue clear, write-back and load commands
-        always_ff @(posedge clk or negedge reset_n) begin
-            if (!reset_n) begin
-                sram_enable <= 1'b0;
-                sram_write <= 1'b0;
-            end else begin
-                sram_enable <= clear_active || ((writeback_issue || load_issue) && entry_mark);
-                sram_write <= clear_active || writeback_issue;
-            end
-        end
-
-        always_ff @(posedge store_clock) begin
-            if (clear_active) begin
-                sram_address <= clear_address;
-                sram_field <= 4'hF;
-                sram_data <= 16'd0;
-            end else begin
-                sram_address <= {issue_pair, entry_slot, entry_phase[5:2]};
-                sram_field <= 4'd1 << entry_phase[1:0];
-                sram_data <= template_values[16 * group_index +: 16];
-            end
-        end
-
-        // Spread the field over the bit mask
-        for (genvar f = 0; f < 4; f++) begin : field
-            assign write_mask[16 * f +: 16] = {16{sram_field[f]}};
-        end
-
-        sram_512x64 u_sram (
-            .clk(clk),
-            .scan_en(scan_en),
-            .enable(sram_enable),
-            .write(sram_write),
-            .address(sram_address),
-            .write_data({4{sram_data}}),
-            .write_mask(write_mask),
-            .read_data(read_data)
-        );
-
-        // Follow a read to its data
-        always_ff @(posedge store_clock or negedge reset_n) begin
-            if (!reset_n) begin
-                read_select <= 4'd0;
-            end else begin
-                read_select <= sram_field & {4{sram_enable && !sram_write}};
-            end
-        end
-
-        // Register the read field, zero for an unmarked group
-        always_ff @(posedge store_clock) begin
-            read_field <= ({16{read_select[0]}} & read_data[15:0])
-                        | ({16{read_select[1]}} & read_data[31:16])
-                        | ({16{read_select[2]}} & read_data[47:32])
-                        | ({16{read_select[3]}} & read_data[63:48]);
+            read_select <= 4'd0;
+        end else begin
+            read_select <= sram_field & {4{sram_enable && !sram_write}};
         end
+    end
 
-        assign load_value[16 * m +: 16] = read_field;
-        assign macro_request[m] = sram_enable | sram_write;
+    // Register the read word at the macro's pins
+    clock_gate u_read_gate (
+        .clk(lane_clk),
+        .enable(|read_select),
+        .test_enable(scan_en),
+        .gated_clk(read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+        read_word <= read_data;
     end
 
-    assign sram_request = |macro_request;
+    // Register the read field, zero for an unmarked group
+    // The gate stays open one edge past the last load, so the select and the
+    // field fall back to zero before the lane may sleep.
+    clock_gate u_field_gate (
+        .clk(lane_clk),
+        .enable(field_step | ~reset_n),
+        .test_enable(scan_en),
+        .gated_clk(field_clock)
+    );
+
+    always_ff @(posedge field_clock or negedge reset_n) begin
+        if (!reset_n) begin
+            field_select <= 4'd0;
+        end else begin
+            field_select <= read_select;
+        end
+    end
+
+    always_ff @(posedge field_clock) begin
+        read_field <= ({16{field_select[0]}} & read_word[15:0])
+                    | ({16{field_select[1]}} & read_word[31:16])
+                    | ({16{field_select[2]}} & read_word[47:32])
+                    | ({16{field_select[3]}} & read_word[63:48]);
+    end
 
-    // Load both macros' groups together
-    assign load_enable = loading ? 8'b0001_0001 << load_pair : 8'd0;
+    // Load one group a step, the field on both halves
+    assign load_value = {2{read_field}};
+    assign load_enable = loading ? 8'd1 << load_group : 8'd0;
 
 endmodule
