--- a/rtl/channel/bcc_config.sv
+++ b/rtl/channel/bcc_config.sv
@@ -15,6 +15,7 @@
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic [2:0]  y_shift,
+  output logic        blank,
   output logic [10:0] src_lines,
   output logic [10:0] last_line,
   output logic        ctrl_write,
@@ -98,12 +99,14 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       y_shift <= 3'd0;
+      blank <= 1'b0;
       src_lines <= 11'd1024;
       last_line <= 11'd1023;
       status <= 2'b00;
     end else begin
       if (ctrl_write && wstrb_q[0]) begin
         y_shift <= wdata_q[2:0];
+        blank <= wdata_q[4];
       end
       if (register_write && address_q == ADDR_SRC_LINES && wstrb_q[0]) begin
         src_lines[7:0] <= wdata_q[7:0];
@@ -125,7 +128,7 @@
   always_comb begin
     register_word = 32'd0;
     if (address_q == ADDR_CTRL) begin
-      register_word = {29'd0, y_shift};
+      register_word = {27'd0, blank, 1'b0, y_shift};
     end else if (address_q == ADDR_SRC_LINES) begin
       register_word = {21'd0, src_lines};
     end else if (address_q == ADDR_STATUS) begin
--- a/rtl/bcc_channel.sv
+++ b/rtl/bcc_channel.sv
@@ -276,6 +276,7 @@
 
   // Configuration
   logic [2:0]  y_shift;
+  logic        blank;
   logic [10:0] src_lines;
   logic [10:0] last_line;
   logic        ctrl_write;
@@ -306,6 +307,7 @@
     .cfg_ack          (cfg_ack),
     .cfg_rdata        (cfg_rdata),
     .y_shift          (y_shift),
+    .blank            (blank),
     .src_lines        (src_lines),
     .last_line        (last_line),
     .ctrl_write       (ctrl_write),
@@ -500,6 +502,45 @@
     .sample_s15          (sample_s15)
   );
 
+  // Channel blank
+  // A line's BLANK is taken at its token and copied on while the line's first position is in the input register.
+  // It can't be copied any later, because on a short line at the shortest period the next token arrives before
+  // the first position reaches the output register.
+  logic first_position;
+  logic token_blank;
+  logic blank_low;
+  logic blank_high;
+
+  assign first_position = stage_valid[1] && sol_stage[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      token_blank <= 1'b0;
+    end else if (pos_line_s1) begin
+      token_blank <= blank;
+    end
+  end
+
+  // One copy for each half of the output register keeps the loads within the fanout limit of 8. keep stops
+  // synthesis from merging the copies.
+  (* keep *)
+  always_ff @(posedge control_clk) begin
+    if (!rst_n) begin
+      blank_low <= 1'b0;
+    end else if (first_position) begin
+      blank_low <= token_blank;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge control_clk) begin
+    if (!rst_n) begin
+      blank_high <= 1'b0;
+    end else if (first_position) begin
+      blank_high <= token_blank;
+    end
+  end
+
   // Output register
   always_ff @(posedge control_clk) begin
     if (!rst_n) begin
@@ -513,7 +554,8 @@
 
   always_ff @(posedge control_clk) begin
     if (stage_valid[CHANNEL_LATENCY-1]) begin
-      out_sample <= sample_s15;
+      out_sample[7:0] <= sample_s15[7:0] & {8{!blank_low}};
+      out_sample[15:8] <= sample_s15[15:8] & {8{!blank_high}};
     end
   end
 
