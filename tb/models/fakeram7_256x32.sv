// Behavioural model of fakeram7_256x32: one port, read gives the old word

// Clock edges of every map macro, read by the testbench's idle check
package fakeram7_256x32_activity;
  longint unsigned clock_edges = 0;
endpackage

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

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
  import fakeram7_256x32_activity::*;

  always @(posedge clk) begin
    clock_edges++;
  end
  // synthesis translate_on

endmodule
