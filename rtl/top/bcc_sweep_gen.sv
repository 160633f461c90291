// Sweep position generator
// A synchronised mirror_hsync edge starts a line when the generator is idle, either at a latched
// frame start or at the next line of an open frame. The line sends its token, then LINE_LEAD
// cycles later ACTIVE positions on consecutive cycles, and the last line of a frame is followed
// by a frame end token. The global registers are captured at the edge that starts the line. The
// line token carries on x the y expected for the next line, so that the partitions can build its
// warp row ahead.
module bcc_sweep_gen
  import bcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_clken,

  input  logic        mirror_hsync,
  input  logic        mirror_vsync,

  input  logic        enable,
  input  logic [15:0] x_start,
  input  logic [15:0] x_step,
  input  logic [10:0] active,
  input  logic [15:0] y_start,
  input  logic [6:0]  y_step,
  input  logic [10:0] lines,

  output logic        sync_error,

  output logic        pos_valid,
  output logic        pos_line,
  output logic        pos_end,
  output logic [15:0] pos_x,
  output logic [15:0] pos_y
);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    TAIL
  } state_t;

  // Mirror sync
  logic hsync_sync;
  logic vsync_sync;
  logic hsync_last;
  logic vsync_last;
  logic vsync_latched;
  logic idle;

  bcc_sync2 u_hsync_sync (
    .clk      (clk),
    .async_in (mirror_hsync),
    .sync_out (hsync_sync)
  );

  bcc_sync2 u_vsync_sync (
    .clk      (clk),
    .async_in (mirror_vsync),
    .sync_out (vsync_sync)
  );

  logic hsync_edge;
  logic vsync_edge;
  logic frame_start;

  assign hsync_edge = hsync_sync & ~hsync_last;
  assign vsync_edge = vsync_sync & ~vsync_last;
  assign frame_start = vsync_latched | vsync_edge;

  // A sync level that is already high when the core reset ends is not an edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hsync_last <= 1'b1;
      vsync_last <= 1'b1;
      vsync_latched <= 1'b0;
    end else begin
      hsync_last <= hsync_sync;
      vsync_last <= vsync_sync;
      vsync_latched <= frame_start & ~(hsync_edge & idle);
    end
  end

  // Line decision
  state_t      state;
  logic        enable_last;
  logic        end_pending;
  logic        in_frame;
  logic        token_due;
  logic [10:0] line_index;
  logic        last_line;
  logic [15:0] line_y;
  logic [15:0] line_x_start;
  logic [15:0] line_x_step;
  logic [10:0] line_active;
  logic [15:0] line_y_start;
  logic [6:0]  line_y_step;
  logic [5:0]  lead_count;
  logic [10:0] remaining;
  logic [1:0]  tail_count;
  logic [15:0] x_position;

  logic        enable_rise;
  logic        end_pending_now;
  logic        in_frame_now;
  logic [11:0] lines_used;
  logic [11:0] next_index;
  logic [6:0]  y_step_used;
  logic        start_frame;
  logic        next_line;
  logic        start_line;
  logic        send_end;
  logic        tail_end;

  assign idle = state == IDLE;
  assign enable_rise = enable & ~enable_last;
  assign end_pending_now = end_pending | enable_rise;
  assign in_frame_now = in_frame & ~enable_rise;

  assign lines_used = (lines == 11'd0) ? 12'd1 : {1'b0, lines};
  assign next_index = {1'b0, line_index} + 12'd1;
  assign y_step_used = y_step[6] ? 7'd64 : y_step;

  assign start_frame = hsync_edge & idle & enable & frame_start;
  assign next_line = hsync_edge & idle & enable & ~frame_start & in_frame_now & (next_index < lines_used);
  assign start_line = start_frame | next_line;

  // Frame end tokens: pending after ENABLE rises, ahead of a new frame, after the last line
  assign send_end = idle & (end_pending_now | (start_frame & in_frame_now));
  assign tail_end = (state == TAIL) & (tail_count == 2'd2) & last_line & in_frame_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      end_pending <= 1'b0;
      in_frame <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      enable_last <= enable;
      end_pending <= end_pending_now & ~send_end;
      if (start_frame) begin
        in_frame <= 1'b1;
      end else if (tail_end) begin
        in_frame <= 1'b0;
      end else begin
        in_frame <= in_frame_now;
      end

      // Held until the next clk_axi edge has sampled it
      sync_error <= (sync_error & ~axi_clken) | (hsync_edge & ~idle);
    end
  end

  // Line capture
  // The next line's y is summed a cycle ahead, which keeps the adder off the path from the
  // clk_axi registers through the line decision.
  logic [15:0] line_y_next;
  logic        capture_clk;

  always_ff @(posedge clk) begin
    line_y_next <= line_y + {9'd0, y_step_used};
  end

  bcc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start_line),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    line_x_start <= x_start;
    line_x_step <= x_step;
    line_active <= active;
    line_y_start <= y_start;
    line_y_step <= y_step_used;
    if (start_frame) begin
      line_index <= 11'd0;
      line_y <= y_start;
      last_line <= lines_used == 12'd1;
    end else begin
      line_index <= next_index[10:0];
      line_y <= line_y_next;
      last_line <= next_index + 12'd1 >= lines_used;
    end
  end

  // Line sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      token_due <= 1'b0;
    end else begin
      token_due <= start_line;
      case (state)
        IDLE: begin
          if (start_line) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          if (lead_count == 6'd0) begin
            state <= (line_active == 11'd0) ? TAIL : RUN;
          end
        end
        RUN: begin
          if (remaining == 11'd1) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (tail_count == 2'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Counters move only in their own state, to keep the idle generator quiet
  always_ff @(posedge clk) begin
    if (start_line) begin
      lead_count <= 6'(LINE_LEAD - 1);
    end else if (state == LEAD) begin
      lead_count <= lead_count - 6'd1;
    end

    if (state == LEAD) begin
      remaining <= line_active;
      x_position <= line_x_start;
    end else if (state == RUN) begin
      remaining <= remaining - 11'd1;
      x_position <= x_position + line_x_step;
    end

    if (state != TAIL) begin
      tail_count <= 2'd2;
    end else begin
      tail_count <= tail_count - 2'd1;
    end
  end

  // Output register
  logic        out_load;
  logic [15:0] x_next;
  logic [15:0] y_next;
  logic [15:0] y_hint;
  logic        out_clk;

  assign out_load = (state == RUN) | token_due | tail_end | send_end;

  // Next line's y from this line's registers, Y_START after the frame's last line
  assign y_hint = last_line ? line_y_start : line_y + {9'd0, line_y_step};
  assign x_next = token_due ? y_hint : x_position;

  always_comb begin
    if (send_end) begin
      y_next = y_start;
    end else if (tail_end) begin
      y_next = line_y_start;
    end else begin
      y_next = line_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
      pos_line <= 1'b0;
      pos_end <= 1'b0;
    end else begin
      pos_valid <= state == RUN;
      pos_line <= token_due;
      pos_end <= tail_end | send_end;
    end
  end

  bcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pos_x <= x_next;
    pos_y <= y_next;
  end

endmodule
