// Self-checking top-level testbench of the affine motion estimation engine
`timescale 1ns/1ps

module ame_tb;

  // Entry layouts shared with tests/gen_cases.py
  localparam int JOB_W = 224;
  localparam int ORIG_W = 224;
  localparam int FILL_W = 376;
  localparam int RESULT_W = 408;
  localparam int SCRIPT_W = 200;

  localparam int JOB_DEPTH = 4096;
  localparam int ORIG_DEPTH = 16384;
  localparam int FILL_DEPTH = 4096;
  localparam int RESULT_DEPTH = 1024;
  localparam int SCRIPT_DEPTH = 2048;

  localparam int CHAIN_BITS = 132;
  localparam int TURNAROUND_LIMIT = 20;
  localparam int NEXT_JOB_GAP_LIMIT = 2;
  localparam int READS_SETTLE = 12;
  localparam real RING_HALF_NS = 5.0;
  localparam int RING_SETTLE = 12;
  localparam int MAX_ERRORS = 8;
  localparam int IDLE_LIMIT = 40000;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h01;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h02;
  localparam logic [7:0] OP_MARK = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT_FILLS = 8'h05;
  localparam logic [7:0] OP_WAIT_JOBS = 8'h06;
  localparam logic [7:0] OP_RING_LOAD = 8'h07;
  localparam logic [7:0] OP_RING_SHIFT = 8'h08;
  localparam logic [7:0] OP_RING_UPDATE = 8'h09;
  localparam logic [7:0] OP_RING_CAPTURE = 8'h0A;
  localparam logic [7:0] OP_RING_RESET = 8'h0B;
  localparam logic [7:0] OP_WAIT_RING = 8'h0C;
  localparam logic [7:0] OP_PACING = 8'h0D;
  localparam logic [7:0] OP_WATCHDOG = 8'h0E;
  localparam logic [7:0] OP_BOTH_RESET = 8'h0F;
  localparam logic [7:0] OP_WAIT_ORIGS = 8'h10;
  localparam logic [7:0] OP_RING_CAPTURE_SHIFT = 8'h11;
  localparam logic [7:0] OP_RING_CHECK = 8'h12;
  localparam logic [7:0] OP_WAIT_RESULT_VALID = 8'h13;
  localparam logic [7:0] OP_WAIT_READS = 8'h14;
  localparam logic [7:0] OP_RING_UPDATE_BEFORE = 8'h15;
  localparam logic [7:0] OP_ALIGN = 8'h16;
  localparam logic [7:0] OP_TURN_OPEN = 8'h17;
  localparam logic [7:0] OP_TURN_CLOSE = 8'h18;
  localparam logic [7:0] OP_AT_EDGE = 8'h19;
  localparam logic [7:0] OP_SWEEP_CAPTURE = 8'h1A;
  localparam logic [7:0] OP_SWEEP_CLOSE = 8'h1B;

  // Capture flags that the bench adds itself
  localparam int CAPTURE_SWEEP = 256;

  // Core reset flags
  localparam int RESET_ON_EDGE = 1;
  localparam int RESET_TEST_MODE = 2;
  localparam int RESET_FIRST_ACCESS = 4;
  localparam int RESET_RESULT_WAITING = 8;
  localparam int RESET_QUIET = 16;
  localparam int RESET_RING_UPDATE = 32;
  localparam int RESET_OVERLAP = 64;
  localparam int RESET_NEXT_READING = 128;

  // Fill entry kinds
  localparam logic [1:0] FILL_TILE = 2'd0;
  localparam logic [1:0] FILL_PATTERN = 2'd1;
  localparam logic [1:0] FILL_BURST = 2'd2;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic job_valid = 1'b0;
  wire job_ready;
  logic job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic orig_valid = 1'b0;
  wire orig_ready;
  logic orig_first = 1'b0;
  logic orig_last = 1'b0;
  logic [7:0] orig_tag = '0;
  logic [127:0] orig_data = '0;
  wire result_valid;
  logic result_ready = 1'b0;
  wire [159:0] result_data;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [8:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ame dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_last(job_last),
    .job_data(job_data),
    .orig_valid(orig_valid),
    .orig_ready(orig_ready),
    .orig_first(orig_first),
    .orig_last(orig_last),
    .orig_tag(orig_tag),
    .orig_data(orig_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid so that the two drift.
  initial begin
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Stimulus and expected results
  logic [JOB_W-1:0] job_mem [0:JOB_DEPTH];
  logic [ORIG_W-1:0] orig_mem [0:ORIG_DEPTH];
  logic [FILL_W-1:0] fill_mem [0:FILL_DEPTH];
  logic [RESULT_W-1:0] result_mem [0:RESULT_DEPTH];
  logic [SCRIPT_W-1:0] script_mem [0:SCRIPT_DEPTH];
  int job_count = 0;
  int orig_count = 0;
  int fill_count = 0;
  int result_count = 0;
  int script_count = 0;
  string test_name = "";

  // Run state
  int unsigned cycle = 0;
  int errors = 0;
  int marks = 0;
  int last_activity = 0;
  int watchdog_cycles = 400000;
  bit checking = 1'b0;
  bit finishing = 1'b0;
  bit halted = 1'b0;

  int job_ptr = 0;
  bit job_gate_open = 1'b0;
  int job_delay = 0;
  int orig_ptr = 0;
  bit orig_gate_open = 1'b0;
  int orig_delay = 0;
  int fill_ptr = 0;
  int fill_beat = 0;
  bit fill_gate_open = 1'b0;
  int fill_delay = 0;
  int res_ptr = 0;
  int fills_done = 0;

  int input_pct = 100;
  int fill_pct = 100;
  int ready_pct = 100;

  // Transfers decided at a falling edge happen at the next rising edge
  bit job_fire = 1'b0;
  bit orig_fire = 1'b0;
  bit fill_fire = 1'b0;
  bit result_fire = 1'b0;
  logic [159:0] result_seen = '0;
  bit result_waiting = 1'b0;
  logic [159:0] result_held = '0;

  // Reset tracking
  int reset_low = 0;
  int reset_high = 1000;
  int taken_in_reset [4] = '{0, 0, 0, 0};
  int first_after_reset [4] = '{-1, -1, -1, -1};
  int low_span = 0;
  bit bypass_span = 1'b0;
  bit release_on_edge = 1'b0;
  bit opened [3] = '{1'b0, 1'b0, 1'b0};
  bit first_access_due = 1'b0;
  bit quiet_due = 1'b0;
  bit offered_in_reset = 1'b0;
  bit reset_report = 1'b0;
  logic [7:0] fill_refusals = '0;
  int fill_refused_at_reset = 0;
  bit resend_request = 1'b0;
  bit job_flush = 1'b0;
  bit orig_flush = 1'b0;
  int job_resend = 0;
  int orig_resend = 0;

  // Counts since the last core reset, compared with the ring snapshot
  int unsigned results_since_reset = 0;
  int unsigned fills_since_reset = 0;
  int unsigned scored_since_reset = 0;
  bit rounds_since_reset = 1'b0;

  // Workload rate
  bit rate_started = 1'b0;
  longint unsigned rate_start_cycle = 0;
  longint unsigned rate_end_cycle = 0;
  longint unsigned rate_work = 0;

  // Unit buffer reads since the last core reset, in order, and the next-job gap. Each scored job
  // reads its unit twice a subblock, so the reads of one job are known from its result.
  typedef struct {
    int unsigned cycle;
    int unsigned buffer;
  } unit_read_t;

  unit_read_t read_log [$];
  int unsigned reads_seen [2] = '{0, 0};
  int unsigned unit_reads = 0;
  int unsigned last_read [2] = '{0, 0};
  int unsigned reset_fall = 0;
  int unsigned job_taken_at [JOB_DEPTH] = '{default: 0};
  int unsigned orig_taken_at [ORIG_DEPTH] = '{default: 0};
  int unsigned result_taken_at [RESULT_DEPTH] = '{default: 0};
  bit gap_due = 1'b0;
  int unsigned gap_from = 0;
  int unsigned gap_buffer = 0;
  int gap_result = 0;
  int gap_max = 0;
  int gap_count = 0;
  int gap_measured = -1;
  int unsigned overlap_buffer = 0;
  int unsigned overlap_fall = 0;

  // Turns: the same traffic moved onto other lanes, banks and priority slots, whose fill beats,
  // unit reads and stall counts must come out as in the first turn
  bit turn_open = 1'b0;
  int unsigned turn_anchor = 0;
  int turn_conflict_base = 0;
  int turn_fill_base = 0;
  int turn_count = 0;
  int turn_fills [$];
  int turn_reads [$];
  int first_turn_fills [$];
  int first_turn_reads [$];
  int first_turn_conflicts = 0;
  int first_turn_fill_stalls = 0;

  // Edges after the last core reset (edge 1 samples rst_n high) of its first header, first unit
  // beat, first fill beat offered, fill beats taken and last result, -1 before each
  int header_edge = -1;
  int unit_edge = -1;
  int fill_offer_edge = -1;
  int fill_edges [$];
  int result_edge = -1;

  // Turnaround sweep: one job after each of many core resets, each run judged by a capture
  int sweep_runs = 0;
  int sweep_read = 0;
  int sweep_misses = 0;
  int sweep_max = -1;
  int sweep_max_edge = 0;
  int sweep_max_fill = 0;

  // A sweep run's capture read out in the background, with what the run left behind
  bit ring_reading = 1'b0;
  int pending_run = 0;
  int pending_flags = 0;
  int pending_config = 0;
  int pending_header = 0;
  int pending_fill = 0;
  int pending_result = 0;
  string pending_taken = "";
  int unsigned pending_results = 0;
  int unsigned pending_fills = 0;
  int unsigned pending_scored = 0;
  bit pending_rounds = 1'b0;

  // Ring readback
  bit ring_aligned = 1'b0;
  logic [CHAIN_BITS-1:0] chain_read = '0;
  int turnaround_max = 0;
  int captured_turnaround = 0;
  int captures = 0;
  int last_conflict_stalls = 0;
  int last_fill_stalls = 0;

  // Reporting

  function automatic string vectors(input logic [107:0] word);
    return $sformatf("v0 (%0d,%0d) v1 (%0d,%0d) v2 (%0d,%0d)",
                     $signed(word[17:0]), $signed(word[35:18]), $signed(word[53:36]),
                     $signed(word[71:54]), $signed(word[89:72]), $signed(word[107:90]));
  endfunction

  function automatic string decode(input logic [159:0] word);
    string status;
    string model;
    string text;
    status = "scored";
    if (word[145])
      status = "all rejected";
    if (word[147])
      status = "unpaired";
    if (word[146])
      status = "malformed";
    model = "four";
    if (word[108])
      model = "six";
    text = $sformatf("tag %0d %s %s cost %0d rounds %0d start %0d fallback %0d %s", word[140:133], status,
                     model, word[132:109], word[143:141], word[150:148], word[144], vectors(word[107:0]));
    if (word[159:151] != 0)
      text = {text, " with nonzero top bits"};
    return text;
  endfunction

  // The simulator completes the time step after $finish, so every other process is held off first.
  task automatic halt(input string verdict);
    halted = 1'b1;
    $display("%s", verdict);
    $finish;
    forever
      @(negedge clk);
  endtask

  task automatic error(input string message);
    if (halted)
      return;
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      halt("BENCH FAIL");
    end
  endtask

  // Generated window contents

  function automatic int unsigned pattern_sample(input logic [127:0] params, input int unsigned x,
                                                 input int unsigned y);
    int unsigned first;
    int unsigned second;
    int unsigned hash;
    int unsigned value;
    first = (32'(params[15:0]) * x + 32'(params[31:16]) * y + 32'(params[47:32])) & 511;
    second = (32'(params[63:48]) * x + 32'(params[79:64]) * y + 32'(params[95:80])) & 511;
    if (first > 255)
      first = 511 - first;
    if (second > 255)
      second = 511 - second;
    hash = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (32'(params[111:96]) * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    value = ((first + second) >> 1) + ((hash >> 24) & 32'(params[119:112]));
    return value > 255 ? 255 : value;
  endfunction

  function automatic logic [255:0] pattern_tile(input logic [127:0] params, input int unsigned tile_x,
                                                input int unsigned tile_y);
    logic [255:0] tile;
    int unsigned sample;
    tile = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        sample = pattern_sample(params, 8 * tile_x + c, 4 * tile_y + r);
        tile[8 * (8 * r + c) +: 8] = sample[7:0];
      end
    end
    return tile;
  endfunction

  function automatic int unsigned mix32(input int unsigned value);
    int unsigned z;
    z = value * 32'h9E3779B1;
    z = z ^ (z >> 16);
    z = z * 32'h85EBCA6B;
    z = z ^ (z >> 13);
    return z;
  endfunction

  function automatic logic [255:0] burst_tile(input int unsigned beat);
    logic [255:0] tile;
    for (int i = 0; i < 8; i++)
      tile[32 * i +: 32] = mix32(beat * 8 + i + 32'h5EED);
    return tile;
  endfunction

  function automatic int fill_beats(input logic [FILL_W-1:0] entry);
    case (entry[266:265])
      FILL_PATTERN: return int'(entry[167:160]) * int'(entry[175:168]);
      FILL_BURST: return int'(entry[282:267]);
      default: return 1;
    endcase
  endfunction

  task automatic fill_beat_content(input logic [FILL_W-1:0] entry, input int beat, input int unsigned index,
                                   output logic [8:0] addr, output logic [255:0] data);
    int unsigned tile_x;
    int unsigned tile_y;
    int unsigned step;
    case (entry[266:265])
      FILL_PATTERN: begin
        tile_x = 32'(entry[143:128]) + 32'(beat % int'(entry[167:160]));
        tile_y = 32'(entry[159:144]) + 32'(beat / int'(entry[167:160]));
        addr = {tile_y[4:0], tile_x[3:0]};
        data = pattern_tile(entry[127:0], tile_x, tile_y);
      end
      FILL_BURST: begin
        step = 32'(entry[264:256]) + 32'(beat) * 32'(entry[291:283]);
        addr = step[8:0];
        data = burst_tile(index);
      end
      default: begin
        addr = entry[264:256];
        data = entry[255:0];
      end
    endcase
  endtask

  // Stream gates

  function automatic bit gates_met(input logic [79:0] control);
    return fills_done >= int'(control[15:0]) && res_ptr >= int'(control[31:16])
        && marks >= int'(control[39:32]) && job_ptr >= int'(control[55:40]);
  endfunction

  function automatic int control_delay(input logic [79:0] control);
    return int'(control[71:56]);
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || int'($urandom_range(99)) < percent;
  endfunction

  // Port transfers

  task automatic take_job();
    if (!rate_started) begin
      rate_started = 1'b1;
      rate_start_cycle = cycle;
    end
    job_valid = 1'b0;
    if (job_data[127:126] == 2'd0 && header_edge < 0 && reset_low == 0)
      header_edge = reset_high;
    job_taken_at[job_ptr] = cycle;
    job_ptr = job_ptr + 1;
    job_gate_open = 1'b0;
  endtask

  task automatic take_orig();
    orig_valid = 1'b0;
    if (orig_first && unit_edge < 0 && reset_low == 0)
      unit_edge = reset_high;
    orig_taken_at[orig_ptr] = cycle;
    orig_ptr = orig_ptr + 1;
    orig_gate_open = 1'b0;
  endtask

  task automatic take_fill();
    if (turn_open)
      turn_fills.push_back(int'(cycle - turn_anchor));
    fill_valid = 1'b0;
    if (reset_low == 0)
      fill_edges.push_back(reset_high);
    fills_done = fills_done + 1;
    fills_since_reset = fills_since_reset + 1;
    fill_beat = fill_beat + 1;
    if (fill_beat >= fill_beats(fill_mem[fill_ptr + 1])) begin
      fill_ptr = fill_ptr + 1;
      fill_beat = 0;
      fill_gate_open = 1'b0;
    end
  endtask

  // The reads of a scored job come off the front of the log, all from one buffer. After a last
  // phase, with the next job and its unit stored and no result at the port by the middle of the
  // job's last batch, the gap to the next job's first read is measured.
  task automatic account_reads(input logic [RESULT_W-1:0] entry, input int unsigned rounds, input bit second);
    logic [RESULT_W-1:0] next;
    int unsigned count;
    int unsigned subblocks;
    int unsigned expected;
    int unsigned buffer;
    int unsigned reference;
    int unsigned finish;
    bit mixed;
    count = 32'(entry[335:328]);
    subblocks = 32'(entry[343:336]);
    expected = ((count + 3) / 4 + 2 * rounds) * subblocks * 2;
    gap_due = 1'b0;
    if (read_log.size() < int'(expected)) begin
      error($sformatf("result %0d: its job read its unit %0d times, %0d expected", res_ptr, read_log.size(),
                      expected));
      read_log.delete();
      return;
    end
    buffer = read_log[0].buffer;
    mixed = 1'b0;
    reference = read_log[0].cycle;
    finish = read_log[0].cycle;
    for (int i = 0; i < int'(expected); i++) begin
      mixed |= read_log[0].buffer != buffer;
      if (i == int'(expected - subblocks))
        reference = read_log[0].cycle;
      finish = read_log[0].cycle;
      void'(read_log.pop_front());
    end
    if (mixed)
      error($sformatf("result %0d: its job read both unit buffers", res_ptr));
    if (!(second ? entry[322] : entry[321]) || res_ptr + 1 >= result_count)
      return;
    next = result_mem[res_ptr + 2];
    if (!next[323])
      return;
    if (job_taken_at[int'(next[391:376])] <= reset_fall || job_taken_at[int'(next[391:376])] > reference)
      return;
    if (orig_taken_at[int'(next[407:392])] <= reset_fall || orig_taken_at[int'(next[407:392])] > reference)
      return;
    if (res_ptr > 0 && result_taken_at[res_ptr - 1] > reference)
      return;
    gap_due = 1'b1;
    gap_from = finish;
    gap_buffer = buffer;
    gap_result = res_ptr + 1;
  endtask

  task automatic check_gap();
    int gap;
    if (!gap_due || read_log.size() == 0)
      return;
    gap_due = 1'b0;
    gap = int'(read_log[0].cycle - gap_from);
    if (read_log[0].buffer == gap_buffer)
      error($sformatf("the job of result %0d read the unit buffer of the job before it", gap_result));
    gap_count = gap_count + 1;
    gap_measured = gap_result;
    $display("next-job gap of %0d cycles before the job of result %0d", gap, gap_result);
    if (gap > gap_max)
      gap_max = gap;
    if (gap > NEXT_JOB_GAP_LIMIT)
      error($sformatf("next-job gap of %0d cycles before the job of result %0d, limit %0d", gap, gap_result,
                      NEXT_JOB_GAP_LIMIT));
  endtask

  // Reads from the fall of a core reset until shortly after its release belong to the jobs that
  // it drops.
  task automatic take_reads();
    int unsigned now;
    for (int buffer = 0; buffer < 2; buffer++) begin
      now = fakeram7_128x64_reads::count[buffer];
      if (now == reads_seen[buffer])
        continue;
      reads_seen[buffer] = now;
      last_read[buffer] = cycle;
      if (reset_low == 0 && reset_high > READS_SETTLE) begin
        read_log.push_back('{cycle, buffer});
        unit_reads = unit_reads + 1;
        if (turn_open)
          turn_reads.push_back(int'(cycle - turn_anchor));
      end
    end
  endtask

  task automatic forget_reads();
    read_log.delete();
    unit_reads = 0;
    gap_due = 1'b0;
  endtask

  task automatic take_result(input logic [159:0] got);
    logic [RESULT_W-1:0] entry;
    int unsigned rounds;
    int unsigned count;
    int unsigned subblocks;
    bit second;
    if (res_ptr >= result_count) begin
      error($sformatf("result with nothing expected: %s", decode(got)));
      return;
    end
    entry = result_mem[res_ptr + 1];
    second = entry[320] && got === entry[319:160] && got !== entry[159:0];
    result_taken_at[res_ptr] = cycle;
    if (reset_low == 0)
      result_edge = reset_high;
    if (second)
      $display("result %0d took its second allowed outcome", res_ptr);
    else if (entry[320])
      $display("result %0d took its first allowed outcome", res_ptr);
    if (got !== entry[159:0] && !(entry[320] && got === entry[319:160])) begin
      error($sformatf("result %0d differs\n  expected %s\n  got      %s", res_ptr, decode(entry[159:0]),
                      decode(got)));
      if (entry[320])
        $display("  or       %s", decode(entry[319:160]));
    end
    rounds = 32'(got[143:141]);
    count = 32'(entry[335:328]);
    subblocks = 32'(entry[343:336]);
    if (count != 0) begin
      rate_work = rate_work + longint'((4 * ((count + 3) / 4) + 8 * rounds) * subblocks);
      scored_since_reset = scored_since_reset + count + 8 * rounds;
      if (rounds != 0)
        rounds_since_reset = 1'b1;
      if (reset_low == 0)
        account_reads(entry, rounds, second);
    end
    if (entry[324] && gap_measured != res_ptr)
      error($sformatf("no next-job gap measured before the job of result %0d, which is built for one", res_ptr));
    rate_end_cycle = cycle;
    results_since_reset = results_since_reset + 1;
    res_ptr = res_ptr + 1;
  endtask

  // Drives for the next rising edge

  task automatic drive_job();
    logic [JOB_W-1:0] entry;
    if (job_valid)
      return;
    if (job_flush && (job_ptr >= job_count || job_mem[job_ptr + 1][129])) begin
      job_flush = 1'b0;
      job_ptr = job_resend;
      job_gate_open = 1'b0;
    end
    if (job_ptr >= job_count)
      return;
    entry = job_mem[job_ptr + 1];
    if (!job_gate_open) begin
      if (!gates_met(entry[223:144]))
        return;
      job_gate_open = 1'b1;
      job_delay = control_delay(entry[223:144]);
    end
    if (job_delay > 0) begin
      job_delay = job_delay - 1;
      return;
    end
    if (!chance(input_pct))
      return;
    job_valid = 1'b1;
    job_data = entry[127:0];
    job_last = entry[128];
  endtask

  task automatic drive_orig();
    logic [ORIG_W-1:0] entry;
    if (orig_valid)
      return;
    if (orig_flush && (orig_ptr >= orig_count || orig_mem[orig_ptr + 1][136])) begin
      orig_flush = 1'b0;
      orig_ptr = orig_resend;
      orig_gate_open = 1'b0;
    end
    if (orig_ptr >= orig_count)
      return;
    entry = orig_mem[orig_ptr + 1];
    if (!orig_gate_open) begin
      if (!gates_met(entry[223:144]))
        return;
      orig_gate_open = 1'b1;
      orig_delay = control_delay(entry[223:144]);
    end
    if (orig_delay > 0) begin
      orig_delay = orig_delay - 1;
      return;
    end
    if (!chance(input_pct))
      return;
    orig_valid = 1'b1;
    orig_data = entry[127:0];
    orig_tag = entry[135:128];
    orig_first = entry[136];
    orig_last = entry[137];
  endtask

  task automatic drive_fill();
    logic [FILL_W-1:0] entry;
    if (fill_valid || fill_ptr >= fill_count)
      return;
    entry = fill_mem[fill_ptr + 1];
    if (fill_beat == 0 && !fill_gate_open) begin
      if (!gates_met(entry[375:296]))
        return;
      fill_gate_open = 1'b1;
      fill_delay = control_delay(entry[375:296]);
    end
    if (fill_delay > 0) begin
      fill_delay = fill_delay - 1;
      return;
    end
    if (!chance(fill_pct))
      return;
    fill_valid = 1'b1;
    if (fill_offer_edge < 0 && reset_low == 0)
      fill_offer_edge = reset_high + 1;
    fill_beat_content(entry, fill_beat, fills_done, fill_addr, fill_data);
  endtask

  // After a core reset the sender finishes the job and unit that the reset cut, which the
  // engine must drop, and then resends from the first job without a result.
  task automatic start_resend();
    logic [RESULT_W-1:0] entry;
    job_valid = 1'b0;
    orig_valid = 1'b0;
    job_gate_open = 1'b0;
    orig_gate_open = 1'b0;
    if (res_ptr < result_count) begin
      entry = result_mem[res_ptr + 1];
      job_resend = int'(entry[359:344]);
      orig_resend = int'(entry[375:360]);
    end else begin
      job_resend = job_count;
      orig_resend = orig_count;
    end
    reset_report = 1'b1;
    for (int port = 0; port < 4; port++)
      first_after_reset[port] = -1;
    job_flush = job_ptr < job_count && !job_mem[job_ptr + 1][129] && job_resend < job_ptr;
    orig_flush = orig_ptr < orig_count && !orig_mem[orig_ptr + 1][136] && orig_resend < orig_ptr;
    $display("core reset at cycle %0d: %0d results received, job cut %0d, unit cut %0d, resending from job beat %0d and original beat %0d",
             cycle, res_ptr, job_flush, orig_flush, job_resend, orig_resend);
    if (!job_flush && job_resend < job_ptr)
      job_ptr = job_resend;
    if (!orig_flush && orig_resend < orig_ptr)
      orig_ptr = orig_resend;
    results_since_reset = 0;
    fills_since_reset = 0;
    scored_since_reset = 0;
    rounds_since_reset = 1'b0;
    forget_reads();
  endtask

  // Port rules

  task automatic note_transfer(input int port);
    last_activity = cycle;
    if (reset_low > 0)
      taken_in_reset[port] = taken_in_reset[port] + 1;
    else if (reset_report && first_after_reset[port] < 0)
      first_after_reset[port] = reset_high;
  endtask

  task automatic check_transfer(input string port);
    if (reset_low >= 5)
      error($sformatf("%s transfer while the core reset is in effect", port));
    if (reset_low == 0 && reset_high <= 3 && !test_mode)
      error($sformatf("%s transfer before the core left reset", port));
  endtask

  // The readies and result_valid are low from edge 3 after rst_n falls, which is the fourth
  // falling edge here, and after a reset of the minimum length the readies are high again from
  // edge 5 after it rises. A release on a clock edge may take the synchronizer one edge more.
  task automatic check_reset_ports();
    logic [2:0] readies;
    readies = {fill_ready, orig_ready, job_ready};
    if (!rst_n && reset_low >= 4 && (readies != 0 || result_valid))
      error($sformatf("port open %0d cycles into a core reset (job, orig, fill ready %b, result_valid %b)",
                      reset_low, {readies[0], readies[1], readies[2]}, result_valid));
    if (!rst_n || low_span < 8 || bypass_span || reset_high > 6)
      return;
    if (result_valid)
      error($sformatf("result_valid high %0d cycles after a core reset", reset_high));
    if (reset_high <= 4 && readies != 0)
      error($sformatf("port open %0d cycles after a core reset, before edge 5 (job, orig, fill ready %b)",
                      reset_high, {readies[0], readies[1], readies[2]}));
    for (int port = 0; port < 3; port++) begin
      if (reset_high == 5)
        opened[port] = readies[port];
      else if (reset_high == 6 && !opened[port] && (!release_on_edge || !readies[port]))
        error($sformatf("%s ready still low at edge %0d after a core reset", port_name(port),
                        release_on_edge ? 6 : 5));
    end
  endtask

  function automatic string port_name(input int port);
    case (port)
      0: return "job";
      1: return "orig";
      2: return "fill";
      default: return "result";
    endcase
  endfunction

  // After a reset flagged for it, the job, original and fill ports each take a beat, offered
  // while they were closed, on the first edge at which they are open.
  task automatic check_first_access();
    for (int port = 0; port < 3; port++)
      if (first_after_reset[port] != 6 && !(release_on_edge && first_after_reset[port] == 7))
        error($sformatf("%s port took its first beat %0d cycles after a core reset, not at the first open edge",
                        port_name(port), first_after_reset[port]));
  endtask

  function automatic bit ports_quiet();
    logic [RESULT_W-1:0] entry;
    if (job_valid || orig_valid || fill_valid || result_valid)
      return 1'b0;
    if (res_ptr >= result_count)
      return 1'b1;
    entry = result_mem[res_ptr + 1];
    return job_ptr <= int'(entry[359:344]) && orig_ptr <= int'(entry[375:360]);
  endfunction

  task automatic check_outputs();
    if ($isunknown({result_valid, job_ready, orig_ready, fill_ready}))
      error("unknown valid or ready after reset");
    if (result_valid && $isunknown(result_data))
      error("unknown result_data with result_valid");
    if (result_waiting && reset_low == 0 && reset_high > 8) begin
      if (!result_valid)
        error("result_valid fell before the result transferred");
      else if (result_data !== result_held)
        error("result_data changed before the result transferred");
    end
  endtask

  always @(negedge clk) if (!halted) begin
    cycle = cycle + 1;
    if (rst_n) begin
      if (reset_low > 0)
        low_span = reset_low;
      reset_low = 0;
      reset_high = reset_high + 1;
    end else begin
      if (reset_low == 0) begin
        bypass_span = 1'b0;
        offered_in_reset = 1'b0;
      end
      reset_low = reset_low + 1;
      reset_high = 0;
      offered_in_reset |= job_valid || orig_valid || fill_valid;
    end
    if (test_mode && (!rst_n || reset_high <= 6))
      bypass_span = 1'b1;
    if (reset_low == 1) begin
      reset_fall = cycle;
      forget_reads();
      header_edge = -1;
      unit_edge = -1;
      fill_offer_edge = -1;
      fill_edges.delete();
      result_edge = -1;
    end
    take_reads();

    if (checking) begin
      check_outputs();
      check_reset_ports();

      if (job_fire) begin
        check_transfer("job");
        note_transfer(0);
        take_job();
      end
      if (orig_fire) begin
        check_transfer("orig");
        note_transfer(1);
        take_orig();
      end
      if (fill_fire) begin
        check_transfer("fill");
        note_transfer(2);
        take_fill();
      end
      if (result_fire) begin
        check_transfer("result");
        note_transfer(3);
        take_result(result_seen);
      end
      check_gap();
      if (first_access_due && reset_high == 8) begin
        check_first_access();
        first_access_due = 1'b0;
      end
      if (reset_report && reset_high > 200) begin
        $display("core reset: after rst_n fell %0d job, %0d orig, %0d fill beats and %0d results transferred; first transfers %0d, %0d, %0d, %0d cycles after it rose; fill port held off in %0d of the 8 cycles before it fell",
                 taken_in_reset[0], taken_in_reset[1], taken_in_reset[2], taken_in_reset[3], first_after_reset[0],
                 first_after_reset[1], first_after_reset[2], first_after_reset[3], fill_refused_at_reset);
        reset_report = 1'b0;
      end

      if (resend_request) begin
        start_resend();
        resend_request = 1'b0;
      end

      drive_job();
      drive_orig();
      drive_fill();
      result_ready = chance(ready_pct);

      job_fire = job_valid && job_ready;
      orig_fire = orig_valid && orig_ready;
      fill_fire = fill_valid && fill_ready;
      result_fire = result_valid && result_ready;
      result_seen = result_data;
      if (rst_n)
        fill_refusals = {fill_refusals[6:0], fill_valid && !fill_ready};
      else if (reset_low == 1)
        fill_refused_at_reset = $countones(fill_refusals);
      result_waiting = result_valid && !result_ready;
      result_held = result_data;

      if (!finishing && int'(cycle) - last_activity > IDLE_LIMIT) begin
        $display("ERROR at cycle %0d: no transfer for %0d cycles (jobs %0d/%0d, units %0d/%0d, fills %0d/%0d, results %0d/%0d)",
                 cycle, IDLE_LIMIT, job_ptr, job_count, orig_ptr, orig_count, fill_ptr, fill_count, res_ptr,
                 result_count);
        halt("BENCH FAIL");
      end
    end

    if (int'(cycle) > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog (results %0d of %0d)", cycle, res_ptr, result_count);
      halt("BENCH FAIL");
    end
  end

  // Configuration ring. Every ring task starts and ends at a falling ring_clk edge, so that
  // one task can act on the very next rising edge after another.

  task automatic ring_align();
    // A readout in the background holds the ring until its last shift, at a falling edge
    if (ring_reading) begin
      wait (!ring_reading);
      ring_aligned = 1'b1;
    end
    if (!ring_aligned)
      @(negedge ring_clk);
    ring_aligned = 1'b1;
  endtask

  task automatic ring_step(input logic shift, input logic data, input logic update, input logic capture,
                           output logic seen);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_capture = capture;
    seen = ring_out;
    if ($isunknown(ring_out) && ring_rst_n)
      error("unknown ring_out");
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    last_activity = cycle;
  endtask

  task automatic ring_idle(input int cycles);
    logic seen;
    ring_align();
    for (int i = 0; i < cycles; i++)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0, seen);
  endtask

  task automatic ring_load(input logic [CHAIN_BITS-1:0] value, input int bits);
    ring_align();
    for (int i = 0; i < bits; i++)
      ring_step(1'b1, value[i], 1'b0, 1'b0, chain_read[i]);
  endtask

  // Shifting the chain out into its own input leaves it as it was.
  task automatic ring_rotate();
    ring_align();
    for (int i = 0; i < CHAIN_BITS; i++)
      ring_step(1'b1, ring_out, 1'b0, 1'b0, chain_read[i]);
  endtask

  // With shifts > 0 the host shifts the chain right after raising ring_capture, so that the capture
  // completes mid-shift. Flag 128 rotates the chain, and its bits must then come out as the last
  // readout left them. Otherwise ones are shifted in, and the snapshot must overwrite them.
  task automatic ring_capture_check(input int flags, input int config_value, input int config_other,
                                    input int shifts);
    int unsigned results_before;
    int unsigned fills_before;
    int unsigned scored_before;
    logic [CHAIN_BITS-1:0] previous;
    logic seen;

    ring_align();
    results_before = results_since_reset;
    fills_before = fills_since_reset;
    scored_before = scored_since_reset;
    ring_step(1'b0, 1'b0, flags[5], 1'b1, seen);

    // Shifting while the capture completes
    previous = chain_read;
    for (int i = 0; i < shifts; i++) begin
      ring_step(1'b1, flags[7] ? ring_out : 1'b1, 1'b0, 1'b0, seen);
      if (flags[7] && (i < 4 || i >= 8) && seen !== previous[i])
        error($sformatf("chain bit %0d read %b while shifting during a capture, %b before it", i, seen,
                        previous[i]));
    end

    ring_idle(RING_SETTLE);
    ring_rotate();
    judge_capture(flags, config_value, config_other, results_before, fills_before, scored_before,
                  results_since_reset, fills_since_reset, scored_since_reset, rounds_since_reset);
  endtask

  // The snapshot in chain_read against the bench's counts since the last core reset, taken before
  // the capture and after it
  task automatic judge_capture(input int flags, input int config_value, input int config_other,
                               input int unsigned results_before, input int unsigned fills_before,
                               input int unsigned scored_before, input int unsigned results_after,
                               input int unsigned fills_after, input int unsigned scored_after,
                               input bit rounds_run);
    int unsigned applied;
    int unsigned jobs_done;
    int unsigned scored;
    int unsigned conflict_stalls;
    int unsigned fill_stalls;
    int unsigned fill_beats_seen;
    int unsigned turnaround;

    applied = 32'(chain_read[11:8]);
    jobs_done = 32'(chain_read[27:12]);
    scored = 32'(chain_read[51:28]);
    conflict_stalls = 32'(chain_read[75:52]);
    fill_stalls = 32'(chain_read[99:76]);
    fill_beats_seen = 32'(chain_read[123:100]);
    turnaround = 32'(chain_read[131:124]);
    captures = captures + 1;
    $display("ring capture %0d at cycle %0d: config %0d jobs %0d candidates %0d conflict stalls %0d fill stalls %0d fills %0d turnaround %0d",
             captures, cycle, applied, jobs_done, scored, conflict_stalls, fill_stalls, fill_beats_seen,
             turnaround);

    if (chain_read[7:4] != 4'd0)
      error($sformatf("ring status bits [7:4] read %b after a capture", chain_read[7:4]));
    if (flags[0] && applied[2:0] != config_value[2:0] && !(flags[4] && applied[2:0] == config_other[2:0]))
      error($sformatf("applied round_limit %0d, expected %0d (or %0d when either is allowed)", applied[2:0],
                      config_value, config_other));
    if (jobs_done < (results_before & 16'hFFFF) || jobs_done > (results_after & 16'hFFFF))
      error($sformatf("jobs done %0d, expected %0d to %0d", jobs_done, results_before, results_after));
    if (fill_beats_seen < (fills_before & 24'hFFFFFF) || fill_beats_seen > (fills_after & 24'hFFFFFF))
      error($sformatf("fill beats accepted %0d, expected %0d to %0d", fill_beats_seen, fills_before,
                      fills_after));
    if (flags[1] && scored != (scored_after & 24'hFFFFFF))
      error($sformatf("candidates scored %0d, expected %0d", scored, scored_after));
    if (!flags[1] && scored < (scored_before & 24'hFFFFFF))
      error($sformatf("candidates scored %0d, expected at least %0d", scored, scored_before));
    if (fill_stalls > fill_beats_seen)
      error($sformatf("%0d fill stall cycles for %0d fill beats", fill_stalls, fill_beats_seen));
    if (flags[6] && (conflict_stalls == 0 || fill_stalls == 0))
      error("no conflict or no fill stall counted in a run built to cause both");
    // A sweep's capture is judged against the limit at the sweep's close, so that every run of
    // the sweep is run and listed
    if (turnaround > TURNAROUND_LIMIT && (flags & CAPTURE_SWEEP) == 0)
      error($sformatf("round turnaround %0d cycles, limit %0d", turnaround, TURNAROUND_LIMIT));
    captured_turnaround = int'(turnaround);
    if (rounds_run && turnaround == 0)
      error("round turnaround reads 0 after rounds have run");
    if (int'(turnaround) > turnaround_max)
      turnaround_max = int'(turnaround);
    last_conflict_stalls = int'(conflict_stalls);
    last_fill_stalls = int'(fill_stalls);
  endtask

  function automatic int first_difference(input int got [$], input int want [$]);
    for (int i = 0; i < got.size() && i < want.size(); i++)
      if (got[i] != want[i])
        return i;
    return got.size() == want.size() ? -1 : (got.size() < want.size() ? got.size() : want.size());
  endfunction

  task automatic turn_start();
    turn_open = 1'b1;
    turn_anchor = cycle;
    turn_conflict_base = last_conflict_stalls;
    turn_fill_base = last_fill_stalls;
    turn_fills.delete();
    turn_reads.delete();
  endtask

  // The first turn of a group is the reference of the others. Offsets count from the turn's start.
  task automatic turn_finish(input bit first);
    int conflicts;
    int fill_stalls;
    int place;
    turn_open = 1'b0;
    conflicts = last_conflict_stalls - turn_conflict_base;
    fill_stalls = last_fill_stalls - turn_fill_base;
    $display("turn %0d: %0d fill beats, %0d unit reads, %0d conflict and %0d fill stalls", turn_count,
             turn_fills.size(), turn_reads.size(), conflicts, fill_stalls);
    if (turn_fills.size() == 0 || turn_reads.size() == 0)
      error($sformatf("turn %0d took no fill beat or read no unit", turn_count));
    if (first) begin
      first_turn_fills = turn_fills;
      first_turn_reads = turn_reads;
      first_turn_conflicts = conflicts;
      first_turn_fill_stalls = fill_stalls;
    end else begin
      if (conflicts != first_turn_conflicts || fill_stalls != first_turn_fill_stalls)
        error($sformatf("turn %0d counted %0d conflict and %0d fill stalls, the first turn %0d and %0d", turn_count,
                        conflicts, fill_stalls, first_turn_conflicts, first_turn_fill_stalls));
      place = first_difference(turn_fills, first_turn_fills);
      if (place >= 0)
        error($sformatf("turn %0d took fill beat %0d of %0d at another cycle than the first turn (+%0d, +%0d)",
                        turn_count, place, turn_fills.size(), place < turn_fills.size() ? turn_fills[place] : -1,
                        place < first_turn_fills.size() ? first_turn_fills[place] : -1));
      place = first_difference(turn_reads, first_turn_reads);
      if (place >= 0)
        error($sformatf("turn %0d made unit read %0d of %0d at another cycle than the first turn (+%0d, +%0d)",
                        turn_count, place, turn_reads.size(), place < turn_reads.size() ? turn_reads[place] : -1,
                        place < first_turn_reads.size() ? first_turn_reads[place] : -1));
    end
    turn_count = turn_count + 1;
  endtask

  // Turnaround sweep. Each run is one job after its own core reset, with the header and the unit's
  // first beat on one edge after the reset and a fill stream offered from another. Edges count from
  // the reset, edge 1 being the first that samples rst_n high. After the result a capture takes the
  // ring's largest round turnaround, and the sweep's close judges it against the limit. The capture
  // completes before the next run's core reset; the chain is then shifted out while that reset
  // and the next job go on, which the interface allows, since a core reset leaves the ring alone.
  task automatic sweep_capture(input int config_value, input int flags, input int header_at, input int fill_at);
    logic seen;
    if (header_edge != header_at || unit_edge != header_at)
      error($sformatf("turnaround sweep run %0d: header taken at edge %0d and first unit beat at %0d, both due at %0d",
                      sweep_runs, header_edge, unit_edge, header_at));
    if (fill_offer_edge != fill_at)
      error($sformatf("turnaround sweep run %0d: first fill beat offered at edge %0d, due at %0d", sweep_runs,
                      fill_offer_edge, fill_at));
    if (result_edge < 0)
      error($sformatf("turnaround sweep run %0d: no result since the core reset", sweep_runs));

    // Waits for the readout of the run before
    ring_align();
    pending_run = sweep_runs;
    pending_flags = flags | CAPTURE_SWEEP;
    pending_config = config_value;
    pending_header = header_at;
    pending_fill = fill_at;
    pending_result = result_edge;
    pending_taken = "";
    foreach (fill_edges[i])
      pending_taken = {pending_taken, $sformatf(" %0d", fill_edges[i])};
    pending_results = results_since_reset;
    pending_fills = fills_since_reset;
    pending_scored = scored_since_reset;
    pending_rounds = rounds_since_reset;
    ring_step(1'b0, 1'b0, 1'b0, 1'b1, seen);
    ring_idle(RING_SETTLE);
    sweep_runs = sweep_runs + 1;
    ring_reading = 1'b1;
    fork
      sweep_readout();
    join_none
  endtask

  // Starts at the falling ring_clk edge after the capture's settling time, so that no edge with
  // ring_shift low comes between and the status bits read are those of the settled capture. The
  // engine was idle from the capture to the next core reset, so the counts before and after it
  // are the same.
  task automatic sweep_readout();
    for (int i = 0; i < CHAIN_BITS; i++)
      ring_step(1'b1, ring_out, 1'b0, 1'b0, chain_read[i]);
    judge_capture(pending_flags, pending_config, 0, pending_results, pending_fills, pending_scored, pending_results,
                  pending_fills, pending_scored, pending_rounds);
    $display("turnaround sweep run %0d: header at edge %0d, fills offered from edge %0d and taken at edges%s, result at edge %0d, round turnaround %0d",
             pending_run, pending_header, pending_fill, pending_taken, pending_result, captured_turnaround);
    if (captured_turnaround > TURNAROUND_LIMIT) begin
      sweep_misses = sweep_misses + 1;
      $display("turnaround sweep run %0d misses the limit: %0d cycles with the header at edge %0d and fills from edge %0d",
               pending_run, captured_turnaround, pending_header, pending_fill);
    end
    if (captured_turnaround > sweep_max) begin
      sweep_max = captured_turnaround;
      sweep_max_edge = pending_header;
      sweep_max_fill = pending_fill;
    end
    sweep_read = sweep_read + 1;
    ring_reading = 1'b0;
  endtask

  task automatic sweep_close(input int runs);
    ring_align();
    $display("turnaround sweep: %0d runs, largest round turnaround %0d cycles (first with the header at edge %0d and fills from edge %0d), %0d runs over the limit of %0d",
             sweep_runs, sweep_max, sweep_max_edge, sweep_max_fill, sweep_misses, TURNAROUND_LIMIT);
    if (sweep_runs != runs || sweep_read != runs)
      error($sformatf("turnaround sweep ran %0d runs and read %0d captures, %0d expected", sweep_runs, sweep_read,
                      runs));
    if (sweep_misses != 0)
      error($sformatf("round turnaround over %0d cycles in %0d of %0d sweep runs, largest %0d", TURNAROUND_LIMIT,
                      sweep_misses, sweep_runs, sweep_max));
  endtask

  // Raises ring_update at the first ring_clk edge that samples it no more than lead core cycles
  // before the unit read numbered target is due, reads coming two cycles apart within a phase.
  task automatic ring_update_before(input int unsigned target, input int lead);
    logic seen;
    real due;
    ring_align();
    forever begin
      if (unit_reads >= target) begin
        error($sformatf("unit read %0d came before the ring update meant for it", target));
        return;
      end
      due = $realtime + 2.0 * real'(target - unit_reads) * period_ns;
      if ($realtime + RING_HALF_NS >= due - real'(lead) * period_ns)
        break;
      ring_step(1'b0, 1'b0, 1'b0, 1'b0, seen);
    end
    $display("ring update sampled at %0.1f ns, unit read %0d due at about %0.1f ns", $realtime + RING_HALF_NS,
             target, due);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
  endtask

  // With with_shift the host shifts ones in for gap cycles and goes on shifting through the reset.
  task automatic ring_reset(input int hold, input bit with_update, input bit with_capture, input int gap,
                            input bit with_shift);
    logic seen;
    ring_align();
    if (with_shift) begin
      for (int i = 0; i < gap; i++)
        ring_step(1'b1, 1'b1, 1'b0, 1'b0, seen);
      ring_rst_n = 1'b0;
      for (int i = 0; i < hold; i++)
        ring_step(1'b1, 1'b1, 1'b0, 1'b0, seen);
      ring_rst_n = 1'b1;
      return;
    end
    if ((with_update || with_capture) && gap == 0) begin
      ring_rst_n = 1'b0;
      ring_step(1'b0, 1'b0, with_update, with_capture, seen);
      hold = hold - 1;
    end else if (with_update || with_capture) begin
      ring_step(1'b0, 1'b0, with_update, with_capture, seen);
      for (int i = 1; i < gap; i++)
        ring_step(1'b0, 1'b0, 1'b0, 1'b0, seen);
    end
    ring_rst_n = 1'b0;
    for (int i = 0; i < hold; i++)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0, seen);
    ring_rst_n = 1'b1;
  endtask

  // Core reset, asserted and released either between clock edges or exactly on one. The ring
  // reset that may go with it follows the ring clock, since it is synchronous.
  task automatic core_reset(input int hold, input int flags, input bit with_ring);
    bit on_edge;
    bit bypass;
    on_edge = (flags & RESET_ON_EDGE) != 0;
    bypass = (flags & RESET_TEST_MODE) != 0;
    if (hold < 4 && (with_ring || bypass))
      error("a short core reset pulse is driven without a ring reset or test_mode");
    if (hold < 8 && (flags & (RESET_FIRST_ACCESS | RESET_RING_UPDATE)) != 0)
      error("a first-cycle access follows a core reset shorter than the minimum");
    for (int port = 0; port < 4; port++)
      taken_in_reset[port] = 0;
    if (bypass) begin
      @(negedge clk);
      test_mode = 1'b1;
    end
    if (with_ring) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
    end
    @(posedge clk);
    if (!on_edge)
      #(period_ns * 0.3);
    if ((flags & RESET_RESULT_WAITING) != 0 && !(result_valid && !result_ready))
      error("no result waiting at the result port when the core reset falls");
    if ((flags & RESET_QUIET) != 0 && !ports_quiet())
      error("traffic in flight when a quiet core reset falls");
    quiet_due = (flags & RESET_QUIET) != 0;
    release_on_edge = on_edge;
    if ((flags & RESET_OVERLAP) != 0 && read_log.size() == 0)
      error("no unit read before a core reset meant for the overlap of two jobs");
    overlap_buffer = read_log.size() != 0 ? read_log[read_log.size() - 1].buffer : 0;
    overlap_fall = cycle;
    rst_n = 1'b0;

    // A pulse shorter than the interface allows still resets the core once it passes the
    // synchronizer, so the ports close as for a long one and the resend follows their closing.
    if (hold < 4) begin
      repeat (hold) @(negedge clk);
      @(posedge clk);
      if (!on_edge)
        #(period_ns * 0.6);
      rst_n = 1'b1;
      repeat (5 - hold) @(negedge clk);
      resend_request = 1'b1;
      wait (!resend_request);
      return;
    end

    repeat (8) @(negedge clk);

    // A reset meant for the overlap of two jobs falls while the current job still reads its
    // unit, so that the core reset acts before that job's decision. Where flagged, the next job
    // has read its own unit too before the core reset acted.
    if ((flags & RESET_OVERLAP) != 0) begin
      $display("core reset in the overlap: fell at cycle %0d, unit buffer %0d last read at %0d, the other at %0d",
               overlap_fall, overlap_buffer, last_read[overlap_buffer], last_read[1 - overlap_buffer]);
      if (last_read[overlap_buffer] <= overlap_fall)
        error("the running job read its unit for the last time before the core reset fell");
      if ((flags & RESET_NEXT_READING) != 0 && last_read[1 - overlap_buffer] <= last_read[overlap_buffer])
        error("the next job read no unit before the core reset acted");
    end
    resend_request = 1'b1;
    wait (!resend_request);
    repeat (hold - 8) @(negedge clk);
    if (with_ring) begin
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    @(posedge clk);
    if (!on_edge)
      #(period_ns * 0.6);
    if (quiet_due && offered_in_reset)
      error("a beat was offered during a quiet core reset");
    quiet_due = 1'b0;
    first_access_due = (flags & RESET_FIRST_ACCESS) != 0;
    rst_n = 1'b1;

    // An update raised as the reset ends is sampled at the next ring_clk edge. The ring may
    // already be busy with the reload and then ignores it.
    if ((flags & RESET_RING_UPDATE) != 0) begin
      ring_update = 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_aligned = 1'b1;
    end

    // The synchronizer saw the reset too, so test_mode may drop only once it has let go.
    if (bypass) begin
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
    end
  endtask

  function automatic bit all_sent();
    return job_ptr >= job_count && orig_ptr >= orig_count && fill_ptr >= fill_count && res_ptr >= result_count
        && !job_valid && !orig_valid && !fill_valid;
  endfunction

  // Loading
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string folder;
    string path;
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    folder = {cases, "/", test_name, "/"};
    path = {folder, "script.hex"};
    if (!readable(path)) begin
      $display("ERROR: cannot read %s", path);
      halt("BENCH FAIL");
    end
    $readmemh(path, script_mem);
    script_count = int'(script_mem[0]);
    path = {folder, "job.hex"};
    if (readable(path)) begin
      $readmemh(path, job_mem);
      job_count = int'(job_mem[0]);
    end
    path = {folder, "orig.hex"};
    if (readable(path)) begin
      $readmemh(path, orig_mem);
      orig_count = int'(orig_mem[0]);
    end
    path = {folder, "fill.hex"};
    if (readable(path)) begin
      $readmemh(path, fill_mem);
      fill_count = int'(fill_mem[0]);
    end
    path = {folder, "result.hex"};
    if (readable(path)) begin
      $readmemh(path, result_mem);
      result_count = int'(result_mem[0]);
    end
    if (script_count == 0 || job_count > JOB_DEPTH || orig_count > ORIG_DEPTH || fill_count > FILL_DEPTH
        || result_count > RESULT_DEPTH || script_count > SCRIPT_DEPTH) begin
      $display("ERROR: bad case files in %s", folder);
      halt("BENCH FAIL");
    end
    $display("test %s: %0d job beats, %0d original beats, %0d fill entries, %0d results, %0d steps", test_name,
             job_count, orig_count, fill_count, result_count, script_count);
  endtask

  task automatic finish_run(input bit check_rate, input int rate_floor, input bit check_gaps);
    real rate;
    finishing = 1'b1;
    if (res_ptr != result_count)
      error($sformatf("%0d results received, %0d expected", res_ptr, result_count));
    if (read_log.size() != 0)
      error($sformatf("%0d unit reads belong to no job", read_log.size()));
    $display("next-job gaps measured: %0d, largest %0d cycles", gap_count, gap_max);
    if (check_gaps && gap_count == 0)
      error("no next-job gap measured in a run built for them");
    if (gap_count != 0)
      $display("FIGURE next_job_gap_cycles %0d", gap_max);
    if (check_rate) begin
      rate = 0.0;
      if (rate_end_cycle > rate_start_cycle)
        rate = 100.0 * real'(rate_work) / real'(rate_end_cycle - rate_start_cycle);
      $display("workload: %0d lane subblocks in %0d cycles", rate_work, rate_end_cycle - rate_start_cycle);
      $display("FIGURE sustained_rate_pct %0.2f", rate);
      if (rate < real'(rate_floor) / 100.0)
        error($sformatf("sustained rate %0.2f%% is below %0.2f%%", rate, real'(rate_floor) / 100.0));
    end
    $display("FIGURE round_turnaround_cycles %0d", turnaround_max);
    $display("FIGURE conflict_stall_cycles %0d", last_conflict_stalls);
    $display("FIGURE fill_stall_cycles %0d", last_fill_stalls);
    $display("FIGURE cycles %0d", cycle);
    halt(errors == 0 ? "BENCH PASS" : "BENCH FAIL");
  endtask

  // Script
  initial begin : control
    logic [SCRIPT_W-1:0] step;
    logic [7:0] op;
    int a;
    int b;
    int c;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME");
      halt("BENCH FAIL");
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_cases();

    // Power-on reset of both domains. Outputs are judged only after it has acted.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // The unit buffers number themselves in initial blocks, which may run after this one
    if (fakeram7_128x64_reads::instances != 2) begin
      $display("ERROR: %0d unit buffers count their reads, 2 expected", fakeram7_128x64_reads::instances);
      halt("BENCH FAIL");
    end
    checking = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;

    for (int pc = 0; pc < script_count; pc++) begin
      step = script_mem[pc + 1];
      op = step[7:0];
      a = int'(step[23:8]);
      b = int'(step[39:24]);
      c = int'(step[55:40]);
      if (op != OP_RING_LOAD && op != OP_RING_SHIFT && op != OP_RING_UPDATE && op != OP_RING_CAPTURE
          && op != OP_RING_RESET && op != OP_WAIT_RING && op != OP_RING_CAPTURE_SHIFT && op != OP_RING_CHECK
          && op != OP_RING_UPDATE_BEFORE && op != OP_SWEEP_CAPTURE)
        ring_aligned = 1'b0;
      case (op)
        OP_END: begin
          while (!all_sent())
            @(negedge clk);
          repeat (4) @(negedge clk);
          ring_capture_check((b[1] ? 3 : 2) | (b[2] ? 64 : 0), c, 0, 0);
          finish_run(b[0], a, b[3]);
        end
        OP_WAIT_RESULTS:
          while (res_ptr < a)
            @(negedge clk);
        OP_WAIT_CYCLES:
          for (int i = 0; i < a; i++) begin
            @(negedge clk);
            last_activity = cycle;
          end
        OP_MARK:
          marks = marks + 1;
        OP_CORE_RESET:
          core_reset(a, b, 1'b0);
        OP_WAIT_FILLS:
          while (fills_done < a)
            @(negedge clk);
        OP_WAIT_JOBS:
          while (job_ptr < a)
            @(negedge clk);
        OP_WAIT_ORIGS:
          while (orig_ptr < a)
            @(negedge clk);
        OP_RING_LOAD:
          ring_load(step[64 +: CHAIN_BITS], CHAIN_BITS);
        OP_RING_SHIFT:
          ring_load(step[64 +: CHAIN_BITS], a);
        OP_RING_UPDATE: begin
          logic seen;
          ring_align();
          ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
        end
        OP_RING_CAPTURE:
          ring_capture_check(b, a, c, 0);
        OP_RING_CAPTURE_SHIFT:
          ring_capture_check(b, a, c, int'(step[64 +: 16]));
        OP_RING_RESET:
          ring_reset(a, b[0], b[1], c, b[2]);
        OP_WAIT_RING:
          ring_idle(a);
        OP_PACING: begin
          input_pct = a;
          fill_pct = b;
          ready_pct = c;
        end
        OP_RING_CHECK: begin
          ring_rotate();
          if (chain_read !== step[64 +: CHAIN_BITS])
            error($sformatf("chain read %h, expected %h", chain_read, step[64 +: CHAIN_BITS]));
        end
        OP_WAIT_RESULT_VALID:
          while (!result_valid)
            @(negedge clk);
        OP_WAIT_READS:
          while (unit_reads < 32'(a) + (32'(b) << 16))
            @(negedge clk);
        OP_RING_UPDATE_BEFORE:
          ring_update_before(32'(a) + (32'(b) << 16), c);
        // Sampled at a rising edge, where reset_high is steady, and left there, so that a mark
        // that follows acts at the next falling edge
        OP_ALIGN: begin
          if (a <= 0 || b >= a) begin
            $display("ERROR: alignment to cycle %0d of %0d", b, a);
            halt("BENCH FAIL");
          end
          @(posedge clk);
          while (reset_high % a != b)
            @(posedge clk);
        end
        OP_TURN_OPEN:
          turn_start();
        OP_TURN_CLOSE:
          turn_finish(a == 0);
        // Left at the rising edge before the given edge after the last core reset, so that a mark
        // that follows puts its beats on that edge
        OP_AT_EDGE: begin
          @(posedge clk);
          while (rst_n && reset_high + 2 < a)
            @(posedge clk);
          if (!rst_n || reset_high + 2 != a)
            error($sformatf("edge %0d after the core reset has passed (now %0d)", a, reset_high + 1));
        end
        OP_SWEEP_CAPTURE:
          sweep_capture(a, b, c, int'(step[64 +: 16]));
        OP_SWEEP_CLOSE:
          sweep_close(a);
        OP_WATCHDOG:
          watchdog_cycles = a * 1000;
        OP_BOTH_RESET:
          core_reset(a, b, 1'b1);
        default: begin
          $display("ERROR: unknown script step %0d", op);
          halt("BENCH FAIL");
        end
      endcase
    end
    $display("ERROR: script ended without an end step");
    halt("BENCH FAIL");
  end

endmodule
