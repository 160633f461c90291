--- a/design.json
+++ b/design.json
@@ -12,9 +12,10 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach", "+test=r2_word_phase",
-                 "+test=r3_short_flyback", "+test=r5_mesh_edges", "+test=r6_image_edges", "+test=r7_sync",
-                 "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank"]
+    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach",
+                 "+test=r2_word_phase +then=r3_short_flyback", "+test=r5_mesh_edges +then=r6_image_edges",
+                 "+test=r7_sync", "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank",
+                 "+test=y_start_down", "+test=y_saturate"]
   },
   "spec": "doc/plan.rst",
   "model": "model/bcc_model.py",
--- a/designs/bcc_channel.json
+++ b/designs/bcc_channel.json
@@ -11,9 +11,10 @@
     "data": ["tests/cases"],
     "instance": "dut.u_ch0",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach", "+test=r2_word_phase",
-                 "+test=r3_short_flyback", "+test=r5_mesh_edges", "+test=r6_image_edges", "+test=r7_sync",
-                 "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank"]
+    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach",
+                 "+test=r2_word_phase +then=r3_short_flyback", "+test=r5_mesh_edges +then=r6_image_edges",
+                 "+test=r7_sync", "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank",
+                 "+test=y_start_down", "+test=y_saturate"]
   },
   "spec": "doc/plan.rst",
   "model": "model/bcc_model.py",
--- a/tb/bcc_ref_pkg.sv
+++ b/tb/bcc_ref_pkg.sv
@@ -33,6 +33,11 @@
     return sat16(above + rnd((below - above) * fy, 6 + yshift));
   endfunction
 
+  // y of the next line in a frame, which stops at 0xFFFF
+  function automatic int next_line_y(int y, int ystep);
+    return int'(min2(longint'(y) + min2(ystep & 'h7F, 64), 'hFFFF));
+  endfunction
+
   // Map cell in y for a line
   function automatic int cell_y(longint y, int yshift);
     return int'(min2(y >>> (6 + yshift), 14));
--- a/tb/bcc_tb.sv
+++ b/tb/bcc_tb.sv
@@ -48,6 +48,7 @@
 
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
   localparam int RECS = 64;
+  localparam int SOURCE_MAX = 2048;
   localparam int RESP_ABORT = -1;
 
   // Run control
@@ -148,6 +149,52 @@
     g_lines = 1024;
     g_enable = 0;
     sync_error_expected = 0;
+    ystart_record(cyc, cyc, 0);
+  endfunction
+
+  // Y_START writes in the order that the model took them, each from the cycle in which its access
+  // started to the cycle of its response, and the edges of the latest frame end tokens
+  longint ystart_from [$];
+  longint ystart_to [$];
+  int     ystart_value [$];
+  longint end_edges [$];
+
+  // Y_START as the register held it at edge t
+  function automatic int ystart_at(longint t);
+    int value;
+    value = 0;
+    foreach (ystart_to[k]) begin
+      if (ystart_to[k] < t) value = ystart_value[k];
+    end
+    return value;
+  endfunction
+
+  // A frame end token inside a write that changes Y_START carries either value
+  function automatic void ystart_check(longint from, longint to, longint token);
+    if (token >= from - 2 && token <= to + 2) begin
+      bench_error($sformatf("Y_START write from cycle %0d to %0d too close to the frame end token at %0d", from, to,
+                            token));
+    end
+  endfunction
+
+  function automatic void ystart_record(longint from, longint to, int value);
+    if (value != ystart_at(NEVER)) begin
+      foreach (end_edges[k]) ystart_check(from, to, end_edges[k]);
+    end
+    ystart_from.push_back(from);
+    ystart_to.push_back(to);
+    ystart_value.push_back(value);
+  endfunction
+
+  // A frame starts at the y of the latest frame end token
+  function automatic int frame_start_y(longint e);
+    longint latest;
+    latest = -1;
+    foreach (end_edges[k]) begin
+      if (end_edges[k] <= e && end_edges[k] > latest) latest = end_edges[k];
+    end
+    if (latest < 0) bench_error("frame start with no frame end token before it");
+    return ystart_at(latest);
   endfunction
 
   // CH_CTRL.BLANK writes of each lane in the order of their later handshake, each with the edge of its
@@ -212,8 +259,8 @@
   int  fd_frame_lines [4];
   int  last_sof_frame [4];
   int  bound [4];
-  longint done_cyc [4][8][1024];
-  longint start_cyc [4][8][1024];
+  longint done_cyc [4][8][SOURCE_MAX];
+  longint start_cyc [4][8][SOURCE_MAX];
   int  done_fid [4][8];
   longint sof_cyc [4][8];
   bit  underrun_seen [4];
@@ -267,6 +314,7 @@
   // Figures
   longint active_cycles;
   longint valid_samples;
+  longint samples_checked;
   int     worst_latency;
   int     worst_skew;
   int     figure_lines;
@@ -315,6 +363,11 @@
 
   function automatic void frame_end_event(longint at);
     end_queue.push_back(at);
+    end_edges.push_back(at);
+    if (end_edges.size() > 16) void'(end_edges.pop_front());
+    for (int k = 1; k < ystart_to.size(); k++) begin
+      if (ystart_value[k] != ystart_value[k - 1]) ystart_check(ystart_from[k], ystart_to[k], at);
+    end
   endfunction
 
   function automatic void frame_end_process(longint at);
@@ -409,11 +462,11 @@
       gen_frame_ended = 0;
       gen_in_frame = 1;
       gen_line = 0;
-      gen_y = g_ystart;
+      gen_y = frame_start_y(e);
     end
     else if (gen_in_frame && gen_line < lines_eff - 1) begin
       gen_line++;
-      gen_y = (gen_y + int'(min2(g_ystep & 'h7F, 64))) & 'hFFFF;
+      gen_y = next_line_y(gen_y, g_ystep);
     end
     else begin
       return;
@@ -441,7 +494,7 @@
     if (done + 20 <= read_at) state = 0;
     else if (done >= read_at + 4) return 1;
     else state = 2;
-    if (line + RING_LINES < 1024) begin
+    if (line + RING_LINES < SOURCE_MAX) begin
       over = start_cyc[lane][fid % 8][line + RING_LINES];
       if (over >= 0 && over + 20 <= read_at) return 1;
       if (over >= 0 && over < read_at + 24) state = 2;
@@ -520,6 +573,9 @@
       for (int k = out_rec; k < rec_count; k++) begin
         if (rec_cut[k % RECS] > e + 2) rec_cut[k % RECS] = e + 2;
       end
+      for (int k = end_edges.size() - 1; k >= 0; k--) begin
+        if (end_edges[k] > e + 2) end_edges.delete(k);
+      end
       gen_on = 0;
       gen_in_frame = 0;
       gen_frame_ended = 0;
@@ -643,6 +699,7 @@
         else lit_samples++;
       end
       if (blank == 1 || (blank == 2 && seen == 0)) value = 0;
+      samples_checked++;
       if (seen !== value[15:0]) begin
         mismatch($sformatf("lane %0d line e0 %0d y %0d position %0d x %0d: sample %0d expected %0d with BLANK %0d%s",
                            lane, rec_e0[r], rec_y[r], i, (rec_xstart[r] + i * rec_xstep[r]) & 'hFFFF, seen, value,
@@ -748,7 +805,7 @@
           last_sof_frame[lane] = f;
           done_fid[lane][f % 8] = f;
           sof_cyc[lane][f % 8] = e;
-          for (int n = 0; n < 1024; n++) begin
+          for (int n = 0; n < SOURCE_MAX; n++) begin
             done_cyc[lane][f % 8][n] = -1;
             start_cyc[lane][f % 8][n] = -1;
           end
@@ -991,7 +1048,10 @@
         'h010: g_xstart = merge(g_xstart, data, strb) & 'hFFFF;
         'h014: g_xstep = merge(g_xstep, data, strb) & 'hFFFF;
         'h018: g_active = merge(g_active, data, strb) & 'h7FF;
-        'h01C: g_ystart = merge(g_ystart, data, strb) & 'hFFFF;
+        'h01C: begin
+          g_ystart = merge(g_ystart, data, strb) & 'hFFFF;
+          ystart_record(started, cyc, g_ystart);
+        end
         'h020: g_ystep = merge(g_ystep, data, strb) & 'h7F;
         'h024: g_lines = merge(g_lines, data, strb) & 'h7FF;
         default: ;
@@ -1659,7 +1719,14 @@
     end
     for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
     wait_fill(5);
-    sweep(16, 68 + 192);
+    fork
+      sweep(16, 68 + 192);
+      begin
+        wait_lines(2);
+        wait_cycles(20);
+        reg_write(16'h01C, 64);
+      end
+    join
     wait_cycles(150);
     set_globals(0, 64, 1024, 64, 64, 3);
     wait_fill(12);
@@ -1831,12 +1898,20 @@
     for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
     for (int frame = 0; frame < 3; frame++) begin
       if (frame > 0) begin
-        reg_write(16'h01C, starts[frame]);
         for (int lane = 0; lane < 4; lane++) reg_write(ch_addr(lane, 'h000), shifts[frame][lane]);
         for (int lane = 0; lane < 4; lane++) ch_yshift[lane] = shifts[frame][lane];
       end
       wait_fill(2);
-      sweep(5, 68 + 160 + 30);
+
+      // Next frame's start, sent with this frame's end token
+      fork
+        sweep(5, 68 + 160 + 30);
+        if (frame < 2) begin
+          wait_lines(1);
+          wait_cycles(20);
+          reg_write(16'h01C, starts[frame + 1]);
+        end
+      join
       wait_cycles(150);
     end
     expect_no_underrun("mesh edges");
@@ -2017,7 +2092,7 @@
     for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
     wait_fill(5);
 
-    // The frame end token carries the Y_START read at the last line's edge
+    // The frame end token carries Y_START as it stands when sent
     fork
       sweep(24, 290);
       begin
@@ -2080,11 +2155,17 @@
     end
     for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
     wait_fill(10);
-    sweep(6, 68 + 256);
+    fork
+      sweep(6, 68 + 256);
+      begin
+        wait_lines(1);
+        wait_cycles(20);
+        reg_write(16'h01C, 4 * 64 + 48);
+      end
+    join
     wait_cycles(150);
 
     // y = n + 0.75, with map writes against the row loader
-    reg_write(16'h01C, 4 * 64 + 48);
     wait_fill(14);
     fork
       sweep(6, 68 + 256);
@@ -2095,6 +2176,7 @@
         wait_lines(1);
         wait_cycles(200);
         reg_write(ch_addr(3, 'h400 + 4 * (16 * 8 + 1)), {16'(-100), 16'(64)});
+        reg_write(16'h01C, 4 * 64);
       end
     join
     wait_cycles(150);
@@ -2103,7 +2185,6 @@
     // Coefficients rewritten in blanked lines and in a flyback
     sweep(3, 400, 0);
     for (int lane = 0; lane < 2; lane++) load_coefs(lane, 1);
-    reg_write(16'h01C, 4 * 64);
     reg_write(16'h024, 2);
     wait_fill(14);
     fork
@@ -2140,6 +2221,82 @@
   endtask
 
 
+  // Sweep y of a run's frames against the y that each was meant to start at
+  task automatic check_frame_y(string what, int first, int frames, int lines, int starts [5], int step);
+    int r;
+    int y;
+    if (rec_count - first != frames * lines) begin
+      bench_error($sformatf("%s: %0d lines swept, %0d planned", what, rec_count - first, frames * lines));
+      return;
+    end
+    for (int k = 0; k < frames * lines; k++) begin
+      r = (first + k) % RECS;
+      y = starts[k / lines];
+      for (int n = 0; n < k % lines; n++) y = next_line_y(y, step);
+      if (rec_y[r] != y) bench_error($sformatf("%s: line %0d of frame %0d at y %0d, %0d planned", what, k % lines,
+                                               k / lines, rec_y[r], y));
+    end
+  endtask
+
+  // Y_START moved by over 20 lines between frames, with every lane's feed at full rate. The write after
+  // frame 0 goes out with frame 1's end token, so frame 1 still runs at the old y. The writes in
+  // frames 2 and 3 go out with their own frame's end token.
+  task automatic test_y_start_down();
+    int starts [5];
+    int blanks [5];
+    int first;
+    longint checked;
+    starts = '{'h07C0, 'h07C0, 'h0162, 'h0A20, 'h0110};
+    blanks = '{0, 88, 88, 96, 24};
+    image_e = 1237;
+    setup_frame('h07C0, 'h40, 3, 0, 'h40, 200, 48, 3, 1, 6, 0);
+    wait_feed_line(36, 20000);
+    wait_cycles(300);
+    first = rec_count;
+    checked = samples_checked;
+    for (int frame = 0; frame < 5; frame++) begin
+      wait_cycles(blanks[frame] * 256);
+      fork
+        sweep(3, 308);
+        if (frame == 2 || frame == 3) begin
+          wait_lines(frame - 1);
+          wait_cycles(20);
+          reg_write(16'h01C, starts[frame + 1]);
+        end
+      join
+      if (frame == 0) reg_write(16'h01C, starts[2]);
+    end
+    wait_cycles(150);
+    check_frame_y("y start down", first, 5, 3, starts, 'h40);
+    expect_no_underrun("y start down");
+    check_channel_status("y start down");
+    $display("y start down: %0d samples checked in %0d lines", samples_checked - checked, rec_count - first);
+  endtask
+
+  // y runs into 0xFFFF inside a frame and stays there
+  task automatic test_y_saturate();
+    int starts [5];
+    int first;
+    longint checked;
+    starts = '{'hFF40, 0, 0, 0, 0};
+    image_e = 3001;
+    setup_frame('hFF40, 'h40, 10, 32, 16 * 64, 64, 1032, 6, 1, 15, 0);
+    wait_feed_line(1026, 300000);
+    wait_cycles(300);
+    first = rec_count;
+    checked = samples_checked;
+    sweep(10, 360);
+    wait_cycles(150);
+    check_frame_y("y saturate", first, 1, 10, starts, 'h40);
+    for (int k = 3; k < 10; k++) begin
+      if (rec_y[(first + k) % RECS] != 'hFFFF) bench_error($sformatf("y saturate: line %0d not at y 0xFFFF", k));
+    end
+    expect_no_underrun("y saturate");
+    check_channel_status("y saturate");
+    $display("y saturate: %0d samples checked in %0d lines", samples_checked - checked, rec_count - first);
+  endtask
+
+
   // Channel blank
 
   function automatic logic [31:0] ctrl_value(int lane, bit blank);
@@ -2531,6 +2688,8 @@
       "release_clamp": test_release_clamp();
       "model_vectors": test_model_vectors();
       "blank": test_blank();
+      "y_start_down": test_y_start_down();
+      "y_saturate": test_y_saturate();
       default: bench_error($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2568,6 +2727,7 @@
     active_cycles = 0;
     beats_taken = 0;
     valid_samples = 0;
+    samples_checked = 0;
     rst_prev = 1;
     core_reset = 0;
     core_reset_end = NEVER;
@@ -2659,8 +2819,9 @@
     $display("FIGURE cycles %0d", cyc);
     $display("source frames taken %0d %0d %0d %0d, bound %0d %0d %0d %0d", fd_frame[0], fd_frame[1], fd_frame[2],
              fd_frame[3], bound[0], bound[1], bound[2], bound[3]);
-    $display("lines %0d, active cycles %0d, valid samples %0d, underrun samples %0d %0d %0d %0d", rec_count,
-             active_cycles, valid_samples, underrun_count[0], underrun_count[1], underrun_count[2], underrun_count[3]);
+    $display("lines %0d, active cycles %0d, valid samples %0d, samples checked %0d, underrun samples %0d %0d %0d %0d",
+             rec_count, active_cycles, valid_samples, samples_checked, underrun_count[0], underrun_count[1],
+             underrun_count[2], underrun_count[3]);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
--- a/tests/bcc_warp_row_tb.sv
+++ b/tests/bcc_warp_row_tb.sv
@@ -169,6 +169,10 @@
   bit     vsync_prev;
   int     gen_line;
   int     gen_y;
+  int     end_y;
+  bit     end_pending;
+  longint end_at;
+  longint end_sent;
   longint last_e0;
   longint gen_free_from;
   int     frame_bind [4];
@@ -359,7 +363,7 @@
       if (gen_in_frame) bench_error("frame start before the last line, which this bench does not sweep");
       gen_in_frame = 1;
       gen_line = 0;
-      gen_y = g_ystart;
+      gen_y = end_y;
       for (int lane = 0; lane < 4; lane++) begin
         if (lines_taken[lane] != SOURCE_LINES || fd_frame[lane] != sof_frame[lane] + 1) begin
           bench_error($sformatf("lane %0d source frame %0d not complete at the frame start", lane, sof_frame[lane]));
@@ -369,7 +373,7 @@
     end
     else if (gen_in_frame && gen_line < lines_eff - 1) begin
       gen_line++;
-      gen_y = (gen_y + int'(min2(g_ystep & 'h7F, 64))) & 'hFFFF;
+      gen_y = next_line_y(gen_y, g_ystep);
     end
     else begin
       return;
@@ -386,7 +390,11 @@
     for (int lane = 0; lane < 4; lane++) rec_bind[r][lane] = frame_bind[lane];
     rec_count++;
     gen_free_from = e + 68 + rec_active[r];
-    if (gen_line >= lines_eff - 1) gen_in_frame = 0;
+    if (gen_line >= lines_eff - 1) begin
+      gen_in_frame = 0;
+      end_pending = 1;
+      end_at = e + 67 + rec_active[r];
+    end
     ->line_started;
   endfunction
 
@@ -514,6 +522,11 @@
     snap_rresp = s_axi_rresp;
     if (mirror_vsync && !vsync_prev && gen_on) vsync_latched = 1;
     if (mirror_hsync && !hsync_prev) hsync_edge(cyc);
+    if (end_pending && cyc >= end_at) begin
+      end_y = g_ystart;
+      end_sent = end_at;
+      end_pending = 0;
+    end
     hsync_prev = mirror_hsync;
     vsync_prev = mirror_vsync;
     while (eval_count < rec_count && rec_e0[eval_count % RECS] + 67 <= cyc) begin
@@ -631,10 +644,13 @@
     return 16'(16'h4000 + 16'h1000 * lane + offset);
   endfunction
 
-  // Global register write; the generator reads it at the next hsync edge
+  // Global register write; the generator reads it at the next hsync edge, and Y_START also when it
+  // sends a frame end token
   task automatic global_write(input logic [15:0] addr, input logic [31:0] data);
     int resp;
     longint b_at;
+    longint started;
+    started = snap_cyc;
     axi_write(addr, data, -1, resp, b_at);
     if (resp != 0) begin
       mismatch($sformatf("write of 0x%04h answered %0d", addr, resp));
@@ -642,11 +658,18 @@
     end
     if (b_at - last_e0 < 10) bench_error("global register write too close to an hsync edge");
     last_global_b = b_at;
+    if (addr == 16'h01C && (data & 'hFFFF) != g_ystart) begin
+      if ((end_pending && end_at <= b_at + 2) || (!end_pending && end_sent >= started - 2)) begin
+        bench_error($sformatf("Y_START write from cycle %0d to %0d too close to a frame end token", started, b_at));
+      end
+    end
     case (addr)
       16'h004: begin
         if (data[0] && !g_enable) begin
           gen_on = 1;
           gen_in_frame = 0;
+          end_y = g_ystart;
+          end_sent = b_at;
         end
         if (!data[0]) gen_on = 0;
         g_enable = data[0];
@@ -798,6 +821,7 @@
   int plan_xstart [PLAN_SIZE];
   int plan_xstep [PLAN_SIZE];
   int plan_ystep [PLAN_SIZE];
+  int plan_ystart;
   int frames_swept;
 
   function automatic void plan_line(int k, int active, int ystep);
@@ -824,7 +848,8 @@
   endfunction
 
   // One sweep frame at the shortest hsync period, 68 + ACTIVE cycles. The registers of line
-  // k + 1 are written during line k, from 12 cycles after its edge.
+  // k + 1 are written during line k, from 12 cycles after its edge. A planned Y_START is written
+  // at the same time in the last line, so that its frame end token carries it.
   task automatic sweep_frame(int count, bit open_next = 1);
     longint n;
     int period;
@@ -852,6 +877,11 @@
         if (plan_xstep[k + 1] != plan_xstep[k]) global_write(16'h014, plan_xstep[k + 1]);
         if (snap_cyc > n + period - 10) bench_error($sformatf("registers of line %0d written too late", k + 1));
       end
+      else if (plan_ystart >= 0) begin
+        wait_edge(n + 13);
+        global_write(16'h01C, plan_ystart);
+        plan_ystart = -1;
+      end
       wait_edge(n + period);
     end
     wait_cycles(120);
@@ -904,21 +934,22 @@
     setup(4 * 64, 64, shifts, 16);
     order = '{33, 33, 1, 1, 33, 0, 33, 0, 1, 0, 0, 33, 1, 33};
     for (int k = 0; k < 14; k++) plan_line(k, order[k], -1);
+    plan_ystart = random_range(3 * 64, 5 * 64 + 63);
     sweep_frame(14);
 
-    // Random orders, fractional y and y steps
+    // Random orders, fractional y and y steps, each frame's Y_START written in the frame before
     choices = '{0, 1, 33};
     for (int frame = 0; frame < 4; frame++) begin
-      global_write(16'h01C, random_range(3 * 64, 5 * 64 + 63));
       global_write(16'h020, frame % 2 ? 64 : random_range(20, 63));
       for (int k = 0; k < 16; k++) plan_line(k, choices[random_range(0, 2)], -1);
       plan_line(15, 33, -1);
+      if (frame < 3) plan_ystart = random_range(3 * 64, 5 * 64 + 63);
       sweep_frame(16);
     end
   endtask
 
   // Rows built for one y and asked for another: Y_STEP written during a line, Y_START changed
-  // between frames, map and CH_CTRL writes between frames, and a core reset
+  // in a frame's last line, map and CH_CTRL writes between frames, and a core reset
   task automatic test_hint_miss();
     int shifts [4];
     int y;
@@ -941,10 +972,12 @@
     plan_line(8, 0, 5);
     plan_line(9, 200, 64);
     plan_line(10, 200, -1);
+
+    // Y_START written after the last line's edge: the line's hint has the old value, and the frame
+    // end token the new one
+    plan_ystart = 4 * 64 + 40;
     sweep_frame(11);
 
-    // A new Y_START after the last line told the partition the old one
-    global_write(16'h01C, 4 * 64 + 40);
     for (int k = 0; k < 5; k++) plan_line(k, k == 2 ? 0 : 200, k == 3 ? 12 : (k == 4 ? 64 : -1));
     sweep_frame(5);
 
@@ -974,6 +1007,8 @@
     #(period_ns * 0.4) rst_n = 1'b1;
     gen_in_frame = 0;
     gen_free_from = 0;
+    end_y = g_ystart;
+    end_sent = snap_cyc;
     wait_cycles(30);
     for (lane = 0; lane < 4; lane++) src_lines_write(lane, SOURCE_LINES);
     feed_limit = frames_swept;
@@ -1297,6 +1332,11 @@
     vsync_prev = 0;
     last_e0 = -1000;
     gen_free_from = 0;
+    end_y = 0;
+    end_pending = 0;
+    end_at = 0;
+    end_sent = -1000;
+    plan_ystart = -1;
     rec_count = 0;
     eval_count = 0;
     out_count = 0;
