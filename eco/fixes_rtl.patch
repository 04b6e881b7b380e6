diff -ruN a/rtl/gpdm_line_buffer.sv b/rtl/gpdm_line_buffer.sv
--- a/rtl/gpdm_line_buffer.sv
+++ b/rtl/gpdm_line_buffer.sv
@@ -36,7 +36,7 @@
   output logic                 status_frame_open,
   output logic                 status_flushing,
   output logic                 status_in_step,
-  output logic                 inject_armed,
+  output logic                 inject_done,
   output logic [5:0]           errors,
   output logic [5:0][15:0]     parity_count,
 
@@ -160,6 +160,23 @@
     with_parity = {~^value, value};
   endfunction
 
+  // Count at or above a limit. The greater and equal terms of the bits are
+  // joined in a tree, because a plain compare came out of synthesis as a
+  // ripple chain, which is long for a path that starts at a lite_clk register.
+  function automatic logic at_or_above(input logic [15:0] count, input logic [15:0] limit);
+    logic [15:0] greater;
+    logic [15:0] equal;
+    greater = count & ~limit;
+    equal = ~(count ^ limit);
+    for (int span = 1; span < 16; span = span * 2) begin
+      for (int index = 0; index < 16; index = index + 2 * span) begin
+        greater[index] = greater[index + span] || (equal[index + span] && greater[index]);
+        equal[index] = equal[index + span] && equal[index];
+      end
+    end
+    at_or_above = greater[0] || equal[0];
+  endfunction
+
   // Sequencer state
   logic        phase_q;
   logic [9:0]  word_q;
@@ -211,6 +228,8 @@
   logic frame_start;
   logic frame_step;
   logic flush_step;
+  logic pause_full;
+  logic pause_over;
   logic abandon;
   logic read_issue;
   logic write_issue;
@@ -250,8 +269,7 @@
   logic [7*2*12-1:0]     column_d;
 
   // Register file side
-  logic       arm_seen_q;
-  logic       inject_armed_q;
+  logic       inject_done_q;
   logic [5:0] errors_q;
   logic [5:0] error_set;
   logic [5:0] clear_seen_q;
@@ -304,17 +322,22 @@
   assign flush_step = advance && flush_q && beat_ready;
 
   // A frame that runs in step with a flush and whose input pauses longer than
-  // the flush timeout is abandoned, and the flush goes on alone.
-  assign abandon = pause_case && cfg_flush_timeout != 16'd0 && pause_low_q == 8'd0 && pause_high_q == 8'd0;
+  // the flush timeout is abandoned, and the flush goes on alone. Only advancing
+  // cycles count, so a stall holds the count. The count is compared with the
+  // live FLUSH_TIMEOUT, which a write may change during a pause.
+  assign pause_full = pause_low_q == 8'hFF && pause_high_q == 8'hFF;
+  assign pause_over = at_or_above({pause_high_q, pause_low_q}, cfg_flush_timeout) && cfg_flush_timeout != 16'd0;
+  assign abandon = advance && pause_case && pause_over;
 
   always_ff @(posedge clk) begin
-    if (rst || !pause_case) begin
-      {pause_high_q, pause_low_q} <= cfg_flush_timeout;
-    end else if (pause_low_q != 8'd0) begin
-      pause_low_q <= pause_low_q - 8'd1;
-    end else if (pause_high_q != 8'd0) begin
-      pause_low_q <= 8'hFF;
-      pause_high_q <= pause_high_q - 8'd1;
+    if (rst || (advance && !pause_case)) begin
+      pause_low_q <= 8'd0;
+      pause_high_q <= 8'd0;
+    end else if (advance && !pause_full) begin
+      pause_low_q <= pause_low_q + 8'd1;
+      if (pause_low_q == 8'hFF) begin
+        pause_high_q <= pause_high_q + 8'd1;
+      end
     end
   end
 
@@ -539,7 +562,7 @@
     end
   end
 
-  assign inject_now = inject_armed_q && frame_case && phase_q;
+  assign inject_now = inject_arm && !inject_done_q && frame_case && phase_q;
   assign new_slot = {with_parity(beat_pixels[23:12]), with_parity(beat_pixels[11:0]), even_pixels_q}
                   ^ {inject_now, 12'd0, inject_now, 12'd0, inject_now, 12'd0, inject_now, 12'd0};
 
@@ -665,23 +688,16 @@
   end
 
   // Parity injection
-  // The register file strobe lasts two core cycles, so only its first cycle
-  // arms, and a strobe while armed leaves a single injection pending.
+  // The register file holds the arm until it sees inject_done, and inject_done
+  // holds until the arm has fallen. The flag takes no core reset, because a
+  // reset that came before the arm falls would let the same arm inject again.
+  // A write-back in a core reset cycle never reaches the macros, so it does
+  // not count as the injection.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      arm_seen_q <= 1'b0;
-      inject_armed_q <= 1'b0;
-    end else begin
-      arm_seen_q <= inject_arm;
-      if (inject_armed_q) begin
-        inject_armed_q <= !(advance && inject_now);
-      end else begin
-        inject_armed_q <= inject_arm && !arm_seen_q;
-      end
-    end
+    inject_done_q <= inject_arm && (inject_done_q || (advance && inject_now && !rst));
   end
 
-  assign inject_armed = inject_armed_q;
+  assign inject_done = inject_done_q;
 
   // Error flags
   // The clear acts in the first cycle of the register file strobe only, and a
diff -ruN a/rtl/gpdm_regfile.sv b/rtl/gpdm_regfile.sv
--- a/rtl/gpdm_regfile.sv
+++ b/rtl/gpdm_regfile.sv
@@ -38,13 +38,15 @@
   // Strobes, one lite_clk cycle each
   output logic              clear_parity,
   output logic [5:0]        clear_errors,
+
+  // Parity injection, armed until the core has acted
   output logic              inject_arm,
+  input  logic              inject_done,
 
   // Core status
   input  logic              status_frame_open,
   input  logic              status_flushing,
   input  logic              status_in_step,
-  input  logic              inject_armed,
   input  logic [5:0]        errors,
   input  logic [5:0][15:0]  parity_count,
   input  logic              mbist_done,
@@ -213,15 +215,26 @@
     if (rst) begin
       clear_parity <= 1'b0;
       clear_errors <= 6'd0;
-      inject_arm <= 1'b0;
     end
     else begin
       clear_parity <= write_now && aw_word_q == CONTROL && write_value[0];
-      inject_arm <= write_now && aw_word_q == CONTROL && write_value[8];
       clear_errors <= write_now && aw_word_q == ERRORS ? write_value[5:0] : 6'd0;
     end
   end
 
+  // Parity injection arm
+  // The core's report clears the arm, also against a write of CONTROL[8] in
+  // the same cycle, because the core must see the arm fall before a new one.
+  // That write met an arm that still read 1, so it counts as a write while armed.
+  always_ff @(posedge clk) begin
+    if (rst)
+      inject_arm <= 1'b0;
+    else if (inject_done)
+      inject_arm <= 1'b0;
+    else if (write_now && aw_word_q == CONTROL && write_value[8])
+      inject_arm <= 1'b1;
+  end
+
   // Read data
   assign read_word = s_axil_araddr[7:2];
 
@@ -229,7 +242,7 @@
     read_value = 32'd0;
     case (read_word)
       ID: read_value = ID_VALUE;
-      CONTROL: read_value[8] = inject_armed;
+      CONTROL: read_value[8] = inject_arm;
       WIDTH: read_value[12:0] = cfg_width;
       HEIGHT: read_value[12:0] = cfg_height;
       BORDER: read_value[1:0] = cfg_border;
diff -ruN a/rtl/gyulor_pdm.sv b/rtl/gyulor_pdm.sv
--- a/rtl/gyulor_pdm.sv
+++ b/rtl/gyulor_pdm.sv
@@ -95,10 +95,10 @@
   logic             clear_parity;
   logic [5:0]       clear_errors;
   logic             inject_arm;
+  logic             inject_done;
   logic             status_frame_open;
   logic             status_flushing;
   logic             status_in_step;
-  logic             inject_armed;
   logic [5:0]       errors;
   logic [5:0][15:0] parity_count;
   logic             mbist_done;
@@ -137,10 +137,10 @@
     .clear_parity       (clear_parity),
     .clear_errors       (clear_errors),
     .inject_arm         (inject_arm),
+    .inject_done        (inject_done),
     .status_frame_open  (status_frame_open),
     .status_flushing    (status_flushing),
     .status_in_step     (status_in_step),
-    .inject_armed       (inject_armed),
     .errors             (errors),
     .parity_count       (parity_count),
     .mbist_done         (mbist_done),
@@ -247,7 +247,7 @@
     .status_frame_open   (status_frame_open),
     .status_flushing     (status_flushing),
     .status_in_step      (status_in_step),
-    .inject_armed        (inject_armed),
+    .inject_done         (inject_done),
     .errors              (errors),
     .parity_count        (parity_count),
     .mbist_active        (mbist_active),
