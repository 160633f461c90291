// Behavioural model of fakeram7_128x64: one port, read gives the old word

// Clock edges of every line-buffer macro, read by the testbench's idle check
package fakeram7_128x64_activity;
  longint unsigned clock_edges = 0;
endpackage

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // Synthesis readers cannot hold a package variable, so the count is left to simulators.
  // synthesis translate_off
  import fakeram7_128x64_activity::*;

  always @(posedge clk) begin
    clock_edges++;
  end
  // synthesis translate_on

endmodule
