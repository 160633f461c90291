// Self-checking top-level testbench of bcc_top
`timescale 1ns/1ps

module bcc_tb;

  import bcc_pkg::*;
  import bcc_ref_pkg::*;

  // Design ports
  logic         clk;
  logic         axi_clken;
  logic         rst_n;
  logic         axi_aresetn;
  logic [3:0]   feed_valid;
  logic [255:0] feed_data;
  logic [3:0]   feed_sof;
  logic [3:0]   feed_eol;
  logic [3:0]   feed_ready;
  logic         mirror_hsync;
  logic         mirror_vsync;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [3:0]   drv_valid;
  logic [3:0]   drv_sol;
  logic [3:0]   drv_sof;
  logic [63:0]  drv_sample;
  logic         scan_en;
  logic         test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  bcc_top dut (.*);

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int RECS = 64;
  localparam int RESP_ABORT = -1;

  // Run control
  string  test_name;
  real    period_ns;
  longint cyc;
  realtime edge0_time;
  int     errors;
  bit     checks_on;
  int unsigned random_state;

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 60) $display("MISMATCH run %s cycle %0d: %s", test_name, cyc, what);
    if (errors == 200) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A scenario that the bench cannot judge fails the run as well
  function automatic void bench_error(string what);
    errors++;
    $display("BENCH ERROR run %s cycle %0d: %s", test_name, cyc, what);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Clock, cycle count and AXI clock enable
  bit axi_phase;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    cyc = 0;
    clk = 1'b0;
    axi_phase = (test_name == "r4_axi_phase");
    axi_clken = axi_phase;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    axi_clken <= ~axi_clken;
  end

  function automatic realtime edge_time(longint edge_index);
    return edge0_time + edge_index * period_ns;
  endfunction

  // Source image
  longint image_a;
  longint image_b;
  longint image_c;
  longint image_d;
  longint image_e;

  function automatic longint image(int lane, longint line, longint col, longint frame);
    longint value;
    value = image_a * lane + image_b * line + image_c * col + image_d * ((line * col) % 251) + image_e * frame;
    value = value % 65536;
    if (value < 0) value += 65536;
    return value;
  endfunction

  // Model of the registers as the design holds them
  int g_xstart;
  int g_xstep;
  int g_active;
  int g_ystart;
  int g_ystep;
  int g_lines;
  bit g_enable;
  bit sync_error_expected;
  int ch_yshift [4];
  int ch_src [4];
  logic [31:0] map_word [4][256];
  bit map_known [4][256];
  int coef [4][PHASES][6];
  bit coef_known [4][PHASES][6];

  function automatic void globals_reset();
    g_xstart = 0;
    g_xstep = 'h40;
    g_active = 1024;
    g_ystart = 0;
    g_ystep = 'h40;
    g_lines = 1024;
    g_enable = 0;
    sync_error_expected = 0;
  endfunction

  function automatic void channel_reset(int lane);
    ch_yshift[lane] = 0;
    ch_src[lane] = 1024;
  endfunction

  // Feed state per lane
  bit  feed_on [4];
  int  feed_idle_pct;
  int  feed_lines [4];
  int  fd_frame [4];
  int  fd_line [4];
  int  fd_beat [4];
  int  fd_frame_lines [4];
  int  last_sof_frame [4];
  int  bound [4];
  longint done_cyc [4][8][1024];
  longint start_cyc [4][8][1024];
  int  done_fid [4][8];
  longint sof_cyc [4][8];
  bit  underrun_seen [4];
  bit  underrun_maybe [4];
  int  underrun_count [4];
  longint beats_taken;

  // Generator model
  bit     gen_on;
  bit     gen_in_frame;
  bit     gen_frame_ended;
  int     gen_line;
  int     gen_y;
  longint gen_busy_end;
  longint gen_free_from;
  bit     vsync_latched;
  bit     hsync_prev;
  bit     vsync_prev;
  longint last_e0;
  longint last_global_write;
  longint map_write_start;
  bit     map_write_open;
  longint axi_low_at;
  int     guarded_rows;
  longint coef_write_start;
  bit     coef_write_open;
  event   line_started;

  // Line records
  longint rec_e0 [RECS];
  longint rec_cut [RECS];
  int     rec_y [RECS];
  int     rec_xstart [RECS];
  int     rec_xstep [RECS];
  int     rec_active [RECS];
  int     rec_index [RECS];
  int     rec_bind [RECS][4];
  longint rec_row_dx [RECS][4][16];
  longint rec_row_dy [RECS][4][16];
  bit     rec_row_ok [RECS][4][16];
  longint rec_first [RECS][4];
  int     rec_count;
  int     out_rec;

  bit     vectors_on;
  longint vector_expect [4][$];

  // Figures
  longint active_cycles;
  longint valid_samples;
  int     worst_latency;
  int     worst_skew;
  int     figure_lines;

  // Reset tracking
  bit     rst_prev;
  bit     core_reset;
  longint core_reset_start;
  longint core_reset_end;
  longint core_release_at;
  bit     axi_rst_prev;
  bit     axi_reset;
  longint axi_edges;
  longint axi_reset_start;
  longint axi_reset_end;

  // AXI monitor
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;
  longint writes_issued;
  longint reads_issued;
  bit     b_hold;
  logic [1:0] b_hold_resp;
  bit     r_hold;
  logic [31:0] r_hold_data;
  logic [1:0]  r_hold_resp;

  // Frame end tokens are judged once their release has passed. A lane whose writer
  // has reached its bound source frame moves to the next one, otherwise it keeps
  // waiting for the same first beat.
  longint end_queue [$];
  longint bind_at [16];
  int     bind_lane [16][4];
  int     bind_count;

  function automatic void frame_end_event(longint at);
    end_queue.push_back(at);
  endfunction

  function automatic void frame_end_process(longint at);
    int f;
    for (int lane = 0; lane < 4; lane++) begin
      f = bound[lane];
      if (f < 0 || done_fid[lane][f % 8] == f) begin
        if (f >= 0 && sof_cyc[lane][f % 8] > at - 10) begin
          bench_error($sformatf("lane %0d reached its source frame too close to a frame end", lane));
        end
        bound[lane]++;
      end
    end
    bind_at[bind_count % 16] = at;
    for (int lane = 0; lane < 4; lane++) bind_lane[bind_count % 16][lane] = bound[lane];
    bind_count++;
  endfunction

  function automatic void frame_end_edge(longint e);
    while (end_queue.size() > 0 && end_queue[0] + 14 <= e) begin
      frame_end_process(end_queue.pop_front());
    end
  endfunction

  // Source frame of a line: the binding after the last frame end at or before its edge
  function automatic int binding_of(longint e0, int lane);
    for (int k = bind_count - 1; k >= 0 && k >= bind_count - 16; k--) begin
      if (bind_at[k % 16] <= e0) return bind_lane[k % 16][lane];
    end
    return -1;
  endfunction

  function automatic void start_line(longint e0);
    int r;
    int yshift;
    int cy;
    longint fy;
    r = rec_count % RECS;
    rec_count++;
    rec_e0[r] = e0;
    rec_cut[r] = NEVER;
    rec_y[r] = gen_y;
    rec_xstart[r] = g_xstart;
    rec_xstep[r] = g_xstep;
    rec_active[r] = g_active & 'h7FF;
    rec_index[r] = gen_line;
    for (int lane = 0; lane < 4; lane++) begin
      rec_bind[r][lane] = -2;
      rec_first[r][lane] = -1;
      yshift = ch_yshift[lane];
      cy = cell_y(gen_y, yshift);
      fy = gen_y - (longint'(cy) <<< (6 + yshift));
      for (int i = 0; i < 16; i++) begin
        rec_row_ok[r][lane][i] = map_known[lane][16 * cy + i] && map_known[lane][16 * (cy + 1) + i];
        rec_row_dx[r][lane][i] = row_entry(field16(map_word[lane][16 * cy + i], 0),
                                           field16(map_word[lane][16 * (cy + 1) + i], 0), fy, yshift);
        rec_row_dy[r][lane][i] = row_entry(field16(map_word[lane][16 * cy + i], 1),
                                           field16(map_word[lane][16 * (cy + 1) + i], 1), fy, yshift);
      end
    end
    gen_busy_end = e0 + 60 + rec_active[r];
    gen_free_from = e0 + 68 + rec_active[r];
    ->line_started;
  endfunction

  // Generator at an hsync edge first sampled at edge e
  function automatic void hsync_edge(longint e);
    int lines_eff;
    if (core_reset || e < core_release_at + 8) begin
      bench_error("hsync edge during or right after the core reset");
      return;
    end
    if (e <= gen_busy_end) begin
      sync_error_expected = 1;
      return;
    end
    if (e < gen_free_from) begin
      bench_error("hsync edge too close to the end of a line to judge");
      return;
    end
    if (!gen_on) return;
    if (e - last_global_write < 10) bench_error("global register write too close to an hsync edge");
    if (map_write_open) bench_error("map write in flight at a line start");
    last_e0 = e;
    lines_eff = (g_lines & 'h7FF) == 0 ? 1 : (g_lines & 'h7FF);
    if (vsync_latched) begin
      vsync_latched = 0;
      if (!gen_frame_ended) frame_end_event(e);
      gen_frame_ended = 0;
      gen_in_frame = 1;
      gen_line = 0;
      gen_y = g_ystart;
    end
    else if (gen_in_frame && gen_line < lines_eff - 1) begin
      gen_line++;
      gen_y = (gen_y + int'(min2(g_ystep & 'h7F, 64))) & 'hFFFF;
    end
    else begin
      return;
    end
    start_line(e);
    if (gen_line >= lines_eff - 1) begin
      gen_in_frame = 0;
      gen_frame_ended = 1;
      frame_end_event(e + 67 + (g_active & 'h7FF));
    end
  endfunction

  // Row state at a read: 0 held, 1 not held, 2 too close to tell. A line is held
  // once written in the current source frame and until line + 8 starts over its slot.
  // Beat 16 of a line is taken at the pins only after the writer has started it,
  // because the stations in front of the writer hold fewer beats.
  function automatic int row_state(int lane, int fid, longint line, longint read_at);
    longint done;
    longint over;
    int state;
    if (fid < 0) return 1;
    if (done_fid[lane][fid % 8] != fid) return 1;
    done = done_cyc[lane][fid % 8][line];
    if (done < 0) return 1;
    if (done + 20 <= read_at) state = 0;
    else if (done >= read_at + 4) return 1;
    else state = 2;
    if (line + RING_LINES < 1024) begin
      over = start_cyc[lane][fid % 8][line + RING_LINES];
      if (over >= 0 && over + 20 <= read_at) return 1;
      if (over >= 0 && over < read_at + 24) state = 2;
    end
    return state;
  endfunction

  // Expected sample of position i of record r on a lane; kind 0 exact, 1 underrun, 2 either
  function automatic void expected_sample(int r, int lane, int i, output longint value, output int kind);
    longint x;
    longint y;
    longint dx;
    longint dy;
    longint xs;
    longint ys;
    longint x0;
    longint row;
    longint ra;
    longint rb;
    longint sl;
    longint taps [4];
    int cx;
    int fid;
    int pv;
    int ph;
    int state_a;
    int state_b;
    longint read_at;
    x = (longint'(rec_xstart[r]) + longint'(i) * rec_xstep[r]) & 'hFFFF;
    y = rec_y[r];
    cx = int'(min2(x >>> 12, 14));
    if (!rec_row_ok[r][lane][cx] || !rec_row_ok[r][lane][cx + 1]) begin
      bench_error($sformatf("lane %0d uses a map node that was never written (y %0d x %0d)", lane, y, x));
    end
    dx = offset_x(rec_row_dx[r][lane][cx], rec_row_dx[r][lane][cx + 1], x);
    dy = offset_x(rec_row_dy[r][lane][cx], rec_row_dy[r][lane][cx + 1], x);
    xs = source_x(x, dx);
    ys = source_y(y, dy);
    x0 = xs >>> 6;
    row = ys >>> 6;
    sl = ch_src[lane] == 0 ? 1 : ch_src[lane];
    ra = clamp(row, 0, sl - 1);
    rb = clamp(row + 1, 0, sl - 1);
    if (rec_bind[r][lane] == -2) rec_bind[r][lane] = binding_of(rec_e0[r], lane);
    fid = rec_bind[r][lane];
    read_at = rec_e0[r] + 76 + i;
    state_a = row_state(lane, fid, ra, read_at);
    state_b = row_state(lane, fid, rb, read_at);
    value = 0;
    if (state_a == 1 || state_b == 1) begin
      kind = 1;
      return;
    end
    kind = (state_a == 2 || state_b == 2) ? 2 : 0;
    pv = phase_of(ys & 63);
    ph = phase_of(xs & 63);
    if (!coef_known[lane][pv][0] || !coef_known[lane][pv][1] || !coef_known[lane][ph][2] ||
        !coef_known[lane][ph][3] || !coef_known[lane][ph][4] || !coef_known[lane][ph][5]) begin
      bench_error($sformatf("lane %0d uses a coefficient that was never written", lane));
    end
    for (int k = 0; k < 4; k++) begin
      longint col;
      col = clamp(x0 + k - 1, 0, 1023);
      taps[k] = vertical_tap(coef[lane][pv][0], coef[lane][pv][1], image(lane, ra, col, fid), image(lane, rb, col, fid));
    end
    value = horizontal(coef[lane][ph][2], coef[lane][ph][3], coef[lane][ph][4], coef[lane][ph][5],
                       taps[0], taps[1], taps[2], taps[3]);
  endfunction

  // Core reset as seen at the pins
  function automatic void core_reset_edge(longint e);
    if (!rst_n && rst_prev) begin
      core_reset = 1;
      core_reset_start = e;
      core_reset_end = NEVER;
      for (int k = out_rec; k < rec_count; k++) begin
        if (rec_cut[k % RECS] > e + 2) rec_cut[k % RECS] = e + 2;
      end
      gen_on = 0;
      gen_in_frame = 0;
      gen_frame_ended = 0;
      vsync_latched = 0;
      gen_busy_end = -1;
      gen_free_from = -1;
    end
    if (rst_n && !rst_prev && core_reset) begin
      core_reset_end = e;
    end
    if (core_reset && e == core_reset_end + 2) begin
      core_reset = 0;
      core_release_at = e;
      end_queue.delete();
      for (int lane = 0; lane < 4; lane++) begin
        channel_reset(lane);
        bound[lane] = last_sof_frame[lane];
        underrun_seen[lane] = 0;
        underrun_maybe[lane] = 0;
      end
      if (g_enable) begin
        gen_on = 1;
        gen_frame_ended = 1;
        frame_end_event(e);
      end
    end
    rst_prev = rst_n;
  endfunction

  // Output checks for the cycle that ended at edge e
  function automatic void check_outputs(longint e);
    longint t;
    int r;
    int i;
    bit expect_valid;
    longint value;
    int kind;
    logic [15:0] seen;
    t = e - 1;
    while (out_rec < rec_count) begin
      r = out_rec % RECS;
      if (rec_e0[r] + 85 + rec_active[r] <= t || rec_cut[r] <= t) out_rec++;
      else break;
    end
    expect_valid = 0;
    i = 0;
    r = out_rec % RECS;
    if (out_rec < rec_count && rec_e0[r] + 85 <= t) begin
      expect_valid = 1;
      i = int'(t - rec_e0[r] - 85);
    end
    if (expect_valid) active_cycles++;

    // Reset window: internal reset from edge start + 2 to edge end + 2
    if (core_reset && e >= core_reset_start + 3) begin
      if (feed_ready != 0 || drv_valid != 0) begin
        mismatch($sformatf("feed_ready %b drv_valid %b during the core reset", feed_ready, drv_valid));
      end
    end

    if ($isunknown({feed_ready, drv_valid, drv_sol, drv_sof, s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_rvalid})) begin
      mismatch("control output unknown");
    end

    // Latency figures from the first valid sample of each lane
    for (int lane = 0; lane < 4; lane++) begin
      if (drv_valid[lane]) begin
        valid_samples++;
        for (int k = rec_count - 1; k >= 0 && k >= rec_count - RECS; k--) begin
          if (rec_e0[k % RECS] + 67 <= t) begin
            if (rec_first[k % RECS][lane] < 0) rec_first[k % RECS][lane] = t;
            break;
          end
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      seen = drv_sample[16 * lane +: 16];
      if (vectors_on && drv_valid[lane]) begin
        if (vector_expect[lane].size() == 0) mismatch($sformatf("lane %0d: sample beyond the model vectors", lane));
        else begin
          value = vector_expect[lane].pop_front();
          if (seen !== value[15:0]) mismatch($sformatf("lane %0d: sample %0d, model vector %0d", lane, seen, value));
        end
      end
      if (drv_valid[lane] !== expect_valid) begin
        mismatch($sformatf("lane %0d drv_valid %b expected %b (line e0 %0d position %0d)", lane, drv_valid[lane],
                           expect_valid, out_rec < rec_count ? rec_e0[r] : -1, i));
        continue;
      end
      if (!expect_valid) begin
        if (drv_sol[lane] || drv_sof[lane]) mismatch($sformatf("lane %0d mark without a sample", lane));
        continue;
      end
      if (drv_sol[lane] !== (i == 0)) begin
        mismatch($sformatf("lane %0d drv_sol %b at position %0d", lane, drv_sol[lane], i));
      end
      if (drv_sof[lane] !== (i == 0 && rec_index[r] == 0)) begin
        mismatch($sformatf("lane %0d drv_sof %b at position %0d of line %0d", lane, drv_sof[lane], i, rec_index[r]));
      end
      expected_sample(r, lane, i, value, kind);
      if (kind == 1) begin
        underrun_seen[lane] = 1;
        underrun_count[lane]++;
      end
      if (kind == 2) underrun_maybe[lane] = 1;
      if (kind == 2 && seen == 0) continue;
      if (seen !== value[15:0]) begin
        mismatch($sformatf("lane %0d line e0 %0d y %0d position %0d x %0d: sample %0d expected %0d%s", lane,
                           rec_e0[r], rec_y[r], i, (rec_xstart[r] + i * rec_xstep[r]) & 'hFFFF, seen, value,
                           kind == 1 ? " (underrun)" : ""));
      end
    end
  endfunction

  // AXI side at each clk_axi edge
  function automatic void axi_monitor_edge(longint e);
    if (!axi_aresetn && axi_rst_prev) begin
      axi_reset = 1;
      axi_reset_start = axi_edges;
      axi_reset_end = NEVER;
    end
    if (axi_aresetn && !axi_rst_prev && axi_reset) axi_reset_end = axi_edges;
    if (axi_reset && axi_edges == axi_reset_start + 2) begin
      globals_reset();
      gen_on = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_hold = 0;
      r_hold = 0;
    end
    if (axi_reset && axi_edges >= axi_reset_start + 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        mismatch("AXI ready or response valid during the AXI reset");
      end
    end
    if (axi_reset && axi_edges == axi_reset_end + 2) axi_reset = 0;
    axi_rst_prev = axi_aresetn;
    axi_edges++;
    if (axi_reset && axi_edges <= axi_reset_start + 3) return;

    if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_hold_resp)) mismatch("B response changed before it was taken");
    if (r_hold && (!s_axi_rvalid || s_axi_rdata != r_hold_data || s_axi_rresp != r_hold_resp)) begin
      mismatch("R response changed before it was taken");
    end
    if (s_axi_bvalid && b_count >= min2(aw_count, w_count)) mismatch("bvalid with no write outstanding");
    if (s_axi_rvalid && r_count >= ar_count) mismatch("rvalid with no read outstanding");
    if (s_axi_awvalid && s_axi_awready) aw_count++;
    if (s_axi_wvalid && s_axi_wready) w_count++;
    if (s_axi_arvalid && s_axi_arready) ar_count++;
    if (s_axi_bvalid && s_axi_bready) b_count++;
    if (s_axi_rvalid && s_axi_rready) r_count++;
    if (aw_count > b_count + 1 || w_count > b_count + 1) mismatch("second write accepted while one is open");
    if (ar_count > r_count + 1) mismatch("second read accepted while one is open");
    b_hold = s_axi_bvalid && !s_axi_bready;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready;
    r_hold_data = s_axi_rdata;
    r_hold_resp = s_axi_rresp;
  endfunction

  // Feed lane driver: samples acceptance and presents the next beat
  logic [3:0]   next_valid;
  logic [255:0] next_data;
  logic [3:0]   next_sof;
  logic [3:0]   next_eol;

  function automatic void feed_edge(longint e);
    bit taken;
    int f;
    next_valid = feed_valid;
    next_data = feed_data;
    next_sof = feed_sof;
    next_eol = feed_eol;
    for (int lane = 0; lane < 4; lane++) begin
      taken = feed_valid[lane] && feed_ready[lane];
      if (taken) begin
        beats_taken++;
        f = fd_frame[lane];
        if (fd_line[lane] == 0 && fd_beat[lane] == 0) begin
          last_sof_frame[lane] = f;
          done_fid[lane][f % 8] = f;
          sof_cyc[lane][f % 8] = e;
          for (int n = 0; n < 1024; n++) begin
            done_cyc[lane][f % 8][n] = -1;
            start_cyc[lane][f % 8][n] = -1;
          end
        end
        if (fd_beat[lane] == 16 && done_fid[lane][f % 8] == f) start_cyc[lane][f % 8][fd_line[lane]] = e;
        if (fd_beat[lane] == LINE_BEATS - 1) begin
          if (done_fid[lane][f % 8] == f) done_cyc[lane][f % 8][fd_line[lane]] = e;
          fd_beat[lane] = 0;
          fd_line[lane]++;
          if (fd_line[lane] >= fd_frame_lines[lane]) begin
            fd_line[lane] = 0;
            fd_frame[lane]++;
            fd_frame_lines[lane] = feed_lines[lane];
          end
        end
        else begin
          fd_beat[lane]++;
        end
      end
      if (!feed_valid[lane] || taken) begin
        if (feed_on[lane] && (random_next() % 100) >= feed_idle_pct) begin
          next_valid[lane] = 1;
          for (int k = 0; k < 4; k++) begin
            next_data[64 * lane + 16 * k +: 16] = 16'(image(lane, fd_line[lane], 4 * fd_beat[lane] + k, fd_frame[lane]));
          end
          next_sof[lane] = fd_line[lane] == 0 && fd_beat[lane] == 0;
          next_eol[lane] = fd_beat[lane] == LINE_BEATS - 1;
        end
        else begin
          next_valid[lane] = 0;
        end
      end
    end
  endfunction

  // Design outputs as sampled at the last clk edge, for the AXI master
  event        clk_tick;
  bit          snap_axi;
  longint      snap_cyc;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;
  logic        snap_aresetn;

  // Everything sampled at a clk edge, before the edge updates the design
  always @(posedge clk) begin
    snap_axi = axi_clken;
    snap_cyc = cyc;
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;
    snap_aresetn = axi_aresetn;
    if (cyc == 0) edge0_time = $realtime;
    core_reset_edge(cyc);
    frame_end_edge(cyc);
    if (axi_clken) axi_monitor_edge(cyc);
    if (mirror_vsync && !vsync_prev && !core_reset) vsync_latched = 1;
    if (mirror_hsync && !hsync_prev) hsync_edge(cyc);
    hsync_prev = mirror_hsync;
    vsync_prev = mirror_vsync;
    if (checks_on) check_outputs(cyc);
    feed_edge(cyc);
    feed_valid <= next_valid;
    feed_data <= next_data;
    feed_sof <= next_sof;
    feed_eol <= next_eol;
    ->clk_tick;
  end

  // AXI4-Lite master on clk_axi, driving on its edge or on the middle clk edge.
  // It judges handshakes from the monitor's samples, because a task can resume
  // after the edge has already updated the design's outputs.
  bit axi_mid;
  int aw_lead;
  int w_lead;

  task automatic axi_edge();
    @(clk_tick);
    while (!snap_axi) @(clk_tick);
  endtask

  task automatic axi_slot();
    if (axi_mid) @(clk_tick);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int resp, output longint aw_at, output longint w_at);
    longint aw_hs;
    longint w_hs;
    int wait_edges;
    aw_hs = -1;
    w_hs = -1;
    resp = RESP_ABORT;
    writes_issued++;
    axi_edge();
    fork
      begin
        repeat (aw_lead) axi_edge();
        if (aw_lead > 0) axi_slot();
        else if (axi_mid) @(clk_tick);
        s_axi_awaddr <= addr;
        s_axi_awvalid <= 1'b1;
        for (int n = 0; n < 4000; n++) begin
          axi_edge();
          if (snap_awready) begin
            aw_hs = snap_cyc;
            break;
          end
          if (!snap_aresetn) break;
        end
        if (aw_hs < 0 && snap_aresetn) mismatch($sformatf("AW of 0x%04h never accepted", addr));
        if (snap_aresetn) axi_slot();
        s_axi_awvalid <= 1'b0;
      end
      begin
        repeat (w_lead) axi_edge();
        if (w_lead > 0) axi_slot();
        else if (axi_mid) @(clk_tick);
        s_axi_wdata <= data;
        s_axi_wstrb <= strb;
        s_axi_wvalid <= 1'b1;
        for (int n = 0; n < 4000; n++) begin
          axi_edge();
          if (snap_wready) begin
            w_hs = snap_cyc;
            break;
          end
          if (!snap_aresetn) break;
        end
        if (w_hs < 0 && snap_aresetn) mismatch($sformatf("W of 0x%04h never accepted", addr));
        if (snap_aresetn) axi_slot();
        s_axi_wvalid <= 1'b0;
      end
    join
    aw_at = aw_hs;
    w_at = w_hs;
    if (aw_hs >= 0 && w_hs >= 0 && snap_aresetn) begin
      s_axi_bready <= 1'b1;
      wait_edges = 0;
      forever begin
        axi_edge();
        if (snap_bvalid) begin
          resp = int'(snap_bresp);
          break;
        end
        if (!snap_aresetn) break;
        wait_edges++;
        if (wait_edges > 4000) begin
          mismatch($sformatf("no B response for 0x%04h", addr));
          break;
        end
      end
      s_axi_bready <= 1'b0;
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output int resp, output logic [31:0] data, output longint ar_at);
    longint ar_hs;
    int wait_edges;
    ar_hs = -1;
    resp = RESP_ABORT;
    data = 0;
    reads_issued++;
    axi_edge();
    if (axi_mid) @(clk_tick);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    for (int n = 0; n < 4000; n++) begin
      axi_edge();
      if (snap_arready) begin
        ar_hs = snap_cyc;
        break;
      end
      if (!snap_aresetn) break;
    end
    if (ar_hs < 0 && snap_aresetn) mismatch($sformatf("AR of 0x%04h never accepted", addr));
    if (snap_aresetn) axi_slot();
    s_axi_arvalid <= 1'b0;
    ar_at = ar_hs;
    if (ar_hs >= 0 && snap_aresetn) begin
      s_axi_rready <= 1'b1;
      wait_edges = 0;
      forever begin
        axi_edge();
        if (snap_rvalid) begin
          resp = int'(snap_rresp);
          data = snap_rdata;
          break;
        end
        if (!snap_aresetn) break;
        wait_edges++;
        if (wait_edges > 4000) begin
          mismatch($sformatf("no R response for 0x%04h", addr));
          break;
        end
      end
      s_axi_rready <= 1'b0;
    end
  endtask

  // Register model update for a write that the design took
  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, longint started);
    int lane;
    int offset;
    int p;
    int t;
    logic [31:0] value;
    offset = addr & 'hFFC;
    if (addr < 16'h1000) begin
      case (offset)
        'h004: begin
          value = merge({31'b0, g_enable}, data, strb);
          // A line in progress finishes first, so the frame end token follows its last position
          if (value[0] && !g_enable && !core_reset) begin
            gen_on = 1;
            gen_in_frame = 0;
            gen_frame_ended = 1;
            frame_end_event(cyc > gen_free_from ? cyc : gen_free_from);
          end
          if (!value[0]) gen_on = 0;
          g_enable = value[0];
        end
        'h008: if (strb[0] && data[0]) sync_error_expected = 0;
        'h010: g_xstart = merge(g_xstart, data, strb) & 'hFFFF;
        'h014: g_xstep = merge(g_xstep, data, strb) & 'hFFFF;
        'h018: g_active = merge(g_active, data, strb) & 'h7FF;
        'h01C: g_ystart = merge(g_ystart, data, strb) & 'hFFFF;
        'h020: g_ystep = merge(g_ystep, data, strb) & 'h7F;
        'h024: g_lines = merge(g_lines, data, strb) & 'h7FF;
        default: ;
      endcase
      if (offset >= 'h010 && offset <= 'h024) begin
        last_global_write = cyc;
        if (cyc - last_e0 < 10) bench_error("global register write too close to an hsync edge");
      end
      return;
    end
    if (addr < 16'h4000 || addr >= 16'h8000) return;
    lane = (addr - 16'h4000) >> 12;
    if (offset == 'h000) ch_yshift[lane] = merge(ch_yshift[lane], data, strb) & 7;
    else if (offset == 'h004) ch_src[lane] = merge(ch_src[lane], data, strb) & 'h7FF;
    else if (offset == 'h008) begin
      if (strb[0] && data[0]) begin
        underrun_seen[lane] = 0;
        underrun_maybe[lane] = 0;
      end
    end
    else if (offset >= 'h400 && offset < 'h800) begin
      if (started <= last_e0 + 6 && cyc > last_e0 && ((offset - 'h400) >> 6) < guarded_rows) begin
        bench_error("map write too close to a line start");
      end
      map_word[lane][(offset - 'h400) >> 2] = merge(map_word[lane][(offset - 'h400) >> 2], data, strb);
      map_known[lane][(offset - 'h400) >> 2] = 1;
    end
    else if (offset >= 'h800) begin
      p = (offset - 'h800) >> 5;
      t = (offset >> 2) & 7;
      if (rec_count > 0) begin
        int r;
        r = (rec_count - 1) % RECS;
        if (cyc >= rec_e0[r] + 60 && started <= rec_e0[r] + 90 + rec_active[r]) begin
          bench_error("coefficient write while samples are in flight");
        end
      end
      if (p < PHASES && t < 6) begin
        value = merge(32'(coef[lane][p][t]), data, strb);
        coef[lane][p][t] = int'($signed(value[11:0]));
        // Bytes 0 and 1 hold all twelve bits, so a byte write keeps a known coefficient known
        coef_known[lane][p][t] = coef_known[lane][p][t] || strb[1:0] == 2'b11;
      end
    end
  endfunction

  // Register access for the tests
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int resp;
    longint aw_at;
    longint w_at;
    longint started;
    started = cyc;
    if (addr >= 16'h4400 && addr < 16'h8000 && (addr & 'hC00) == 'h400 && ((addr & 'h3FC) >> 6) < guarded_rows) begin
      map_write_open = 1;
    end
    axi_write(addr, data, strb, resp, aw_at, w_at);
    map_write_open = 0;
    if (resp != 0) mismatch($sformatf("write of 0x%04h answered %0d", addr, resp));
    else model_write(addr, data, strb, started);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    longint ar_at;
    axi_read(addr, resp, data, ar_at);
    if (resp != 0) mismatch($sformatf("read of 0x%04h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) mismatch($sformatf("%s: register 0x%04h read 0x%08h expected 0x%08h", what, addr, data, expected));
  endtask

  function automatic logic [15:0] ch_addr(int lane, int offset);
    return 16'(16'h4000 + 16'h1000 * lane + offset);
  endfunction

  function automatic logic [31:0] coef_read_value(int value);
    logic [11:0] bits;
    bits = 12'(value);
    return {{20{bits[11]}}, bits};
  endfunction

  // Sync inputs, changed away from clk edges
  task automatic hsync_pulse(int width, real offset = 0.3);
    #(period_ns * offset) mirror_hsync = 1'b1;
    repeat (width) @(posedge clk);
    #(period_ns * offset) mirror_hsync = 1'b0;
  endtask

  task automatic vsync_pulse(int width, real offset = 0.3);
    #(period_ns * offset) mirror_vsync = 1'b1;
    repeat (width) @(posedge clk);
    #(period_ns * offset) mirror_vsync = 1'b0;
  endtask

  // One frame: vsync first sampled lead edges before the first hsync edge, then lines at the period
  task automatic sweep(int lines, int period, bit with_vsync = 1, int lead = 6);
    wait_cycles(16);
    if (with_vsync) begin
      fork
        vsync_pulse(6);
      join_none
      repeat (lead) @(posedge clk);
    end
    for (int k = 0; k < lines; k++) begin
      fork
        hsync_pulse(4);
      join_none
      repeat (period) @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Writer needs this long to fill a number of lines from a frame end
  task automatic wait_fill(int lines);
    wait_cycles(lines * 290 + 200);
  endtask

  // Wait until the feed of every lane has reached a line of the source frame that its writer is bound to
  task automatic wait_feed_line(int line, int limit);
    bit reached;
    for (int k = 0; k < limit; k++) begin
      reached = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (fd_frame[lane] != bound[lane] || fd_line[lane] < line) reached = 0;
      end
      if (reached) return;
      @(posedge clk);
    end
    mismatch($sformatf("feed did not reach line %0d within %0d cycles", line, limit));
  endtask

  // Configuration tasks
  task automatic set_globals(int xstart, int xstep, int active, int ystart, int ystep, int lines);
    reg_write(16'h010, xstart);
    reg_write(16'h014, xstep);
    reg_write(16'h018, active);
    reg_write(16'h01C, ystart);
    reg_write(16'h020, ystep);
    reg_write(16'h024, lines);
  endtask

  task automatic set_channel(int lane, int src_lines, int yshift);
    reg_write(ch_addr(lane, 'h004), src_lines);
    reg_write(ch_addr(lane, 'h000), yshift);
    feed_lines[lane] = src_lines == 0 ? 1 : src_lines;
    if (fd_line[lane] == 0 && fd_beat[lane] == 0) fd_frame_lines[lane] = feed_lines[lane];
  endtask

  task automatic set_enable(bit on);
    reg_write(16'h004, {31'b0, on});
  endtask

  // Map patterns: 0 zero, 1 random, 2 constant dy, 3 distinct edges
  function automatic logic [31:0] map_pattern(int kind, int lane, int row, int col, int param);
    int dx;
    int dy;
    dx = 0;
    dy = 0;
    case (kind)
      1: begin
        dx = random_range(-1920, 1920);
        dy = random_range(-190, 190);
      end
      2: dy = param;
      5: dx = param;
      3: begin
        dx = (col == 15) ? 900 + 40 * lane : ((col == 14) ? -700 : 37 * col - 250);
        dx += (row == 15) ? 450 : ((row == 14) ? -333 : 11 * row);
        dy = (col == 15) ? 150 : ((col == 14) ? -90 : 5 * col - 20);
        dy += (row == 15) ? -170 : ((row == 14) ? 120 : 3 * row - lane);
      end
      default: ;
    endcase
    return {16'(dy), 16'(dx)};
  endfunction

  task automatic load_map(int lane, int kind, int row_first, int row_last, int col_first = 0, int col_last = 15,
                          int param = 0);
    for (int row = row_first; row <= row_last; row++) begin
      for (int col = col_first; col <= col_last; col++) begin
        reg_write(ch_addr(lane, 'h400 + 4 * (16 * row + col)), map_pattern(kind, lane, row, col, param));
      end
    end
  endtask

  // Coefficient sets: 0 interpolating, 1 random over the full range, 2 small negative vertical weights.
  // Set 2 keeps the vertical sums just below zero, where the adders carry across their sign bits.
  task automatic load_coefs(int lane, int kind);
    int frac;
    int value;
    for (int p = 0; p < PHASES; p++) begin
      frac = p * 1024 / PHASES;
      for (int t = 0; t < 6; t++) begin
        if (kind == 1) value = random_range(-2048, 2047);
        else if (kind == 2) begin
          case (t)
            0: value = -1 - p % 3;
            1: value = -(p % 2) - lane % 2;
            2: value = 61 * p - 1024;
            3: value = -200 - 50 * p;
            4: value = 700 - 90 * p;
            default: value = 13 * p - 500;
          endcase
        end
        else begin
          case (t)
            0: value = 1024 - frac + 3 * lane;
            1: value = frac + 5 - 2 * lane;
            2: value = -(frac / 8) - lane;
            3: value = 1024 - frac / 2 - 9;
            4: value = frac / 2 + frac / 8 + 7 + lane;
            default: value = -(frac / 16) + 4;
          endcase
        end
        reg_write(ch_addr(lane, 'h800 + 32 * p + 4 * t), 32'(value));
      end
    end
  endtask

  task automatic start_feed(int idle_pct);
    feed_idle_pct = idle_pct;
    for (int lane = 0; lane < 4; lane++) feed_on[lane] = 1;
  endtask

  // Sticky status against what the scoreboard saw
  task automatic check_channel_status(string what);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(ch_addr(lane, 'h008), data);
      if (data[1]) mismatch($sformatf("%s: lane %0d FEED_ERROR set", what, lane));
      if (underrun_seen[lane] && !data[0]) mismatch($sformatf("%s: lane %0d UNDERRUN clear after an underrun", what, lane));
      if (!underrun_seen[lane] && !underrun_maybe[lane] && data[0]) begin
        mismatch($sformatf("%s: lane %0d UNDERRUN set with no underrun", what, lane));
      end
      reg_write(ch_addr(lane, 'h008), 32'h3);
    end
  endtask

  task automatic check_sync_status(string what);
    logic [31:0] data;
    reg_read(16'h008, data);
    if (data[0] !== sync_error_expected) mismatch($sformatf("%s: SYNC_ERROR %b expected %b", what, data[0], sync_error_expected));
    reg_write(16'h008, 32'h1);
  endtask

  // Both resets from time zero, then identity
  task automatic power_up();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(24);
    checks_on = 1;
    #(period_ns * 0.4) rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
    reg_expect(16'h000, BLOCK_ID, "ID");
    reg_expect(16'h00C, PHASES, "PHASES");
  endtask

  // Common setup: image, channels, enable, map and coefficients while the writer fills
  task automatic setup_frame(int ystart, int ystep, int lines, int xstart, int xstep, int active, int src_lines,
                             int yshift, int map_kind, int map_rows, int coef_kind, int map_param = 0);
    set_globals(xstart, xstep, active, ystart, ystep, lines);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, src_lines, yshift);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) load_map(lane, map_kind, 0, map_rows, 0, 15, map_param);
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, coef_kind);
  endtask

  // Tasks shared by the tests

  // Wait until a given number of further lines have started, then return at that edge
  task automatic wait_lines(int count);
    repeat (count) @(line_started);
  endtask

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint ns_of(longint edge_index);
    return longint'($rtoi(edge_time(edge_index) + 0.5));
  endfunction

  function automatic void timing_figures();
    int latency;
    int skew;
    longint first;
    longint last;
    latency = -1;
    skew = 0;
    for (int k = 0; k < rec_count && k < RECS; k++) begin
      first = NEVER;
      last = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_first[k][lane] >= 0) begin
          if (rec_first[k][lane] < first) first = rec_first[k][lane];
          if (rec_first[k][lane] > last) last = rec_first[k][lane];
        end
      end
      if (last < 0) continue;
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_first[k][lane] < 0 && rec_active[k] > 0) skew = 1000;
      end
      if (int'(last - rec_e0[k] - 67) > latency) latency = int'(last - rec_e0[k] - 67);
      if (int'(last - first) > skew) skew = int'(last - first);
    end
    figure("latency_cycles", latency);
    figure("channel_skew_cycles", skew);
    if (latency != 18) mismatch($sformatf("latency %0d cycles, 18 expected", latency));
    if (skew != 0) mismatch($sformatf("channel skew %0d cycles", skew));
  endfunction

  task automatic expect_no_underrun(string what);
    for (int lane = 0; lane < 4; lane++) begin
      if (underrun_seen[lane] || underrun_maybe[lane]) begin
        bench_error($sformatf("%s: lane %0d had rows not written in time", what, lane));
      end
    end
  endtask

  // Macro clocks in an idle window
  // Every SRAM clock is gated by its access, so with no sweep and no feed beat no macro may see an edge.
  // The SRAM models count the edges, because a free-running macro clock changes no output.
  longint idle_from;
  longint idle_line_edges;
  longint idle_map_edges;
  longint idle_beats;
  int     idle_lines;

  task automatic idle_window_open(int settle);
    wait_cycles(settle);
    idle_from = cyc;
    idle_line_edges = longint'(fakeram7_128x64_activity::clock_edges);
    idle_map_edges = longint'(fakeram7_256x32_activity::clock_edges);
    idle_beats = beats_taken;
    idle_lines = rec_count;
  endtask

  task automatic idle_window_check(string what);
    longint line_edges;
    longint map_edges;
    line_edges = longint'(fakeram7_128x64_activity::clock_edges) - idle_line_edges;
    map_edges = longint'(fakeram7_256x32_activity::clock_edges) - idle_map_edges;
    if (beats_taken != idle_beats || rec_count != idle_lines) begin
      bench_error($sformatf("%s: %0d feed beats and %0d lines from cycle %0d, so the window is not idle", what,
                            beats_taken - idle_beats, rec_count - idle_lines, idle_from));
    end
    else if (line_edges != 0 || map_edges != 0) begin
      mismatch($sformatf("%s: %0d line-buffer and %0d map macro clock edges in %0d idle cycles", what, line_edges,
                         map_edges, cyc - idle_from));
    end
  endtask

  // Sustained workload with a blanked frame and flybacks
  task automatic test_workload();
    int period;
    int first_f2;
    longint e_line;
    longint e_next;
    longint blank_start;
    longint blank_end;
    period = 1132;
    setup_frame(0, 64, 4, 0, 64, 1024, 8, 2, 1, 2, 0);
    feed_idle_pct = 5;
    wait_fill(5);
    sweep(4, period);
    sweep(3, period, 0);

    // Blanked frame: syncs run, no frame start, feed idle
    for (int lane = 0; lane < 4; lane++) feed_on[lane] = 0;
    @(posedge clk);
    blank_start = cyc;
    fork
      idle_window_open(10);
    join_none
    sweep(4, period, 0);
    blank_end = cyc;
    idle_window_check("blanked frame");
    for (int lane = 0; lane < 4; lane++) feed_on[lane] = 1;

    first_f2 = rec_count;
    sweep(4, period);
    sweep(3, period, 0);
    sweep(4, period);
    wait_cycles(200);

    e_line = rec_e0[(first_f2 + 1) % RECS];
    e_next = rec_e0[(first_f2 + 2) % RECS];
    figure("samples_per_kcycle", active_cycles == 0 ? 0 : valid_samples * 1000 / active_cycles);
    if (active_cycles == 0 || valid_samples * 1000 / active_cycles < 4000) mismatch("throughput under 4,000 samples per kcycle");
    timing_figures();
    figure("full_start_ns", ns_of(e_line + 67));
    figure("full_end_ns", ns_of(e_line + 85 + 1024));
    figure("blank_start_ns", ns_of(blank_start + 10));
    figure("blank_end_ns", ns_of(blank_end));
    figure("flyback_start_ns", ns_of(e_line + 86 + 1024));
    figure("flyback_end_ns", ns_of(e_next + 67));
    if (rec_count != 12) mismatch($sformatf("%0d lines swept, 12 expected", rec_count));
    expect_no_underrun("workload");
    check_channel_status("workload");
    check_sync_status("workload");
  endtask

  // Pulse one or both resets for a number of clk cycles; kind 0 core, 1 AXI, 2 both
  task automatic reset_pulse(int kind, int length = 16);
    #(period_ns * 0.4);
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) axi_aresetn = 1'b0;
    axi_low_at = cyc + 1;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // A partition access with a reset asserted offset clk cycles after it starts
  task automatic access_against_reset(int kind, int offset, bit is_write);
    int lane;
    int node;
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int resp;
    longint aw_at;
    longint w_at;
    longint ar_at;
    longint accepted;
    bit landed;
    lane = offset % 4;
    node = 200 + offset;
    addr = ch_addr(lane, 'h400 + 4 * node);
    old_value = 32'h1000_0000 + (kind << 20) + (offset << 8) + 1;
    new_value = ~old_value;
    reg_write(addr, old_value);
    fork
      begin
        if (is_write) begin
          axi_write(addr, new_value, 4'hF, resp, aw_at, w_at);
        end
        else axi_read(addr, resp, data, ar_at);
      end
      begin
        wait_cycles(offset);
        reset_pulse(kind);
      end
    join
    wait_cycles(14);
    reg_read(addr, data);
    landed = data == new_value;
    if (!landed && data != old_value) mismatch($sformatf("map node %0d read 0x%08h, neither old nor new", node, data));
    if (is_write) begin
      accepted = (aw_at >= 0 && w_at >= 0) ? (aw_at > w_at ? aw_at : w_at) : -1;
      if (kind == 0) begin
        if (resp == 0 && !landed) mismatch($sformatf("write answered OKAY but lost (reset offset %0d)", offset));
        // A write in flight when the internal reset starts may have landed
        if (resp == 2 && landed && accepted >= core_reset_start + 2) begin
          mismatch($sformatf("lane %0d write answered SLVERR but landed: AW at %0d, W at %0d, rst_n first low at %0d",
                             lane, aw_at, w_at, core_reset_start));
        end
        if (resp < 0) mismatch($sformatf("write got no response (reset offset %0d)", offset));
        if (accepted >= core_reset_start + 4 && accepted <= core_reset_end - 2 && resp != 2) begin
          mismatch($sformatf("write accepted in the core reset answered %0d", resp));
        end
      end
      else begin
        if (accepted < 0 && landed) mismatch($sformatf("write not accepted before the AXI reset but landed (offset %0d)", offset));
        // Only a write accepted 4 or more cycles before the pin falls must land
        if (kind == 1 && accepted >= 0 && accepted <= axi_low_at - 4 && !landed) begin
          mismatch($sformatf("lane %0d write accepted before the AXI reset was lost: AW at %0d, W at %0d, axi_aresetn low from %0d",
                             lane, aw_at, w_at, axi_low_at));
        end
      end
    end
    else begin
      if (kind == 0 && resp == 0 && data !== old_value) mismatch("read around the core reset returned wrong data");
      if (kind == 0 && resp < 0) mismatch("read got no response around the core reset");
    end
    map_word[lane][node] = data;
    map_known[lane][node] = 1;
  endtask

  // Registers after a reset, then restore the configuration
  task automatic check_after_reset(int kind, int yshift, int src_lines);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(ch_addr(lane, 'h000), kind == 1 ? yshift : 0, "CH_CTRL after reset");
      reg_expect(ch_addr(lane, 'h004), kind == 1 ? src_lines : 1024, "CH_SRC_LINES after reset");
      reg_expect(ch_addr(lane, 'h400 + 4 * 17), map_word[lane][17], "map kept over reset");
      reg_expect(ch_addr(lane, 'h800 + 32 * 5 + 4 * 3), coef_read_value(coef[lane][5][3]), "coefficient kept over reset");
    end
    reg_expect(16'h004, {31'b0, g_enable}, "CTRL after reset");
    reg_expect(16'h010, g_xstart, "X_START after reset");
    reg_expect(16'h014, g_xstep, "X_STEP after reset");
    reg_expect(16'h018, g_active, "ACTIVE after reset");
    reg_expect(16'h024, g_lines, "LINES after reset");
  endtask

  task automatic random_traffic(int count);
    logic [31:0] data;
    int lane;
    for (int k = 0; k < count; k++) begin
      lane = random_range(0, 3);
      case (random_range(0, 2))
        0: reg_expect(16'h000, BLOCK_ID, "ID in traffic");
        1: reg_expect(ch_addr(lane, 'h400 + 4 * 33), map_word[lane][33], "map in traffic");
        default: reg_write(ch_addr(lane, 'h400 + 4 * random_range(160, 180)), random_next());
      endcase
    end
  endtask

  // Each reset alone and together from a random state, in mid-traffic
  task automatic test_resets();
    int kinds [4];
    longint release_edge;
    logic [31:0] data;
    int resp;
    longint aw_at;
    longint w_at;
    kinds = '{0, 1, 2, 0};
    image_e = 2111;
    guarded_rows = 8;
    setup_frame(0, 16, 4, 100 * 64, 64 + 5, 48, 2, 1, 1, 2, 0);
    for (int lane = 0; lane < 4; lane++) load_map(lane, 1, 2, 2);
    feed_idle_pct = 10;
    wait_fill(3);

    // Partition access against each reset in every cycle of the access
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) access_against_reset(kind, offset, offset % 3 != 2);
      if (kind != 0) begin
        set_globals(100 * 64, 64 + 5, 48, 0, 16, 4);
        set_enable(1);
      end
      for (int lane = 0; lane < 4; lane++) set_channel(lane, 2, 1);
    end

    // Partition access while the core reset is held: SLVERR, no effect; global access served
    fork
      reset_pulse(0, 24);
      begin
        wait_cycles(8);
        axi_write(ch_addr(1, 'h400 + 4 * 190), 32'h5A5A_0001, 4'hF, resp, aw_at, w_at);
        if (resp != 2) mismatch($sformatf("partition write in the core reset answered %0d", resp));
        reg_expect(16'h010, g_xstart, "global read in the core reset");
      end
    join
    wait_cycles(10);
    reg_read(ch_addr(1, 'h400 + 4 * 190), data);
    if (data == 32'h5A5A_0001) mismatch("partition write in the core reset took effect");
    map_word[1][190] = data;
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 2, 1);
    wait_fill(3);

    // Random state, then a reset in the middle of a line
    for (int k = 0; k < 4; k++) begin
      int lines;
      lines = random_range(2, 4);
      fork
        sweep(lines, 200);
        begin
          random_traffic(random_range(2, 6));
        end
        begin
          wait_lines(lines);
          wait_cycles(random_range(5, 130));
          reset_pulse(kinds[k]);
          release_edge = cyc;
          // First cycle after the internal reset ends
          wait_cycles(1);
          reg_write(ch_addr(k, 'h400 + 4 * 170), 32'hC0DE_0000 + k);
          reg_expect(ch_addr(k, 'h400 + 4 * 170), 32'hC0DE_0000 + k, "access right after reset");
        end
      join
      wait_cycles(300);
      check_after_reset(kinds[k], 1, 2);
      if (kinds[k] != 0) begin
        set_globals(100 * 64, 64 + 5, 48, 0, 16, 4);
        reg_expect(16'h008, 0, "STATUS after AXI reset");
      end
      for (int lane = 0; lane < 4; lane++) set_channel(lane, 2, 1);
      if (kinds[k] != 0) set_enable(1);
      for (int lane = 0; lane < 4; lane++) begin
        underrun_seen[lane] = 0;
        underrun_maybe[lane] = 0;
        reg_write(ch_addr(lane, 'h008), 32'h3);
      end
      wait_fill(3);
      sweep(4, 200);
      wait_cycles(150);
      expect_no_underrun("after reset");
      check_channel_status("after reset");
    end
  endtask

  // Vertical reach at fractional y with offsets near the limit
  task automatic test_r1_reach();
    int dy [4];
    setup_frame(32, 48, 6, 0, 64 + 13, 96, 10, 3, 0, 0, 0);
    dy = '{191, -191, 190, -189};
    for (int lane = 0; lane < 4; lane++) load_map(lane, 2, 0, 2, 0, 15, dy[lane]);
    wait_fill(6);
    sweep(6, 380);
    wait_cycles(150);
    dy = '{-191, 191, 192, -192};
    for (int lane = 0; lane < 4; lane++) load_map(lane, 2, 0, 2, 0, 15, dy[lane]);
    reg_write(16'h020, 64);
    wait_fill(10);
    sweep(6, 380);
    wait_cycles(150);
    expect_no_underrun("reach");
    check_channel_status("reach");
  endtask

  // Ramp swept through every word phase and both line edges
  task automatic test_r2_word_phase();
    int xs [12];
    int steps [12];
    int counts [12];
    image_a = 700;
    image_b = 3;
    image_c = 61;
    image_d = 0;
    xs = '{0, 16, (1023 - 23) * 64, 1000 * 64 + 40, 0, 32, 1022 * 64 + 32, 5 * 64 + 17, 3 * 64, 63, 1020 * 64, 0};
    steps = '{64, 72, 64, 72, 9 * 64 + 5, 'hFFC0, 64, 9 * 64 + 8, 65, 192, 16, 16};
    counts = '{24, 64, 24, 40, 114, 40, 8, 110, 150, 150, 150, 150};
    set_globals(xs[0], steps[0], counts[0], 2 * 64 + 20, 0, 12);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 8, 3);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) load_map(lane, 5, 0, 1, 0, 15, lane == 2 ? 1280 : (lane == 3 ? -1280 : 0));
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(7);
    fork
      sweep(12, 400);
      for (int k = 1; k < 12; k++) begin
        wait_lines(1);
        wait_cycles(20);
        reg_write(16'h010, xs[k]);
        reg_write(16'h014, steps[k]);
        reg_write(16'h018, counts[k]);
      end
    join
    wait_cycles(150);
    expect_no_underrun("word phase");
    check_channel_status("word phase");
  endtask

  // Shortest flyback with mesh rows that differ
  task automatic test_r3_short_flyback();
    set_globals(0, 64, 192, 0, 32, 16);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 16, 0);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) begin
      load_map(lane, 1, 0, 4);
      load_map(lane, 1, 5, 9, 0, 3);
    end
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(5);
    sweep(16, 68 + 192);
    wait_cycles(150);
    set_globals(0, 64, 1024, 64, 64, 3);
    wait_fill(12);
    sweep(3, 68 + 1024);
    wait_cycles(150);
    expect_no_underrun("short flyback");
    check_channel_status("short flyback");
  endtask

  // AXI master phases, orderings and a core reset during partition writes
  task automatic test_r4_axi_phase();
    logic [31:0] value;
    logic [31:0] data;
    for (int mid = 0; mid < 2; mid++) begin
      axi_mid = mid;
      for (int order = -3; order <= 3; order++) begin
        aw_lead = order > 0 ? order : 0;
        w_lead = order < 0 ? -order : 0;
        value = random_next();
        reg_write(16'h010, value);
        reg_expect(16'h010, value & 'hFFFF, "X_START");
        reg_write(ch_addr((order + 3) % 4, 'h004), value);
        reg_expect(ch_addr((order + 3) % 4, 'h004), value & 'h7FF, "CH_SRC_LINES");
        reg_write(ch_addr(mid * 2, 'h400 + 4 * (order + 40)), value);
        reg_expect(ch_addr(mid * 2, 'h400 + 4 * (order + 40)), value, "map node");
      end
      aw_lead = 0;
      w_lead = 0;

      // Read and write in the same cycle: the write is served first
      for (int k = 0; k < 3; k++) begin
        logic [15:0] addr;
        addr = k == 0 ? 16'h014 : (k == 1 ? ch_addr(3, 'h400 + 4 * 99) : ch_addr(1, 'h000));
        value = random_next() & (k == 2 ? 7 : (k == 0 ? 'hFFFF : 'hFFFF_FFFF));
        fork
          reg_write(addr, value);
          begin
            reg_read(addr, data);
            if (data !== value) mismatch($sformatf("read in the cycle of a write to 0x%04h gave 0x%08h, 0x%08h expected", addr, data, value));
          end
        join
      end
    end
    axi_mid = 0;

    // Byte strobes, read-only and unused addresses, coefficient sign
    reg_write(16'h010, 32'h1234);
    reg_write(16'h010, 32'hAB55, 4'b0001);
    reg_expect(16'h010, 32'h1255, "X_START after a byte write");
    reg_write(16'h000, 0);
    reg_expect(16'h000, BLOCK_ID, "ID after a write");
    reg_write(16'h00C, 0);
    reg_expect(16'h00C, PHASES, "PHASES after a write");
    reg_write(16'h0FF0, 32'hFFFF_FFFF);
    reg_expect(16'h0FF0, 0, "unused global address");
    reg_write(ch_addr(2, 'h00C), 32'hFFFF_FFFF);
    reg_expect(ch_addr(2, 'h00C), 0, "unused partition address");
    reg_write(ch_addr(0, 'h800), 32'h0000_0800);
    reg_expect(ch_addr(0, 'h800), 32'hFFFF_F800, "coefficient sign");
    reg_expect(ch_addr(0, 'h800 + 4 * 6), 0, "coefficient tap 6");
    reg_write(ch_addr(0, 'h800), 32'h0000_07FF);
    reg_expect(ch_addr(0, 'h800), 32'h0000_07FF, "coefficient positive");

    // Byte strobes on every coefficient, spread over the lanes
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < 6; t++) begin
        int lane;
        logic [15:0] addr;
        lane = (6 * p + t) % 4;
        addr = ch_addr(lane, 'h800 + 32 * p + 4 * t);
        value = random_next();
        reg_write(addr, value);
        reg_write(addr, ~value, 4'b0001);
        reg_expect(addr, coef_read_value(coef[lane][p][t]), "coefficient after a write of byte 0");
        reg_write(addr, ~value, 4'b0010);
        reg_expect(addr, coef_read_value(coef[lane][p][t]), "coefficient after a write of byte 1");
        if (t == p % 6) begin
          reg_write(addr, value, 4'b1100);
          reg_expect(addr, coef_read_value(coef[lane][p][t]), "coefficient after a write of bytes 2 and 3");
        end
      end
    end

    // Byte strobes on map words and CH_SRC_LINES
    for (int lane = 0; lane < 4; lane++) begin
      value = random_next();
      reg_write(ch_addr(lane, 'h400 + 4 * (60 + lane)), value);
      for (int k = 0; k < 4; k++) begin
        reg_write(ch_addr(lane, 'h400 + 4 * (60 + lane)), ~value, 4'(1 << k));
        reg_expect(ch_addr(lane, 'h400 + 4 * (60 + lane)), map_word[lane][60 + lane], "map word after a byte write");
      end
      reg_write(ch_addr(lane, 'h004), 32'h0000_0123);
      reg_write(ch_addr(lane, 'h004), 32'h0000_06FF, 4'b0010);
      reg_expect(ch_addr(lane, 'h004), 32'h0000_0623, "CH_SRC_LINES after a write of byte 1");
      reg_write(ch_addr(lane, 'h004), 32'h0000_0145, 4'b0001);
      reg_expect(ch_addr(lane, 'h004), 32'h0000_0645, "CH_SRC_LINES after a write of byte 0");
    end

    // Read data in every order of register, map and coefficient accesses
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] map_addr;
      logic [15:0] coef_addr;
      map_addr = ch_addr(lane, 'h400 + 4 * (70 + lane));
      coef_addr = ch_addr(lane, 'h800 + 32 * (lane + 3) + 4 * lane);
      reg_write(coef_addr, 32'(1500 + 17 * lane));
      reg_write(map_addr, 32'h3C5A_0F00 + lane);
      reg_expect(ch_addr(lane, 'h004), ch_src[lane], "register read after a map write");
      reg_expect(map_addr, map_word[lane][70 + lane], "map read after a register read");
      reg_expect(coef_addr, coef_read_value(coef[lane][lane + 3][lane]), "coefficient read after a map read");
      reg_write(ch_addr(lane, 'h000), 32'(lane + 2));
      reg_expect(map_addr, map_word[lane][70 + lane], "map read after a register write");
      reg_write(coef_addr, 32'(-300 - lane));
      reg_expect(map_addr, map_word[lane][70 + lane], "map read after a coefficient write");
      reg_expect(ch_addr(lane, 'h000), 32'(lane + 2), "register read after a map read");
      reg_write(map_addr, 32'hA5C3_1200 + lane);
      reg_expect(coef_addr, coef_read_value(-300 - lane), "coefficient read after a map write");
      reg_expect(map_addr, 32'hA5C3_1200 + lane, "map read after a coefficient read");
      reg_write(ch_addr(lane, 'h000), 0);
    end

    // Partition accesses against warp row loads, line edges on both clk_axi phases
    set_globals(10 * 64, 64, 32, 0, 0, 10);
    for (int lane = 0; lane < 4; lane++) begin
      set_channel(lane, 1, 0);
      load_map(lane, 0, 0, 1);
    end
    set_enable(1);
    fork
      sweep(10, 201);
      for (int k = 0; k < 10; k++) begin
        wait_lines(1);
        wait_cycles(7 + 5 * k);
        axi_mid = k % 2;
        value = random_next();
        reg_write(ch_addr(k % 4, 'h400 + 4 * (240 + k)), value);
        reg_expect(ch_addr(k % 4, 'h400 + 4 * (240 + k)), value, "map node written against a row load");
        axi_mid = 0;
      end
    join
    wait_cycles(120);

    // rst_n alone during a partition write, in each cycle of the access
    for (int offset = 0; offset < 16; offset++) access_against_reset(0, offset, 1);
    wait_cycles(20);
    if (aw_count != writes_issued || w_count != writes_issued || b_count != writes_issued) begin
      mismatch($sformatf("writes: %0d issued, %0d AW, %0d W, %0d B", writes_issued, aw_count, w_count, b_count));
    end
    if (ar_count != reads_issued || r_count != reads_issued) begin
      mismatch($sformatf("reads: %0d issued, %0d AR, %0d R", reads_issued, ar_count, r_count));
    end
    check_sync_status("axi phase");
  endtask

  // Distinct edge columns and rows, bottom cell, every Y_SHIFT
  task automatic test_r5_mesh_edges();
    int shifts [3][4];
    int starts [3];
    int rows [6];
    shifts = '{'{6, 0, 7, 3}, '{5, 4, 2, 1}, '{6, 6, 0, 2}};
    starts = '{893 * 64 + 32, 446 * 64, 1019 * 64};
    rows = '{6, 7, 8, 13, 14, 15};
    set_globals(880 * 64, 64 + 3, 160, starts[0], 64, 5);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 1, shifts[0][lane]);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) begin
      foreach (rows[k]) load_map(lane, 3, rows[k], rows[k]);
    end
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    for (int frame = 0; frame < 3; frame++) begin
      if (frame > 0) begin
        reg_write(16'h01C, starts[frame]);
        for (int lane = 0; lane < 4; lane++) reg_write(ch_addr(lane, 'h000), shifts[frame][lane]);
        for (int lane = 0; lane < 4; lane++) ch_yshift[lane] = shifts[frame][lane];
      end
      wait_fill(2);
      sweep(5, 68 + 160 + 30);
      wait_cycles(150);
    end
    expect_no_underrun("mesh edges");
    check_channel_status("mesh edges");
  endtask

  // Line and image edges, short source frames
  task automatic test_r6_image_edges();
    int src [4];
    int dx [4];
    int dy [4];
    src = '{10, 12, 14, 7};
    dx = '{-1280, 1280, 0, 0};
    dy = '{-160, 160, -160, 160};
    image_e = 4099;
    set_globals(32, 64, 40, 0, 64, 14);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, src[lane], 4);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < 2; row++) begin
        for (int col = 0; col < 16; col++) begin
          reg_write(ch_addr(lane, 'h400 + 4 * (16 * row + col)), {16'(dy[lane]), 16'(dx[lane])});
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(5);
    for (int frame = 0; frame < 2; frame++) begin
      fork
        sweep(frame == 0 ? 14 : 4, 300);
        for (int k = 1; k < (frame == 0 ? 14 : 4); k++) begin
          wait_lines(1);
          wait_cycles(20);
          reg_write(16'h010, k % 2 ? 983 * 64 + 32 : 32);
        end
      join
      wait_cycles(150);
      reg_write(16'h010, 32);
      reg_write(16'h024, 4);
      wait_fill(6);
    end
    expect_no_underrun("image edges");
    check_channel_status("image edges");
  endtask

  // Sync edge cases
  task automatic sync_case(int lead, real hsync_offset, real vsync_offset, int vsync_width);
    @(posedge clk);
    if (lead >= 0) begin
      fork
        vsync_pulse(vsync_width, vsync_offset);
      join_none
      repeat (lead) @(posedge clk);
      fork
        hsync_pulse(4, hsync_offset);
      join_none
    end
    else begin
      fork
        hsync_pulse(4, hsync_offset);
      join_none
      repeat (-lead) @(posedge clk);
      fork
        vsync_pulse(vsync_width, vsync_offset);
      join_none
    end
    wait_cycles(120);
    sweep(4, 120, 0);
    wait_cycles(500);
  endtask

  task automatic test_r7_sync();
    int lines_before;
    image_e = 1234;
    set_globals(10 * 64, 64, 24, 0, 0, 3);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 1, 0);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) load_map(lane, 0, 0, 1);
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(2);

    // vsync first sampled lead edges before hsync, at several phases inside the cycle
    for (int lead = -3; lead <= 6; lead++) begin
      lines_before = rec_count;
      sync_case(lead, 0.2 + 0.07 * (lead + 3), 0.75 - 0.05 * (lead + 3), 4);
      if (rec_count - lines_before != 3) mismatch($sformatf("vsync lead %0d gave %0d lines, 3 expected", lead, rec_count - lines_before));
    end

    // One-cycle pulses are seen
    lines_before = rec_count;
    sync_case(2, 0.3, 0.5, 1);
    if (rec_count - lines_before != 3) mismatch("one-cycle vsync pulse not seen");
    lines_before = rec_count;
    sweep(1, 120);
    @(posedge clk);
    fork
      hsync_pulse(1, 0.6);
    join_none
    wait_cycles(120);
    sweep(1, 120, 0);
    wait_cycles(400);
    if (rec_count - lines_before != 3) mismatch("one-cycle hsync pulse not seen");

    // A glitch between clk edges is not seen
    lines_before = rec_count;
    sweep(1, 120);
    @(posedge clk);
    #(period_ns * 0.2) mirror_hsync = 1'b1;
    #(period_ns * 0.5) mirror_hsync = 1'b0;
    wait_cycles(120);
    sweep(2, 120, 0);
    wait_cycles(400);
    if (rec_count - lines_before != 3) mismatch("glitch between clk edges was seen");

    // vsync that ends well before the hsync edge
    lines_before = rec_count;
    sync_case(12, 0.3, 0.3, 4);
    if (rec_count - lines_before != 3) mismatch("vsync ending before the hsync edge did not start a frame");

    // vsync held across two hsync edges starts one frame
    lines_before = rec_count;
    @(posedge clk);
    fork
      vsync_pulse(5 + 120 + 10);
    join_none
    wait_cycles(5);
    sweep(4, 120, 0);
    wait_cycles(400);
    if (rec_count - lines_before != 3) mismatch("vsync across two hsync edges");
    check_sync_status("sync before busy edge");

    // hsync during a busy line is ignored and flagged
    lines_before = rec_count;
    sweep(1, 30);
    sweep(1, 120, 0);
    sweep(2, 120, 0);
    wait_cycles(400);
    if (rec_count - lines_before != 3) mismatch("hsync during a busy line was not ignored");
    if (!sync_error_expected) bench_error("busy edge not modelled");
    check_sync_status("busy hsync");
    reg_expect(16'h008, 0, "SYNC_ERROR after clearing");
    check_channel_status("sync");

    // ENABLE cleared and set again during a line: the line finishes, later edges wait for a frame start,
    // and the frame end token after the line starts a new source frame
    reg_write(16'h018, 200);
    lines_before = rec_count;
    fork
      sweep(3, 400);
      begin
        wait_lines(1);
        wait_cycles(8);
        set_enable(0);
        set_enable(1);
      end
    join
    wait_cycles(200);
    if (rec_count - lines_before != 1) mismatch($sformatf("%0d lines after ENABLE was set again, 1 expected", rec_count - lines_before));
    wait_fill(2);
    lines_before = rec_count;
    sweep(3, 400);
    wait_cycles(400);
    if (rec_count - lines_before != 3) mismatch($sformatf("frame after ENABLE was set again gave %0d lines, 3 expected", rec_count - lines_before));
    expect_no_underrun("ENABLE set again in a line");
    check_channel_status("ENABLE set again in a line");
  endtask

  // Frame changeover, start at y = 20, and an underrun
  task automatic test_frames();
    image_e = 911;
    set_globals(0, 64, 64, 0, 64, 24);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, lane == 2 ? 28 : 32, 0);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) load_map(lane, 1, 0, 25, 0, 1);
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(5);

    // The frame end token carries the Y_START read at the last line's edge
    fork
      sweep(24, 290);
      begin
        wait_lines(10);
        wait_cycles(40);
        reg_write(16'h01C, 20 * 64);
      end
    join
    wait_cycles(200);
    expect_no_underrun("frame of 24 lines");
    check_channel_status("frame of 24 lines");

    reg_write(16'h024, 4);
    wait_fill(30);
    fork
      sweep(4, 290);
      begin
        wait_lines(1);
        wait_cycles(40);
        reg_write(16'h01C, 0);
      end
    join
    wait_cycles(200);
    expect_no_underrun("frame from y = 20");
    check_channel_status("frame from y = 20");

    // Lane 1 stops after two lines of the next source frame
    fork
      begin
        while (!(fd_frame[1] == bound[1] && fd_line[1] == 2)) @(posedge clk);
        feed_on[1] = 0;
      end
      wait_fill(16);
    join
    reg_write(16'h024, 6);
    sweep(6, 290);
    wait_cycles(200);
    if (!underrun_seen[1]) bench_error("stopped feed gave no underrun");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 1 && (underrun_seen[lane] || underrun_maybe[lane])) bench_error("underrun on a running lane");
    end
    check_channel_status("stopped feed");
  endtask

  // Slot release behind the last reads, fixed-point y clamp, map and coefficient writes
  task automatic test_release_clamp();
    int dy [4];
    dy = '{0, -160, 140, 148};
    set_globals(0, 64, 256, 4 * 64, 64, 6);
    for (int lane = 0; lane < 4; lane++) set_channel(lane, 16, 0);
    start_feed(0);
    set_enable(1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 3; row <= 11; row++) begin
        for (int col = 0; col <= 4; col++) begin
          reg_write(ch_addr(lane, 'h400 + 4 * (16 * row + col)),
                    {16'(lane == 0 ? (col >= 3 ? -160 : 0) : dy[lane]), 16'(0)});
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) load_coefs(lane, 0);
    wait_fill(10);
    sweep(6, 68 + 256);
    wait_cycles(150);

    // y = n + 0.75, with map writes against the row loader
    reg_write(16'h01C, 4 * 64 + 48);
    wait_fill(14);
    fork
      sweep(6, 68 + 256);
      begin
        wait_lines(3);
        wait_cycles(8);
        reg_write(ch_addr(2, 'h400 + 4 * (16 * 6 + 2)), {16'(100), 16'(0)});
        wait_lines(1);
        wait_cycles(200);
        reg_write(ch_addr(3, 'h400 + 4 * (16 * 8 + 1)), {16'(-100), 16'(64)});
      end
    join
    wait_cycles(150);
    expect_no_underrun("release and clamp");

    // Coefficients rewritten in blanked lines and in a flyback
    sweep(3, 400, 0);
    for (int lane = 0; lane < 2; lane++) load_coefs(lane, 1);
    reg_write(16'h01C, 4 * 64);
    reg_write(16'h024, 2);
    wait_fill(14);
    fork
      sweep(2, 600);
      begin
        wait_lines(1);
        wait_cycles(85 + 256 + 6);
        for (int p = 0; p < 6; p++) reg_write(ch_addr(3, 'h800 + 32 * p + 4 * 3), 32'(900 + 13 * p));
      end
    join
    wait_cycles(150);
    expect_no_underrun("coefficient rewrite");
    check_channel_status("release and clamp");

    // Rows past 64 and 512 at an odd y and y step, in a new source frame of 530 lines. Every lane's feed
    // first waits at the writer's limit (line 8 of the frame from y = 4), so that the new length applies to
    // the next source frame on all lanes. ENABLE is cleared and set again, so that a frame end token
    // carries the new Y_START.
    wait_feed_line(9, 20000);
    set_globals(96 * 64 + 23, 5 * 64 + 13, 160, 509 * 64 + 37, 61, 10);
    for (int lane = 0; lane < 4; lane++) begin
      set_channel(lane, 530, 6);
      load_map(lane, 1, 7, 9);
    end
    load_coefs(2, 2);
    set_enable(0);
    set_enable(1);
    wait_feed_line(514, 160000);
    wait_cycles(300);
    sweep(10, 400);
    wait_cycles(150);
    expect_no_underrun("rows past 512");
    check_channel_status("rows past 512");
  endtask


  task automatic test_model_vectors();
    int fd;
    int code;
    string key;
    longint value;
    longint config_values [8];
    longint period;
    longint lane;
    longint count;
    bit done;
    fd = $fopen("tests/cases/model_vectors.txt", "r");
    if (fd == 0) begin
      bench_error("cannot open tests/cases/model_vectors.txt");
      return;
    end
    code = $fscanf(fd, "%s %d", key, value);
    if (code != 2 || key != "bcc_vectors" || value != 1) begin
      bench_error("model_vectors.txt does not start with bcc_vectors 1");
      return;
    end
    period = 0;
    done = 0;
    while (!done) begin
      code = $fscanf(fd, "%s", key);
      if (code != 1) begin
        bench_error("model_vectors.txt ends without end");
        return;
      end
      case (key)
        "config": for (int k = 0; k < 8; k++) code = $fscanf(fd, "%d", config_values[k]);
        "hsync_period": code = $fscanf(fd, "%d", period);
        "image": code = $fscanf(fd, "%d %d %d %d", image_a, image_b, image_c, image_d);
        "map": begin
          code = $fscanf(fd, "%d", lane);
          for (int n = 0; n < 256; n++) begin
            code = $fscanf(fd, "%d", value);
            map_word[lane][n] = 32'(value);
          end
        end
        "coef": begin
          code = $fscanf(fd, "%d", lane);
          for (int n = 0; n < 6 * PHASES; n++) begin
            code = $fscanf(fd, "%d", value);
            coef[lane][n / 6][n % 6] = int'(value);
          end
        end
        "expect": begin
          code = $fscanf(fd, "%d %d", lane, count);
          for (longint n = 0; n < count; n++) begin
            code = $fscanf(fd, "%d", value);
            vector_expect[lane].push_back(value);
          end
        end
        "end": done = 1;
        default: begin
          if (key.len() > 0 && key[0] == "#") begin
            string rest;
            code = $fgets(rest, fd);
            continue;
          end
          bench_error($sformatf("model_vectors.txt: unknown keyword %s", key));
          return;
        end
      endcase
      if (code <= 0) begin
        bench_error($sformatf("model_vectors.txt: bad fields after %s", key));
        return;
      end
    end
    $fclose(fd);
    image_e = 0;
    set_globals(int'(config_values[0]), int'(config_values[1]), int'(config_values[2]), int'(config_values[3]),
                int'(config_values[4]), int'(config_values[5]));
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      set_channel(lane_index, int'(config_values[6]), int'(config_values[7]));
    end
    start_feed(0);
    set_enable(1);
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      for (int n = 0; n < 256; n++) reg_write(ch_addr(lane_index, 'h400 + 4 * n), map_word[lane_index][n]);
      for (int n = 0; n < 6 * PHASES; n++) begin
        reg_write(ch_addr(lane_index, 'h800 + 32 * (n / 6) + 4 * (n % 6)), 32'(coef[lane_index][n / 6][n % 6]));
      end
    end
    vectors_on = 1;
    wait_fill(int'(config_values[3] >>> 6) + 6);
    sweep(int'(config_values[5]), int'(period));
    wait_cycles(200);
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      if (vector_expect[lane_index].size() != 0) begin
        mismatch($sformatf("lane %0d: %0d expected samples never came", lane_index, vector_expect[lane_index].size()));
      end
    end
  endtask

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = 400000;
    #1;
    repeat (limit) @(posedge clk);
    $display("MISMATCH run %s: watchdog after %0d cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    random_state = 32'h2545_f491;
    errors = 0;
    checks_on = 0;
    feed_idle_pct = 0;
    image_a = 1000;
    image_b = 313;
    image_c = 57;
    image_d = 97;
    image_e = 0;
    globals_reset();
    gen_on = 0;
    gen_in_frame = 0;
    gen_frame_ended = 0;
    gen_busy_end = -1;
    gen_free_from = -1;
    vsync_latched = 0;
    hsync_prev = 0;
    vsync_prev = 0;
    last_e0 = -1000;
    last_global_write = -1000;
    map_write_open = 0;
    guarded_rows = 16;
    rec_count = 0;
    out_rec = 0;
    bind_count = 0;
    vectors_on = 0;
    active_cycles = 0;
    beats_taken = 0;
    valid_samples = 0;
    rst_prev = 1;
    core_reset = 0;
    core_reset_end = NEVER;
    core_release_at = -1000;
    axi_rst_prev = 1;
    axi_reset = 0;
    axi_edges = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    writes_issued = 0;
    reads_issued = 0;
    b_hold = 0;
    r_hold = 0;
    axi_mid = 0;
    aw_lead = 0;
    w_lead = 0;
    for (int lane = 0; lane < 4; lane++) begin
      channel_reset(lane);
      feed_on[lane] = 0;
      feed_lines[lane] = 1024;
      fd_frame[lane] = 0;
      fd_line[lane] = 0;
      fd_beat[lane] = 0;
      fd_frame_lines[lane] = 1024;
      last_sof_frame[lane] = -1;
      bound[lane] = -1;
      underrun_seen[lane] = 0;
      underrun_maybe[lane] = 0;
      underrun_count[lane] = 0;
      for (int f = 0; f < 8; f++) begin
        done_fid[lane][f] = -1;
        sof_cyc[lane][f] = -1;
      end
      for (int n = 0; n < 256; n++) begin
        map_known[lane][n] = 0;
        map_word[lane][n] = 0;
      end
      for (int p = 0; p < PHASES; p++) begin
        for (int t = 0; t < 6; t++) begin
          coef_known[lane][p][t] = 0;
          coef[lane][p][t] = 0;
        end
      end
    end
    mirror_hsync = 0;
    mirror_vsync = 0;
    feed_valid = 0;
    feed_data = 0;
    feed_sof = 0;
    feed_eol = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    power_up();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "r1_reach": test_r1_reach();
      "r2_word_phase": test_r2_word_phase();
      "r3_short_flyback": test_r3_short_flyback();
      "r4_axi_phase": test_r4_axi_phase();
      "r5_mesh_edges": test_r5_mesh_edges();
      "r6_image_edges": test_r6_image_edges();
      "r7_sync": test_r7_sync();
      "frames": test_frames();
      "release_clamp": test_release_clamp();
      "model_vectors": test_model_vectors();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(120);
    if (rec_count == 0 && test_name != "none") bench_error("no line was swept");
    $display("FIGURE cycles %0d", cyc);
    $display("source frames taken %0d %0d %0d %0d, bound %0d %0d %0d %0d", fd_frame[0], fd_frame[1], fd_frame[2],
             fd_frame[3], bound[0], bound[1], bound[2], bound[3]);
    $display("lines %0d, active cycles %0d, valid samples %0d, underrun samples %0d %0d %0d %0d", rec_count,
             active_cycles, valid_samples, underrun_count[0], underrun_count[1], underrun_count[2], underrun_count[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
