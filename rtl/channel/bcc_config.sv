// Configuration slave of the partition
// A request is registered at the pin and answered by a one-cycle cfg_ack. Partition registers and coefficients
// answer in the next cycle. A map access is handed to the row loader, which owns the macro's port, and is
// acknowledged when the loader reports it done.
module bcc_config
  import bcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [2:0]  y_shift,
  output logic [10:0] src_lines,
  output logic [10:0] last_line,
  output logic        ctrl_write,
  input  logic        underrun_event,
  input  logic        feed_error_event,
  output logic        map_request,
  output logic        map_write,
  output logic [7:0]  map_index,
  output logic [31:0] map_wdata,
  output logic [3:0]  map_wstrb,
  input  logic        map_done,
  input  logic [31:0] map_rdata,
  output logic        coef_write,
  output logic [5:0]  coef_phase,
  output logic [2:0]  coef_tap,
  output logic [11:0] coef_wdata,
  output logic [1:0]  coef_wstrb,
  input  logic [11:0] coef_rdata
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_SRC_LINES = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;

  // Request register
  logic        request;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write_q <= cfg_write;
      address_q <= cfg_addr;
      wdata_q <= cfg_wdata;
      wstrb_q <= cfg_wstrb;
    end
  end

  // Decode
  logic map_window;
  logic coef_window;
  logic coef_present;

  assign map_window = address_q[9:8] == 2'b01;
  assign coef_window = address_q[9];
  assign coef_present = coef_window && 32'(address_q[8:3]) < PHASES && address_q[2:0] < 3'd6;

  assign coef_phase = address_q[8:3];
  assign coef_tap = address_q[2:0];
  assign coef_wdata = wdata_q[11:0];
  assign coef_wstrb = wstrb_q[1:0];
  assign coef_write = request && write_q && coef_present;

  assign map_write = write_q;
  assign map_index = address_q[7:0];
  assign map_wdata = wdata_q;
  assign map_wstrb = wstrb_q;

  // Partition registers
  logic        register_write;
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [10:0] src_lines_next;

  assign register_write = request && write_q;
  assign ctrl_write = register_write && address_q == ADDR_CTRL;
  assign status_clear = (register_write && address_q == ADDR_STATUS && wstrb_q[0]) ? wdata_q[1:0] : 2'b00;
  assign src_lines_next[7:0] = wstrb_q[0] ? wdata_q[7:0] : src_lines[7:0];
  assign src_lines_next[10:8] = wstrb_q[1] ? wdata_q[10:8] : src_lines[10:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_shift <= 3'd0;
      src_lines <= 11'd1024;
      last_line <= 11'd1023;
      status <= 2'b00;
    end else begin
      if (ctrl_write && wstrb_q[0]) begin
        y_shift <= wdata_q[2:0];
      end
      if (register_write && address_q == ADDR_SRC_LINES && wstrb_q[0]) begin
        src_lines[7:0] <= wdata_q[7:0];
      end
      if (register_write && address_q == ADDR_SRC_LINES && wstrb_q[1]) begin
        src_lines[10:8] <= wdata_q[10:8];
      end
      // The row clamp reads the last line from here rather than decrementing CH_SRC_LINES in the pipeline.
      if (register_write && address_q == ADDR_SRC_LINES) begin
        last_line <= (src_lines_next == 11'd0) ? 11'd0 : src_lines_next - 11'd1;
      end
      status <= (status & ~status_clear) | {feed_error_event, underrun_event};
    end
  end

  // Read data and acknowledge
  logic [31:0] register_word;

  always_comb begin
    register_word = 32'd0;
    if (address_q == ADDR_CTRL) begin
      register_word = {29'd0, y_shift};
    end else if (address_q == ADDR_SRC_LINES) begin
      register_word = {21'd0, src_lines};
    end else if (address_q == ADDR_STATUS) begin
      register_word = {30'd0, status};
    end else if (coef_present) begin
      register_word = {{20{coef_rdata[11]}}, coef_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (request && map_window) begin
        map_request <= 1'b1;
      end else if (map_done) begin
        map_request <= 1'b0;
      end
      cfg_ack <= (request && !map_window) || map_done;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !map_window && !write_q) begin
      cfg_rdata <= register_word;
    end else if (map_done && !write_q) begin
      cfg_rdata <= map_rdata;
    end
  end

endmodule
