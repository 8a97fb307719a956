// No control output of ame unknown once both resets have acted

`timescale 1ns/1ps

module xprop_tb;

  localparam CORE_HALF_PERIOD = 0.4445;
  localparam RING_HALF_PERIOD = 5.0;
  localparam CORE_RESET_CYCLES = 16;
  localparam RING_RESET_CYCLES = 2;
  localparam RUN_CYCLES = 3000;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire job_ready;
  wire orig_ready;
  wire fill_ready;
  wire result_valid;
  wire ring_out;
  wire [8:0] scan_out;
  wire [159:0] result_data;

  ame dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_last(1'b0),
    .job_data(128'd0),
    .orig_valid(1'b0),
    .orig_ready(orig_ready),
    .orig_first(1'b0),
    .orig_last(1'b0),
    .orig_tag(8'd0),
    .orig_data(128'd0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_addr(9'd0),
    .fill_data(256'd0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #CORE_HALF_PERIOD clk = ~clk;
  always #RING_HALF_PERIOD ring_clk = ~ring_clk;

  // On a netlist with stitched chains (+stitched), scan_out carries the last
  // flop of each chain, a data flop without a reset, so it is test data and
  // left out. Elsewhere the RTL ties it low and it is checked.
  reg stitched = 1'b0;
  initial stitched = $test$plusargs("stitched");

  wire [13:0] controls = {job_ready, orig_ready, fill_ready, result_valid, ring_out,
                          stitched ? 9'd0 : scan_out};

  reg checking = 1'b0;
  reg ring_reset_seen = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  // Sampled on the falling edge of either clock, once both resets have been
  // seen on their own clock's rising edges
  task sample;
    begin
      samples = samples + 1;
      if (^controls === 1'bx) begin
        if (unknown < 8)
          $display("%0.3f ns: job_ready %b orig_ready %b fill_ready %b result_valid %b ring_out %b scan_out %b",
                   $realtime, job_ready, orig_ready, fill_ready, result_valid, ring_out, scan_out);
        unknown = unknown + 1;
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample;

  always @(negedge ring_clk)
    if (checking)
      sample;

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_reset_seen = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    wait (ring_reset_seen);
    @(negedge clk);
    checking = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // The ports must have opened, or the run proves nothing
    if (!job_ready || !orig_ready || !fill_ready) begin
      $display("XPROP FAIL: ports still closed after %0d cycles (job %b, orig %b, fill %b)",
               RUN_CYCLES, job_ready, orig_ready, fill_ready);
      $fatal(1);
    end
    if (unknown != 0) begin
      $display("XPROP FAIL: a control output was unknown in %0d of %0d samples", unknown, samples);
      $fatal(1);
    end
    $display("XPROP PASS: control outputs known in all %0d samples%s", samples,
             stitched ? " (scan_out left out)" : "");
    $finish;
  end

endmodule
