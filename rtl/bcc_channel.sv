// Partition: one laser channel
// A position is warped through the mesh row, reads its two source rows from the eight-line ring and passes the
// polyphase filter, leaving CHANNEL_LATENCY cycles after it entered. Line tokens load the warp row, and every
// token is released RELEASE_DELAY cycles after it entered, which moves the writer's line limit and, for a frame
// end, starts the next source frame. The warp, the ring's read side, the alignment and filter, and the pipeline's
// own control each run behind a clock gate near the root, open only while a position or token is in their stages.
module bcc_channel
  import bcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Feed lane
  input  logic        feed_valid,
  input  logic [63:0] feed_data,
  input  logic        feed_sof,
  input  logic        feed_eol,
  output logic        feed_ready,

  // Sweep positions and tokens
  input  logic        pos_valid,
  input  logic        pos_line,
  input  logic        pos_end,
  input  logic [15:0] pos_x,
  input  logic [15:0] pos_y,

  // Configuration bus
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Corrected samples
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_sof,
  output logic [15:0] out_sample,

  // Scan
  input  logic        scan_en,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out

);

  // Position input register
  logic        pos_valid_s1;
  logic        pos_line_s1;
  logic        pos_end_s1;
  logic [15:0] pos_x_s1;
  logic [15:0] pos_y_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid_s1 <= 1'b0;
      pos_line_s1 <= 1'b0;
      pos_end_s1 <= 1'b0;
    end else begin
      pos_valid_s1 <= pos_valid;
      pos_line_s1 <= pos_line;
      pos_end_s1 <= pos_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid || pos_line || pos_end) begin
      pos_x_s1 <= pos_x;
      pos_y_s1 <= pos_y;
    end
  end

  // Pipeline valid bits
  logic [CHANNEL_LATENCY:1] stage_valid;

  assign stage_valid[1] = pos_valid_s1;

  // Lead to a line's first position
  // Positions come LINE_LEAD cycles after their line token and then on consecutive cycles, so the gates below
  // open from a count started by the token. The pos_valid pin can't open them, because its budget leaves no
  // room for logic ahead of the input register.
  localparam int LEAD_WIDTH = $clog2(LINE_LEAD);

  logic [LEAD_WIDTH-1:0] lead_count;
  logic                  lead_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_count <= '0;
    end else if (pos_line_s1) begin
      lead_count <= LEAD_WIDTH'(LINE_LEAD - 1);
    end else if (lead_count != '0) begin
      lead_count <= lead_count - 1'b1;
    end
  end

  assign lead_due = lead_count == LEAD_WIDTH'(1);

  // Gate enables
  // Each enable is registered, so that it reaches its gate from a flop. It is set in the cycle before the one
  // it opens: a stage bit there moves to the next stage, and the first position of a line is due after lead_due.
  // Reset takes one cycle to reach the gates, which a reset of 16 cycles covers.
  localparam int TOKEN_STAGES = RELEASE_DELAY - 1;

  logic [TOKEN_STAGES:1] token_line;
  logic [TOKEN_STAGES:1] token_end;
  logic                  warp_open;
  logic                  read_open;
  logic                  sample_open;
  logic                  control_open;

  always_ff @(posedge clk) begin
    warp_open <= lead_due || |stage_valid[4:1];
    read_open <= !rst_n || |stage_valid[7:5];
    sample_open <= |stage_valid[13:5];
    control_open <= !rst_n || lead_due || |stage_valid[CHANNEL_LATENCY-1:1] || |token_line[TOKEN_STAGES-1:1]
                    || |token_end[TOKEN_STAGES-1:1];
  end

  // Gates near the root
  logic warp_clk;
  logic read_clk;
  logic sample_clk;
  logic control_clk;

  bcc_clock_gate u_warp_gate (
    .clk         (clk),
    .enable      (warp_open),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  bcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  bcc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_open),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  bcc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stage_valid[CHANNEL_LATENCY:2] <= '0;
    end else begin
      stage_valid[CHANNEL_LATENCY:2] <= stage_valid[CHANNEL_LATENCY-1:1];
    end
  end

  // Line and frame marks
  logic line_open;
  logic line_first;
  logic frame_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_first <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      if (pos_end_s1) begin
        frame_open <= 1'b1;
      end
      if (pos_line_s1) begin
        line_open <= 1'b1;
        line_first <= frame_open;
        frame_open <= 1'b0;
      end
      if (pos_valid_s1) begin
        line_open <= 1'b0;
      end
    end
  end

  logic [CHANNEL_LATENCY-1:1] sol_stage;
  logic [CHANNEL_LATENCY-1:1] sof_stage;

  assign sol_stage[1] = line_open;
  assign sof_stage[1] = line_open && line_first;

  always_ff @(posedge control_clk) begin
    for (int stage = 1; stage < CHANNEL_LATENCY - 1; stage++) begin
      if (stage_valid[stage]) begin
        sol_stage[stage+1] <= sol_stage[stage];
        sof_stage[stage+1] <= sof_stage[stage];
      end
    end
  end

  // Token release
  // Stage 1 is the input register, so the release acts in the cycle RELEASE_DELAY - 1 after entry and
  // the writer sees it from cycle RELEASE_DELAY on.
  logic [TOKEN_STAGES:1][9:0] token_row;

  assign token_line[1] = pos_line_s1;
  assign token_end[1] = pos_end_s1;
  assign token_row[1] = pos_y_s1[15:6];

  // A token's second stage runs on the free clock, since no gate can see a token coming before its input
  // register holds it.
  logic       token_line_s2;
  logic       token_end_s2;
  logic [9:0] token_row_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_line_s2 <= 1'b0;
      token_end_s2 <= 1'b0;
    end else begin
      token_line_s2 <= token_line[1];
      token_end_s2 <= token_end[1];
    end
  end

  always_ff @(posedge clk) begin
    if (token_line[1] || token_end[1]) begin
      token_row_s2 <= token_row[1];
    end
  end

  assign token_line[2] = token_line_s2;
  assign token_end[2] = token_end_s2;
  assign token_row[2] = token_row_s2;

  // Later stages in registers of their own, since Icarus takes no vector
  // with both continuous and procedural bits
  logic [TOKEN_STAGES:3]      token_line_late;
  logic [TOKEN_STAGES:3]      token_end_late;
  logic [TOKEN_STAGES:3][9:0] token_row_late;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      token_line_late <= '0;
      token_end_late <= '0;
    end else begin
      token_line_late <= token_line[TOKEN_STAGES-1:2];
      token_end_late <= token_end[TOKEN_STAGES-1:2];
    end
  end

  always_ff @(posedge control_clk) begin
    for (int stage = 2; stage < TOKEN_STAGES; stage++) begin
      if (token_line[stage] || token_end[stage]) begin
        token_row_late[stage+1] <= token_row[stage];
      end
    end
  end

  assign token_line[TOKEN_STAGES:3] = token_line_late;
  assign token_end[TOKEN_STAGES:3] = token_end_late;
  assign token_row[TOKEN_STAGES:3] = token_row_late;

  logic [9:0] release_row;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      release_row <= 10'd0;
    end else if (token_line[TOKEN_STAGES] || token_end[TOKEN_STAGES]) begin
      release_row <= token_row[TOKEN_STAGES];
    end
  end

  // Configuration
  logic [2:0]  y_shift;
  logic [10:0] src_lines;
  logic [10:0] last_line;
  logic        ctrl_write;
  logic        underrun_event;
  logic        feed_error;
  logic        map_request;
  logic        map_write;
  logic [7:0]  map_index;
  logic [31:0] map_wdata;
  logic [3:0]  map_wstrb;
  logic        map_done;
  logic [31:0] map_rdata;
  logic        coef_write;
  logic [5:0]  coef_phase;
  logic [2:0]  coef_tap;
  logic [11:0] coef_wdata;
  logic [1:0]  coef_wstrb;
  logic [11:0] coef_rdata;

  bcc_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .y_shift          (y_shift),
    .src_lines        (src_lines),
    .last_line        (last_line),
    .ctrl_write       (ctrl_write),
    .underrun_event   (underrun_event),
    .feed_error_event (feed_error),
    .map_request      (map_request),
    .map_write        (map_write),
    .map_index        (map_index),
    .map_wdata        (map_wdata),
    .map_wstrb        (map_wstrb),
    .map_done         (map_done),
    .map_rdata        (map_rdata),
    .coef_write       (coef_write),
    .coef_phase       (coef_phase),
    .coef_tap         (coef_tap),
    .coef_wdata       (coef_wdata),
    .coef_wstrb       (coef_wstrb),
    .coef_rdata       (coef_rdata)
  );

  // Warp row, the next line's y hinted on a token's x
  logic [MAP_NODES-1:0][15:0] row_dx;
  logic [MAP_NODES-1:0][15:0] row_dy;

  bcc_warp_row u_warp_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .position_s1 (pos_valid_s1),
    .token       (pos_line_s1),
    .token_y     (pos_y_s1),
    .hint_y      (pos_x_s1),
    .y_shift     (y_shift),
    .ctrl_write  (ctrl_write),
    .map_request (map_request),
    .map_write   (map_write),
    .map_index   (map_index),
    .map_wdata   (map_wdata),
    .map_wstrb   (map_wstrb),
    .map_done    (map_done),
    .map_rdata   (map_rdata),
    .row_dx      (row_dx),
    .row_dy      (row_dy)
  );

  // Source point
  logic [10:0]     row_a_s6;
  logic [10:0]     row_b_s6;
  logic [6:0]      even_address_s6;
  logic [6:0]      odd_address_s6;
  logic            word_odd_s6;
  logic [3:0][2:0] tap_offset_s6;
  logic [5:0]      phase_v_s6;
  logic [5:0]      phase_h_s6;

  bcc_warp u_warp (
    .clk             (warp_clk),
    .stage_valid     (stage_valid[5:1]),
    .x_s1            (pos_x_s1),
    .y_s1            (pos_y_s1),
    .row_dx          (row_dx),
    .row_dy          (row_dy),
    .last_line       (last_line),
    .row_a_s6        (row_a_s6),
    .row_b_s6        (row_b_s6),
    .even_address_s6 (even_address_s6),
    .odd_address_s6  (odd_address_s6),
    .word_odd_s6     (word_odd_s6),
    .tap_offset_s6   (tap_offset_s6),
    .phase_v_s6      (phase_v_s6),
    .phase_h_s6      (phase_h_s6)
  );

  // Line-buffer writer
  logic                        write_go;
  logic [RING_LINES-1:0]       write_line;
  logic [7:0]                  write_word;
  logic [63:0]                 write_data;
  logic [RING_LINES-1:0][10:0] line_tag;
  logic [RING_LINES-1:0]       line_valid;

  bcc_line_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .feed_valid   (feed_valid),
    .feed_data    (feed_data),
    .feed_sof     (feed_sof),
    .feed_eol     (feed_eol),
    .feed_ready   (feed_ready),
    .release_end  (token_end[TOKEN_STAGES]),
    .release_row  (release_row),
    .src_lines    (src_lines),
    .write_go     (write_go),
    .write_line   (write_line),
    .write_word   (write_word),
    .write_data   (write_data),
    .line_tag     (line_tag),
    .line_valid   (line_valid),
    .feed_error   (feed_error)
  );

  // Line ring
  logic         underrun_s8;
  logic [127:0] even_row_s9;
  logic [127:0] odd_row_s9;
  logic         row_a_odd_s9;
  logic         row_b_odd_s9;

  bcc_line_ring u_ring (
    .clk             (clk),
    .read_clk        (read_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid[8:6]),
    .row_a_s6        (row_a_s6),
    .row_b_s6        (row_b_s6),
    .even_address_s6 (even_address_s6),
    .odd_address_s6  (odd_address_s6),
    .write_go        (write_go),
    .write_line      (write_line),
    .write_word      (write_word),
    .write_data      (write_data),
    .line_tag        (line_tag),
    .line_valid      (line_valid),
    .underrun_s8     (underrun_s8),
    .even_row_s9     (even_row_s9),
    .odd_row_s9      (odd_row_s9),
    .row_a_odd_s9    (row_a_odd_s9),
    .row_b_odd_s9    (row_b_odd_s9)
  );

  assign underrun_event = stage_valid[8] && underrun_s8;

  // Tap alignment
  logic [3:0][15:0] taps_a_s10;
  logic [3:0][15:0] taps_b_s10;

  bcc_tap_align u_align (
    .clk           (sample_clk),
    .stage_valid   (stage_valid[9:6]),
    .word_odd_s6   (word_odd_s6),
    .tap_offset_s6 (tap_offset_s6),
    .even_row_s9   (even_row_s9),
    .odd_row_s9    (odd_row_s9),
    .row_a_odd_s9  (row_a_odd_s9),
    .row_b_odd_s9  (row_b_odd_s9),
    .taps_a_s10    (taps_a_s10),
    .taps_b_s10    (taps_b_s10)
  );

  // Coefficients
  logic [5:0]            phase_v_s9;
  logic [5:0]            phase_h_s11;
  logic [3:0][1:0][11:0] vertical_coef_s10;
  logic [3:0][11:0]      horizontal_coef_s12;

  bcc_coef_bank u_coef (
    .clk              (clk),
    .select_clk       (sample_clk),
    .scan_en          (scan_en),
    .write            (coef_write),
    .write_phase      (coef_phase),
    .write_tap        (coef_tap),
    .write_data       (coef_wdata),
    .write_strobe     (coef_wstrb),
    .read_phase       (coef_phase),
    .read_tap         (coef_tap),
    .read_data        (coef_rdata),
    .vertical_load    (stage_valid[9]),
    .vertical_phase   (phase_v_s9),
    .vertical_coef    (vertical_coef_s10),
    .horizontal_load  (stage_valid[11]),
    .horizontal_phase (phase_h_s11),
    .horizontal_coef  (horizontal_coef_s12)
  );

  // Polyphase filter
  logic [15:0] sample_s15;

  bcc_poly_filter u_filter (
    .clk                 (sample_clk),
    .stage_valid         (stage_valid[14:6]),
    .phase_v_s6          (phase_v_s6),
    .phase_h_s6          (phase_h_s6),
    .underrun_s8         (underrun_s8),
    .taps_a_s10          (taps_a_s10),
    .taps_b_s10          (taps_b_s10),
    .phase_v_s9          (phase_v_s9),
    .phase_h_s11         (phase_h_s11),
    .vertical_coef_s10   (vertical_coef_s10),
    .horizontal_coef_s12 (horizontal_coef_s12),
    .sample_s15          (sample_s15)
  );

  // Output register
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_sol <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_sol <= stage_valid[CHANNEL_LATENCY-1] && sol_stage[CHANNEL_LATENCY-1];
      out_sof <= stage_valid[CHANNEL_LATENCY-1] && sof_stage[CHANNEL_LATENCY-1];
    end
  end

  always_ff @(posedge control_clk) begin
    if (stage_valid[CHANNEL_LATENCY-1]) begin
      out_sample <= sample_s15;
    end
  end

  assign out_valid = stage_valid[CHANNEL_LATENCY];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // One token or position a cycle
  // The check waits for a first reset, because rst_n comes from the top's
  // synchroniser and can read high before it has passed a reset on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pos_valid && pos_line) && !(pos_valid && pos_end) && !(pos_line && pos_end));
    end
  end

endmodule
