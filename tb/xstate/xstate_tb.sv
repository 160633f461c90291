// Four-state reset bench of bcc_top: every register starts unknown
`timescale 1ns / 1ps

module xstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int LINE_SAMPLES = 16;

  // Both internal resets have acted by this clk edge, counted from the edge that first samples
  // the pins low. The core reset acts at edge 3, the AXI reset at the third clk_axi edge,
  // which is clk edge 5 or 6 depending on the phase of axi_clken.
  localparam int CHECK_FROM = 8;

  logic clk = 1'b0;
  logic axi_clken = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic [3:0]   feed_valid = '0;
  logic [255:0] feed_data = '0;
  logic [3:0]   feed_sof = '0;
  logic [3:0]   feed_eol = '0;
  logic         mirror_hsync = 1'b0;
  logic         mirror_vsync = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  wire [3:0]  feed_ready;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [3:0]  drv_valid;
  wire [3:0]  drv_sol;
  wire [3:0]  drv_sof;
  wire [63:0] drv_sample;
  wire [9:0]  scan_out;

  bcc_top dut (
    .clk           (clk),
    .axi_clken     (axi_clken),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_sof      (feed_sof),
    .feed_eol      (feed_eol),
    .feed_ready    (feed_ready),
    .mirror_hsync  (mirror_hsync),
    .mirror_vsync  (mirror_vsync),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .drv_valid     (drv_valid),
    .drv_sol       (drv_sol),
    .drv_sof       (drv_sof),
    .drv_sample    (drv_sample),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // axi_clken is high in every second cycle, so clk_axi rises at the clk edges that end one.
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    axi_clken <= ~axi_clken;
  end

  // Unknown control outputs
  wire [30:0] control = {feed_ready, drv_valid, drv_sol, drv_sof, s_axi_awready, s_axi_wready,
                         s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out};

  int cycle = 0;
  int unknown_cycles = 0;
  int last_unknown = -1;
  int errors = 0;
  int samples = 0;

  function automatic string unknown_names(input logic [30:0] value);
    string names;
    names = "";
    if ($isunknown(value[30:27])) names = {names, " feed_ready"};
    if ($isunknown(value[26:23])) names = {names, " drv_valid"};
    if ($isunknown(value[22:19])) names = {names, " drv_sol"};
    if ($isunknown(value[18:15])) names = {names, " drv_sof"};
    if ($isunknown(value[14])) names = {names, " s_axi_awready"};
    if ($isunknown(value[13])) names = {names, " s_axi_wready"};
    if ($isunknown(value[12])) names = {names, " s_axi_arready"};
    if ($isunknown(value[11])) names = {names, " s_axi_bvalid"};
    if ($isunknown(value[10])) names = {names, " s_axi_rvalid"};
    if ($isunknown(value[9:0])) names = {names, " scan_out"};
    return names;
  endfunction

  // Outputs are sampled just before each rising edge, so cycle N is the one ending at edge N + 1.
  always @(negedge clk) begin
    if ($isunknown(control)) begin
      last_unknown = cycle;
    end
    if (drv_valid === 4'hf) begin
      samples++;
    end
    if (cycle >= CHECK_FROM && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("cycle %0d: unknown%s", cycle, unknown_names(control));
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // AXI master on clk_axi
  // Inputs change shortly after a clk_axi edge, and handshakes are judged from the values that
  // edge saw.
  task automatic axi_edge();
    logic enabled;
    do begin
      enabled = axi_clken;
      @(posedge clk);
    end while (!enabled);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic data_done;
    int waited;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 100) begin
      address_done = address_done | (s_axi_awvalid & s_axi_awready);
      data_done = data_done | (s_axi_wvalid & s_axi_wready);
      axi_edge();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      axi_edge();
      waited++;
    end
    response = s_axi_bresp;
    axi_edge();
    s_axi_bready = 1'b0;
    if (waited >= 100) begin
      $display("AXI write to %h timed out", address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < 100) begin
      axi_edge();
      waited++;
    end
    axi_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
      axi_edge();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_edge();
    s_axi_rready = 1'b0;
    if (waited >= 100) begin
      $display("AXI read of %h timed out", address);
      errors++;
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  response;
    axi_write(address, value, response);
    if (response !== 2'b00) begin
      $display("write of %h to %h answered %b", value, address, response);
      errors++;
    end
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== value) begin
      $display("read of %h gave %h, response %b, expected %h", address, data, response, value);
      errors++;
    end
  endtask

  // Reset, traffic and verdict
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);
    #0.2;

    // Global and partition registers
    check_register(16'h0014, 32'h0000_0055);
    check_register(16'h5004, 32'h0000_0123);

    // One short line: ENABLE, then a frame and a line sync
    check_register(16'h0018, LINE_SAMPLES);
    check_register(16'h0004, 32'h0000_0001);
    #0.2;
    mirror_vsync = 1'b1;
    repeat (6) @(posedge clk);
    mirror_hsync = 1'b1;
    repeat (6) @(posedge clk);
    mirror_vsync = 1'b0;
    mirror_hsync = 1'b0;

    while (cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(posedge clk);
    end
    #0.2;

    $display("control outputs known from cycle %0d, checked from cycle %0d to %0d", last_unknown + 1,
             CHECK_FROM, cycle - 1);
    $display("unknown cycles %0d, register errors %0d, samples on all lanes %0d of %0d", unknown_cycles,
             errors, samples, LINE_SAMPLES);
    if (samples != LINE_SAMPLES) begin
      $display("the sweep line gave %0d samples, expected %0d", samples, LINE_SAMPLES);
      errors++;
    end
    if (unknown_cycles == 0 && errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("XSTATE FAIL watchdog");
    $finish;
  end

endmodule
