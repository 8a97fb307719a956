// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam CHAINS = 9;
  localparam MAX_SHIFTS = 16384;
  localparam EXTRA_CYCLES = 256;
  localparam HALF_PERIOD = 2.5;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Shift mode, every other input idle
  ame dut (
    .clk(clk),
    .rst_n(1'b1),
    .job_valid(1'b0),
    .job_ready(),
    .job_last(1'b0),
    .job_data(128'd0),
    .orig_valid(1'b0),
    .orig_ready(),
    .orig_first(1'b0),
    .orig_last(1'b0),
    .orig_tag(8'd0),
    .orig_data(128'd0),
    .result_valid(),
    .result_ready(1'b0),
    .result_data(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_addr(9'd0),
    .fill_data(256'd0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg on_ring [0:CHAINS-1];
  integer shifts [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg [MAX_SHIFTS-1:0] sent [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer chains;
  integer core_longest;
  integer ring_longest;
  integer chain;
  integer total_errors;
  integer flops;
  reg [8*16-1:0] clock_name;

  function get_chain;
    input integer index;
    reg [8*32-1:0] name;
    begin
      $sformat(name, "scan_length%0d=%%d", index);
      get_chain = $value$plusargs(name, length[index]);
      $sformat(name, "scan_invert%0d=%%d", index);
      get_chain = get_chain && $value$plusargs(name, invert[index]);
      $sformat(name, "scan_clock%0d=%%s", index);
      get_chain = get_chain && $value$plusargs(name, clock_name);
      on_ring[index] = clock_name == "ring_clk";
    end
  endfunction

  // One shift cycle on the chosen clocks. Inputs change and outputs are
  // sampled half a period after the rising edge, so after n shifts a chain
  // of length L shows the bit sent at shift n - L.
  task shift;
    input run_core;
    input run_ring;
    reg runs;
    reg expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        runs = on_ring[chain] ? run_ring : run_core;
        if (runs && shifts[chain] < MAX_SHIFTS) begin
          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'd0);
          sent[chain][shifts[chain]] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
        end
      end

      #HALF_PERIOD;
      clk = run_core;
      ring_clk = run_ring;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        runs = on_ring[chain] ? run_ring : run_core;
        if (runs && shifts[chain] < MAX_SHIFTS) begin
          shifts[chain] = shifts[chain] + 1;
          if (shifts[chain] >= length[chain]) begin
            expected = sent[chain][shifts[chain] - length[chain]] ^ invert[chain][0];
            compared[chain] = compared[chain] + 1;
            if (scan_out[chain] !== expected) begin
              if (errors[chain] < 4)
                $display("chain %0d, shift %0d: scan_out %b, expected %b",
                         chain, shifts[chain], scan_out[chain], expected);
              errors[chain] = errors[chain] + 1;
            end
          end
        end
      end
    end
  endtask

  integer cycle;

  initial begin
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN FLUSH FAIL: expected +scan_chains=%0d from the chain trace", CHAINS);
      $fatal(1);
    end
    core_longest = 0;
    ring_longest = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!get_chain(chain)) begin
        $display("SCAN FLUSH FAIL: no length, polarity or clock for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || 3 * (length[chain] + EXTRA_CYCLES) > MAX_SHIFTS) begin
        $display("SCAN FLUSH FAIL: chain %0d has %0d flops", chain, length[chain]);
        $fatal(1);
      end
      if (on_ring[chain] && length[chain] > ring_longest)
        ring_longest = length[chain];
      if (!on_ring[chain] && length[chain] > core_longest)
        core_longest = length[chain];
      flops = flops + length[chain];
      shifts[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
    end

    // Both clocks, then each alone. A flop that sits in a chain of the other
    // clock then stalls its chain and is caught.
    for (cycle = 0; cycle < core_longest + EXTRA_CYCLES; cycle = cycle + 1)
      shift(1'b1, 1'b1);
    for (cycle = 0; cycle < core_longest + EXTRA_CYCLES; cycle = cycle + 1)
      shift(1'b1, 1'b0);
    for (cycle = 0; cycle < ring_longest + EXTRA_CYCLES; cycle = cycle + 1)
      shift(1'b0, 1'b1);

    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops on %0s, %0d bits compared, %0d wrong", chain, length[chain],
               on_ring[chain] ? "ring_clk" : "clk", compared[chain], errors[chain]);
      total_errors = total_errors + errors[chain];
    end
    if (total_errors != 0) begin
      $display("SCAN FLUSH FAIL: %0d wrong bits", total_errors);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
