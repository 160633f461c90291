// Eight-line ring and two-row read
// Slot S holds source line n with n mod 8 = S, even words in u_line[S].u_even and odd words in u_line[S].u_odd.
// Every macro has its own address, write and access registers, loaded either by the writer or by the row pair
// that a position reads, and the words of the even-slot and odd-slot rows are picked right after the access.
// Write data and address are masked per line, so a feed beat moves the input pins of the written line only.
module bcc_line_ring
  import bcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        read_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [8:6]                  stage_valid,
  input  logic [10:0]                 row_a_s6,
  input  logic [10:0]                 row_b_s6,
  input  logic [6:0]                  even_address_s6,
  input  logic [6:0]                  odd_address_s6,
  input  logic                        write_go,
  input  logic [RING_LINES-1:0]       write_line,
  input  logic [7:0]                  write_word,
  input  logic [63:0]                 write_data,
  input  logic [RING_LINES-1:0][10:0] line_tag,
  input  logic [RING_LINES-1:0]       line_valid,
  output logic                        underrun_s8,
  output logic [127:0]                even_row_s9,
  output logic [127:0]                odd_row_s9,
  output logic                        row_a_odd_s9,
  output logic                        row_b_odd_s9
);

  logic [RING_LINES-1:0][63:0] even_read;
  logic [RING_LINES-1:0][63:0] odd_read;

  // Checks start after a first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Macro pairs
  // A read is given up when the line is not complete, which also keeps it off a slot under write.
  for (genvar slot = 0; slot < RING_LINES; slot++) begin : u_line
    logic        read_sel;
    logic        write_sel;
    logic [7:0]  line_word;
    logic [63:0] line_data;
    logic        read_even_q;
    logic        read_odd_q;
    logic        write_even_q;
    logic        write_odd_q;
    logic [6:0]  even_address_q;
    logic [6:0]  odd_address_q;
    logic [63:0] write_data_q;
    logic        even_access;
    logic        odd_access;

    assign read_sel = stage_valid[6] && (row_a_s6[2:0] == 3'(slot) || row_b_s6[2:0] == 3'(slot));
    assign write_sel = write_go && write_line[slot];

    // Write side masks
    // The masks leave the D pins of the other lines' registers still. The data register has no mux, so without
    // them every feed beat reached all eight lines and the buffers on the way.
    assign line_word = write_word & {8{write_line[slot]}};
    assign line_data = write_data & {64{write_line[slot]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_even_q <= 1'b0;
        write_odd_q <= 1'b0;
      end else begin
        write_even_q <= write_sel && !line_word[0];
        write_odd_q <= write_sel && line_word[0];
      end
    end

    // Read access, on the read side's clock
    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        read_even_q <= 1'b0;
        read_odd_q <= 1'b0;
      end else begin
        read_even_q <= read_sel;
        read_odd_q <= read_sel;
      end
    end

    always_ff @(posedge clk) begin
      if (write_sel && !line_word[0]) begin
        even_address_q <= line_word[7:1];
      end else if (read_sel) begin
        even_address_q <= even_address_s6;
      end
    end

    always_ff @(posedge clk) begin
      if (write_sel && line_word[0]) begin
        odd_address_q <= line_word[7:1];
      end else if (read_sel) begin
        odd_address_q <= odd_address_s6;
      end
    end

    always_ff @(posedge clk) begin
      if (write_sel) begin
        write_data_q <= line_data;
      end
    end

    assign even_access = write_even_q || (read_even_q && line_valid[slot]);
    assign odd_access = write_odd_q || (read_odd_q && line_valid[slot]);

    bcc_ram_128x64 u_even (
      .clk         (clk),
      .test_enable (scan_en),
      .access      (even_access),
      .write       (write_even_q),
      .address     (even_address_q),
      .write_data  (write_data_q),
      .read_data   (even_read[slot])
    );

    bcc_ram_128x64 u_odd (
      .clk         (clk),
      .test_enable (scan_en),
      .access      (odd_access),
      .write       (write_odd_q),
      .address     (odd_address_q),
      .write_data  (write_data_q),
      .read_data   (odd_read[slot])
    );

    // Slot under write never read
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!((write_even_q || write_odd_q) && (read_even_q || read_odd_q) && line_valid[slot]));
      end
    end
  end

  // Line check
  logic [2:0] slot_a_s7;
  logic [2:0] slot_b_s7;
  logic       match_a_s7;
  logic       match_b_s7;
  logic       underrun_s7;

  always_ff @(posedge read_clk) begin
    if (stage_valid[6]) begin
      slot_a_s7 <= row_a_s6[2:0];
      slot_b_s7 <= row_b_s6[2:0];
      match_a_s7 <= line_tag[row_a_s6[2:0]] == row_a_s6;
      match_b_s7 <= line_tag[row_b_s6[2:0]] == row_b_s6;
    end
  end

  assign underrun_s7 = !(match_a_s7 && line_valid[slot_a_s7]) || !(match_b_s7 && line_valid[slot_b_s7]);

  logic [2:0] slot_a_s8;
  logic [2:0] slot_b_s8;

  always_ff @(posedge read_clk) begin
    if (stage_valid[7]) begin
      slot_a_s8 <= slot_a_s7;
      slot_b_s8 <= slot_b_s7;
      underrun_s8 <= underrun_s7;
    end
  end

  // Parity row select
  logic [2:0] even_slot_s8;
  logic [2:0] odd_slot_s8;

  assign even_slot_s8 = slot_a_s8[0] ? {slot_b_s8[2:1], 1'b0} : {slot_a_s8[2:1], 1'b0};
  assign odd_slot_s8 = slot_a_s8[0] ? {slot_a_s8[2:1], 1'b1} : {slot_b_s8[2:1], 1'b1};

  always_ff @(posedge read_clk) begin
    if (stage_valid[8]) begin
      even_row_s9 <= {odd_read[even_slot_s8], even_read[even_slot_s8]};
      odd_row_s9 <= {odd_read[odd_slot_s8], even_read[odd_slot_s8]};
      row_a_odd_s9 <= slot_a_s8[0];
      row_b_odd_s9 <= slot_b_s8[0];
    end
  end

endmodule
