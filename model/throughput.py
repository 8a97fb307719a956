#!/usr/bin/env python3
"""Cycle-approximate estimate of the sustained candidate rate on the reference workload."""

from __future__ import annotations

import argparse
import heapq
import math
import random
import sys
from dataclasses import dataclass, field

from ame_model import Job, Window, footprints, search, subblock_vectors

LANES = 4
COMPUTE_CYCLES = 4
BATCH_CYCLES = 16 * COMPUTE_CYCLES
FILL_ENTRIES = 2
TARGET_PCT = 85.0
NEVER = math.inf

# Pipeline of the round turnaround. A tile read at cycle 0 is selected at 1, shifted into the
# footprint at 2 and computed from 3. The next phase's first read comes at 16, which is 13 cycles
# after the last subblock of the phase entered the compute.
READ_TO_COMPUTE = 3
DECISION_TO_READ = 13


def footprint_tiles(x0, y0):
    """(address, bank) of every tile that a 5x5 footprint at (x0, y0) touches."""
    tiles = []
    for ty in (y0 >> 2, (y0 + 4) >> 2):
        for tx in sorted({x0 >> 3, (x0 + 4) >> 3}):
            tx &= 15
            ty &= 31
            tiles.append(((ty << 4) | tx, (tx + 2 * ty) & 7))
    return tiles


@dataclass
class Phase:
    """Steps of one phase: steps[k][lane] is the tile list of one subblock, or None when idle."""
    steps: list
    barrier_after: bool
    job: int


def candidate_tiles(job, cp):
    _, mvs = subblock_vectors(cp, job.w, job.h, job.six)
    return [footprint_tiles(x0, y0) for x0, y0, _, _ in footprints(job, mvs)]


def phase_steps(job, cps):
    steps = []
    for batch in range(0, len(cps), LANES):
        lanes = [candidate_tiles(job, cp) for cp in cps[batch:batch + LANES]]
        lanes += [None] * (LANES - len(lanes))
        for k in range(len(lanes[0])):
            steps.append([None if tiles is None else tiles[k] for tiles in lanes])
    return steps


def job_phases(job, trace, job_index):
    """Split a search trace into phases. Only a job that ends in round 4 skips the decision."""
    numbers = []
    groups = {}
    for phase, _, cp, _, _ in trace:
        if phase not in groups:
            numbers.append(phase)
            groups[phase] = []
        groups[phase].append(cp)
    phases = []
    for position, number in enumerate(numbers):
        last = position == len(numbers) - 1
        barrier = not (last and number == 4)
        phases.append(Phase(phase_steps(job, groups[number]), barrier, job_index))
    return phases


# Workload

def texture(x, y):
    # Periodic in 128 so that the ring holds the same picture wherever the unit is.
    angle = 2 * math.pi / 128
    value = (128 + 50 * math.sin(angle * 3 * x + 0.4) + 35 * math.sin(angle * (5 * x + 2 * y))
             + 30 * math.cos(angle * 4 * y + 1.1) + 12 * math.sin(angle * (11 * x - 7 * y)))
    return max(0, min(255, int(value)))


@dataclass
class Workload:
    phases: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    ending: dict = field(default_factory=dict)
    jobs: int = 0


def build_workload(job_count, seed, six_share, settled_share):
    rng = random.Random(seed)
    window = Window()
    window.load_picture(texture, 0, 0, 16, 32)
    workload = Workload(jobs=job_count)

    for index in range(job_count):
        x0 = 128 + 16 * (index % 32)
        y0 = 128 + 16 * ((index // 32) % 8)
        true_x = rng.randrange(-24, 25)
        true_y = rng.randrange(-24, 25)
        orig = [texture(x0 + x + true_x, y0 + y + true_y) for y in range(16) for x in range(16)]

        cands = []
        for _ in range(8):
            v0x = rng.randrange(-512, 513)
            v0y = rng.randrange(-512, 513)
            cands.append((v0x, v0y, v0x + rng.randrange(-16, 17), v0y + rng.randrange(-16, 17),
                          v0x + rng.randrange(-16, 17), v0y + rng.randrange(-16, 17)))

        # A start candidate right on the true motion ends the search early
        near = rng.randrange(8)
        jitter = 0 if rng.random() < settled_share else 12
        cands[near] = tuple(16 * t + rng.randrange(-jitter, jitter + 1) for t in (true_x, true_y) * 3)

        job = Job(tag=index & 255, x=x0, y=y0, w=16, h=16, six=rng.random() < six_share,
                  lam=0x400, rect_x=(x0 - 48) >> 3, rect_y=(y0 - 48) >> 2, rect_w=14, rect_h=28,
                  pred=cands[0], cands=cands)
        trace = []
        result = search(window, job, orig, trace=trace)
        assert not result.all_rejected
        phases = job_phases(job, trace, index)
        key = ("six" if job.six else "four", max(entry[0] for entry in trace))
        workload.ending[key] = workload.ending.get(key, 0) + 1
        workload.phases += phases

        # The fill stripe is the two tile columns outside the rectangle, raster order
        stripe = [(ty << 4) | ((job.rect_x + 14 + column) & 15) for ty in range(32) for column in (0, 1)]
        workload.fills.append((index, len(phases), stripe))
    return workload


# Cycle model

@dataclass
class Counters:
    cycles: int = 0
    work_lane_cycles: int = 0
    compute_stall_cycles: int = 0
    conflict_cycles: int = 0
    fill_refusal_cycles: int = 0
    fill_writes: int = 0
    fills_refused_by_lanes: int = 0
    fill_port_wait_cycles: int = 0
    turnarounds: list = field(default_factory=list)
    compute_gaps: list = field(default_factory=list)


class Engine:
    """Four lanes in lock step over a flat list of steps, one subblock of every lane per step.

    A phase barrier holds the fetchers until the previous phase's decision. Each lane owns
    `slots` footprints, counting the one in compute, and asks for its open footprint's tiles.
    """

    def __init__(self, phases, fills, any_order=True, slots=3, shared_banks=True):
        self.any_order = any_order
        self.slots = slots
        self.shared_banks = shared_banks
        self.phases_job = [phase.job for phase in phases]
        self.steps = []
        self.phase_of = []
        self.barrier_before = []
        self.first_step = []
        self.last_step = []
        barrier = False
        for number, phase in enumerate(phases):
            self.first_step.append(len(self.steps))
            for k, step in enumerate(phase.steps):
                self.steps.append(step)
                self.phase_of.append(number)
                self.barrier_before.append(k == 0 and barrier)
            self.last_step.append(len(self.steps) - 1)
            barrier = phase.barrier_after
        self.release = [NEVER if barrier else 0 for barrier in self.barrier_before]

        # A job's fill beats are offered evenly over its conflict-free compute time
        self.job_fills = {}
        for job, phase_count, stripe in fills:
            spacing = phase_count * 2 * BATCH_CYCLES / len(stripe)
            self.job_fills[job] = [(int(beat * spacing), addr) for beat, addr in enumerate(stripe)]
        self.job_start_step = {}
        for number, phase in enumerate(phases):
            self.job_start_step.setdefault(phase.job, self.first_step[number])

    def bank_key(self, lane, bank):
        return bank if self.shared_banks else (lane, bank)

    def run(self):
        counters = Counters()
        step_count = len(self.steps)
        fetch_step = [0] * LANES
        is_open = [False] * LANES
        outstanding = [[] for _ in range(LANES)]
        complete_at = [[None] * step_count for _ in range(LANES)]
        first_read = {}
        last_read = {}
        compute_start = [None] * step_count
        next_compute = 0
        finished = 0
        priority = 0
        fill_queue = []
        fill_offered = []
        started_jobs = set()
        fill_wins = False
        cycle = 0

        while finished < step_count or fill_queue or fill_offered:
            while finished < next_compute and compute_start[finished] + COMPUTE_CYCLES <= cycle:
                finished += 1

            # Open the next footprint when a slot is free and the phase is released
            for lane in range(LANES):
                while not is_open[lane] and fetch_step[lane] < step_count:
                    step = fetch_step[lane]
                    if self.release[step] > cycle or step > finished + self.slots - 1:
                        break
                    job = self.phases_job[self.phase_of[step]]
                    if job not in started_jobs and step == self.job_start_step[job]:
                        started_jobs.add(job)
                        for delay, addr in self.job_fills.get(job, []):
                            heapq.heappush(fill_offered, (cycle + delay, addr))
                    tiles = self.steps[step][lane]
                    if tiles:
                        outstanding[lane] = list(tiles)
                        is_open[lane] = True
                    else:
                        complete_at[lane][step] = -NEVER
                        fetch_step[lane] += 1

            # Fill write that was refused last cycle takes its bank first
            bank_owner = {}
            if fill_queue and fill_wins:
                bank = Window.bank_of(fill_queue[0])
                for lane in range(LANES):
                    bank_owner[self.bank_key(lane, bank)] = "fill"

            # Rotating-priority allocation, one read per bank and per lane
            granted = [None] * LANES
            wanting = [lane for lane in range(LANES) if is_open[lane]]
            for offset in range(LANES):
                lane = (priority + offset) % LANES
                if not is_open[lane]:
                    continue
                requests = outstanding[lane] if self.any_order else outstanding[lane][:1]
                keys = [(tile, self.bank_key(lane, tile[1])) for tile in requests]
                choice = next((pair for pair in keys if bank_owner.get(pair[1]) == pair[0][0]), None)
                if choice is None:
                    choice = next((pair for pair in keys if pair[1] not in bank_owner), None)
                if choice is not None:
                    bank_owner[choice[1]] = choice[0][0]
                    granted[lane] = choice[0]
            priority = (priority + 1) % LANES

            refused = [lane for lane in wanting if granted[lane] is None]
            owners = [bank_owner.get(self.bank_key(lane, tile[1]))
                      for lane in refused for tile in outstanding[lane]]
            counters.fill_refusal_cycles += "fill" in owners
            counters.conflict_cycles += any(isinstance(owner, int) for owner in owners)

            # Fill write loses to a lane read once, then wins
            if fill_queue:
                bank = Window.bank_of(fill_queue[0])
                if fill_wins or all(self.bank_key(lane, bank) not in bank_owner for lane in range(LANES)):
                    fill_queue.pop(0)
                    counters.fill_writes += 1
                    fill_wins = False
                else:
                    counters.fills_refused_by_lanes += 1
                    fill_wins = True

            # Fill port, one beat a cycle into the two-entry buffer
            if fill_offered and fill_offered[0][0] <= cycle:
                if len(fill_queue) < FILL_ENTRIES:
                    fill_queue.append(heapq.heappop(fill_offered)[1])
                else:
                    counters.fill_port_wait_cycles += 1

            # Tile reads
            for lane in range(LANES):
                if granted[lane] is None:
                    continue
                step = fetch_step[lane]
                outstanding[lane].remove(granted[lane])
                phase = self.phase_of[step]
                first_read.setdefault(phase, cycle)
                last_read[phase] = cycle
                if not outstanding[lane]:
                    complete_at[lane][step] = cycle
                    fetch_step[lane] += 1
                    is_open[lane] = False

            # Lock-step compute
            if next_compute < step_count:
                step = next_compute
                free = step == 0 or compute_start[step - 1] + COMPUTE_CYCLES <= cycle
                ready = all(complete_at[lane][step] is not None
                            and complete_at[lane][step] <= cycle - READ_TO_COMPUTE
                            for lane in range(LANES))
                if free and ready:
                    compute_start[step] = cycle
                    active = sum(1 for tiles in self.steps[step] if tiles)
                    counters.work_lane_cycles += COMPUTE_CYCLES * active
                    if step > 0:
                        gap = cycle - compute_start[step - 1] - COMPUTE_CYCLES
                        if self.barrier_before[step]:
                            counters.compute_gaps.append(gap)
                        else:
                            counters.compute_stall_cycles += gap
                    phase = self.phase_of[step]
                    if step == self.last_step[phase] and step + 1 < step_count and self.barrier_before[step + 1]:
                        self.release[step + 1] = cycle + DECISION_TO_READ
                    next_compute += 1
            cycle += 1

        counters.cycles = compute_start[-1] + COMPUTE_CYCLES - compute_start[0]
        for phase in range(1, len(self.first_step)):
            if self.barrier_before[self.first_step[phase]]:
                counters.turnarounds.append(first_read[phase] - last_read[phase - 1])
        return counters


def rate_pct(counters):
    return 100.0 * counters.work_lane_cycles / (LANES * counters.cycles)


def report(columns):
    rows = [
        ("cycles", lambda c: c.cycles),
        ("rate (%)", lambda c: f"{rate_pct(c):.1f}"),
        ("conflict refusal cycles", lambda c: c.conflict_cycles),
        ("fill refusal cycles", lambda c: c.fill_refusal_cycles),
        ("lock-step stall cycles", lambda c: c.compute_stall_cycles),
        ("fill writes", lambda c: c.fill_writes),
        ("fill writes refused once", lambda c: c.fills_refused_by_lanes),
        ("fill port wait cycles", lambda c: c.fill_port_wait_cycles),
        ("phase boundary idle, mean", lambda c: f"{sum(c.compute_gaps) / max(1, len(c.compute_gaps)):.1f}"),
        ("phase boundary idle, max", lambda c: max(c.compute_gaps, default=0)),
        ("last read to first read, max", lambda c: max(c.turnarounds, default=0)),
    ]
    print(f"{'':30s}" + "".join(f"{title:>16s}" for title, _ in columns))
    for name, value in rows:
        print(f"{name:30s}" + "".join(f"{str(value(counters)):>16s}" for _, counters in columns))


def pair_case():
    """Design review case: translational candidates (-16, +4) samples apart want one bank at a time."""
    job = Job(tag=0, x=256, y=256, w=16, h=16, six=False, lam=0, rect_x=24, rect_y=52,
              rect_w=16, rect_h=24, pred=(0,) * 6, cands=[])
    base = (4 * 16 + 6, 2 * 16 + 3)
    other = (base[0] - 16 * 16, base[1] + 4 * 16)
    pair = [Phase(phase_steps(job, [base * 3, other * 3] * 4), True, 0)]
    alone = [Phase(phase_steps(job, [base * 3] * 8), True, 0)]
    batches = 2

    print("(-16, +4) translational pair, two batches")
    print(f"{'fetcher':30s}{'stall cycles':>16s}{'without pair':>16s}{'added a batch':>16s}")
    added = {}
    for name, any_order, slots in (("any order, three footprints", True, 3),
                                   ("fixed order, two footprints", False, 2)):
        with_pair = Engine(pair, [], any_order=any_order, slots=slots).run().compute_stall_cycles
        without = Engine(alone, [], any_order=any_order, slots=slots).run().compute_stall_cycles
        added[name] = (with_pair - without) / batches
        print(f"{name:30s}{with_pair:16d}{without:16d}{added[name]:16.1f}")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--six-share", type=float, default=0.25)
    parser.add_argument("--settled-share", type=float, default=0.5)
    args = parser.parse_args()

    workload = build_workload(args.jobs, args.seed, args.six_share, args.settled_share)
    print(f"{args.jobs} jobs of 16x16, eight start candidates and 64 fill beats each")
    for (model, last_round), jobs in sorted(workload.ending.items()):
        print(f"  {model}-parameter, ending after round {last_round}: {jobs}")
    print()

    ideal = Engine(workload.phases, [], shared_banks=False).run()
    counters = Engine(workload.phases, workload.fills).run()
    report([("conflict-free", ideal), ("workload", counters)])
    print()
    added = pair_case()
    print()

    rate = rate_pct(counters)
    print(f"conflict and fill cost {rate_pct(ideal) - rate:.1f} points")
    print(f"ESTIMATE sustained_rate_pct {rate:.1f} ({'reaches' if rate >= TARGET_PCT else 'misses'} 85)")
    return 0 if rate >= TARGET_PCT and added["any order, three footprints"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
