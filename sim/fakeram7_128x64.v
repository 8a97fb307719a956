// Simulation model of the kit's fakeram7_128x64, which ships as an empty stub.
// A read updates rd_out after the clock edge; a write leaves rd_out unchanged.
// Each instance counts its reads in the package below, under a number taken in the order in
// which the instances start, so that a testbench can follow the unit buffers' reads without
// naming them. The counts are the same in the RTL and in a netlist.
package fakeram7_128x64_reads;
  int unsigned count [2] = '{0, 0};
  int unsigned instances = 0;
endpackage

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:127];
  int unsigned number;

  initial begin
    number = fakeram7_128x64_reads::instances;
    fakeram7_128x64_reads::instances = fakeram7_128x64_reads::instances + 1;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else begin
        rd_out <= mem[addr_in];
        if (number < 2)
          fakeram7_128x64_reads::count[number] = fakeram7_128x64_reads::count[number] + 1;
      end
    end
  end

endmodule
