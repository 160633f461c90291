// Polyphase coefficients in flops, with the registered phase selects of the filter
module bcc_coef_bank
  import bcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  select_clk,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [5:0]            write_phase,
  input  logic [2:0]            write_tap,
  input  logic [11:0]           write_data,
  input  logic [1:0]            write_strobe,
  input  logic [5:0]            read_phase,
  input  logic [2:0]            read_tap,
  output logic [11:0]           read_data,
  input  logic                  vertical_load,
  input  logic [5:0]            vertical_phase,
  output logic [3:0][1:0][11:0] vertical_coef,
  input  logic                  horizontal_load,
  input  logic [5:0]            horizontal_phase,
  output logic [3:0][11:0]      horizontal_coef
);

  logic [PHASES-1:0][5:0][11:0] coef;

  // Bank clock
  // The word gates below sit behind one gate that opens only for a write, so
  // that the tree to the bank's 190-odd gates stops between writes.
  logic write_clk;

  bcc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Write through enables
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    for (genvar tap = 0; tap < 6; tap++) begin : g_tap
      logic selected;

      assign selected = write && write_phase == 6'(phase) && write_tap == 3'(tap);

      always_ff @(posedge write_clk) begin
        if (selected && write_strobe[0]) begin
          coef[phase][tap][7:0] <= write_data[7:0];
        end
        if (selected && write_strobe[1]) begin
          coef[phase][tap][11:8] <= write_data[11:8];
        end
      end
    end
  end

  // Configuration read
  assign read_data = coef[read_phase][read_tap];

  // Filter selects
  // The vertical pair has one copy per column tap, so that each copy drives only its own multipliers. keep stops
  // synthesis from merging the copies back into one register.
  logic [1:0][11:0] vertical_select;

  assign vertical_select[0] = coef[vertical_phase][0];
  assign vertical_select[1] = coef[vertical_phase][1];

  for (genvar tap = 0; tap < 4; tap++) begin : g_vertical
    (* keep *)
    always_ff @(posedge select_clk) begin
      if (vertical_load) begin
        vertical_coef[tap] <= vertical_select;
      end
    end
  end

  always_ff @(posedge select_clk) begin
    if (horizontal_load) begin
      for (int tap = 0; tap < 4; tap++) begin
        horizontal_coef[tap] <= coef[horizontal_phase][tap + 2];
      end
    end
  end

endmodule
