`default_nettype none

// Core reset synchronizer and sequencer.
// The synchronized reset closes the ports at once and drains the lane side, and the
// core logic follows four cycles later so that a beat taken on the last open edge
// still lands. On release the core leaves reset one cycle before the ports reopen.
module ame_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire port_rst,
  output wire drain,
  output reg  core_rst
);

  wire rst_n_sync;

  // rst_n synchronizer
  ame_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan capture needs the reset pin to act directly.
  wire rst_sync = test_mode ? !rst_n : !rst_n_sync;

  // A sequence, once begun, runs until core_rst has been asserted, so a reset pulse
  // shorter than the delay still clears the core.
  reg       armed;
  reg [2:0] delay;
  reg       port_tail;

  wire running = rst_sync | (armed & !core_rst);

  always @(posedge clk) begin
    armed <= running;

    if (running)
      delay <= {delay[1:0], 1'b1};
    else
      delay <= 3'b000;

    core_rst  <= running & delay[2] & (rst_sync | !core_rst);
    port_tail <= core_rst;
  end

  assign drain    = running | core_rst;
  assign port_rst = running | core_rst | port_tail;

endmodule

`default_nettype wire
