// Mesh-warp offset and source point
// The cell and fraction of x pick two neighbouring entries of the warp row, whose difference is the slope, and
// the offset, interpolated over two stages, then moves the position to its source point within the reach of the ring. The last stage turns the
// source point into the two rows, the word window, the tap offsets and the filter phases.
module bcc_warp
  import bcc_pkg::*;
(
  input  logic                       clk,
  input  logic [5:1]                 stage_valid,
  input  logic [15:0]                x_s1,
  input  logic [15:0]                y_s1,
  input  logic [MAP_NODES-1:0][15:0] row_dx,
  input  logic [MAP_NODES-1:0][15:0] row_dy,
  input  logic [10:0]                last_line,
  output logic [10:0]                row_a_s6,
  output logic [10:0]                row_b_s6,
  output logic [6:0]                 even_address_s6,
  output logic [6:0]                 odd_address_s6,
  output logic                       word_odd_s6,
  output logic [3:0][2:0]            tap_offset_s6,
  output logic [5:0]                 phase_v_s6,
  output logic [5:0]                 phase_h_s6
);

  function automatic logic signed [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -32'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Cell and fraction, row pick
  logic [3:0]         cell_s1;
  logic [12:0]        frac_s1;

  assign cell_s1 = (x_s1[15:12] == 4'hf) ? 4'd14 : x_s1[15:12];
  assign frac_s1 = {x_s1[15:12] == 4'hf, x_s1[11:0]};

  // Slope of the cell
  // The right node is picked from a view of the row shifted by one entry, so both picks share one select and
  // no incrementer sits on it. The 17-bit difference of two 16-bit nodes never overflows.
  logic [MAP_NODES-2:0][15:0] right_dx;
  logic [MAP_NODES-2:0][15:0] right_dy;
  logic signed [15:0]         left_dx_s1;
  logic signed [15:0]         left_dy_s1;
  logic signed [15:0]         right_dx_s1;
  logic signed [15:0]         right_dy_s1;
  logic [16:0]                slope_dx_s1;
  logic [16:0]                slope_dy_s1;

  for (genvar node = 0; node < MAP_NODES - 1; node++) begin : g_right
    assign right_dx[node] = row_dx[node + 1];
    assign right_dy[node] = row_dy[node + 1];
  end

  assign left_dx_s1 = row_dx[cell_s1];
  assign left_dy_s1 = row_dy[cell_s1];
  assign right_dx_s1 = right_dx[cell_s1];
  assign right_dy_s1 = right_dy[cell_s1];

  bcc_prefix_add #(
    .WIDTH (17)
  ) u_slope_dx (
    .a        (17'(right_dx_s1)),
    .b        (~17'(left_dx_s1)),
    .carry_in (1'b1),
    .sum      (slope_dx_s1)
  );

  bcc_prefix_add #(
    .WIDTH (17)
  ) u_slope_dy (
    .a        (17'(right_dy_s1)),
    .b        (~17'(left_dy_s1)),
    .carry_in (1'b1),
    .sum      (slope_dy_s1)
  );

  logic signed [15:0] base_dx_s2;
  logic signed [15:0] base_dy_s2;
  logic signed [16:0] slope_dx_s2;
  logic signed [16:0] slope_dy_s2;
  logic [12:0]        frac_dx_s2;
  logic [12:0]        frac_dy_s2;
  logic [15:0]        x_s2;
  logic [15:0]        y_s2;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      base_dx_s2 <= left_dx_s1;
      base_dy_s2 <= left_dy_s1;
      slope_dx_s2 <= slope_dx_s1;
      slope_dy_s2 <= slope_dy_s1;
      x_s2 <= x_s1;
      y_s2 <= y_s1;
    end
  end

  // The fraction has one copy for each component's multipliers. keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      frac_dx_s2 <= frac_s1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      frac_dy_s2 <= frac_s1;
    end
  end

  // x interpolation, partial products
  logic signed [15:0] base_dx_s3;
  logic signed [15:0] base_dy_s3;
  logic signed [23:0] low_dx_s3;
  logic signed [23:0] low_dy_s3;
  logic signed [22:0] high_dx_s3;
  logic signed [22:0] high_dy_s3;
  logic [15:0]        x_s3;
  logic [15:0]        y_s3;

  logic [23:0] low_dx_s2;
  logic [23:0] low_dy_s2;
  logic [22:0] high_dx_s2;
  logic [22:0] high_dy_s2;

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (7)
  ) u_low_dx (
    .a       (slope_dx_s2),
    .b       (frac_dx_s2[6:0]),
    .product (low_dx_s2)
  );

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (7)
  ) u_low_dy (
    .a       (slope_dy_s2),
    .b       (frac_dy_s2[6:0]),
    .product (low_dy_s2)
  );

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (6)
  ) u_high_dx (
    .a       (slope_dx_s2),
    .b       (frac_dx_s2[12:7]),
    .product (high_dx_s2)
  );

  bcc_multiply #(
    .A_WIDTH (17),
    .B_WIDTH (6)
  ) u_high_dy (
    .a       (slope_dy_s2),
    .b       (frac_dy_s2[12:7]),
    .product (high_dy_s2)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      base_dx_s3 <= base_dx_s2;
      base_dy_s3 <= base_dy_s2;
      low_dx_s3 <= low_dx_s2;
      low_dy_s3 <= low_dy_s2;
      high_dx_s3 <= high_dx_s2;
      high_dy_s3 <= high_dy_s2;
      x_s3 <= x_s2;
      y_s3 <= y_s2;
    end
  end

  // x interpolation, sum and round
  // The base, the two partial products and the rounding constant are reduced to two words, which a prefix
  // adder sums.
  localparam logic [31:0] ROUND = 32'd2048;

  logic [31:0] base_dx_word_s3;
  logic [31:0] base_dy_word_s3;
  logic [31:0] low_dx_word_s3;
  logic [31:0] low_dy_word_s3;
  logic [31:0] high_dx_word_s3;
  logic [31:0] high_dy_word_s3;

  assign base_dx_word_s3 = 32'(base_dx_s3) << 12;
  assign base_dy_word_s3 = 32'(base_dy_s3) << 12;
  assign low_dx_word_s3 = 32'(low_dx_s3);
  assign low_dy_word_s3 = 32'(low_dy_s3);
  assign high_dx_word_s3 = 32'(high_dx_s3) << 7;
  assign high_dy_word_s3 = 32'(high_dy_s3) << 7;

  logic [31:0] first_sum_dx_s3;
  logic [31:0] first_carry_dx_s3;
  logic [31:0] first_sum_dy_s3;
  logic [31:0] first_carry_dy_s3;
  logic [31:0] last_sum_dx_s3;
  logic [31:0] last_carry_dx_s3;
  logic [31:0] last_sum_dy_s3;
  logic [31:0] last_carry_dy_s3;

  assign first_sum_dx_s3 = base_dx_word_s3 ^ low_dx_word_s3 ^ high_dx_word_s3;
  assign first_carry_dx_s3 = ((base_dx_word_s3 & low_dx_word_s3) | (base_dx_word_s3 & high_dx_word_s3)
                              | (low_dx_word_s3 & high_dx_word_s3)) << 1;
  assign first_sum_dy_s3 = base_dy_word_s3 ^ low_dy_word_s3 ^ high_dy_word_s3;
  assign first_carry_dy_s3 = ((base_dy_word_s3 & low_dy_word_s3) | (base_dy_word_s3 & high_dy_word_s3)
                              | (low_dy_word_s3 & high_dy_word_s3)) << 1;

  assign last_sum_dx_s3 = first_sum_dx_s3 ^ first_carry_dx_s3 ^ ROUND;
  assign last_carry_dx_s3 = ((first_sum_dx_s3 & first_carry_dx_s3) | (first_sum_dx_s3 & ROUND)
                             | (first_carry_dx_s3 & ROUND)) << 1;
  assign last_sum_dy_s3 = first_sum_dy_s3 ^ first_carry_dy_s3 ^ ROUND;
  assign last_carry_dy_s3 = ((first_sum_dy_s3 & first_carry_dy_s3) | (first_sum_dy_s3 & ROUND)
                             | (first_carry_dy_s3 & ROUND)) << 1;

  logic signed [31:0] sum_dx_s3;
  logic signed [31:0] sum_dy_s3;

  bcc_prefix_add #(
    .WIDTH (32)
  ) u_add_dx (
    .a        (last_sum_dx_s3),
    .b        (last_carry_dx_s3),
    .carry_in (1'b0),
    .sum      (sum_dx_s3)
  );

  bcc_prefix_add #(
    .WIDTH (32)
  ) u_add_dy (
    .a        (last_sum_dy_s3),
    .b        (last_carry_dy_s3),
    .carry_in (1'b0),
    .sum      (sum_dy_s3)
  );

  logic signed [15:0] dx_s4;
  logic signed [15:0] dy_s4;
  logic [15:0]        x_s4;
  logic [15:0]        y_s4;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      dx_s4 <= sat16(sum_dx_s3 >>> 12);
      dy_s4 <= sat16(sum_dy_s3 >>> 12);
      x_s4 <= x_s3;
      y_s4 <= y_s3;
    end
  end

  // Source point
  // The y offset is clamped relative to the line start, which is the same as clamping y + dy between
  // floor(y) - 3 and floor(y) + 2 + 63/64.
  logic signed [17:0] x_sum_s4;
  logic signed [16:0] y_rel_s4;
  logic signed [8:0]  y_reach_s4;

  assign x_sum_s4 = $signed({2'b00, x_s4}) + 18'(dx_s4);
  assign y_rel_s4 = $signed({11'd0, y_s4[5:0]}) + 17'(dy_s4);

  always_comb begin
    if (y_rel_s4 < -17'sd192) begin
      y_reach_s4 = -9'sd192;
    end else if (y_rel_s4 > 17'sd191) begin
      y_reach_s4 = 9'sd191;
    end else begin
      y_reach_s4 = y_rel_s4[8:0];
    end
  end

  logic [15:0]        xs_s5;
  logic signed [11:0] row_s5;
  logic [5:0]         frac_y_s5;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (x_sum_s4 < 18'sd0) begin
        xs_s5 <= 16'd0;
      end else if (x_sum_s4 > 18'sd65535) begin
        xs_s5 <= 16'hffff;
      end else begin
        xs_s5 <= x_sum_s4[15:0];
      end
      row_s5 <= $signed({2'b00, y_s4[15:6]}) + 12'($signed(y_reach_s4[8:6]));
      frac_y_s5 <= y_reach_s4[5:0];
    end
  end

  // Row clamp to the source frame
  logic signed [11:0] next_row_s5;
  logic [10:0]        row_a_s5;
  logic [10:0]        row_b_s5;

  assign next_row_s5 = row_s5 + 12'sd1;

  always_comb begin
    if (row_s5 < 12'sd0) begin
      row_a_s5 = 11'd0;
    end else if (row_s5[10:0] > last_line) begin
      row_a_s5 = last_line;
    end else begin
      row_a_s5 = row_s5[10:0];
    end
    if (next_row_s5 < 12'sd0) begin
      row_b_s5 = 11'd0;
    end else if (next_row_s5[10:0] > last_line) begin
      row_b_s5 = last_line;
    end else begin
      row_b_s5 = next_row_s5[10:0];
    end
  end

  // Word window and taps
  // Taps run from x0 - 1 to x0 + 2, clamped to the line. The window of words w and w + 1 is clamped to the
  // line as well, so every tap lies within its eight samples.
  localparam logic [9:0] LAST_SAMPLE = 10'(LINE_SAMPLES - 1);

  logic [9:0]      x0_s5;
  logic [7:0]      window_start_s5;
  logic [7:0]      word_s5;
  logic [3:0][9:0] tap_index_s5;

  assign x0_s5 = xs_s5[15:6];
  assign window_start_s5 = 8'((x0_s5 - 10'd1) >> 2);

  always_comb begin
    if (x0_s5 == 10'd0) begin
      word_s5 = 8'd0;
    end else if (window_start_s5 == 8'd255) begin
      word_s5 = 8'd254;
    end else begin
      word_s5 = window_start_s5;
    end
    tap_index_s5[0] = (x0_s5 == 10'd0) ? 10'd0 : x0_s5 - 10'd1;
    tap_index_s5[1] = x0_s5;
    tap_index_s5[2] = (x0_s5 == LAST_SAMPLE) ? LAST_SAMPLE : x0_s5 + 10'd1;
    tap_index_s5[3] = (x0_s5 >= LAST_SAMPLE - 10'd1) ? LAST_SAMPLE : x0_s5 + 10'd2;
  end

  // Filter phases
  logic [5:0] phase_v_s5;
  logic [5:0] phase_h_s5;

  assign phase_v_s5 = 6'((12'(frac_y_s5) * 12'(PHASES)) >> 6);
  assign phase_h_s5 = 6'((12'(xs_s5[5:0]) * 12'(PHASES)) >> 6);

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      row_a_s6 <= row_a_s5;
      row_b_s6 <= row_b_s5;
      even_address_s6 <= word_s5[7:1] + 7'(word_s5[0]);
      odd_address_s6 <= word_s5[7:1];
      word_odd_s6 <= word_s5[0];
      for (int tap = 0; tap < 4; tap++) begin
        tap_offset_s6[tap] <= tap_index_s5[tap][2:0] - {word_s5[0], 2'b00};
      end
      phase_v_s6 <= phase_v_s5;
      phase_h_s6 <= phase_h_s5;
    end
  end

endmodule
