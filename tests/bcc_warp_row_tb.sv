// Warp row testbench of bcc_top: short lines, rows for another y, partition writes against line tokens, and map read latency
`timescale 1ns/1ps

module bcc_warp_row_tb;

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
  localparam int RECS = 16;
  localparam int CANDIDATES = 4;
  localparam int LOG_SIZE = 4096;
  localparam int SOURCE_LINES = 8;
  localparam int PLAN_SIZE = 64;
  localparam int RACE_FIRST = -16;
  localparam int RACE_LAST = 80;
  localparam int RACE_ACTIVE = 96;
  localparam int LATENCY_ACTIVE = 200;
  localparam int LATENCY_PERIOD = 300;
  localparam int LATENCY_MAP_ROWS = 8;
  localparam int READ_FIRST = -6;
  localparam int READ_LAST = 34;
  localparam int READ_INTO_BUILD = 4;
  localparam int NO_READ = -1000;

  // Run control
  string  test_name;
  real    period_ns;
  longint cyc;
  int     errors;
  int     bad_samples;
  int unsigned random_state;

  function automatic void mismatch(string what);
    errors++;
    if (errors <= 40) $display("MISMATCH run %s cycle %0d: %s", test_name, cyc, what);
    if (errors == 100) begin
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
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    cyc = 0;
    clk = 1'b0;
    axi_clken = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    axi_clken <= ~axi_clken;
  end

  // Source image of feed frame f
  function automatic longint image(int lane, longint line, longint col, longint frame);
    longint value;
    value = 977 * lane + 2311 * line + 53 * col + 89 * ((line * col + 7 * frame) % 251) + 1709 * frame;
    value = value % 65536;
    if (value < 0) value += 65536;
    return value;
  endfunction

  // Global registers as the generator reads them
  int     g_xstart;
  int     g_xstep;
  int     g_active;
  int     g_ystart;
  int     g_ystep;
  int     g_lines;
  bit     g_enable;
  longint last_global_b;
  int     ch_src [4];
  int     coef [4][PHASES][6];
  bit     coef_known [4][PHASES][6];

  // Partition writes that shape a warp row, in the order that they were issued.
  // Kinds: 0 map node, 1 CH_CTRL, 2 core reset. hs is the edge of the later of the
  // AW and W handshakes and b the edge at which bvalid was seen.
  int          log_count;
  int          log_lane [LOG_SIZE];
  int          log_kind [LOG_SIZE];
  int          log_node [LOG_SIZE];
  logic [31:0] log_value [LOG_SIZE];
  longint      log_hs [LOG_SIZE];
  longint      log_b [LOG_SIZE];

  // Map and Y_SHIFT with every write before log_applied
  int          log_applied;
  logic [31:0] base_map [4][256];
  bit          base_known [4][256];
  int          base_shift [4];

  // Feed: one frame of SOURCE_LINES lines per sweep frame, frames up to feed_limit
  bit  feed_on;
  int  feed_limit;
  int  fd_frame [4];
  int  fd_line [4];
  int  fd_beat [4];
  int  sof_frame [4];
  int  lines_taken [4];

  // Generator
  bit     gen_on;
  bit     gen_in_frame;
  bit     vsync_latched;
  bit     hsync_prev;
  bit     vsync_prev;
  int     gen_line;
  int     gen_y;
  longint last_e0;
  longint gen_free_from;
  int     frame_bind [4];
  event   line_started;

  // Line records with up to CANDIDATES warp rows per lane, one for each map state
  // that the rule on map writes and line tokens leaves open
  longint rec_e0 [RECS];
  int     rec_y [RECS];
  int     rec_xstart [RECS];
  int     rec_xstep [RECS];
  int     rec_active [RECS];
  int     rec_index [RECS];
  int     rec_bind [RECS][4];
  int     rec_cands [RECS][4];
  longint rec_dx [RECS][4][CANDIDATES][16];
  longint rec_dy [RECS][4][CANDIDATES][16];
  bit     rec_ok [RECS][4][CANDIDATES][16];
  int     rec_viable [RECS][4];
  int     rec_count;
  int     eval_count;
  int     out_count;
  int     lines_open;
  int     lines_exact;
  longint samples_checked;

  // Design outputs sampled at the last clk edge, for the tasks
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

  // Warp row of one lane from a map state
  function automatic void build_row(input logic [31:0] map [256], input bit known [256], input int yshift,
                                    input longint y, output longint row_dx [16], output longint row_dy [16],
                                    output bit row_ok [16]);
    int cy;
    longint fy;
    cy = cell_y(y, yshift);
    fy = y - (longint'(cy) <<< (6 + yshift));
    for (int i = 0; i < 16; i++) begin
      row_dx[i] = row_entry(field16(map[16 * cy + i], 0), field16(map[16 * (cy + 1) + i], 0), fy, yshift);
      row_dy[i] = row_entry(field16(map[16 * cy + i], 1), field16(map[16 * (cy + 1) + i], 1), fy, yshift);
      row_ok[i] = known[16 * cy + i] && known[16 * (cy + 1) + i];
    end
  endfunction

  function automatic void apply_write(int index, inout logic [31:0] map [4][256], inout bit known [4][256],
                                      inout int shift [4]);
    case (log_kind[index])
      0: begin
        map[log_lane[index]][log_node[index]] = log_value[index];
        known[log_lane[index]][log_node[index]] = 1;
      end
      1: shift[log_lane[index]] = int'(log_value[index][2:0]);
      2: for (int lane = 0; lane < 4; lane++) shift[lane] = 0;
      default: ;
    endcase
  endfunction

  // Rows of a line, judged at its first position. A write whose response was seen by edge
  // E0 + 4 was acknowledged in the partition before the token entered it at E0 + 3, so the
  // line must use it. A write whose handshake came at E0 + 67 or later reached the partition
  // after the first position, so the line must not. Any write in between may or may not be
  // used, in order, so each prefix of those writes gives one candidate row.
  function automatic void evaluate_rows(int k);
    int r;
    longint e0;
    logic [31:0] work_map [4][256];
    bit work_known [4][256];
    int work_shift [4];
    longint row_dx [16];
    longint row_dy [16];
    bit row_ok [16];
    int n;
    r = k % RECS;
    e0 = rec_e0[r];
    while (log_applied < log_count && log_b[log_applied] <= e0 + 4) begin
      apply_write(log_applied, base_map, base_known, base_shift);
      log_applied++;
    end
    work_map = base_map;
    work_known = base_known;
    work_shift = base_shift;
    for (int lane = 0; lane < 4; lane++) begin
      build_row(work_map[lane], work_known[lane], work_shift[lane], rec_y[r], row_dx, row_dy, row_ok);
      rec_dx[r][lane][0] = row_dx;
      rec_dy[r][lane][0] = row_dy;
      rec_ok[r][lane][0] = row_ok;
      rec_cands[r][lane] = 1;
    end
    for (int j = log_applied; j < log_count && log_hs[j] < e0 + 67; j++) begin
      apply_write(j, work_map, work_known, work_shift);
      for (int lane = 0; lane < 4; lane++) begin
        if (log_kind[j] == 2 || (log_kind[j] >= 0 && log_lane[j] == lane)) begin
          n = rec_cands[r][lane];
          if (n == CANDIDATES) begin
            bench_error($sformatf("more than %0d writes open against the line at e0 %0d", CANDIDATES - 1, e0));
            continue;
          end
          build_row(work_map[lane], work_known[lane], work_shift[lane], rec_y[r], row_dx, row_dy, row_ok);
          rec_dx[r][lane][n] = row_dx;
          rec_dy[r][lane][n] = row_dy;
          rec_ok[r][lane][n] = row_ok;
          rec_cands[r][lane] = n + 1;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      rec_viable[r][lane] = (1 << rec_cands[r][lane]) - 1;
      if (rec_active[r] > 0) begin
        if (rec_cands[r][lane] > 1) lines_open++;
        else lines_exact++;
      end
    end
  endfunction

  // Expected sample of position i of record r on a lane from candidate row c. Every source
  // frame is complete in the ring before its sweep frame starts, so no read underruns.
  function automatic longint expected_sample(int r, int lane, int c, int i);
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
    x = (longint'(rec_xstart[r]) + longint'(i) * rec_xstep[r]) & 'hFFFF;
    y = rec_y[r];
    cx = int'(min2(x >>> 12, 14));
    if (!rec_ok[r][lane][c][cx] || !rec_ok[r][lane][c][cx + 1]) begin
      bench_error($sformatf("lane %0d uses a map node that was never written (y %0d x %0d)", lane, y, x));
    end
    dx = offset_x(rec_dx[r][lane][c][cx], rec_dx[r][lane][c][cx + 1], x);
    dy = offset_x(rec_dy[r][lane][c][cx], rec_dy[r][lane][c][cx + 1], x);
    xs = source_x(x, dx);
    ys = source_y(y, dy);
    x0 = xs >>> 6;
    row = ys >>> 6;
    sl = ch_src[lane] == 0 ? 1 : ch_src[lane];
    ra = clamp(row, 0, sl - 1);
    rb = clamp(row + 1, 0, sl - 1);
    fid = rec_bind[r][lane];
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
    return horizontal(coef[lane][ph][2], coef[lane][ph][3], coef[lane][ph][4], coef[lane][ph][5],
                      taps[0], taps[1], taps[2], taps[3]);
  endfunction

  // Generator at an hsync edge first sampled at edge e
  function automatic void hsync_edge(longint e);
    int lines_eff;
    int r;
    if (!gen_on) return;
    if (e < gen_free_from) begin
      bench_error($sformatf("hsync edge %0d before the line ends at %0d", e, gen_free_from));
      return;
    end
    if (e - last_global_b < 10) bench_error("global register write too close to an hsync edge");
    lines_eff = (g_lines & 'h7FF) == 0 ? 1 : (g_lines & 'h7FF);
    if (vsync_latched) begin
      vsync_latched = 0;
      if (gen_in_frame) bench_error("frame start before the last line, which this bench does not sweep");
      gen_in_frame = 1;
      gen_line = 0;
      gen_y = g_ystart;
      for (int lane = 0; lane < 4; lane++) begin
        if (lines_taken[lane] != SOURCE_LINES || fd_frame[lane] != sof_frame[lane] + 1) begin
          bench_error($sformatf("lane %0d source frame %0d not complete at the frame start", lane, sof_frame[lane]));
        end
        frame_bind[lane] = sof_frame[lane];
      end
    end
    else if (gen_in_frame && gen_line < lines_eff - 1) begin
      gen_line++;
      gen_y = (gen_y + int'(min2(g_ystep & 'h7F, 64))) & 'hFFFF;
    end
    else begin
      return;
    end
    last_e0 = e;
    r = rec_count % RECS;
    if (rec_count - out_count >= RECS - 2) bench_error("too many lines in flight");
    rec_e0[r] = e;
    rec_y[r] = gen_y;
    rec_xstart[r] = g_xstart;
    rec_xstep[r] = g_xstep;
    rec_active[r] = g_active & 'h7FF;
    rec_index[r] = gen_line;
    for (int lane = 0; lane < 4; lane++) rec_bind[r][lane] = frame_bind[lane];
    rec_count++;
    gen_free_from = e + 68 + rec_active[r];
    if (gen_line >= lines_eff - 1) gen_in_frame = 0;
    ->line_started;
  endfunction

  // Output checks for the cycle that ended at edge e
  function automatic void check_outputs(longint e);
    longint t;
    int r;
    int i;
    bit expect_valid;
    logic [15:0] seen;
    longint value;
    int viable;
    t = e - 1;
    while (out_count < rec_count) begin
      r = out_count % RECS;
      if (rec_e0[r] + 85 + rec_active[r] <= t) out_count++;
      else break;
    end
    r = out_count % RECS;
    expect_valid = out_count < rec_count && rec_e0[r] + 85 <= t;
    i = expect_valid ? int'(t - rec_e0[r] - 85) : 0;
    if (expect_valid && out_count >= eval_count) bench_error("sample before its line was judged");

    if ($isunknown({feed_ready, drv_valid, drv_sol, drv_sof, s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_rvalid})) begin
      mismatch("control output unknown");
    end

    for (int lane = 0; lane < 4; lane++) begin
      seen = drv_sample[16 * lane +: 16];
      if (drv_valid[lane] !== expect_valid) begin
        mismatch($sformatf("lane %0d drv_valid %b expected %b (line e0 %0d position %0d)", lane, drv_valid[lane],
                           expect_valid, expect_valid ? rec_e0[r] : -1, i));
        continue;
      end
      if (!expect_valid) begin
        if (drv_sol[lane] || drv_sof[lane]) mismatch($sformatf("lane %0d mark without a sample", lane));
        continue;
      end
      if (drv_sol[lane] !== (i == 0)) mismatch($sformatf("lane %0d drv_sol %b at position %0d", lane, drv_sol[lane], i));
      if (drv_sof[lane] !== (i == 0 && rec_index[r] == 0)) begin
        mismatch($sformatf("lane %0d drv_sof %b at position %0d of line %0d", lane, drv_sof[lane], i, rec_index[r]));
      end
      samples_checked++;
      viable = rec_viable[r][lane];
      if (viable == 0) begin
        bad_samples++;
        continue;
      end
      value = -1;
      for (int c = 0; c < rec_cands[r][lane]; c++) begin
        if (viable[c]) begin
          value = expected_sample(r, lane, c, i);
          if (seen !== value[15:0]) rec_viable[r][lane][c] = 1'b0;
        end
      end
      if (rec_viable[r][lane] == 0) begin
        bad_samples++;
        mismatch($sformatf("lane %0d line e0 %0d y %0d active %0d position %0d x %0d: sample %0d expected %0d%s", lane,
                           rec_e0[r], rec_y[r], rec_active[r], i, (rec_xstart[r] + i * rec_xstep[r]) & 'hFFFF, seen,
                           value, rec_cands[r][lane] > 1 ? $sformatf(" (none of %0d rows fits)", rec_cands[r][lane]) : ""));
      end
    end
  endfunction

  // Feed lane driver: samples acceptance and presents the next beat
  logic [3:0]   next_valid;
  logic [255:0] next_data;
  logic [3:0]   next_sof;
  logic [3:0]   next_eol;

  function automatic void feed_edge();
    bit taken;
    next_valid = feed_valid;
    next_data = feed_data;
    next_sof = feed_sof;
    next_eol = feed_eol;
    for (int lane = 0; lane < 4; lane++) begin
      taken = feed_valid[lane] && feed_ready[lane];
      if (taken) begin
        if (fd_line[lane] == 0 && fd_beat[lane] == 0) begin
          sof_frame[lane] = fd_frame[lane];
          lines_taken[lane] = 0;
        end
        if (fd_beat[lane] == LINE_BEATS - 1) begin
          lines_taken[lane]++;
          fd_beat[lane] = 0;
          fd_line[lane]++;
          if (fd_line[lane] == SOURCE_LINES) begin
            fd_line[lane] = 0;
            fd_frame[lane]++;
          end
        end
        else begin
          fd_beat[lane]++;
        end
      end
      if (!feed_valid[lane] || taken) begin
        if (feed_on && fd_frame[lane] <= feed_limit) begin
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
    if (mirror_vsync && !vsync_prev && gen_on) vsync_latched = 1;
    if (mirror_hsync && !hsync_prev) hsync_edge(cyc);
    hsync_prev = mirror_hsync;
    vsync_prev = mirror_vsync;
    while (eval_count < rec_count && rec_e0[eval_count % RECS] + 67 <= cyc) begin
      evaluate_rows(eval_count);
      eval_count++;
    end
    if (rst_n) check_outputs(cyc);
    feed_edge();
    feed_valid <= next_valid;
    feed_data <= next_data;
    feed_sof <= next_sof;
    feed_eol <= next_eol;
    ->clk_tick;
  end

  // Waits on the monitor's edges, so that edge numbers match its samples
  task automatic wait_edge(longint edge_index);
    while (snap_cyc < edge_index) @(clk_tick);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(clk_tick);
  endtask

  task automatic axi_edge();
    @(clk_tick);
    while (!snap_axi) @(clk_tick);
  endtask

  // AXI4-Lite write with address and data together; fills the log entry as the handshakes happen
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input int entry, output int resp,
                           output longint b_at);
    bit aw_done;
    bit w_done;
    longint hs;
    resp = -1;
    b_at = NEVER;
    aw_done = 0;
    w_done = 0;
    hs = NEVER;
    axi_edge();
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    for (int n = 0; n < 2000 && !(aw_done && w_done); n++) begin
      axi_edge();
      if (!aw_done && snap_awready) begin
        aw_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (!w_done && snap_wready) begin
        w_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (aw_done && w_done) begin
        hs = snap_cyc;
        if (entry >= 0) log_hs[entry] = hs;
      end
    end
    if (!(aw_done && w_done)) begin
      mismatch($sformatf("write of 0x%04h never accepted", addr));
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
    else begin
      for (int n = 0; n < 2000; n++) begin
        axi_edge();
        if (snap_bvalid) begin
          resp = int'(snap_bresp);
          b_at = snap_cyc;
          break;
        end
      end
      if (resp < 0) mismatch($sformatf("no B response for 0x%04h", addr));
    end
    s_axi_bready <= 1'b0;
    if (entry >= 0) begin
      if (resp != 0) begin
        log_kind[entry] = -1;
        log_hs[entry] = 0;
        log_b[entry] = 0;
      end
      else log_b[entry] = b_at;
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output int resp, output logic [31:0] data);
    resp = -1;
    data = 0;
    axi_edge();
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    for (int n = 0; n < 2000; n++) begin
      axi_edge();
      if (snap_arready) break;
    end
    s_axi_arvalid <= 1'b0;
    for (int n = 0; n < 2000; n++) begin
      if (snap_rvalid) begin
        resp = int'(snap_rresp);
        data = snap_rdata;
        break;
      end
      axi_edge();
    end
    s_axi_rready <= 1'b0;
    if (resp != 0) mismatch($sformatf("read of 0x%04h answered %0d", addr, resp));
  endtask

  function automatic logic [15:0] ch_addr(int lane, int offset);
    return 16'(16'h4000 + 16'h1000 * lane + offset);
  endfunction

  // Global register write; the generator reads it at the next hsync edge
  task automatic global_write(input logic [15:0] addr, input logic [31:0] data);
    int resp;
    longint b_at;
    axi_write(addr, data, -1, resp, b_at);
    if (resp != 0) begin
      mismatch($sformatf("write of 0x%04h answered %0d", addr, resp));
      return;
    end
    if (b_at - last_e0 < 10) bench_error("global register write too close to an hsync edge");
    last_global_b = b_at;
    case (addr)
      16'h004: begin
        if (data[0] && !g_enable) begin
          gen_on = 1;
          gen_in_frame = 0;
        end
        if (!data[0]) gen_on = 0;
        g_enable = data[0];
      end
      16'h010: g_xstart = data & 'hFFFF;
      16'h014: g_xstep = data & 'hFFFF;
      16'h018: g_active = data & 'h7FF;
      16'h01C: g_ystart = data & 'hFFFF;
      16'h020: g_ystep = data & 'h7F;
      16'h024: g_lines = data & 'h7FF;
      default: ;
    endcase
  endtask

  // Map node or CH_CTRL write, logged with its handshake and response edges
  task automatic row_write(int lane, int kind, int node, logic [31:0] value, output int entry);
    int resp;
    longint b_at;
    if (log_count == LOG_SIZE) begin
      bench_error("write log full");
      entry = -1;
      return;
    end
    entry = log_count;
    log_lane[entry] = lane;
    log_kind[entry] = kind;
    log_node[entry] = node;
    log_value[entry] = value;
    log_hs[entry] = NEVER;
    log_b[entry] = NEVER;
    log_count++;
    axi_write(ch_addr(lane, kind == 0 ? 'h400 + 4 * node : 'h000), value, entry, resp, b_at);
    if (resp != 0) mismatch($sformatf("lane %0d write of %s answered %0d", lane, kind == 0 ? "a map node" : "CH_CTRL", resp));
  endtask

  task automatic map_write(int lane, int node, logic [31:0] value);
    int entry;
    row_write(lane, 0, node, value, entry);
  endtask

  task automatic ctrl_write(int lane, int yshift);
    int entry;
    row_write(lane, 1, 0, 32'(yshift), entry);
  endtask

  // Latest map word of a node and Y_SHIFT of a lane, with every issued write
  function automatic logic [31:0] latest_node(int lane, int node);
    logic [31:0] value;
    value = base_map[lane][node];
    for (int j = log_applied; j < log_count; j++) begin
      if (log_kind[j] == 0 && log_lane[j] == lane && log_node[j] == node) value = log_value[j];
    end
    return value;
  endfunction

  function automatic int latest_shift(int lane);
    int value;
    value = base_shift[lane];
    for (int j = log_applied; j < log_count; j++) begin
      if (log_kind[j] == 1 && log_lane[j] == lane) value = int'(log_value[j][2:0]);
      if (log_kind[j] == 2) value = 0;
    end
    return value;
  endfunction

  task automatic src_lines_write(int lane, int lines);
    int resp;
    longint b_at;
    axi_write(ch_addr(lane, 'h004), 32'(lines), -1, resp, b_at);
    if (resp != 0) mismatch($sformatf("lane %0d CH_SRC_LINES write answered %0d", lane, resp));
    ch_src[lane] = lines;
  endtask

  // Interpolating coefficients, a little different on each lane
  task automatic load_coefs(int lane);
    int frac;
    int value;
    int resp;
    longint b_at;
    for (int p = 0; p < PHASES; p++) begin
      frac = p * 1024 / PHASES;
      for (int t = 0; t < 6; t++) begin
        case (t)
          0: value = 1024 - frac + 3 * lane;
          1: value = frac + 5 - 2 * lane;
          2: value = -(frac / 8) - lane;
          3: value = 1024 - frac / 2 - 9;
          4: value = frac / 2 + frac / 8 + 7 + lane;
          default: value = -(frac / 16) + 4;
        endcase
        axi_write(ch_addr(lane, 'h800 + 32 * p + 4 * t), 32'(value), -1, resp, b_at);
        if (resp != 0) mismatch("coefficient write refused");
        coef[lane][p][t] = value;
        coef_known[lane][p][t] = 1;
      end
    end
  endtask

  function automatic logic [31:0] random_node();
    return {16'(random_range(-190, 190)), 16'(random_range(-1920, 1920))};
  endfunction

  // A node value that moves the offsets well away from the old one
  function automatic logic [31:0] moved_node(logic [31:0] old_value);
    int dx;
    int dy;
    int step;
    dx = int'(field16(old_value, 0));
    dy = int'(field16(old_value, 1));
    step = random_range(300, 1200);
    dx = (dx + step > 1920) ? dx - step : dx + step;
    step = random_range(30, 120);
    dy = (dy + step > 190) ? dy - step : dy + step;
    return {16'(dy), 16'(dx)};
  endfunction

  // Sync pulses, changed away from clk edges; a pulse raised after edge n is first sampled at n + 1
  task automatic hsync_pulse();
    #(period_ns * 0.3) mirror_hsync = 1'b1;
    repeat (4) @(clk_tick);
    #(period_ns * 0.3) mirror_hsync = 1'b0;
  endtask

  task automatic vsync_pulse();
    #(period_ns * 0.3) mirror_vsync = 1'b1;
    repeat (6) @(clk_tick);
    #(period_ns * 0.3) mirror_vsync = 1'b0;
  endtask

  // Wait until every lane has taken all lines of a feed frame, plus the stations' drain
  task automatic wait_fill(int frame);
    bit done;
    for (int n = 0; n < 20000; n++) begin
      done = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (sof_frame[lane] != frame || lines_taken[lane] != SOURCE_LINES) done = 0;
      end
      if (done) begin
        wait_cycles(40);
        return;
      end
      @(clk_tick);
    end
    mismatch($sformatf("feed frame %0d not taken", frame));
  endtask

  // Line plan of a frame: positions, x, and a Y_STEP written in the line before (-1 for none)
  int plan_active [PLAN_SIZE];
  int plan_xstart [PLAN_SIZE];
  int plan_xstep [PLAN_SIZE];
  int plan_ystep [PLAN_SIZE];
  int frames_swept;

  function automatic void plan_line(int k, int active, int ystep);
    plan_active[k] = active;
    plan_ystep[k] = ystep;
    case (active)
      0: begin
        plan_xstart[k] = k > 0 ? plan_xstart[k - 1] : 0;
        plan_xstep[k] = k > 0 ? plan_xstep[k - 1] : 64;
      end
      1: begin
        plan_xstart[k] = random_range(0, 1023 * 64 + 63);
        plan_xstep[k] = 64;
      end
      33: begin
        plan_xstart[k] = random_range(0, 30 * 64 + 63);
        plan_xstep[k] = 31 * 64;
      end
      default: begin
        plan_xstart[k] = random_range(0, 1023 * 64 - (active - 1) * (1000 * 64 / active));
        plan_xstep[k] = 1000 * 64 / active;
      end
    endcase
  endfunction

  // One sweep frame at the shortest hsync period, 68 + ACTIVE cycles. The registers of line
  // k + 1 are written during line k, from 12 cycles after its edge.
  task automatic sweep_frame(int count, bit open_next = 1);
    longint n;
    int period;
    global_write(16'h024, count);
    global_write(16'h018, plan_active[0]);
    global_write(16'h010, plan_xstart[0]);
    global_write(16'h014, plan_xstep[0]);
    wait_fill(frames_swept);
    wait_cycles(12);
    fork
      vsync_pulse();
    join_none
    wait_cycles(6);
    for (int k = 0; k < count; k++) begin
      n = snap_cyc;
      fork
        hsync_pulse();
      join_none
      period = 68 + plan_active[k];
      if (k + 1 < count) begin
        wait_edge(n + 13);
        if (plan_ystep[k + 1] >= 0) global_write(16'h020, plan_ystep[k + 1]);
        if (plan_active[k + 1] != plan_active[k]) global_write(16'h018, plan_active[k + 1]);
        if (plan_xstart[k + 1] != plan_xstart[k]) global_write(16'h010, plan_xstart[k + 1]);
        if (plan_xstep[k + 1] != plan_xstep[k]) global_write(16'h014, plan_xstep[k + 1]);
        if (snap_cyc > n + period - 10) bench_error($sformatf("registers of line %0d written too late", k + 1));
      end
      wait_edge(n + period);
    end
    wait_cycles(120);
    frames_swept++;
    if (open_next) feed_limit = frames_swept;
  endtask

  // Power-up, registers, channels, map and coefficients while the first feed frame fills
  task automatic setup(int ystart, int ystep, int shifts [4], int map_rows);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(24);
    #(period_ns * 0.4) rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
    global_write(16'h01C, ystart);
    global_write(16'h020, ystep);
    for (int lane = 0; lane < 4; lane++) begin
      src_lines_write(lane, SOURCE_LINES);
      ctrl_write(lane, shifts[lane]);
    end
    feed_on = 1;
    feed_limit = 0;
    global_write(16'h004, 1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int node = 0; node < 16 * map_rows; node++) map_write(lane, node, random_node());
    end
    for (int lane = 0; lane < 4; lane++) load_coefs(lane);
  endtask

  // Sticky status: the bench sweeps no underrun, feed error or early hsync edge
  task automatic check_status();
    int resp;
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      axi_read(ch_addr(lane, 'h008), resp, data);
      if (data[1:0] != 0) mismatch($sformatf("lane %0d CH_STATUS 0x%08h", lane, data));
    end
    axi_read(16'h008, resp, data);
    if (data[0] != 0) mismatch("STATUS.SYNC_ERROR set");
  endtask

  // ACTIVE = 0, 1 and 33 at the shortest period, in every order, with y and map rows
  // that change from line to line
  task automatic test_short_lines();
    int shifts [4];
    int order [14];
    int choices [3];
    shifts = '{0, 1, 0, 2};
    setup(4 * 64, 64, shifts, 16);
    order = '{33, 33, 1, 1, 33, 0, 33, 0, 1, 0, 0, 33, 1, 33};
    for (int k = 0; k < 14; k++) plan_line(k, order[k], -1);
    sweep_frame(14);

    // Random orders, fractional y and y steps
    choices = '{0, 1, 33};
    for (int frame = 0; frame < 4; frame++) begin
      global_write(16'h01C, random_range(3 * 64, 5 * 64 + 63));
      global_write(16'h020, frame % 2 ? 64 : random_range(20, 63));
      for (int k = 0; k < 16; k++) plan_line(k, choices[random_range(0, 2)], -1);
      plan_line(15, 33, -1);
      sweep_frame(16);
    end
  endtask

  // Rows built for one y and asked for another: Y_STEP written during a line, Y_START changed
  // between frames, map and CH_CTRL writes between frames, and a core reset
  task automatic test_hint_miss();
    int shifts [4];
    int y;
    int cy;
    int node;
    int lane;
    int pitch;
    shifts = '{0, 1, 2, 0};
    setup(4 * 64, 64, shifts, 16);

    // Y_STEP changes after long lines, whose build ahead has finished
    plan_line(0, 200, -1);
    plan_line(1, 200, 20);
    plan_line(2, 200, 64);
    plan_line(3, 33, -1);
    plan_line(4, 200, 0);
    plan_line(5, 200, 48);
    plan_line(6, 1, -1);
    plan_line(7, 200, 64);
    plan_line(8, 0, 5);
    plan_line(9, 200, 64);
    plan_line(10, 200, -1);
    sweep_frame(11);

    // A new Y_START after the last line told the partition the old one
    global_write(16'h01C, 4 * 64 + 40);
    for (int k = 0; k < 5; k++) plan_line(k, k == 2 ? 0 : 200, k == 3 ? 12 : (k == 4 ? 64 : -1));
    sweep_frame(5);

    // Same Y_START, so the row built during the last line fits the first line until a map or
    // CH_CTRL write: lanes 0 and 1 get a node of that row, lane 2 a new Y_SHIFT, lane 3 nothing
    y = 4 * 64 + 40;
    for (lane = 0; lane < 2; lane++) begin
      pitch = 64 << latest_shift(lane);
      cy = cell_y(y, latest_shift(lane));
      node = 16 * (y - cy * pitch < pitch / 2 ? cy : cy + 1) + random_range(0, 15);
      map_write(lane, node, moved_node(latest_node(lane, node)));
    end
    ctrl_write(2, 1);
    for (int k = 0; k < 4; k++) plan_line(k, 200, -1);
    sweep_frame(4, 0);

    // Core reset between frames with the row built ahead: Y_SHIFT falls to 0 on every lane
    wait_cycles(40);
    if (log_b[log_count - 1] == NEVER) bench_error("write open at the core reset");
    log_lane[log_count] = 0;
    log_kind[log_count] = 2;
    log_hs[log_count] = snap_cyc;
    log_b[log_count] = snap_cyc;
    log_count++;
    #(period_ns * 0.4) rst_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.4) rst_n = 1'b1;
    gen_in_frame = 0;
    gen_free_from = 0;
    wait_cycles(30);
    for (lane = 0; lane < 4; lane++) src_lines_write(lane, SOURCE_LINES);
    feed_limit = frames_swept;
    for (int k = 0; k < 4; k++) plan_line(k, k == 1 ? 33 : 200, -1);
    sweep_frame(4);
  endtask

  // Map node or CH_CTRL writes swept from 16 cycles before a line's edge to 80 after it, in
  // steps of one cycle on both AXI clock phases. Line N + 1 must use every write; line N
  // must use those answered by E0 + 4 and none handshaken from E0 + 67 on.
  int race_hs [2][RACE_LAST - RACE_FIRST + 9];
  int race_new;
  int race_open;
  int race_old;

  // Line N + 1 starts 164 or 165 cycles after line N, so a write answered in time is decided for it
  function automatic void check_next_line(int entry, longint e0_next);
    if (entry >= 0 && log_b[entry] > e0_next + 4) begin
      bench_error($sformatf("write answered at %0d, too late to decide the line from %0d", log_b[entry], e0_next));
    end
  endfunction

  task automatic test_race(int kind);
    int shifts [4];
    int toggles [4];
    int y;
    int lane;
    int node;
    int pitch;
    int cy;
    int entry;
    longint n;
    longint e0;
    int last_entry;
    int covered_low;
    int covered_high;
    y = 5 * 64 + 24;
    shifts = '{0, 1, 2, 0};
    toggles = '{2, 3, 0, 1};
    setup(y, 0, shifts, 8);
    global_write(16'h024, 1024);
    global_write(16'h018, RACE_ACTIVE);
    global_write(16'h010, 0);
    global_write(16'h014, 1013 * 64 / RACE_ACTIVE);
    wait_fill(0);
    wait_cycles(12);
    fork
      vsync_pulse();
    join_none
    wait_cycles(30);
    last_entry = -1;
    for (int k = 0; k < 2 * (RACE_LAST - RACE_FIRST + 1); k++) begin
      int d;
      int phase;
      phase = k / (RACE_LAST - RACE_FIRST + 1);
      d = RACE_FIRST + k % (RACE_LAST - RACE_FIRST + 1);
      lane = k % 4;
      n = snap_cyc + 24;
      if ((n + 1) % 2 != phase) n++;
      e0 = n + 1;
      check_next_line(last_entry, e0);
      fork
        begin
          wait_edge(n);
          hsync_pulse();
        end
        begin
          wait_edge(e0 + d - 2);
          if (kind == 0) begin
            pitch = 64 << latest_shift(lane);
            cy = cell_y(y, latest_shift(lane));
            node = 16 * (y - cy * pitch < pitch / 2 ? cy : cy + 1) + random_range(0, 15);
            row_write(lane, 0, node, moved_node(latest_node(lane, node)), entry);
          end
          else begin
            row_write(lane, 1, 0, 32'(latest_shift(lane) == shifts[lane] ? toggles[lane] : shifts[lane]), entry);
          end
        end
      join
      wait_edge(e0 + 68 + RACE_ACTIVE - 24);
      last_entry = entry;
      if (entry < 0) continue;
      if (log_hs[entry] - e0 >= RACE_FIRST - 4 && log_hs[entry] - e0 <= RACE_LAST + 4) begin
        race_hs[phase][int'(log_hs[entry] - e0) - RACE_FIRST + 4]++;
      end
      if (log_b[entry] <= e0 + 4) race_new++;
      else if (log_hs[entry] >= e0 + 67) race_old++;
      else race_open++;
    end

    // Last line, which must use the last write
    n = snap_cyc + 24;
    check_next_line(last_entry, n + 1);
    wait_edge(n);
    fork
      hsync_pulse();
    join_none
    wait_cycles(68 + RACE_ACTIVE + 120);

    // The handshakes must cover every cycle around the token and the first position
    covered_low = RACE_LAST;
    covered_high = RACE_FIRST;
    for (int offset = RACE_FIRST - 4; offset <= RACE_LAST + 4; offset++) begin
      if (race_hs[0][offset - RACE_FIRST + 4] > 0 || race_hs[1][offset - RACE_FIRST + 4] > 0) begin
        if (offset < covered_low) covered_low = offset;
        if (offset > covered_high) covered_high = offset;
      end
    end
    for (int offset = covered_low; offset <= covered_high; offset++) begin
      if (race_hs[0][offset - RACE_FIRST + 4] == 0 && race_hs[1][offset - RACE_FIRST + 4] == 0) begin
        bench_error($sformatf("no write handshake at E0 + (%0d)", offset));
      end
    end
    $display("%s writes handshaken from E0 + (%0d) to E0 + (%0d): %0d used by their own line, %0d open, %0d not used",
             kind == 0 ? "map" : "CH_CTRL", covered_low, covered_high, race_new, race_open, race_old);
    if (covered_low > -6 || covered_high < 72) bench_error("write handshakes do not span the token and the first position");
    if (race_new < 2 || race_old < 2) bench_error("too few writes on the decided sides of a line token");
  endtask

  // Map read timed by its AR handshake, with the cycles from the handshake edge to the edge that
  // first sees rvalid
  task automatic timed_map_read(int lane, int node, output longint hs, output int latency);
    int resp;
    logic [31:0] data;
    hs = NEVER;
    latency = -1;
    resp = -1;
    data = 0;
    axi_edge();
    s_axi_araddr <= ch_addr(lane, 'h400 + 4 * node);
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    for (int n = 0; n < 2000 && hs == NEVER; n++) begin
      axi_edge();
      if (snap_arready) hs = snap_cyc;
    end
    s_axi_arvalid <= 1'b0;
    for (int n = 0; n < 2000 && hs != NEVER; n++) begin
      if (snap_rvalid) begin
        resp = int'(snap_rresp);
        data = snap_rdata;
        latency = int'(snap_cyc - hs);
        break;
      end
      axi_edge();
    end
    s_axi_rready <= 1'b0;
    if (resp != 0) mismatch($sformatf("lane %0d map read of node %0d answered %0d", lane, node, resp));
    else if (data !== latest_node(lane, node)) begin
      mismatch($sformatf("lane %0d map node %0d read 0x%08h, expected 0x%08h", lane, node, data, latest_node(lane, node)));
    end
  endtask

  // One line of the latency run at a period of LATENCY_PERIOD, with an optional map read whose
  // handshake is aimed at E0 + read_at, an optional read late in the line after the build ahead
  // has ended, and ACTIVE for the next line written from E0 + 13 when it changes
  task automatic latency_line(int phase, int read_at, int token_lane, bit read_in_line, int line_lane,
                              int next_active, output longint token_hs,
                              output int token_latency, output longint line_hs, output int line_latency);
    longint n;
    longint e0;
    n = snap_cyc + 24;
    if ((n + 1) % 2 != phase) n++;
    e0 = n + 1;
    token_hs = NEVER;
    token_latency = -1;
    line_hs = NEVER;
    line_latency = -1;
    fork
      begin
        wait_edge(n);
        hsync_pulse();
      end
      begin
        if (read_at != NO_READ) begin
          wait_edge(e0 + read_at - 2);
          timed_map_read(token_lane, random_range(0, 16 * LATENCY_MAP_ROWS - 1), token_hs, token_latency);
          token_hs -= e0;
        end
        if (next_active != g_active) begin
          wait_edge(e0 + 13);
          global_write(16'h018, next_active);
        end
        if (read_in_line) begin
          wait_edge(e0 + 67 + LATENCY_ACTIVE - 60);
          timed_map_read(line_lane, random_range(0, 16 * LATENCY_MAP_ROWS - 1), line_hs, line_latency);
          line_hs -= e0;
        end
      end
    join
    wait_edge(e0 + LATENCY_PERIOD - 25);
  endtask

  // Map reads against line tokens in steady state, where every line swaps in the row built
  // during the line before. Such a read takes 14 cycles from handshake to rvalid on this RTL,
  // and we allow 20 for the AXI clock's rounding. A read that meets a lead-in build waits for up
  // to 35 cycles of map reads, so most of the lead-in is well over the bound.
  localparam int READ_BOUND = 20;

  int read_hs_low;
  int read_hs_high;
  int read_fast_low;
  int read_fast_high;
  int read_line_high;
  int read_build_low;
  int reads_checked;
  int reads_slow;

  function automatic void check_fast_read(string what, longint hs, int latency);
    reads_checked++;
    if (latency < 0) return;
    if (latency > READ_BOUND) begin
      reads_slow++;
      mismatch($sformatf("%s read with its handshake at E0 + (%0d) took %0d cycles, more than %0d", what, hs, latency,
                         READ_BOUND));
    end
    if (latency < read_fast_low) read_fast_low = latency;
    if (latency > read_fast_high) read_fast_high = latency;
  endfunction

  task automatic test_map_latency();
    int shifts [4];
    longint hs;
    longint line_hs;
    int token_latency;
    int line_latency;
    shifts = '{0, 1, 0, 1};
    setup(3 * 64 + 20, 2, shifts, LATENCY_MAP_ROWS);
    global_write(16'h024, 1024);
    global_write(16'h018, LATENCY_ACTIVE);
    global_write(16'h010, random_range(0, 20 * 64));
    global_write(16'h014, 1000 * 64 / LATENCY_ACTIVE);
    wait_fill(0);
    wait_cycles(12);
    fork
      vsync_pulse();
    join_none
    wait_cycles(30);
    read_hs_low = 1000;
    read_hs_high = -1000;
    read_fast_low = 1000;
    read_fast_high = -1;
    read_line_high = -1;
    read_build_low = 1000;
    reads_checked = 0;
    reads_slow = 0;

    // First line after the reset, built in the lead-in
    latency_line(0, READ_INTO_BUILD, 0, 0, 0, LATENCY_ACTIVE, hs, token_latency, line_hs, line_latency);
    if (token_latency < read_build_low) read_build_low = token_latency;

    // Reads stepped across the token on both AXI clock phases
    for (int k = 0; k < 2 * (READ_LAST - READ_FIRST + 1); k++) begin
      latency_line(k / (READ_LAST - READ_FIRST + 1), READ_FIRST + k % (READ_LAST - READ_FIRST + 1), k % 4, 0, 0,
                   LATENCY_ACTIVE,
                   hs, token_latency, line_hs, line_latency);
      check_fast_read("token", hs, token_latency);
      if (hs < read_hs_low) read_hs_low = int'(hs);
      if (hs > read_hs_high) read_hs_high = int'(hs);
    end

    // A read late in every line must not cost the next line its built row on that lane
    for (int k = 0; k < 16; k++) begin
      latency_line(k % 2, 2 + k % 12, k % 4, 1, (k + 1) % 4, LATENCY_ACTIVE, hs, token_latency, line_hs, line_latency);
      check_fast_read("token", hs, token_latency);
      check_fast_read("in-line", line_hs, line_latency);
      if (line_latency > read_line_high) read_line_high = line_latency;
    end

    // Lines after a line without positions are built in the lead-in, and a read into that build
    // must wait for it, or the reads above were not aimed into the lead-in
    for (int k = 0; k < 2; k++) begin
      latency_line(k, NO_READ, 0, 0, 0, 0, hs, token_latency, line_hs, line_latency);
      latency_line(k, NO_READ, 0, 0, 0, LATENCY_ACTIVE, hs, token_latency, line_hs, line_latency);
      latency_line(k, READ_INTO_BUILD, 2 * k + 1, 0, 0, LATENCY_ACTIVE, hs, token_latency, line_hs, line_latency);
      if (token_latency < read_build_low) read_build_low = token_latency;
    end
    latency_line(0, NO_READ, 0, 0, 0, LATENCY_ACTIVE, hs, token_latency, line_hs, line_latency);
    wait_cycles(120);

    $display("map reads in steady state: %0d, handshakes from E0 + (%0d) to E0 + (%0d), %0d to %0d cycles, %0d over %0d",
             reads_checked, read_hs_low, read_hs_high, read_fast_low, read_fast_high, reads_slow, READ_BOUND);
    $display("map reads late in a line: up to %0d cycles; reads into a lead-in build: from %0d cycles", read_line_high,
             read_build_low);
    if (read_hs_low > 0 || read_hs_high < 30) bench_error("read handshakes do not span the token and the lead-in");
    if (read_build_low <= READ_BOUND) bench_error("a read into a lead-in build answered within the bound");
  endtask

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = 200000;
    #1;
    repeat (limit) @(posedge clk);
    $display("MISMATCH run %s: watchdog after %0d cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h1f2e_3d4c;
    errors = 0;
    bad_samples = 0;
    g_xstart = 0;
    g_xstep = 'h40;
    g_active = 1024;
    g_ystart = 0;
    g_ystep = 'h40;
    g_lines = 1024;
    g_enable = 0;
    last_global_b = -1000;
    log_count = 0;
    log_applied = 0;
    feed_on = 0;
    feed_limit = 0;
    gen_on = 0;
    gen_in_frame = 0;
    vsync_latched = 0;
    hsync_prev = 0;
    vsync_prev = 0;
    last_e0 = -1000;
    gen_free_from = 0;
    rec_count = 0;
    eval_count = 0;
    out_count = 0;
    lines_open = 0;
    lines_exact = 0;
    samples_checked = 0;
    frames_swept = 0;
    race_new = 0;
    race_open = 0;
    race_old = 0;
    snap_cyc = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < RACE_LAST - RACE_FIRST + 9; k++) race_hs[phase][k] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      ch_src[lane] = 1024;
      base_shift[lane] = 0;
      fd_frame[lane] = 0;
      fd_line[lane] = 0;
      fd_beat[lane] = 0;
      sof_frame[lane] = -1;
      lines_taken[lane] = 0;
      frame_bind[lane] = -1;
      for (int node = 0; node < 256; node++) begin
        base_map[lane][node] = 0;
        base_known[lane][node] = 0;
      end
      for (int p = 0; p < PHASES; p++) begin
        for (int t = 0; t < 6; t++) begin
          coef[lane][p][t] = 0;
          coef_known[lane][p][t] = 0;
        end
      end
    end
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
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
    case (test_name)
      "short_lines": test_short_lines();
      "hint_miss": test_hint_miss();
      "map_race": test_race(0);
      "ctrl_race": test_race(1);
      "map_latency": test_map_latency();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    check_status();
    if (rec_count == 0) bench_error("no line was swept");
    if (samples_checked == 0) bench_error("no sample was checked");
    $display("lines %0d, lane rows judged exactly %0d and among candidates %0d, samples checked %0d, wrong %0d",
             rec_count, lines_exact, lines_open, samples_checked, bad_samples);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
