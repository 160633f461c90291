--- a/rtl/top/bcc_sweep_gen.sv
+++ b/rtl/top/bcc_sweep_gen.sv
@@ -1,10 +1,12 @@
 // Sweep position generator
 // A synchronised mirror_hsync edge starts a line when the generator is idle, either at a latched
-// frame start or at the next line of an open frame. The line sends its token, then LINE_LEAD
-// cycles later ACTIVE positions on consecutive cycles, and the last line of a frame is followed
-// by a frame end token. The global registers are captured at the edge that starts the line. The
-// line token carries on x the y expected for the next line, so that the partitions can build its
-// warp row ahead.
+// frame start or at the next line of an open frame. The line sends its token, with the next line's
+// y on x so that the partitions can build its warp row ahead, then LINE_LEAD cycles later ACTIVE
+// positions on consecutive cycles, and the last line of a frame is followed by a frame end token.
+// The global registers are captured at the edge that starts the line, and a frame end token
+// carries Y_START as it stands when the token is sent. A frame starts at the y of the frame end
+// token before it, which the line writers were released to, and y stops at 0xFFFF instead of
+// wrapping.
 module bcc_sweep_gen
   import bcc_pkg::*;
 (
@@ -154,11 +156,15 @@
   // Line capture
   // The next line's y is summed a cycle ahead, which keeps the adder off the path from the
   // clk_axi registers through the line decision.
+  logic [16:0] line_y_sum;
   logic [15:0] line_y_next;
+  logic [15:0] frame_y;
   logic        capture_clk;
 
+  assign line_y_sum = {1'b0, line_y} + {10'd0, y_step_used};
+
   always_ff @(posedge clk) begin
-    line_y_next <= line_y + {9'd0, y_step_used};
+    line_y_next <= line_y_sum[16] ? 16'hFFFF : line_y_sum[15:0];
   end
 
   bcc_clock_gate u_capture_gate (
@@ -176,7 +182,7 @@
     line_y_step <= y_step_used;
     if (start_frame) begin
       line_index <= 11'd0;
-      line_y <= y_start;
+      line_y <= send_end ? y_start : frame_y;
       last_line <= lines_used == 12'd1;
     end else begin
       line_index <= next_index[10:0];
@@ -245,21 +251,21 @@
   logic [15:0] x_next;
   logic [15:0] y_next;
   logic [15:0] y_hint;
+  logic [16:0] hint_sum;
   logic        out_clk;
 
   assign out_load = (state == RUN) | token_due | tail_end | send_end;
 
   // Next line's y from this line's registers, Y_START after the frame's last line
-  assign y_hint = last_line ? line_y_start : line_y + {9'd0, line_y_step};
+  assign hint_sum = {1'b0, line_y} + {10'd0, line_y_step};
+  assign y_hint = last_line ? line_y_start : (hint_sum[16] ? 16'hFFFF : hint_sum[15:0]);
   assign x_next = token_due ? y_hint : x_position;
+  assign y_next = (send_end | tail_end) ? y_start : line_y;
 
-  always_comb begin
-    if (send_end) begin
-      y_next = y_start;
-    end else if (tail_end) begin
-      y_next = line_y_start;
-    end else begin
-      y_next = line_y;
+  // Start of the next frame
+  always_ff @(posedge clk) begin
+    if (send_end | tail_end) begin
+      frame_y <= y_start;
     end
   end
 
