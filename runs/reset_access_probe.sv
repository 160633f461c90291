`timescale 1ns/1ps
// Probe rs1: outcome of one partition access against a pulse of rst_n
// (edge e is the clk rising edge at time e + 0.5 ns)
module tb_rst;
  logic clk = 0;
  logic axi_clken;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic [3:0] feed_valid = 0;
  logic [255:0] feed_data = 0;
  logic [3:0] feed_sof = 0;
  logic [3:0] feed_eol = 0;
  logic [3:0] feed_ready;
  logic mirror_hsync = 0;
  logic mirror_vsync = 0;
  logic [15:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [15:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [3:0] drv_valid, drv_sol, drv_sof;
  logic [63:0] drv_sample;
  logic [9:0] scan_out;

  bcc_top dut (.*, .scan_en(1'b0), .test_mode(1'b0), .scan_in(10'd0));

  always #0.5 clk = ~clk;

  int phase;
  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    axi_clken = phase[0];
  end
  always @(posedge clk) axi_clken <= ~axi_clken;

  function automatic longint edge_now();
    return longint'($realtime - 0.5);
  endfunction

  // Monitors
  longint hs_edge, r_edge, h_edge, core_lo_first, core_lo_last, bridge_edge;
  logic rst_prev = 0;
  bit arm = 0;
  bit is_write = 1;
  always @(posedge dut.clk_axi) if (arm && hs_edge < 0) begin
    if (is_write && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) hs_edge = edge_now();
    if (!is_write && s_axi_arvalid && s_axi_arready) hs_edge = edge_now();
  end
  always @(posedge clk) begin
    if (arm) begin
      if (!rst_n && rst_prev && r_edge < 0) r_edge = edge_now();
      if (rst_n && !rst_prev && r_edge >= 0 && h_edge < 0) h_edge = edge_now();
      if (!dut.core_rst_n && core_lo_first < 0) core_lo_first = edge_now();
      if (!dut.core_rst_n) core_lo_last = edge_now();
      if (dut.bridge_req && bridge_edge < 0) bridge_edge = edge_now();
    end
    rst_prev = rst_n;
  end

  // Wait until just after edge e
  task automatic at_edge(input longint e);
    while (edge_now() < e || $realtime < e + 0.5) @(posedge clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    s_axi_awaddr = addr; s_axi_awvalid = 1; s_axi_wdata = data; s_axi_wvalid = 1;
    do @(posedge dut.clk_axi); while (!(s_axi_awready && s_axi_wready));
    #0.1; s_axi_awvalid = 0; s_axi_wvalid = 0;
    do @(posedge dut.clk_axi); while (!s_axi_bvalid);
    resp = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    s_axi_araddr = addr; s_axi_arvalid = 1;
    do @(posedge dut.clk_axi); while (!s_axi_arready);
    #0.1; s_axi_arvalid = 0;
    do @(posedge dut.clk_axi); while (!s_axi_rvalid);
    data = s_axi_rdata; resp = s_axi_rresp;
  endtask

  // Start an access so that its handshake falls on edge h (h on a clk_axi edge)
  task automatic issue(input bit write, input logic [15:0] addr, input logic [31:0] data, input longint h,
                       output logic [1:0] resp, output logic [31:0] rdata);
    at_edge(h - 2);
    if (write) axi_write(addr, data, resp); else axi_read(addr, rdata, resp);
  endtask

  initial begin
    logic [1:0] resp;
    logic [31:0] rdata, word;
    longint base;
    int trial = 0;
    int bad = 0;
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1; axi_aresetn = 1;
    repeat (20) @(posedge clk);
    for (int L = 16; L <= 25; L++) begin
      for (int k = -6; k <= L + 9; k++) begin
        for (int w = 0; w < 2; w++) begin
          longint h, r;
          int c;
          logic [15:0] addr;
          logic [31:0] value, old_word;
          c = trial % 4;
          addr = 16'h4400 + 16'h1000 * c + 4 * (trial % 64);
          value = 32'hA500_0000 + trial;
          // map word old_word
          @(posedge dut.clk_axi); #0.1;
          axi_read(addr, old_word, resp);
          repeat (10) @(posedge clk);
          // the next clk_axi edge 40 edges on
          @(posedge dut.clk_axi);
          h = edge_now() + 40;
          r = h - k;
          hs_edge = -1; r_edge = -1; h_edge = -1; core_lo_first = -1; core_lo_last = -1; bridge_edge = -1;
          is_write = w;
          arm = 1;
          fork
            issue(w, addr, value, h, resp, rdata);
            begin
              at_edge(r - 1); rst_n = 0;
              at_edge(r + L - 1); rst_n = 1;
            end
          join
          repeat (40) @(posedge clk);
          arm = 0;
          @(posedge dut.clk_axi); #0.1;
          begin
            logic [1:0] resp2;
            axi_read(addr, word, resp2);
            if (resp2 != 0) $display("readback failed trial %0d", trial);
          end
          $display("phase %0d L %0d op %s k %0d : h %0d R %0d H %0d core_rst low %0d..%0d : bridge_req at h + %0d : resp %s effect %0d",
                   phase, h_edge - r_edge, w ? "write" : "read", hs_edge - r_edge, hs_edge, r_edge, h_edge,
                   core_lo_first - r_edge, core_lo_last - r_edge, bridge_edge - hs_edge, resp == 0 ? "OKAY" : resp == 2 ? "SLVERR" : "OTHER",
                   w ? (word == value) : (resp == 0 && rdata == old_word));
          if (hs_edge - r_edge != k || h_edge - r_edge != L) begin
            $display("  trial %0d missed its target k %0d L %0d", trial, k, L);
            bad++;
          end
          trial++;
        end
      end
    end
    $display("trials %0d, off target %0d", trial, bad);
    $finish;
  end
endmodule
