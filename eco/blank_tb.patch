--- a/design.json
+++ b/design.json
@@ -12,10 +12,9 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=resets", "+test=r1_reach", "+test=r2_word_phase",
-                 "+test=r3_short_flyback", "+test=r4_axi_phase", "+test=r5_mesh_edges",
-                 "+test=r6_image_edges", "+test=r7_sync", "+test=frames", "+test=release_clamp",
-                 "+test=model_vectors"]
+    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach", "+test=r2_word_phase",
+                 "+test=r3_short_flyback", "+test=r5_mesh_edges", "+test=r6_image_edges", "+test=r7_sync",
+                 "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank"]
   },
   "spec": "doc/plan.rst",
   "model": "model/bcc_model.py",
--- a/designs/bcc_channel.json
+++ b/designs/bcc_channel.json
@@ -11,10 +11,9 @@
     "data": ["tests/cases"],
     "instance": "dut.u_ch0",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=resets", "+test=r1_reach", "+test=r2_word_phase",
-                 "+test=r3_short_flyback", "+test=r4_axi_phase", "+test=r5_mesh_edges",
-                 "+test=r6_image_edges", "+test=r7_sync", "+test=frames", "+test=release_clamp",
-                 "+test=model_vectors"]
+    "plusargs": ["+test=workload", "+test=resets", "+test=r4_axi_phase +then=r1_reach", "+test=r2_word_phase",
+                 "+test=r3_short_flyback", "+test=r5_mesh_edges", "+test=r6_image_edges", "+test=r7_sync",
+                 "+test=frames", "+test=release_clamp", "+test=model_vectors", "+test=blank"]
   },
   "spec": "doc/plan.rst",
   "model": "model/bcc_model.py",
--- a/tb/bcc_tb.sv
+++ b/tb/bcc_tb.sv
@@ -150,9 +150,56 @@
     sync_error_expected = 0;
   endfunction
 
+  // CH_CTRL.BLANK writes of each lane in the order of their later handshake, each with the edge of its
+  // B response and whether it was the only access in flight
+  longint blank_hs [4][$];
+  longint blank_b [4][$];
+  bit     blank_value [4][$];
+  bit     blank_alone [4][$];
+  longint blank_judged_e0;
+  longint blank_samples;
+  longint lit_samples;
+
+  function automatic void blank_push(int lane, longint hs, longint b, bit value, bit alone);
+    int k;
+    if (hs < blank_judged_e0) begin
+      bench_error($sformatf("lane %0d BLANK write handshaken at %0d answered after a later line was judged", lane, hs));
+    end
+    k = blank_hs[lane].size();
+    while (k > 0 && blank_hs[lane][k - 1] > hs) k--;
+    blank_hs[lane].insert(k, hs);
+    blank_b[lane].insert(k, b);
+    blank_value[lane].insert(k, value);
+    blank_alone[lane].insert(k, alone);
+  endfunction
+
+  function automatic bit blank_latest(int lane);
+    int count;
+    count = blank_hs[lane].size();
+    return count == 0 ? 1'b0 : blank_value[lane][count - 1];
+  endfunction
+
+  // BLANK that the token of record r found on a lane: 0 or 1, or 2 where the interface leaves it free.
+  // A write handshaken at E0 - 1 or earlier is used by the line if it was the only access in flight,
+  // or if its response came by E0 + 3, when the token enters the partition.
+  function automatic int line_blank(int r, int lane);
+    int state;
+    if (rec_blank[r][lane] >= 0) return rec_blank[r][lane];
+    state = 0;
+    for (int k = 0; k < blank_hs[lane].size(); k++) begin
+      if (blank_hs[lane][k] >= rec_e0[r]) continue;
+      if (blank_alone[lane][k] || blank_b[lane][k] <= rec_e0[r] + 3) state = int'(blank_value[lane][k]);
+      else if (state != int'(blank_value[lane][k])) state = 2;
+    end
+    rec_blank[r][lane] = state;
+    if (rec_e0[r] > blank_judged_e0) blank_judged_e0 = rec_e0[r];
+    return state;
+  endfunction
+
   function automatic void channel_reset(int lane);
     ch_yshift[lane] = 0;
     ch_src[lane] = 1024;
+    blank_push(lane, core_release_at, core_release_at, 0, 1);
   endfunction
 
   // Feed state per lane
@@ -208,6 +255,9 @@
   longint rec_row_dy [RECS][4][16];
   bit     rec_row_ok [RECS][4][16];
   longint rec_first [RECS][4];
+  int     rec_blank [RECS][4];
+  int     rec_lit [RECS][4];
+  int     rec_dark [RECS][4];
   int     rec_count;
   int     out_rec;
 
@@ -246,6 +296,14 @@
   bit     r_hold;
   logic [31:0] r_hold_data;
   logic [1:0]  r_hold_resp;
+  bit     write_open;
+  bit     write_alone;
+  logic [15:0] write_addr;
+  logic [31:0] write_data;
+  logic [3:0]  write_strb;
+  longint aw_edge;
+  longint w_edge;
+  longint last_ctrl_hs;
 
   // Frame end tokens are judged once their release has passed. A lane whose writer
   // has reached its bound source frame moves to the next one, otherwise it keeps
@@ -306,6 +364,9 @@
     for (int lane = 0; lane < 4; lane++) begin
       rec_bind[r][lane] = -2;
       rec_first[r][lane] = -1;
+      rec_blank[r][lane] = -1;
+      rec_lit[r][lane] = 0;
+      rec_dark[r][lane] = 0;
       yshift = ch_yshift[lane];
       cy = cell_y(gen_y, yshift);
       fy = gen_y - (longint'(cy) <<< (6 + yshift));
@@ -496,6 +557,7 @@
     bit expect_valid;
     longint value;
     int kind;
+    int blank;
     logic [15:0] seen;
     t = e - 1;
     while (out_rec < rec_count) begin
@@ -562,16 +624,29 @@
         mismatch($sformatf("lane %0d drv_sof %b at position %0d of line %0d", lane, drv_sof[lane], i, rec_index[r]));
       end
       expected_sample(r, lane, i, value, kind);
+      blank = line_blank(r, lane);
       if (kind == 1) begin
         underrun_seen[lane] = 1;
         underrun_count[lane]++;
       end
       if (kind == 2) underrun_maybe[lane] = 1;
       if (kind == 2 && seen == 0) continue;
+
+      // No line is partly blanked: on each lane the samples of a line are all 0 or all lit
+      if (kind == 0 && value != 0) begin
+        if (seen == 0) rec_dark[r][lane]++;
+        else if (seen == value[15:0]) rec_lit[r][lane]++;
+        assert (rec_dark[r][lane] == 0 || rec_lit[r][lane] == 0)
+          else $error("lane %0d line e0 %0d partly blanked: %0d samples lit, %0d dark", lane, rec_e0[r],
+                      rec_lit[r][lane], rec_dark[r][lane]);
+        if (blank == 1) blank_samples++;
+        else lit_samples++;
+      end
+      if (blank == 1 || (blank == 2 && seen == 0)) value = 0;
       if (seen !== value[15:0]) begin
-        mismatch($sformatf("lane %0d line e0 %0d y %0d position %0d x %0d: sample %0d expected %0d%s", lane,
-                           rec_e0[r], rec_y[r], i, (rec_xstart[r] + i * rec_xstep[r]) & 'hFFFF, seen, value,
-                           kind == 1 ? " (underrun)" : ""));
+        mismatch($sformatf("lane %0d line e0 %0d y %0d position %0d x %0d: sample %0d expected %0d with BLANK %0d%s",
+                           lane, rec_e0[r], rec_y[r], i, (rec_xstart[r] + i * rec_xstep[r]) & 'hFFFF, seen, value,
+                           blank, kind == 1 ? " (underrun)" : ""));
       end
     end
   endfunction
@@ -594,6 +669,7 @@
       r_count = 0;
       b_hold = 0;
       r_hold = 0;
+      write_open = 0;
     end
     if (axi_reset && axi_edges >= axi_reset_start + 3) begin
       if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
@@ -611,6 +687,31 @@
     end
     if (s_axi_bvalid && b_count >= min2(aw_count, w_count)) mismatch("bvalid with no write outstanding");
     if (s_axi_rvalid && r_count >= ar_count) mismatch("rvalid with no read outstanding");
+
+    // CH_CTRL writes for the BLANK model, which is kept here rather than in reg_write: Verilator copies a
+    // task into each of its calls, and the bench calls reg_write in over a hundred places.
+    if ((s_axi_awvalid || s_axi_wvalid) && !write_open) begin
+      write_open = 1;
+      write_alone = 1;
+    end
+    if (write_open && (s_axi_arvalid || ar_count > r_count)) write_alone = 0;
+    if (s_axi_awvalid && s_axi_awready) begin
+      write_addr = s_axi_awaddr;
+      aw_edge = e;
+    end
+    if (s_axi_wvalid && s_axi_wready) begin
+      write_data = s_axi_wdata;
+      write_strb = s_axi_wstrb;
+      w_edge = e;
+    end
+    if (s_axi_bvalid && s_axi_bready) begin
+      if (s_axi_bresp == 0 && write_addr >= 16'h4000 && write_addr < 16'h8000 && (write_addr & 'hFFC) == 'h000) begin
+        last_ctrl_hs = aw_edge > w_edge ? aw_edge : w_edge;
+        blank_push((write_addr - 16'h4000) >> 12, last_ctrl_hs, e,
+                   write_strb[0] ? write_data[4] : blank_latest((write_addr - 16'h4000) >> 12), write_alone);
+      end
+      write_open = 0;
+    end
     if (s_axi_awvalid && s_axi_awready) aw_count++;
     if (s_axi_wvalid && s_axi_wready) w_count++;
     if (s_axi_arvalid && s_axi_arready) ar_count++;
@@ -2039,6 +2140,276 @@
   endtask
 
 
+  // Channel blank
+
+  function automatic logic [31:0] ctrl_value(int lane, bit blank);
+    return {27'b0, blank, 1'b0, 3'(ch_yshift[lane])};
+  endfunction
+
+  task automatic wait_edge(longint edge_index);
+    while (snap_cyc < edge_index) @(clk_tick);
+  endtask
+
+  // Lines at planned hsync periods, each with its ACTIVE and the BLANK mask (bit L for lane L) that its
+  // token must find. The writes for line k + 1 start at edge E0 + write_at of line k, after an ACTIVE write
+  // at E0 + 12 where ACTIVE changes, and each must be handshaken before line k + 1's edge.
+  int plan_active [$];
+  int plan_period [$];
+  int plan_mask [$];
+
+  task automatic plan_line(int active, int mask, int period = 0);
+    plan_active.push_back(active);
+    plan_period.push_back(period > 0 ? period : 68 + active);
+    plan_mask.push_back(mask);
+  endtask
+
+  // Lines of one ACTIVE at the shortest period, BLANK of one lane following a pattern
+  task automatic plan_toggles(int active, int lane, int others, int pattern, int count);
+    for (int k = 0; k < count; k++) plan_line(active, (others & ~(1 << lane)) | (((pattern >> k) & 1) << lane));
+  endtask
+
+  task automatic blank_lines(bit with_vsync, int write_at, bit read_back);
+    int first;
+    int count;
+    longint e0;
+    longint first_hs;
+    longint last_hs;
+    event go;
+    count = plan_active.size();
+    first = rec_count;
+    fork
+      begin
+        @(go);
+        wait_cycles(16);
+        if (with_vsync) begin
+          fork
+            vsync_pulse(6);
+          join_none
+          wait_cycles(6);
+        end
+        for (int k = 0; k < count; k++) begin
+          fork
+            hsync_pulse(4);
+          join_none
+          wait_cycles(plan_period[k]);
+        end
+      end
+
+      // Line 0's settings go before its edge, the others after the edge of the line before
+      for (int k = 0; k < count; k++) begin
+        e0 = -1;
+        if (k > 0) begin
+          while (rec_count < first + k) @(clk_tick);
+          e0 = rec_e0[(first + k - 1) % RECS];
+          wait_edge(e0 + 12);
+        end
+        if (plan_active[k] != g_active) reg_write(16'h018, plan_active[k]);
+        if (k > 0) wait_edge(e0 + write_at);
+        first_hs = -1;
+        for (int lane = 0; lane < 4; lane++) begin
+          if (blank_latest(lane) != plan_mask[k][lane]) begin
+            reg_write(ch_addr(lane, 'h000), ctrl_value(lane, plan_mask[k][lane]));
+            if (first_hs < 0) first_hs = last_ctrl_hs;
+            last_hs = last_ctrl_hs;
+            if (read_back) reg_expect(ch_addr(lane, 'h000), ctrl_value(lane, plan_mask[k][lane]), "CH_CTRL between lines");
+          end
+        end
+        if (k == 0) ->go;
+        else if (first_hs >= 0 && (first_hs < e0 || last_hs >= e0 + plan_period[k - 1])) begin
+          bench_error($sformatf("BLANK writes for the line after E0 %0d handshaken at %0d to %0d, outside the %0d cycles between the edges",
+                                e0, first_hs, last_hs, plan_period[k - 1]));
+        end
+      end
+    join
+    wait_cycles(150);
+    if (rec_count != first + count) bench_error($sformatf("%0d lines swept, %0d planned", rec_count - first, count));
+    plan_active.delete();
+    plan_period.delete();
+    plan_mask.delete();
+  endtask
+
+  // CH_CTRL writes whose later handshake falls from 10 cycles before a line's edge E0 to 8 after it,
+  // on both clk_axi phases, one lane a line, each toggling BLANK. With no other access in flight a write
+  // handshaken at E0 - 1 or earlier is used by that line, and one at E0 or later from the next line on.
+  localparam int RACE_FIRST = -10;
+  localparam int RACE_LAST = 8;
+
+  task automatic blank_race(int active);
+    int span;
+    int lane;
+    int phase;
+    int own;
+    int later;
+    int low;
+    int high;
+    longint n;
+    longint e0;
+    longint offset;
+    bit seen_offset [RACE_FIRST - 4 : RACE_LAST + 4];
+    span = RACE_LAST - RACE_FIRST + 1;
+    own = 0;
+    later = 0;
+    foreach (seen_offset[k]) seen_offset[k] = 0;
+    reg_write(16'h018, active);
+    wait_cycles(20);
+    for (int k = 0; k < 2 * span; k++) begin
+      phase = k / span;
+      lane = k % 4;
+      n = snap_cyc + 24;
+      if ((n + 1) % 2 != phase) n++;
+      e0 = n + 1;
+      fork
+        begin
+          wait_edge(n);
+          hsync_pulse(4);
+        end
+        begin
+          wait_edge(e0 + RACE_FIRST + k % span - 3);
+          reg_write(ch_addr(lane, 'h000), ctrl_value(lane, !blank_latest(lane)));
+        end
+      join
+      if (rec_e0[(rec_count - 1) % RECS] != e0) bench_error($sformatf("line edge at %0d, %0d planned", rec_e0[(rec_count - 1) % RECS], e0));
+      offset = last_ctrl_hs - e0;
+      if (offset >= RACE_FIRST - 4 && offset <= RACE_LAST + 4) seen_offset[offset] = 1;
+      if (offset < 0) own++;
+      else later++;
+      wait_edge(e0 + 68 + active + 8);
+    end
+
+    // Handshakes on every edge from E0 - 4 to E0 + 3
+    low = RACE_LAST + 4;
+    high = RACE_FIRST - 4;
+    foreach (seen_offset[k]) begin
+      if (seen_offset[k] && k < low) low = k;
+      if (seen_offset[k] && k > high) high = k;
+    end
+    for (int k = -4; k <= 3; k++) begin
+      if (!seen_offset[k]) bench_error($sformatf("no BLANK write handshaken at E0 + (%0d)", k));
+    end
+    $display("BLANK writes handshaken from E0 + (%0d) to E0 + (%0d): %0d used by their own line, %0d from the next line on",
+             low, high, own, later);
+    wait_cycles(150);
+  endtask
+
+  // Every step ends in the one call of blank_lines, which keeps the bench's build short (see run_test)
+  task automatic test_blank();
+    int masks [8];
+    int actives [9];
+    logic [31:0] ctrl_data [5];
+    logic [3:0]  ctrl_strb [5];
+    logic [31:0] ctrl_read [5];
+    bit with_vsync;
+    int write_at;
+    bit read_back;
+    bit reset_in_line;
+    masks = '{0, 2, 0, 15, 10, 5, 8, 0};
+    actives = '{8, 0, 8, 0, 0, 8, 0, 8, 8};
+    ctrl_data = '{32'hFFFF_FFFF, 32'hFFFF_FFEF, 32'h0000_0010, 32'h0000_0010, 32'h0000_0000};
+    ctrl_strb = '{4'hF, 4'b0001, 4'b1110, 4'hF, 4'hF};
+    ctrl_read = '{32'h17, 32'h07, 32'h07, 32'h10, 32'h00};
+    image_e = 577;
+    setup_frame(3 * 64, 0, 1024, 0, 64 + 9, 160, 8, 0, 1, 5, 0);
+
+    // Read-back: BLANK is bit 4 beside Y_SHIFT, and the other bits read 0
+    for (int k = 0; k < 20; k++) begin
+      reg_write(ch_addr(k / 5, 'h000), ctrl_data[k % 5] + (k % 5 == 3 ? k / 5 : 0), ctrl_strb[k % 5]);
+      reg_expect(ch_addr(k / 5, 'h000), ctrl_read[k % 5] + (k % 5 == 3 ? k / 5 : 0), "CH_CTRL read back");
+    end
+    wait_fill(8);
+
+    for (int step = 0; step < 9; step++) begin
+      with_vsync = 0;
+      write_at = 52;
+      read_back = 0;
+      reset_in_line = 0;
+      case (step)
+
+        // Set and cleared between long lines, on one lane and on all four, written during the line before
+        0: begin
+          foreach (masks[k]) plan_line(160, masks[k], 300);
+          with_vsync = 1;
+          write_at = 20;
+          read_back = 1;
+        end
+
+        // Shortest periods with BLANK toggled between every two tokens: ACTIVE = 1 and 8, lines with
+        // ACTIVE = 0 among them, and ACTIVE = 24, whose last samples leave after the next token
+        1: plan_toggles(1, 1, 8, 'b0101_1011_0101, 12);
+        2: plan_toggles(8, 2, 1, 'b1010_0110_1101, 12);
+        3: foreach (actives[k]) plan_line(actives[k], k % 2 ? 4'b1001 : 4'b0001);
+        4: plan_toggles(24, 0, 4, 'b0110_1001_1010, 12);
+
+        // Writes against the line's edge, then an underrun in blanked lines: samples 0, UNDERRUN set,
+        // timing unchanged. Lane 2's feed stops at the first beat of the source frame that the frame end
+        // token starts.
+        5: begin
+          blank_race(24);
+          expect_no_underrun("blank");
+          check_channel_status("blank");
+          feed_on[2] = 0;
+
+          // ENABLE cleared and set again, so that a frame end token starts a new source frame
+          for (int k = 0; k < 2; k++) set_enable(k);
+          wait_fill(8);
+          for (int k = 0; k < 4; k++) plan_line(40, k < 3 ? 4 : 6, 150);
+          with_vsync = 1;
+          write_at = 20;
+        end
+
+        // axi_aresetn alone keeps CH_CTRL, here BLANK of lanes 1 and 2
+        6: begin
+          if (!underrun_seen[2]) bench_error("stopped feed gave no underrun");
+          for (int lane = 0; lane < 4; lane++) begin
+            if (lane != 2 && (underrun_seen[lane] || underrun_maybe[lane])) bench_error("underrun on a running lane");
+          end
+          check_channel_status("blank with an underrun");
+          feed_on[2] = 1;
+          reset_pulse(1);
+          wait_cycles(30);
+          for (int lane = 0; lane < 4; lane++) reg_expect(ch_addr(lane, 'h000), ctrl_value(lane, lane == 1 || lane == 2), "CH_CTRL after the AXI reset");
+          reg_write(16'h01C, 3 * 64);
+          reg_write(16'h020, 0);
+          set_enable(1);
+          wait_fill(16);
+          for (int k = 0; k < 3; k++) plan_line(40, 2, 150);
+          with_vsync = 1;
+          write_at = 20;
+        end
+
+        // rst_n alone in the middle of a blanked line clears BLANK
+        7: begin
+          expect_no_underrun("after the AXI reset");
+          plan_line(160, 9, 300);
+          plan_line(160, 9, 300);
+          write_at = 20;
+          reset_in_line = 1;
+        end
+
+        // The stations lose the beats that they held, so the writer may first drop a whole source frame
+        default: begin
+          wait_fill(16);
+          for (int k = 0; k < 3; k++) plan_line(40, 0, 150);
+          with_vsync = 1;
+          write_at = 20;
+        end
+      endcase
+      fork
+        blank_lines(with_vsync, write_at, read_back);
+        if (reset_in_line) begin
+          wait_lines(2);
+          wait_cycles(67 + 60);
+          reset_pulse(0);
+          wait_cycles(8);
+          for (int lane = 0; lane < 4; lane++) reg_expect(ch_addr(lane, 'h000), 0, "CH_CTRL after rst_n");
+        end
+      join
+    end
+    expect_no_underrun("after rst_n");
+    check_channel_status("blank");
+    if (blank_samples == 0 || lit_samples == 0) bench_error("no blanked or no lit sample was checked");
+    $display("blank: %0d blanked and %0d lit samples checked", blank_samples, lit_samples);
+  endtask
+
   task automatic test_model_vectors();
     int fd;
     int code;
@@ -2145,8 +2516,29 @@
     $finish;
   end
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "resets": test_resets();
+      "r1_reach": test_r1_reach();
+      "r2_word_phase": test_r2_word_phase();
+      "r3_short_flyback": test_r3_short_flyback();
+      "r4_axi_phase": test_r4_axi_phase();
+      "r5_mesh_edges": test_r5_mesh_edges();
+      "r6_image_edges": test_r6_image_edges();
+      "r7_sync": test_r7_sync();
+      "frames": test_frames();
+      "release_clamp": test_release_clamp();
+      "model_vectors": test_model_vectors();
+      "blank": test_blank();
+      default: bench_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Main sequence
   initial begin
+    string tests [$];
+    string next_test;
     random_state = 32'h2545_f491;
     errors = 0;
     checks_on = 0;
@@ -2190,6 +2582,11 @@
     r_count = 0;
     writes_issued = 0;
     reads_issued = 0;
+    write_open = 0;
+    last_ctrl_hs = -1;
+    blank_judged_e0 = -1000;
+    blank_samples = 0;
+    lit_samples = 0;
     b_hold = 0;
     r_hold = 0;
     axi_mid = 0;
@@ -2242,21 +2639,21 @@
     test_mode = 0;
     scan_in = 0;
     power_up();
-    case (test_name)
-      "workload": test_workload();
-      "resets": test_resets();
-      "r1_reach": test_r1_reach();
-      "r2_word_phase": test_r2_word_phase();
-      "r3_short_flyback": test_r3_short_flyback();
-      "r4_axi_phase": test_r4_axi_phase();
-      "r5_mesh_edges": test_r5_mesh_edges();
-      "r6_image_edges": test_r6_image_edges();
-      "r7_sync": test_r7_sync();
-      "frames": test_frames();
-      "release_clamp": test_release_clamp();
-      "model_vectors": test_model_vectors();
-      default: bench_error($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A second test in the same run (+then=NAME) starts from both resets, as after power-up, and keeps
+    // the first test's AXI clock phase. run_test has one call, because Verilator copies a task into
+    // every call and each test is large.
+    tests.push_back(test_name);
+    if ($value$plusargs("then=%s", next_test)) tests.push_back(next_test);
+    foreach (tests[k]) begin
+      if (k > 0) begin
+        wait_cycles(120);
+        reset_pulse(2);
+        wait_cycles(30);
+      end
+      test_name = tests[k];
+      run_test(test_name);
+    end
     wait_cycles(120);
     if (rec_count == 0 && test_name != "none") bench_error("no line was swept");
     $display("FIGURE cycles %0d", cyc);
