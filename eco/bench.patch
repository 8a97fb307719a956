--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -7,7 +7,7 @@
   localparam int JOB_W = 224;
   localparam int ORIG_W = 224;
   localparam int FILL_W = 376;
-  localparam int RESULT_W = 376;
+  localparam int RESULT_W = 408;
   localparam int SCRIPT_W = 200;
 
   localparam int JOB_DEPTH = 4096;
@@ -18,6 +18,9 @@
 
   localparam int CHAIN_BITS = 132;
   localparam int TURNAROUND_LIMIT = 20;
+  localparam int NEXT_JOB_GAP_LIMIT = 4;
+  localparam int READS_SETTLE = 12;
+  localparam real RING_HALF_NS = 5.0;
   localparam int RING_SETTLE = 12;
   localparam int MAX_ERRORS = 8;
   localparam int IDLE_LIMIT = 40000;
@@ -43,6 +46,8 @@
   localparam logic [7:0] OP_RING_CAPTURE_SHIFT = 8'h11;
   localparam logic [7:0] OP_RING_CHECK = 8'h12;
   localparam logic [7:0] OP_WAIT_RESULT_VALID = 8'h13;
+  localparam logic [7:0] OP_WAIT_READS = 8'h14;
+  localparam logic [7:0] OP_RING_UPDATE_BEFORE = 8'h15;
 
   // Core reset flags
   localparam int RESET_ON_EDGE = 1;
@@ -51,6 +56,8 @@
   localparam int RESET_RESULT_WAITING = 8;
   localparam int RESET_QUIET = 16;
   localparam int RESET_RING_UPDATE = 32;
+  localparam int RESET_OVERLAP = 64;
+  localparam int RESET_NEXT_READING = 128;
 
   // Fill entry kinds
   localparam logic [1:0] FILL_TILE = 2'd0;
@@ -137,7 +144,7 @@
   // The ring clock starts off the core clock's grid so that the two drift.
   initial begin
     #3.3;
-    forever #5.0 ring_clk = ~ring_clk;
+    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
   end
 
   // Stimulus and expected results
@@ -222,6 +229,30 @@
   longint unsigned rate_end_cycle = 0;
   longint unsigned rate_work = 0;
 
+  // Unit buffer reads since the last core reset, in order, and the next-job gap. Each scored job
+  // reads its unit twice a subblock, so the reads of one job are known from its result.
+  typedef struct {
+    int unsigned cycle;
+    int unsigned buffer;
+  } unit_read_t;
+
+  unit_read_t read_log [$];
+  int unsigned reads_seen [2] = '{0, 0};
+  int unsigned unit_reads = 0;
+  int unsigned last_read [2] = '{0, 0};
+  int unsigned reset_fall = 0;
+  int unsigned job_taken_at [JOB_DEPTH] = '{default: 0};
+  int unsigned orig_taken_at [ORIG_DEPTH] = '{default: 0};
+  int unsigned result_taken_at [RESULT_DEPTH] = '{default: 0};
+  bit gap_due = 1'b0;
+  int unsigned gap_from = 0;
+  int unsigned gap_buffer = 0;
+  int gap_result = 0;
+  int gap_max = 0;
+  int gap_count = 0;
+  int unsigned overlap_buffer = 0;
+  int unsigned overlap_fall = 0;
+
   // Ring readback
   bit ring_aligned = 1'b0;
   logic [CHAIN_BITS-1:0] chain_read = '0;
@@ -386,12 +417,14 @@
       rate_start_cycle = cycle;
     end
     job_valid = 1'b0;
+    job_taken_at[job_ptr] = cycle;
     job_ptr = job_ptr + 1;
     job_gate_open = 1'b0;
   endtask
 
   task automatic take_orig();
     orig_valid = 1'b0;
+    orig_taken_at[orig_ptr] = cycle;
     orig_ptr = orig_ptr + 1;
     orig_gate_open = 1'b0;
   endtask
@@ -408,17 +441,112 @@
     end
   endtask
 
+  // The reads of a scored job come off the front of the log, all from one buffer. After a last
+  // phase, with the next job and its unit stored and no result at the port by the middle of the
+  // job's last batch, the gap to the next job's first read is measured.
+  task automatic account_reads(input logic [RESULT_W-1:0] entry, input int unsigned rounds, input bit second);
+    logic [RESULT_W-1:0] next;
+    int unsigned count;
+    int unsigned subblocks;
+    int unsigned expected;
+    int unsigned buffer;
+    int unsigned reference;
+    int unsigned finish;
+    bit mixed;
+    count = 32'(entry[335:328]);
+    subblocks = 32'(entry[343:336]);
+    expected = ((count + 3) / 4 + 2 * rounds) * subblocks * 2;
+    gap_due = 1'b0;
+    if (read_log.size() < int'(expected)) begin
+      error($sformatf("result %0d: its job read its unit %0d times, %0d expected", res_ptr, read_log.size(),
+                      expected));
+      read_log.delete();
+      return;
+    end
+    buffer = read_log[0].buffer;
+    mixed = 1'b0;
+    reference = read_log[0].cycle;
+    finish = read_log[0].cycle;
+    for (int i = 0; i < int'(expected); i++) begin
+      mixed |= read_log[0].buffer != buffer;
+      if (i == int'(expected - subblocks))
+        reference = read_log[0].cycle;
+      finish = read_log[0].cycle;
+      void'(read_log.pop_front());
+    end
+    if (mixed)
+      error($sformatf("result %0d: its job read both unit buffers", res_ptr));
+    if (!(second ? entry[322] : entry[321]) || res_ptr + 1 >= result_count)
+      return;
+    next = result_mem[res_ptr + 2];
+    if (!next[323])
+      return;
+    if (job_taken_at[int'(next[391:376])] <= reset_fall || job_taken_at[int'(next[391:376])] > reference)
+      return;
+    if (orig_taken_at[int'(next[407:392])] <= reset_fall || orig_taken_at[int'(next[407:392])] > reference)
+      return;
+    if (res_ptr > 0 && result_taken_at[res_ptr - 1] > reference)
+      return;
+    gap_due = 1'b1;
+    gap_from = finish;
+    gap_buffer = buffer;
+    gap_result = res_ptr + 1;
+  endtask
+
+  task automatic check_gap();
+    int gap;
+    if (!gap_due || read_log.size() == 0)
+      return;
+    gap_due = 1'b0;
+    gap = int'(read_log[0].cycle - gap_from);
+    if (read_log[0].buffer == gap_buffer)
+      error($sformatf("the job of result %0d read the unit buffer of the job before it", gap_result));
+    gap_count = gap_count + 1;
+    $display("next-job gap of %0d cycles before the job of result %0d", gap, gap_result);
+    if (gap > gap_max)
+      gap_max = gap;
+    if (gap > NEXT_JOB_GAP_LIMIT)
+      error($sformatf("next-job gap of %0d cycles before the job of result %0d, limit %0d", gap, gap_result,
+                      NEXT_JOB_GAP_LIMIT));
+  endtask
+
+  // Reads from the fall of a core reset until shortly after its release belong to the jobs that
+  // it drops.
+  task automatic take_reads();
+    int unsigned now;
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      now = fakeram7_128x64_reads::count[buffer];
+      if (now == reads_seen[buffer])
+        continue;
+      reads_seen[buffer] = now;
+      last_read[buffer] = cycle;
+      if (reset_low == 0 && reset_high > READS_SETTLE) begin
+        read_log.push_back('{cycle, buffer});
+        unit_reads = unit_reads + 1;
+      end
+    end
+  endtask
+
+  task automatic forget_reads();
+    read_log.delete();
+    unit_reads = 0;
+    gap_due = 1'b0;
+  endtask
+
   task automatic take_result(input logic [159:0] got);
     logic [RESULT_W-1:0] entry;
     int unsigned rounds;
     int unsigned count;
     int unsigned subblocks;
+    bit second;
     if (res_ptr >= result_count) begin
       error($sformatf("result with nothing expected: %s", decode(got)));
       return;
     end
     entry = result_mem[res_ptr + 1];
-    if (entry[320] && got === entry[319:160] && got !== entry[159:0])
+    second = entry[320] && got === entry[319:160] && got !== entry[159:0];
+    result_taken_at[res_ptr] = cycle;
+    if (second)
       $display("result %0d took its second allowed outcome", res_ptr);
     else if (entry[320])
       $display("result %0d took its first allowed outcome", res_ptr);
@@ -436,6 +564,8 @@
       scored_since_reset = scored_since_reset + count + 8 * rounds;
       if (rounds != 0)
         rounds_since_reset = 1'b1;
+      if (reset_low == 0)
+        account_reads(entry, rounds, second);
     end
     rate_end_cycle = cycle;
     results_since_reset = results_since_reset + 1;
@@ -556,6 +686,7 @@
     fills_since_reset = 0;
     scored_since_reset = 0;
     rounds_since_reset = 1'b0;
+    forget_reads();
   endtask
 
   // Port rules
@@ -659,6 +790,11 @@
     end
     if (test_mode && (!rst_n || reset_high <= 6))
       bypass_span = 1'b1;
+    if (reset_low == 1) begin
+      reset_fall = cycle;
+      forget_reads();
+    end
+    take_reads();
 
     if (checking) begin
       check_outputs();
@@ -684,6 +820,7 @@
         note_transfer(3);
         take_result(result_seen);
       end
+      check_gap();
       if (first_access_due && reset_high == 8) begin
         check_first_access();
         first_access_due = 1'b0;
@@ -853,6 +990,27 @@
     last_fill_stalls = int'(fill_stalls);
   endtask
 
+  // Raises ring_update at the first ring_clk edge that samples it no more than lead core cycles
+  // before the unit read numbered target is due, reads coming two cycles apart within a phase.
+  task automatic ring_update_before(input int unsigned target, input int lead);
+    logic seen;
+    real due;
+    ring_align();
+    forever begin
+      if (unit_reads >= target) begin
+        error($sformatf("unit read %0d came before the ring update meant for it", target));
+        return;
+      end
+      due = $realtime + 2.0 * real'(target - unit_reads) * period_ns;
+      if ($realtime + RING_HALF_NS >= due - real'(lead) * period_ns)
+        break;
+      ring_step(1'b0, 1'b0, 1'b0, 1'b0, seen);
+    end
+    $display("ring update sampled at %0.1f ns, unit read %0d due at about %0.1f ns", $realtime + RING_HALF_NS,
+             target, due);
+    ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
+  endtask
+
   // With with_shift the host shifts ones in for gap cycles and goes on shifting through the reset.
   task automatic ring_reset(input int hold, input bit with_update, input bit with_capture, input int gap,
                             input bit with_shift);
@@ -912,6 +1070,10 @@
       error("traffic in flight when a quiet core reset falls");
     quiet_due = (flags & RESET_QUIET) != 0;
     release_on_edge = on_edge;
+    if ((flags & RESET_OVERLAP) != 0 && read_log.size() == 0)
+      error("no unit read before a core reset meant for the overlap of two jobs");
+    overlap_buffer = read_log.size() != 0 ? read_log[read_log.size() - 1].buffer : 0;
+    overlap_fall = cycle;
     rst_n = 1'b0;
 
     // A pulse shorter than the interface allows still resets the core once it passes the
@@ -929,6 +1091,18 @@
     end
 
     repeat (8) @(negedge clk);
+
+    // A reset meant for the overlap of two jobs falls while the current job still reads its
+    // unit, so that the core reset acts before that job's decision. Where flagged, the next job
+    // has read its own unit too before the core reset acted.
+    if ((flags & RESET_OVERLAP) != 0) begin
+      $display("core reset in the overlap: fell at cycle %0d, unit buffer %0d last read at %0d, the other at %0d",
+               overlap_fall, overlap_buffer, last_read[overlap_buffer], last_read[1 - overlap_buffer]);
+      if (last_read[overlap_buffer] <= overlap_fall)
+        error("the running job read its unit for the last time before the core reset fell");
+      if ((flags & RESET_NEXT_READING) != 0 && last_read[1 - overlap_buffer] <= last_read[overlap_buffer])
+        error("the next job read no unit before the core reset acted");
+    end
     resend_request = 1'b1;
     wait (!resend_request);
     repeat (hold - 8) @(negedge clk);
@@ -981,7 +1155,10 @@
   task automatic load_cases();
     string folder;
     string path;
-    folder = {"tests/cases/", test_name, "/"};
+    string cases;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    folder = {cases, "/", test_name, "/"};
     path = {folder, "script.hex"};
     if (!readable(path)) begin
       $display("ERROR: cannot read %s", path);
@@ -1018,11 +1195,18 @@
              job_count, orig_count, fill_count, result_count, script_count);
   endtask
 
-  task automatic finish_run(input bit check_rate, input int rate_floor);
+  task automatic finish_run(input bit check_rate, input int rate_floor, input bit check_gaps);
     real rate;
     finishing = 1'b1;
     if (res_ptr != result_count)
       error($sformatf("%0d results received, %0d expected", res_ptr, result_count));
+    if (read_log.size() != 0)
+      error($sformatf("%0d unit reads belong to no job", read_log.size()));
+    $display("next-job gaps measured: %0d, largest %0d cycles", gap_count, gap_max);
+    if (check_gaps && gap_count == 0)
+      error("no next-job gap measured in a run built for them");
+    if (gap_count != 0)
+      $display("FIGURE next_job_gap_cycles %0d", gap_max);
     if (check_rate) begin
       rate = 0.0;
       if (rate_end_cycle > rate_start_cycle)
@@ -1062,6 +1246,12 @@
     repeat (3) @(negedge ring_clk);
     ring_rst_n = 1'b1;
     repeat (16) @(negedge clk);
+
+    // The unit buffers number themselves in initial blocks, which may run after this one
+    if (fakeram7_128x64_reads::instances != 2) begin
+      $display("ERROR: %0d unit buffers count their reads, 2 expected", fakeram7_128x64_reads::instances);
+      halt("BENCH FAIL");
+    end
     checking = 1'b1;
     #(period_ns * 0.3);
     rst_n = 1'b1;
@@ -1073,7 +1263,8 @@
       b = int'(step[39:24]);
       c = int'(step[55:40]);
       if (op != OP_RING_LOAD && op != OP_RING_SHIFT && op != OP_RING_UPDATE && op != OP_RING_CAPTURE
-          && op != OP_RING_RESET && op != OP_WAIT_RING && op != OP_RING_CAPTURE_SHIFT && op != OP_RING_CHECK)
+          && op != OP_RING_RESET && op != OP_WAIT_RING && op != OP_RING_CAPTURE_SHIFT && op != OP_RING_CHECK
+          && op != OP_RING_UPDATE_BEFORE)
         ring_aligned = 1'b0;
       case (op)
         OP_END: begin
@@ -1081,7 +1272,7 @@
             @(negedge clk);
           repeat (4) @(negedge clk);
           ring_capture_check((b[1] ? 3 : 2) | (b[2] ? 64 : 0), c, 0, 0);
-          finish_run(b[0], a);
+          finish_run(b[0], a, b[3]);
         end
         OP_WAIT_RESULTS:
           while (res_ptr < a)
@@ -1134,6 +1325,11 @@
         OP_WAIT_RESULT_VALID:
           while (!result_valid)
             @(negedge clk);
+        OP_WAIT_READS:
+          while (unit_reads < 32'(a) + (32'(b) << 16))
+            @(negedge clk);
+        OP_RING_UPDATE_BEFORE:
+          ring_update_before(32'(a) + (32'(b) << 16), c);
         OP_WATCHDOG:
           watchdog_cycles = a * 1000;
         OP_BOTH_RESET:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,7 +22,7 @@
 JOB_WIDTH = 224
 ORIG_WIDTH = 224
 FILL_WIDTH = 376
-RESULT_WIDTH = 376
+RESULT_WIDTH = 408
 SCRIPT_WIDTH = 200
 
 # Script operations
@@ -46,6 +46,8 @@
 OP_RING_CAPTURE_SHIFT = 0x11
 OP_RING_CHECK = 0x12
 OP_WAIT_RESULT_VALID = 0x13
+OP_WAIT_READS = 0x14
+OP_RING_UPDATE_BEFORE = 0x15
 
 # Capture checks
 CHECK_CONFIG = 1
@@ -60,9 +62,18 @@
 RESET_RESULT_WAITING = 8
 RESET_QUIET = 16
 RESET_RING_UPDATE = 32
+RESET_OVERLAP = 64
+RESET_NEXT_READING = 128
 
 RING_RESET_SHIFT = 4
 
+# The ring samples an update timed by OP_RING_UPDATE_BEFORE between this many and about one core
+# cycles before the current job's last unit read, and the core copies it a few cycles later. On
+# the RTL the next job took the old limit from updates sampled 14 or fewer cycles before that
+# read and the new one from 16 cycles before, so it had paired by then. The decision comes later
+# than the copy of an update sampled up to 3 cycles after the read.
+UPDATE_LEAD = 12
+
 # Chain after a ring reset: round_limit 4, everything else zero
 CHAIN_DEFAULT = 4
 
@@ -224,6 +235,7 @@
     tag: int
     beats: list
     start: int
+    closed: bool = False
 
     @property
     def length(self):
@@ -247,6 +259,7 @@
     notes: list = field(default_factory=list)
     lost_headers: set = field(default_factory=set)
     lost_units: set = field(default_factory=set)
+    reads: int = 0
 
     def __post_init__(self):
         self.rng = random.Random(self.seed)
@@ -350,6 +363,17 @@
         self.send_unit(job.tag, model.encode_orig(orig, job.w, job.h), gate=unit_gate)
         return index
 
+    def expect_reads(self, job, orig, limit=None):
+        """Adds the unit reads of a job that pairs cleanly to those counted since the last core
+        reset, and returns the count at which its last read is due."""
+        result = model.search(self.window, job, orig, self.limit if limit is None else limit)
+        self.reads += unit_reads(job, result)
+        return self.reads
+
+    def queue_scored(self, job, orig, gate=None, unit_gate=None, limit=None, **options):
+        self.queue(job, orig, gate=gate, unit_gate=unit_gate, limit=limit, **options)
+        return self.expect_reads(job, orig, limit)
+
     # Script
 
     def step(self, op, a=0, b=0, c=0, wide=0):
@@ -377,10 +401,14 @@
         else:
             self.step(OP_RING_CAPTURE, config, flags, other)
 
-    def end(self, rate_floor=None, config=None, stalls=False):
-        flags = (1 if rate_floor is not None else 0) | (2 if config is not None else 0) | (4 if stalls else 0)
+    def end(self, rate_floor=None, config=None, stalls=False, gaps=False):
+        flags = ((1 if rate_floor is not None else 0) | (2 if config is not None else 0) | (4 if stalls else 0)
+                 | (8 if gaps else 0))
         self.step(OP_END, int(round((rate_floor or 0) * 100)), flags, config or 0)
 
+    def wait_reads(self, count):
+        self.step(OP_WAIT_READS, count & 0xFFFF, count >> 16)
+
     # Expected results
 
     def expected(self):
@@ -404,17 +432,23 @@
             elif current is not None:
                 current.beats.append(data)
             if last and current is not None:
+                current.closed = True
                 if current.start not in self.lost_units:
                     units.append(current)
                 current = None
         assert current is None, f"{self.name}: a unit is left open"
         pending = deque(units)
+        position = {id(unit): index for index, unit in enumerate(units)}
 
+        # A scored job may pair early behind the one before it when its unit directly follows that
+        # job's unit, closed by its own orig_last, and pairs cleanly. The bench judges the timing.
         entries = []
+        previous_unit = None
         for item, header, context in zip(items, headers, self.contexts):
             orig_start = pending[0].start if pending else len(self.origs)
             if isinstance(item, model.Result):
                 entries.append(self._entry(item, None, 0, 0, header, orig_start))
+                previous_unit = None
                 continue
             job = item
             if context is not None:
@@ -429,29 +463,45 @@
                 if relation == "job_older":
                     entries.append(self._entry(model.unpaired_result(job.tag, job.six), None, 0, 0,
                                                header, unit.start))
+                    previous_unit = None
                     break
                 pending.popleft()
                 if unit.length != (job.w // 4) * (job.h // 4):
                     entries.append(self._entry(model.malformed_result(job.tag, job.six), None, 0, 0,
                                                header, unit.start))
+                    previous_unit = None
                     break
                 orig = model.decode_orig(unit.beats, job.w)
-                result = model.search(context.window, job, orig, context.limit)
+                trace = []
+                result = model.search(context.window, job, orig, context.limit, trace)
+                last = model.ends_in_last_phase(trace, context.limit)
                 alt = None
+                alt_last = False
                 if context.alt_window is not None or context.alt_limit is not None:
-                    alt = model.search(context.alt_window or context.window, job, orig,
-                                       context.limit if context.alt_limit is None else context.alt_limit)
+                    alt_limit = context.limit if context.alt_limit is None else context.alt_limit
+                    alt_trace = []
+                    alt = model.search(context.alt_window or context.window, job, orig, alt_limit, alt_trace)
+                    alt_last = model.ends_in_last_phase(alt_trace, alt_limit)
                     if alt.pack() == result.pack():
                         alt = None
+                        last = last and alt_last
                 subblocks = (job.w // 4) * (job.h // 4)
-                entries.append(self._entry(result, alt, len(job.cands), subblocks, header, unit.start))
+                entry = self._entry(result, alt, len(job.cands), subblocks, header, unit.start)
+                entry["last"] = (last, alt_last)
+                entry["job_end"] = header + len(job.cands) + 1
+                entry["orig_end"] = unit.start + len(unit.beats) - 1
+                entry["early"] = (previous_unit is not None and position[id(unit)] == position[id(previous_unit)] + 1
+                                  and model.pairs_early(job, unit.tag, unit.length, unit.closed, 0))
+                entries.append(entry)
+                previous_unit = unit
                 break
         return entries
 
     @staticmethod
     def _entry(result, alt, count, subblocks, job_start, orig_start):
         return {"result": result, "alt": alt, "count": count, "subblocks": subblocks,
-                "job_start": job_start, "orig_start": orig_start}
+                "job_start": job_start, "orig_start": orig_start, "last": (False, False),
+                "early": False, "job_end": 0, "orig_end": 0}
 
     # Output
 
@@ -482,6 +532,8 @@
                 word |= entry["alt"].pack() << 160 | 1 << 320
             word |= entry["count"] << 328 | entry["subblocks"] << 336
             word |= entry["job_start"] << 344 | entry["orig_start"] << 360
+            word |= entry["last"][0] << 321 | entry["last"][1] << 322 | entry["early"] << 323
+            word |= entry["job_end"] << 376 | entry["orig_end"] << 392
             words.append(word)
         dump("result.hex", RESULT_WIDTH, words)
         dump("script.hex", SCRIPT_WIDTH, self.script)
@@ -510,6 +562,11 @@
                      rect_w=rect_w, rect_h=rect_h, pred=tuple(pred or (0,) * 6), cands=list(cands))
 
 
+def unit_reads(job, result):
+    """Unit buffer reads of a scored job, two for each subblock of every batch it scores."""
+    return ((len(job.cands) + 3) // 4 + 2 * result.rounds) * (job.w // 4) * (job.h // 4) * 2
+
+
 def random_affine(rng, spread):
     v0 = (rng.randrange(-spread, spread), rng.randrange(-spread, spread))
     v1 = (v0[0] + rng.randrange(-24, 25), v0[1] + rng.randrange(-24, 25))
@@ -648,7 +705,7 @@
         # Next stripe: the two tile columns that job k+5 adds, once job k no longer reads them
         stripe = case.fill_pattern(picture, base + 16 + 2 * k, 0, 2, 32, gate=Gate(results=k + 1))
         stripe_end[k] = stripe[1]
-    case.end(rate_floor=85.0, stalls=True)
+    case.end(rate_floor=85.0, stalls=True, gaps=True)
     return case
 
 
@@ -1814,6 +1871,466 @@
     return case
 
 
+def translation_cands(case, job, count, spread=10):
+    cands = []
+    while len(cands) < count:
+        cp = translation(16 * case.rng.randrange(-spread, spread) + case.rng.randrange(16),
+                         16 * case.rng.randrange(-spread, spread) + case.rng.randrange(16))
+        if inside(case.window, job, cp):
+            cands.append(cp)
+    return cands
+
+
+def short_job(case, tag, x0, y0, rect, count=4, six=False):
+    """A job of one start batch for up to four candidates, which is all it scores at limit 0."""
+    rng = case.rng
+    job = make_job(tag, x0, y0, six=six, lam=256 + rng.randrange(256), rect=rect)
+    job.cands = translation_cands(case, job, count)
+    target = shifted(job.cands[rng.randrange(count)], tuple(rng.randrange(-6, 7) for _ in range(6)))
+    job.pred = target if six else target[:4] + (0, 0)
+    return job, predict(case.window, job, job.pred)
+
+
+def case_overlap():
+    """Early pairing after a last phase, and every outcome that must wait for the final decision."""
+    case = Case("overlap", 20)
+    rng = case.rng
+    picture = Pattern(a1=7, b1=5, c1=60, a2=slope(-6), b2=8, c2=190, seed=41, noise=3)
+    case.step(OP_WATCHDOG, 300)
+    case.step(OP_PACING, 100, 100, 100)
+    case.fill_pattern(picture, 0, 0, 16, 32)
+    rect = (1, 2, 14, 28)
+
+    def long_job(tag, six=False):
+        return four_round_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect, six=six)
+
+    def unit_of(job, orig):
+        return model.encode_orig(orig, job.w, job.h)
+
+    # The next job's unit completing at every cycle around the current job's decision. The
+    # start phase is the last at limit 0, and round 1 at limit 1. The next job waits from the
+    # start, and its unit begins DELAY cycles after the current job's sixteenth read from the
+    # end, so that it completes before, in and after the cycle of the decision. The sweep comes
+    # first, where the count of reads that it waits for is exact, and its tags run up to 6 so
+    # that the jobs below follow them in order. It draws from a generator of its own, which
+    # leaves the jobs below as they were without it.
+    whole = (0, 0, 16, 32)
+    tag = 71
+    case.rng = random.Random(case.seed + 1000)
+    for limit in (0, 1):
+        case.ring_config(limit)
+        case.ring_update()
+        case.limit = limit
+        case.capture(CHECK_CONFIG | CHECK_IDLE, limit)
+        for delay in range(48):
+            case.step(OP_WAIT_RESULTS, case.results)
+            mark = case.mark()
+            if limit == 0:
+                current = make_job(tag, 40, 40, rect=whole)
+                current.cands = translation_cands(case, current, 8)
+                current.pred = current.cands[0]
+                current_orig = predict(case.window, current, current.pred)
+            else:
+                current, current_orig = four_round_job(case, tag, 40, 40, whole)
+            last = case.queue_scored(current, current_orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
+            following = make_job(tag + 1, 56, 48, rect=whole)
+            following.cands = translation_cands(case, following, 4)
+            following.pred = following.cands[1]
+            following_orig = predict(case.window, following, following.pred)
+            case.send_job(following)
+            case.wait_reads(last - 16)
+            mark = case.mark()
+            case.send_unit(following.tag, model.encode_orig(following_orig, 16, 16),
+                           gate=Gate(marks=mark, delay=delay))
+            case.expect_reads(following, following_orig)
+            case.step(OP_WAIT_RESULTS, case.results)
+            tag += 2
+    case.rng = rng
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.ring_config(4)
+    case.ring_update()
+    case.limit = 4
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
+    limit_back = case.mark()
+
+    # Three jobs and units back to back through round 4. Job 8 pairs early with unit 8 while job 7
+    # runs round 4, and job 9 becomes the head job. At the decision of job 7 unit 8 is the head
+    # unit, read by job 8, and must not be judged against job 9 (d = 255).
+    for tags, six in (((7, 8, 9), False), ((10, 11, 12), True)):
+        for tag in tags:
+            job, orig = long_job(tag, six)
+            case.queue_scored(job, orig, gate=Gate(marks=limit_back))
+
+    # Short jobs at limit 0 with result_ready low. The first result waits in the result register
+    # through the second job's only phase, so the third job must not pair early: its result
+    # would overwrite the second one in the pending slot.
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.ring_config(0)
+    case.ring_update()
+    case.limit = 0
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
+    case.step(OP_PACING, 100, 100, 0)
+    mark = case.mark()
+    for tag in range(20, 26):
+        job, orig = short_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect)
+        first = tag == 20
+        case.queue_scored(job, orig, gate=Gate(marks=mark) if first else None,
+                          unit_gate=Gate(marks=mark) if first else None)
+    case.step(OP_WAIT_CYCLES, 900)
+    case.step(OP_PACING, 100, 100, 100)
+
+    # The same with result_ready high in one cycle of 50 at random, so that a result often still
+    # waits at the port when the next job's pairing window opens
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.step(OP_PACING, 100, 100, 2)
+    for tag in range(26, 38):
+        job, orig = short_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect,
+                              count=rng.choice((1, 3, 4, 4, 6, 8)), six=rng.random() < 0.3)
+        case.queue_scored(job, orig)
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.step(OP_PACING, 100, 100, 100)
+    case.ring_config(4)
+    case.ring_update()
+    case.limit = 4
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
+
+    # result_ready falls during a last phase, after the next job has paired early, and stays
+    # low through both decisions. The two results fill both slots, and the third job waits for
+    # the pending slot.
+    tag = 40
+    mark = case.mark()
+    job, orig = long_job(tag)
+    last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
+    for k in range(1, 3):
+        job, orig = long_job(tag + k, six=k == 1)
+        case.queue_scored(job, orig)
+    case.wait_reads(last - 30)
+    case.step(OP_PACING, 100, 100, 0)
+    case.step(OP_WAIT_CYCLES, 1200)
+    case.step(OP_PACING, 100, 100, 100)
+    case.step(OP_WAIT_RESULTS, case.results)
+    tag += 3
+
+    # The next unit still arriving in the last phase, one beat every three cycles, completing
+    # before the pairing window, early and late inside it, and after the decision
+    for lead in (48, 28, 22, 16):
+        job, orig = long_job(tag)
+        last = case.queue_scored(job, orig)
+        job, orig = long_job(tag + 1)
+        case.send_job(job)
+        case.expect_reads(job, orig)
+        case.wait_reads(last - lead)
+        mark = case.mark()
+        beats = unit_of(job, orig)
+        for index, beat in enumerate(beats):
+            case.origs.append((beat, job.tag, index == 0, index == len(beats) - 1, Gate(marks=mark, delay=2)))
+        case.step(OP_WAIT_RESULTS, case.results)
+        tag += 2
+
+    # A 32-beat unit behind a 16x16 job: open at 16 beats through the whole pairing window, then
+    # closed after the decision, and once complete before the last phase. Either way the job is
+    # malformed and the unit is not scored. A 15-beat unit too.
+    for shape in ("open", "closed", "short"):
+        job, orig = long_job(tag)
+        ahead = case.results
+        case.queue_scored(job, orig)
+        victim, victim_orig = long_job(tag + 1)
+        case.send_job(victim)
+        beats = unit_of(victim, victim_orig)
+        if shape == "open":
+            case.send_unit(victim.tag, beats, last=False)
+            case.send_unit(victim.tag, beats, first=False, gate=Gate(results=ahead + 1))
+        elif shape == "closed":
+            case.send_unit(victim.tag, beats + beats)
+        else:
+            case.send_unit(victim.tag, beats[:15])
+        job, orig = long_job(tag + 2)
+        case.queue_scored(job, orig)
+        case.step(OP_WAIT_RESULTS, case.results)
+        tag += 3
+
+    # A last phase followed by a job whose unit comes only after the decision, by an older unit,
+    # by an older job and by a malformed job, each judged at the decision
+    job, orig = long_job(tag)
+    ahead = case.results
+    case.queue_scored(job, orig)
+    job, orig = long_job(tag + 1)
+    case.queue_scored(job, orig, unit_gate=Gate(results=ahead + 1))
+    case.step(OP_WAIT_RESULTS, case.results)
+    tag += 2
+
+    job, orig = long_job(tag)
+    case.queue_scored(job, orig)
+    job, orig = long_job(tag + 1)
+    case.send_job(job)
+    case.send_unit(tag - 2, unit_of(job, orig))
+    case.send_unit(job.tag, unit_of(job, orig))
+    case.expect_reads(job, orig)
+    case.step(OP_WAIT_RESULTS, case.results)
+    tag += 2
+
+    job, orig = long_job(tag)
+    case.queue_scored(job, orig)
+    older, _ = long_job(tag + 1)
+    case.send_job(older)
+    job, orig = long_job(tag + 2)
+    case.queue_scored(job, orig)
+    case.step(OP_WAIT_RESULTS, case.results)
+    tag += 3
+
+    job, orig = long_job(tag)
+    case.queue_scored(job, orig)
+    bad, bad_orig = long_job(tag + 1)
+    beats = bad.beats()
+    case.job_beats(beats[:3] + [(beats[3][0], True)] + beats[4:-1])
+    case.send_unit(bad.tag, unit_of(bad, bad_orig))
+    job, orig = long_job(tag + 2)
+    case.queue_scored(job, orig)
+    case.step(OP_WAIT_RESULTS, case.results)
+    tag += 3
+
+    # The next job's four start lanes want one bank in turn, with none to three fill beats into
+    # that bank as the last phase ends. Each refused fill holds the footprint back by a cycle.
+    rect = (0, 0, 12, 32)
+    for k in range(4):
+        job, orig = four_round_job(case, tag, 56, 24 + 8 * k, rect, six=True)
+        ahead = case.results
+        last = case.queue_scored(job, orig)
+        job = make_job(tag + 1, 56, 24 + 8 * k, six=True, lam=256, rect=rect)
+        base = translation(16 * 16 + rng.randrange(16), 16 * -4 + rng.randrange(16))
+        pair = [shifted(base, translation(-256 * i, 64 * i)) for i in range(4)]
+        job.cands = pair + translation_cands(case, job, 4)
+        job.pred = shifted(pair[k % 4], (6, -5, 7, 3, -6, 5))
+        assert all(inside(case.window, job, cp) for cp in job.cands)
+        bank = bank_of_first_footprint(job, pair[0])
+        assert {bank_of_first_footprint(job, cp) for cp in pair} == {bank}
+        case.queue_scored(job, predict(case.window, job, job.pred))
+        if k:
+            case.wait_reads(last - 4)
+            mark = case.mark()
+            column = 12 + (bank & 1)
+            case.fill_burst(((bank - column) % 8) // 2 << 4 | column, k, 64, gate=Gate(marks=mark, results=ahead))
+        case.step(OP_WAIT_RESULTS, case.results)
+        tag += 2
+
+    # Single jobs at limit 0 with fill bursts into one bank. Outside the overlap a refused fill
+    # is forced in the next cycle, so a lane loses its tile in that bank and may win its second
+    # choice, the first tile of the footprint behind its head. The bank is that of the tile
+    # below and right of the top-left tile of candidate 2's first footprint. Lane 2 scores
+    # candidate 2, the exact match, so a tile that it puts into the wrong quadrant changes the
+    # result.
+    case.ring_config(0)
+    case.ring_update()
+    case.limit = 0
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
+    mark = case.mark()
+    for k in range(12):
+        job = make_job(tag, 8 + rng.randrange(48), 8 + rng.randrange(80), rect=rect)
+        while True:
+            job.cands = translation_cands(case, job, 3, spread=rng.choice((3, 6, 10)))
+            job.pred = job.cands[2]
+            orig = predict(case.window, job, job.pred)
+            if model.search(case.window, job, orig, 0).start_index == 2:
+                break
+        ahead = case.results
+        case.queue_scored(job, orig, gate=Gate(results=ahead, marks=mark), unit_gate=Gate(marks=mark))
+        header = len(case.jobs) - len(job.beats())
+        bank = (bank_of_first_footprint(job, job.cands[2]) + 3) % 8
+        column = 12 + (bank & 1)
+        for burst in range(12):
+            gate = Gate(jobs=header + 1, results=ahead, delay=rng.randrange(8)) if burst == 0 else None
+            case.fill_burst(((bank - column) % 8) // 2 << 4 | column, 8, 64, gate=gate)
+        tag += 1
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.ring_config(4)
+    case.ring_update()
+    case.limit = 4
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
+    case.end(config=4, gaps=True)
+    return case
+
+
+def job_with_rounds(case, tag, x0, y0, rect, rounds, six=False):
+    """A job whose search at the case's limit runs the given number of rounds from candidate 0."""
+    rng = case.rng
+    job = make_job(tag, x0, y0, six=six, lam=256, rect=rect)
+    while True:
+        target = shifted(translation(16 * rng.randrange(-10, 10) + rng.randrange(16),
+                                     16 * rng.randrange(-10, 10) + rng.randrange(16)),
+                         tuple(rng.randrange(-30, 31) for _ in range(6)))
+        if not six:
+            target = target[:4] + (0, 0)
+        if not inside(case.window, job, target):
+            continue
+        job.cands = [None] + translation_cands(case, job, 7)
+        job.pred = shifted(target, tuple(rng.randrange(-5, 6) for _ in range(6)))
+        try:
+            orig, _ = search_for(case, job, target, lambda r: r.rounds == rounds and r.start_index == 0,
+                                 attempts=60)
+        except AssertionError:
+            continue
+        return job, orig
+
+
+def case_early_limits():
+    """Every round_limit with both models, each last phase followed by a waiting job and unit."""
+    case = Case("early_limits", 21)
+    rng = case.rng
+    picture = Pattern(a1=5, b1=7, c1=140, a2=slope(-8), b2=4, c2=30, seed=43, noise=3)
+    case.step(OP_WATCHDOG, 300)
+    case.step(OP_PACING, 100, 100, 100)
+    case.fill_pattern(picture, 0, 0, 16, 32)
+    rect = (1, 2, 14, 28)
+    tag = 100
+
+    def place():
+        return 40 + rng.randrange(40), 40 + rng.randrange(40)
+
+    # Chains of three jobs of each model under every limit. Limit 7 runs like 4, with round 4
+    # as the last phase.
+    for limit in (0, 1, 2, 3, 4, 7):
+        case.step(OP_WAIT_RESULTS, case.results)
+        case.ring_config(limit)
+        case.ring_update()
+        case.limit = limit
+        case.capture(CHECK_CONFIG | CHECK_IDLE, limit)
+        mark = case.mark()
+        for six in (False, True):
+            for k in range(3):
+                job, orig = four_round_job(case, tag, *place(), rect, six=six, limit=limit)
+                first = not six and k == 0
+                case.queue(job, orig, gate=Gate(marks=mark) if first else None,
+                           unit_gate=Gate(marks=mark) if first else None)
+                tag += 1
+
+        # A four-parameter job that a decision ends before its last phase: the next job waits
+        if limit in (2, 4):
+            job, orig = job_with_rounds(case, tag, *place(), rect, 1 if limit == 2 else 2)
+            case.queue(job, orig)
+            job, orig = four_round_job(case, tag + 1, *place(), rect, limit=limit)
+            case.queue(job, orig)
+            tag += 2
+
+        # All start candidates rejected: the start phase is last only at limit 0
+        if limit in (0, 2):
+            job = make_job(tag, *place(), six=limit == 2, rect=rect,
+                           cands=[translation(16 * 300, 16 * k) for k in range(5)])
+            case.queue(job, [0] * 256)
+            job, orig = four_round_job(case, tag + 1, *place(), rect, limit=limit)
+            case.queue(job, orig)
+            tag += 2
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.ring_config(4)
+    case.ring_update()
+    case.limit = 4
+    case.end(config=4, gaps=True)
+    return case
+
+
+def case_overlap_resets():
+    """A core reset, a ring reset and ring updates landing while two jobs overlap."""
+    case = Case("overlap_resets", 22)
+    rng = case.rng
+    picture = Pattern(a1=6, b1=4, c1=80, a2=slope(-5), b2=9, c2=210, seed=44, noise=3)
+    case.step(OP_WATCHDOG, 300)
+    case.step(OP_PACING, 100, 100, 100)
+    case.fill_pattern(picture, 0, 0, 16, 32)
+    left = (0, 0, 8, 32)
+    right = (8, 0, 8, 32)
+    tag = 150
+
+    def place(rect):
+        return 8 * rect[0] + 24 + rng.randrange(16), 30 + rng.randrange(60)
+
+    # Core resets while the next job has paired early and the current one is in round 4, the
+    # first as soon as the next job has read its unit and the second a cycle earlier. Both jobs
+    # are dropped and sent again, and a header, a unit and a fill beat offered while the ports
+    # are closed are taken at the first open edge. The fill writes a tile that only a later job
+    # reads.
+    for ahead, flags in ((2, RESET_NEXT_READING), (3, 0)):
+        mark = case.mark()
+        first = case.results
+        current, current_orig = four_round_job(case, tag, *place(left), left)
+        last = case.queue_scored(current, current_orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
+        following, following_orig = four_round_job(case, tag + 1, *place(left), left)
+        case.queue(following, following_orig)
+        reader, _ = four_round_job(case, tag + 2, *place(right), right)
+        case.wait_reads(last - ahead)
+        mark = case.mark()
+        before = case.window.copy()
+        hot = sorted(footprint_addresses(reader, reader.cands[0]))
+        addr = hot[len(hot) // 2]
+        case.fill_tile(addr, rng.getrandbits(256), gate=Gate(marks=mark, results=first, delay=12))
+        case.step(OP_CORE_RESET, 30, RESET_FIRST_ACCESS | RESET_OVERLAP | flags)
+        case.reads = 0
+        case.expect_reads(current, current_orig)
+        case.expect_reads(following, following_orig)
+        orig = predict(case.window, reader, shifted(reader.cands[0], (3, -2, 1, 2, 0, 0)))
+        stale = case.window.copy()
+        stale.write_tile(addr, before.tiles[addr])
+        assert model.search(case.window, reader, orig, case.limit) != model.search(stale, reader, orig, case.limit)
+        case.queue_scored(reader, orig)
+        case.step(OP_WAIT_RESULTS, case.results)
+        case.notes.append(f"core reset between the early pairing of job {tag + 1} and the decision of job {tag}")
+        tag += 3
+
+    # A ring reset while the next job has paired early, with limit 2 in the core. The host shifts
+    # limit 3 in on the first ring_clk edge after it. Both jobs keep limit 2, and the jobs after
+    # the update run under 3.
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.ring_config(2)
+    case.ring_update()
+    case.limit = 2
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
+    mark = case.mark()
+    job, orig = four_round_job(case, tag, *place(left), left, limit=2)
+    last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
+    job, orig = four_round_job(case, tag + 1, *place(left), left, limit=4)
+    assert model.search(case.window, job, orig, 2) != model.search(case.window, job, orig, 4)
+    case.queue_scored(job, orig)
+    case.wait_reads(last - 8)
+    case.step(OP_RING_RESET, 2)
+    case.step(OP_RING_LOAD, wide=3)
+    case.step(OP_WAIT_RESULTS, case.results)
+    case.step(OP_RING_CHECK, wide=3)
+    case.ring_update()
+    case.limit = 3
+    case.capture(CHECK_CONFIG | CHECK_IDLE, 3)
+    case.notes.append(f"ring reset between the early pairing of job {tag + 1} and the decision of job {tag}")
+    tag += 2
+
+    # Ring updates that the core copies between the next job's early pairing and the current
+    # job's decision, each followed by a capture on the first ring_clk edge after the update.
+    # The next job runs under the limit held at its pairing, the current job keeps its own, and
+    # the job after them pairs under the new one.
+    for old, new in ((3, 1), (1, 4), (2, 4)):
+        if old != case.limit:
+            case.ring_config(old)
+            case.ring_update()
+            case.limit = old
+        case.step(OP_WAIT_RESULTS, case.results)
+        case.capture(CHECK_CONFIG | CHECK_IDLE, old)
+        case.ring_config(new)
+        mark = case.mark()
+        job, orig = four_round_job(case, tag, *place(left), left, limit=old)
+        last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
+        job, orig = four_round_job(case, tag + 1, *place(left), left, limit=4)
+        assert model.search(case.window, job, orig, old) != model.search(case.window, job, orig, new)
+        case.queue_scored(job, orig)
+        case.limit = new
+        job, orig = four_round_job(case, tag + 2, *place(left), left, limit=4)
+        assert model.search(case.window, job, orig, old) != model.search(case.window, job, orig, new)
+        case.queue_scored(job, orig)
+        case.step(OP_RING_UPDATE_BEFORE, last & 0xFFFF, last >> 16, UPDATE_LEAD)
+        case.capture(CHECK_CONFIG, new)
+        case.step(OP_WAIT_RESULTS, case.results)
+        case.notes.append(f"ring update from limit {old} to {new} between the early pairing of job {tag + 1} "
+                          f"and the decision of job {tag}")
+        tag += 3
+    case.end(config=case.limit, gaps=True)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "sizes": case_sizes,
@@ -1824,6 +2341,9 @@
     "fills": case_fills,
     "turnaround": case_turnaround,
     "random": case_random,
+    "overlap": case_overlap,
+    "early_limits": case_early_limits,
+    "overlap_resets": case_overlap_resets,
 }
 
 
--- a/design.json
+++ b/design.json
@@ -43,7 +43,10 @@
       "+test=ring",
       "+test=fills",
       "+test=turnaround",
-      "+test=random"
+      "+test=random",
+      "+test=overlap",
+      "+test=early_limits",
+      "+test=overlap_resets"
     ]
   },
   "spec": "doc/specification.rst",
--- a/sim/fakeram7_128x64.v
+++ b/sim/fakeram7_128x64.v
@@ -1,5 +1,13 @@
 // Simulation model of the kit's fakeram7_128x64, which ships as an empty stub.
 // A read updates rd_out after the clock edge; a write leaves rd_out unchanged.
+// Each instance counts its reads in the package below, under a number taken in the order in
+// which the instances start, so that a testbench can follow the unit buffers' reads without
+// naming them. The counts are the same in the RTL and in a netlist.
+package fakeram7_128x64_reads;
+  int unsigned count [2] = '{0, 0};
+  int unsigned instances = 0;
+endpackage
+
 module fakeram7_128x64 (
   output reg  [63:0] rd_out,
   input  wire [6:0]   addr_in,
@@ -10,13 +18,22 @@
 );
 
   reg [63:0] mem [0:127];
+  int unsigned number;
+
+  initial begin
+    number = fakeram7_128x64_reads::instances;
+    fakeram7_128x64_reads::instances = fakeram7_128x64_reads::instances + 1;
+  end
 
   always @(posedge clk) begin
     if (ce_in) begin
       if (we_in)
         mem[addr_in] <= wd_in;
-      else
+      else begin
         rd_out <= mem[addr_in];
+        if (number < 2)
+          fakeram7_128x64_reads::count[number] = fakeram7_128x64_reads::count[number] + 1;
+      end
     end
   end
 
