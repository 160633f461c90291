// Line-buffer writer
// Feed beats pass a two-entry skid buffer, so feed_ready can come from a register, and are written one word a
// cycle into slot n mod 8 of the ring. A released frame end starts a new source frame, in which line n may start
// only while n <= floor(Y_rel) + 4 and n < CH_SRC_LINES. Each slot keeps the line it holds and whether that line
// is complete, for the read side's underrun check.
module bcc_line_writer
  import bcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        feed_valid,
  input  logic [63:0]                 feed_data,
  input  logic                        feed_sof,
  input  logic                        feed_eol,
  output logic                        feed_ready,
  input  logic                        release_end,
  input  logic [9:0]                  release_row,
  input  logic [10:0]                 src_lines,
  output logic                        write_go,
  output logic [RING_LINES-1:0]       write_line,
  output logic [7:0]                  write_word,
  output logic [63:0]                 write_data,
  output logic [RING_LINES-1:0][10:0] line_tag,
  output logic [RING_LINES-1:0]       line_valid,
  output logic                        feed_error
);

  typedef enum logic [1:0] {
    LOCK_IDLE,
    LOCK_SEEK,
    LOCK_WRITE
  } lock_state_t;

  // Skid buffer
  logic        head_valid;
  logic        head_sof;
  logic        head_eol;
  logic [63:0] head_data;
  logic        tail_valid;
  logic        tail_sof;
  logic        tail_eol;
  logic [63:0] tail_data;
  logic        feed_ready_q;
  logic        accept;
  logic        pop;

  assign feed_ready = feed_ready_q;
  assign accept = feed_valid && feed_ready_q;

  logic head_valid_next;
  logic head_sof_next;
  logic tail_valid_next;
  logic head_load_tail;
  logic head_load_feed;
  logic tail_load_feed;

  always_comb begin
    head_load_tail = 1'b0;
    head_load_feed = 1'b0;
    tail_load_feed = 1'b0;
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      if (tail_valid) begin
        head_load_tail = 1'b1;
        head_valid_next = 1'b1;
        tail_load_feed = accept;
        tail_valid_next = accept;
      end else begin
        head_load_feed = accept;
        head_valid_next = accept;
      end
    end else if (accept) begin
      if (head_valid) begin
        tail_load_feed = 1'b1;
        tail_valid_next = 1'b1;
      end else begin
        head_load_feed = 1'b1;
        head_valid_next = 1'b1;
      end
    end
    if (head_load_tail) begin
      head_sof_next = tail_sof;
    end else if (head_load_feed) begin
      head_sof_next = feed_sof;
    end else begin
      head_sof_next = head_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_tail) begin
      head_data <= tail_data;
      head_sof <= tail_sof;
      head_eol <= tail_eol;
    end else if (head_load_feed) begin
      head_data <= feed_data;
      head_sof <= feed_sof;
      head_eol <= feed_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load_feed) begin
      tail_data <= feed_data;
      tail_sof <= feed_sof;
      tail_eol <= feed_eol;
    end
  end

  // Frame lock and line limit
  localparam logic [7:0] LAST_BEAT = 8'(LINE_BEATS - 1);

  lock_state_t state;
  lock_state_t state_next;
  logic [10:0] line_count;
  logic [7:0]  beat_count;
  logic [10:0] line_limit;
  logic        line_allowed;
  logic        drop;

  assign line_limit = (src_lines == 11'd0) ? 11'd1 : src_lines;
  assign line_allowed = line_count <= {1'b0, release_row} + 11'd4 && line_count < line_limit;

  always_comb begin
    write_go = 1'b0;
    drop = 1'b0;
    state_next = state;
    if (release_end) begin
      state_next = LOCK_SEEK;
    end else if (head_valid) begin
      case (state)
        LOCK_SEEK: begin
          write_go = head_sof;
          drop = !head_sof;
          if (head_sof) begin
            state_next = LOCK_WRITE;
          end
        end
        LOCK_WRITE: begin
          write_go = !head_sof && line_allowed;
        end
        default: begin
        end
      endcase
    end
  end

  logic [2:0] write_slot;

  assign pop = write_go || drop;
  assign write_slot = line_count[2:0];
  assign write_word = beat_count;
  assign write_data = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOCK_IDLE;
      line_count <= 11'd0;
      beat_count <= 8'd0;
      feed_ready_q <= 1'b0;
      feed_error <= 1'b0;
    end else begin
      state <= state_next;
      if (release_end) begin
        line_count <= 11'd0;
        beat_count <= 8'd0;
      end else if (write_go) begin
        beat_count <= beat_count + 8'd1;
        if (beat_count == LAST_BEAT) begin
          line_count <= line_count + 11'd1;
        end
      end
      feed_ready_q <= !tail_valid_next && state_next != LOCK_IDLE
                      && !(state_next == LOCK_WRITE && head_valid_next && head_sof_next);
      feed_error <= write_go && (head_eol != (beat_count == LAST_BEAT));
    end
  end

  // Line being written, one-hot
  // It follows line_count[2:0] from a register of its own, so the ring's per-line data selects stay still
  // for a whole line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_line <= RING_LINES'(1);
    end else if (release_end) begin
      write_line <= RING_LINES'(1);
    end else if (write_go && beat_count == LAST_BEAT) begin
      write_line <= {write_line[RING_LINES-2:0], write_line[RING_LINES-1]};
    end
  end

  // Line status
  // A slot turns invalid with the first word of its new line and valid one cycle after the last word is
  // registered for the macro, which is the cycle in which that word is written.
  logic       line_done;
  logic [2:0] line_done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
      line_valid <= '0;
    end else begin
      line_done <= write_go && beat_count == LAST_BEAT;
      if (release_end) begin
        line_valid <= '0;
      end else begin
        if (line_done) begin
          line_valid[line_done_slot] <= 1'b1;
        end
        if (write_go && beat_count == 8'd0) begin
          line_valid[write_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && beat_count == LAST_BEAT) begin
      line_done_slot <= write_slot;
    end
    if (write_go && beat_count == 8'd0) begin
      line_tag[write_slot] <= line_count;
    end
  end

endmodule
