--- a/model/ame_model.py
+++ b/model/ame_model.py
@@ -600,6 +600,32 @@
     return run_search(job, evaluate, round_limit, trace)
 
 
+# Job to job
+
+def last_phase(round_limit):
+    """Number of the phase that no decision can follow with a round: round 4, or the round at the limit."""
+    return min(round_limit, 4)
+
+
+def ends_in_last_phase(trace, round_limit):
+    """Whether a search trace ends in its last phase, after which the next job may pair early.
+
+    A four-parameter job that ends after round 1 or 3 ends by a decision that could have started
+    another round, so its final phase is not a last phase.
+    """
+    return max(entry[0] for entry in trace) == last_phase(round_limit)
+
+
+def pairs_early(job, unit_tag, unit_beats, unit_complete, results_waiting, config_valid=True):
+    """Whether the parked job pairs with the unit behind the head during a last phase.
+
+    Only a clean pairing is made early. Every other outcome of the pairing rule waits for the
+    current job's final decision, and so does a job while a result sits in either result slot.
+    """
+    return (unit_complete and pairing(job.tag, unit_tag) == "paired"
+            and unit_beats == (job.w // 4) * (job.h // 4) and results_waiting == 0 and config_valid)
+
+
 # Self-test
 
 def _check(condition, message, failures):
@@ -914,6 +940,50 @@
     _check(result.pack() == all_rejected_result(3).pack(), "all-rejected encoding", failures)
 
 
+def _test_job_to_job(failures):
+    job = Job(tag=3, x=0, y=0, w=16, h=16, six=False, lam=0, rect_x=0, rect_y=0, rect_w=16,
+              rect_h=32, pred=(0,) * 6, cands=[(0, 0, 0, 0, 11, 12), (8, 0, 0, 0, 21, 22)])
+    _check([last_phase(limit) for limit in range(8)] == [0, 1, 2, 3, 4, 4, 4, 4], "last phase by limit", failures)
+
+    # Four-parameter: round 4 and the round at the limit are last, rounds 1 and 3 otherwise are not
+    improves = _hand_search_cost((9, -2, 0, 3, 0, 0), (1, 1, 2, 1, 0, 0))
+    for limit, final, last in ((4, 4, True), (3, 3, True), (2, 2, True), (1, 1, True), (0, 0, True)):
+        trace = []
+        run_search(job, improves, limit, trace)
+        _check(max(entry[0] for entry in trace) == final and ends_in_last_phase(trace, limit) == last,
+               f"four-parameter search at limit {limit}", failures)
+    settled = _hand_search_cost((8, 0, 0, 0, 0, 0), (1, 1, 1, 1, 0, 0))
+    for limit, final, last in ((4, 3, False), (2, 1, False), (7, 3, False), (3, 3, True)):
+        trace = []
+        run_search(job, settled, limit, trace)
+        _check(max(entry[0] for entry in trace) == final and ends_in_last_phase(trace, limit) == last,
+               f"four-parameter search settled at round 1, limit {limit}", failures)
+
+    # Six-parameter: every round up to the limit runs, so the final phase is always last
+    job.six = True
+    for limit in range(8):
+        trace = []
+        run_search(job, settled, limit, trace)
+        _check(ends_in_last_phase(trace, limit), f"six-parameter search at limit {limit}", failures)
+
+    # All rejected ends after the start phase, which is last only at limit 0
+    trace = []
+    run_search(job, lambda cp: (True, COST_NONE, False), 0, trace)
+    _check(ends_in_last_phase(trace, 0), "all rejected at limit 0", failures)
+    trace = []
+    run_search(job, lambda cp: (True, COST_NONE, False), 2, trace)
+    _check(not ends_in_last_phase(trace, 2), "all rejected at limit 2", failures)
+
+    # Only a clean pairing is made early
+    _check(pairs_early(job, 3, 16, True, 0), "clean early pairing", failures)
+    _check(not pairs_early(job, 4, 16, True, 0), "job older is judged at the decision", failures)
+    _check(not pairs_early(job, 2, 16, True, 0), "unit older is judged at the decision", failures)
+    _check(not pairs_early(job, 3, 32, True, 0), "wrong length is judged at the decision", failures)
+    _check(not pairs_early(job, 3, 16, False, 0), "unit still arriving", failures)
+    _check(not pairs_early(job, 3, 16, True, 1), "result waiting at the port", failures)
+    _check(not pairs_early(job, 3, 16, True, 0, config_valid=False), "reload pending", failures)
+
+
 def _test_ramp_search(failures):
     # Horizontal ramp, original one sample to the right: translation (16, 0) matches exactly
     window = Window()
@@ -1010,6 +1080,7 @@
         ("rectangle", lambda: _test_rectangle(failures)),
         ("score", lambda: _test_score(failures, rng)),
         ("search control", lambda: _test_search_control(failures)),
+        ("job to job", lambda: _test_job_to_job(failures)),
         ("ramp search", lambda: _test_ramp_search(failures)),
         ("vvc cases", lambda: _test_vvc_cases(failures, os.path.normpath(cases))),
         ("speed", lambda: _test_speed(failures, rng)),
--- a/model/throughput.py
+++ b/model/throughput.py
@@ -1,5 +1,10 @@
 #!/usr/bin/env python3
-"""Cycle-approximate estimate of the sustained candidate rate on the reference workload."""
+"""Cycle-approximate estimate of the sustained candidate rate on the reference workload.
+
+The next job pairs early after a last phase (release 1.1) when both result slots are empty. The
+workload's jobs and units are always waiting in their stores, so only the result port can hold
+an early pairing back. --release 1.0 gives the frozen rule, a decision after every phase.
+"""
 
 from __future__ import annotations
 
@@ -10,7 +15,7 @@
 import sys
 from dataclasses import dataclass, field
 
-from ame_model import Job, Window, footprints, search, subblock_vectors
+from ame_model import Job, Window, footprints, last_phase, search, subblock_vectors
 
 LANES = 4
 COMPUTE_CYCLES = 4
@@ -20,10 +25,12 @@
 NEVER = math.inf
 
 # Pipeline of the round turnaround. A tile read at cycle 0 is selected at 1, shifted into the
-# footprint at 2 and computed from 3. The next phase's first read comes at 16, which is 13 cycles
-# after the last subblock of the phase entered the compute.
+# footprint at 2 and computed from 3. The decision comes at 13, 10 cycles after the last subblock
+# of the phase entered the compute, and the next phase's first read at 16.
 READ_TO_COMPUTE = 3
-DECISION_TO_READ = 13
+COMPUTE_TO_DECISION = 10
+DECISION_TO_READ = 3
+RESULT_SLOTS = 2
 
 
 def footprint_tiles(x0, y0):
@@ -39,10 +46,15 @@
 
 @dataclass
 class Phase:
-    """Steps of one phase: steps[k][lane] is the tile list of one subblock, or None when idle."""
+    """Steps of one phase: steps[k][lane] is the tile list of one subblock, or None when idle.
+
+    A phase with barrier_after set is followed by its job's decision. One without it is a last
+    phase, and the next job may pair early.
+    """
     steps: list
     barrier_after: bool
     job: int
+    final: bool = False
 
 
 def candidate_tiles(job, cp):
@@ -60,8 +72,8 @@
     return steps
 
 
-def job_phases(job, trace, job_index):
-    """Split a search trace into phases. Only a job that ends in round 4 skips the decision."""
+def job_phases(job, trace, job_index, round_limit=4, release="1.1"):
+    """Split a search trace into phases. Only a last phase may go without the decision."""
     numbers = []
     groups = {}
     for phase, _, cp, _, _ in trace:
@@ -71,9 +83,9 @@
         groups[phase].append(cp)
     phases = []
     for position, number in enumerate(numbers):
-        last = position == len(numbers) - 1
-        barrier = not (last and number == 4)
-        phases.append(Phase(phase_steps(job, groups[number]), barrier, job_index))
+        final = position == len(numbers) - 1
+        barrier = not (release == "1.1" and number == last_phase(round_limit))
+        phases.append(Phase(phase_steps(job, groups[number]), barrier, job_index, final))
     return phases
 
 
@@ -95,7 +107,7 @@
     jobs: int = 0
 
 
-def build_workload(job_count, seed, six_share, settled_share):
+def build_workload(job_count, seed, six_share, settled_share, round_limit=4, release="1.1"):
     rng = random.Random(seed)
     window = Window()
     window.load_picture(texture, 0, 0, 16, 32)
@@ -124,9 +136,9 @@
                   lam=0x400, rect_x=(x0 - 48) >> 3, rect_y=(y0 - 48) >> 2, rect_w=14, rect_h=28,
                   pred=cands[0], cands=cands)
         trace = []
-        result = search(window, job, orig, trace=trace)
+        result = search(window, job, orig, round_limit, trace)
         assert not result.all_rejected
-        phases = job_phases(job, trace, index)
+        phases = job_phases(job, trace, index, round_limit, release)
         key = ("six" if job.six else "four", max(entry[0] for entry in trace))
         workload.ending[key] = workload.ending.get(key, 0) + 1
         workload.phases += phases
@@ -151,23 +163,33 @@
     fill_port_wait_cycles: int = 0
     turnarounds: list = field(default_factory=list)
     compute_gaps: list = field(default_factory=list)
+    next_job_gaps: list = field(default_factory=list)
+    early_pairings: int = 0
+    held_by_result: int = 0
 
 
 class Engine:
     """Four lanes in lock step over a flat list of steps, one subblock of every lane per step.
 
-    A phase barrier holds the fetchers until the previous phase's decision. Each lane owns
-    `slots` footprints, counting the one in compute, and asks for its open footprint's tiles.
+    A phase barrier holds the fetchers until the previous phase's decision. After a last phase
+    the next job's first step waits instead for both result slots to be empty, and falls back to
+    the decision if they are not by then. Each lane owns `slots` footprints, counting the one in
+    compute, and asks for its open footprint's tiles. Results leave the port when a random ready
+    allows it.
     """
 
-    def __init__(self, phases, fills, any_order=True, slots=3, shared_banks=True):
+    def __init__(self, phases, fills, any_order=True, slots=3, shared_banks=True, result_ready=100, seed=1):
         self.any_order = any_order
         self.slots = slots
         self.shared_banks = shared_banks
+        self.result_ready = result_ready
+        self.ready_rng = random.Random(seed)
         self.phases_job = [phase.job for phase in phases]
+        self.phases_final = [phase.final for phase in phases]
         self.steps = []
         self.phase_of = []
         self.barrier_before = []
+        self.early_before = []
         self.first_step = []
         self.last_step = []
         barrier = False
@@ -177,9 +199,11 @@
                 self.steps.append(step)
                 self.phase_of.append(number)
                 self.barrier_before.append(k == 0 and barrier)
+                self.early_before.append(k == 0 and number > 0 and not barrier)
             self.last_step.append(len(self.steps) - 1)
             barrier = phase.barrier_after
         self.release = [NEVER if barrier else 0 for barrier in self.barrier_before]
+        self.paired = [not early for early in self.early_before]
 
         # A job's fill beats are offered evenly over its conflict-free compute time
         self.job_fills = {}
@@ -210,18 +234,42 @@
         fill_offered = []
         started_jobs = set()
         fill_wins = False
+        results = []
+        decisions = []
         cycle = 0
 
-        while finished < step_count or fill_queue or fill_offered:
+        while finished < step_count or fill_queue or fill_offered or results or decisions:
             while finished < next_compute and compute_start[finished] + COMPUTE_CYCLES <= cycle:
                 finished += 1
 
-            # Open the next footprint when a slot is free and the phase is released
+            # Result port: a final decision writes a slot, and the port drains one a cycle
+            if decisions and decisions[0][0] <= cycle:
+                _, early_step = decisions.pop(0)
+                results.append(cycle)
+                assert len(results) <= RESULT_SLOTS
+                if early_step is not None and not self.paired[early_step]:
+                    # The window closed without an early pairing, so the next job pairs now
+                    counters.held_by_result += 1
+                    self.paired[early_step] = True
+                    self.release[early_step] = cycle + DECISION_TO_READ
+            if results and results[0] < cycle and self.ready_rng.randrange(100) < self.result_ready:
+                results.pop(0)
+
+            # Open the next footprint when a slot is free and the phase is released. The first
+            # step after a last phase pairs early only with both result slots empty, and a job
+            # that pairs at a decision needs the pending slot free.
             for lane in range(LANES):
                 while not is_open[lane] and fetch_step[lane] < step_count:
                     step = fetch_step[lane]
                     if self.release[step] > cycle or step > finished + self.slots - 1:
                         break
+                    if self.early_before[step] and not self.paired[step]:
+                        if results:
+                            break
+                        self.paired[step] = True
+                        counters.early_pairings += 1
+                    elif (self.barrier_before[step] or self.early_before[step]) and len(results) >= RESULT_SLOTS:
+                        break
                     job = self.phases_job[self.phase_of[step]]
                     if job not in started_jobs and step == self.job_start_step[job]:
                         started_jobs.add(job)
@@ -310,13 +358,20 @@
                     counters.work_lane_cycles += COMPUTE_CYCLES * active
                     if step > 0:
                         gap = cycle - compute_start[step - 1] - COMPUTE_CYCLES
-                        if self.barrier_before[step]:
+                        if self.barrier_before[step] or self.release[step] > 0:
                             counters.compute_gaps.append(gap)
+                        elif self.early_before[step]:
+                            # Two unit reads a subblock, two cycles apart, so the gap in reads is 2 more
+                            counters.next_job_gaps.append(gap + 2)
                         else:
                             counters.compute_stall_cycles += gap
                     phase = self.phase_of[step]
-                    if step == self.last_step[phase] and step + 1 < step_count and self.barrier_before[step + 1]:
-                        self.release[step + 1] = cycle + DECISION_TO_READ
+                    following = step + 1 if step + 1 < step_count else None
+                    if step == self.last_step[phase] and following is not None and self.barrier_before[following]:
+                        self.release[following] = cycle + COMPUTE_TO_DECISION + DECISION_TO_READ
+                    if step == self.last_step[phase] and self.phases_final[phase]:
+                        early = following if following is not None and self.early_before[following] else None
+                        decisions.append((cycle + COMPUTE_TO_DECISION, early))
                     next_compute += 1
             cycle += 1
 
@@ -344,6 +399,9 @@
         ("phase boundary idle, mean", lambda c: f"{sum(c.compute_gaps) / max(1, len(c.compute_gaps)):.1f}"),
         ("phase boundary idle, max", lambda c: max(c.compute_gaps, default=0)),
         ("last read to first read, max", lambda c: max(c.turnarounds, default=0)),
+        ("early pairings", lambda c: c.early_pairings),
+        ("held back by a waiting result", lambda c: c.held_by_result),
+        ("next-job gap in unit reads, max", lambda c: max(c.next_job_gaps, default="-")),
     ]
     print(f"{'':30s}" + "".join(f"{title:>16s}" for title, _ in columns))
     for name, value in rows:
@@ -378,16 +436,21 @@
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--six-share", type=float, default=0.25)
     parser.add_argument("--settled-share", type=float, default=0.5)
+    parser.add_argument("--limit", type=int, default=4, choices=range(8), help="round_limit of every job")
+    parser.add_argument("--result-ready", type=int, default=100, choices=range(1, 101), metavar="1..100",
+                        help="percent of cycles with result_ready high")
+    parser.add_argument("--release", choices=("1.0", "1.1"), default="1.1")
     args = parser.parse_args()
 
-    workload = build_workload(args.jobs, args.seed, args.six_share, args.settled_share)
-    print(f"{args.jobs} jobs of 16x16, eight start candidates and 64 fill beats each")
+    workload = build_workload(args.jobs, args.seed, args.six_share, args.settled_share, args.limit, args.release)
+    print(f"{args.jobs} jobs of 16x16, eight start candidates and 64 fill beats each, round_limit {args.limit}, "
+          f"release {args.release} pairing")
     for (model, last_round), jobs in sorted(workload.ending.items()):
         print(f"  {model}-parameter, ending after round {last_round}: {jobs}")
     print()
 
     ideal = Engine(workload.phases, [], shared_banks=False).run()
-    counters = Engine(workload.phases, workload.fills).run()
+    counters = Engine(workload.phases, workload.fills, result_ready=args.result_ready, seed=args.seed).run()
     report([("conflict-free", ideal), ("workload", counters)])
     print()
     added = pair_case()
@@ -396,6 +459,8 @@
     rate = rate_pct(counters)
     print(f"conflict and fill cost {rate_pct(ideal) - rate:.1f} points")
     print(f"ESTIMATE sustained_rate_pct {rate:.1f} ({'reaches' if rate >= TARGET_PCT else 'misses'} 85)")
+    if counters.next_job_gaps:
+        print(f"ESTIMATE next_job_gap_cycles {max(counters.next_job_gaps)}")
     return 0 if rate >= TARGET_PCT and added["any order, three footprints"] == 0 else 1
 
 
