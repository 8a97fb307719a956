#!/usr/bin/env python3
"""Cycle model of the lanes, the bank allocator and the search's descriptor flow, for the sustained
candidate rate on the reference workload and the next-job gap.

The next job pairs early after a last phase (release 1.1) when both result slots are empty. The
workload's jobs and units are always waiting in their stores, so only the result port can hold
an early pairing back.
"""

from __future__ import annotations

import argparse
import heapq
import math
import random
import sys
from dataclasses import dataclass, field

from ame_model import Job, Window, footprints, last_phase, search, subblock_vectors

LANES = 4
COMPUTE_CYCLES = 4
BATCH_CYCLES = 16 * COMPUTE_CYCLES
TARGET_PCT = 85.0
RULES = {
    "1.1.1": "a slot resumes one past the quadrant it asked last",
    "c1": "every slot starts at the quadrant of bank index + order count, modulo 4, in every cycle",
    "c2": "c1, and a first choice only ever at a slot's start quadrant",
    "c3": "c2 while two jobs overlap, else 1.1.1",
    "c3s": "1.1.1, and while two jobs overlap the first choice is masked to the banks of index + order count",
    "1.2": "c3s only while a slot also holds the first footprint of a candidate",
    "1.3": "1.2, and a candidate's last footprint asks for nothing while the footprint ahead has a tile outstanding",
}
NEVER = math.inf

# A subblock whose start register is high in cycle s reads its unit in cycles s + 1 and s + 3.
# Its SATD is valid at s + 10, compared at s + 11, and the round decision is registered at s + 12.
FIRST_UNIT_READ = 1
LAST_UNIT_READ = 3
COMPARE_DONE = 12
DECISION = 12

# Cycles between the last result of one group of jobs and the first job of the next, for jobs
# that wait for the port to drain
GROUP_PAUSE = 200


# Descriptors

@dataclass(frozen=True)
class Footprint:
    """Tiles of one descriptor. Quadrant q holds tile column x0 + (q & 1) and tile row y0 + (q >> 1),
    in bank base + q, and pending has a bit for each quadrant to read."""
    base: int
    words: tuple
    pending: int
    wide: bool
    delay: int
    idle: bool


IDLE = Footprint(0, (0, 0, 0, 0), 0, False, 0, True)
_footprints = {}


def footprint(x0, y0, last):
    key = (x0 & 127, y0 & 127, last)
    found = _footprints.get(key)
    if found is None:
        x, y = key[0], key[1]
        tile_x = x >> 3
        tile_y = y >> 2
        next_x = (tile_x + 1) & 15
        next_y = (tile_y + 1) & 31
        wide = bool(x & 4)
        words = (2 * tile_y + (tile_x >> 3), 2 * tile_y + (next_x >> 3),
                 2 * next_y + (tile_x >> 3), 2 * next_y + (next_x >> 3))
        # A two-tile footprint that ends a candidate waits two cycles before it asks
        found = Footprint((tile_x + 2 * tile_y) & 7, words, 0b1111 if wide else 0b0101, wide,
                          2 if last and not wide else 0, False)
        _footprints[key] = found
    return found


@dataclass(eq=False)
class Step:
    """One subblock of a batch, with a descriptor for each lane."""
    prints: tuple
    active: int
    last: bool
    subblock: int = 0
    job: int = 0
    phase: int = 0
    batch: int = 0
    closes: bool = False


@dataclass
class Phase:
    """Batches of one phase. A last phase is one that no decision can follow with a round, so the
    next job may pair early behind it."""
    number: int
    batches: list
    last: bool


@dataclass
class JobPlan:
    """Phases of one job in the order they run. A job that waits is not started before every
    earlier result has left the port."""
    phases: list
    count: int
    wait: bool = False
    result_ready: int | None = None


def candidate_places(job, cp):
    _, mvs = subblock_vectors(cp, job.w, job.h, job.six)
    return [(x0, y0) for x0, y0, _, _ in footprints(job, mvs)]


def batch_steps(job, cps):
    places = [candidate_places(job, cp) for cp in cps] + [None] * (LANES - len(cps))
    count = (job.w // 4) * (job.h // 4)
    steps = []
    for k in range(count):
        last = k == count - 1
        prints = tuple(IDLE if lane is None else footprint(*lane[k], last) for lane in places)
        steps.append(Step(prints, len(cps), last, k))
    return steps


def plan_job(job, trace, round_limit=4, release="1.1", wait=False):
    """Phases of a search trace, in batches of four candidates."""
    numbers = []
    groups = {}
    for number, _, cp, _, _ in trace:
        if number not in groups:
            numbers.append(number)
            groups[number] = []
        groups[number].append(cp)
    phases = []
    for number in numbers:
        cps = groups[number]
        batches = [batch_steps(job, cps[first:first + LANES]) for first in range(0, len(cps), LANES)]
        phases.append(Phase(number, batches, release == "1.1" and number == last_phase(round_limit)))
    return JobPlan(phases, len(job.cands), wait)


# Workload

def texture(x, y):
    # Periodic in 128 so that the ring holds the same picture wherever the unit is.
    angle = 2 * math.pi / 128
    value = (128 + 50 * math.sin(angle * 3 * x + 0.4) + 35 * math.sin(angle * (5 * x + 2 * y))
             + 30 * math.cos(angle * 4 * y + 1.1) + 12 * math.sin(angle * (11 * x - 7 * y)))
    return max(0, min(255, int(value)))


@dataclass
class Workload:
    jobs: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    ending: dict = field(default_factory=dict)


def build_workload(job_count, seed, six_share, settled_share, round_limit=4, release="1.1"):
    rng = random.Random(seed)
    window = Window()
    window.load_picture(texture, 0, 0, 16, 32)
    workload = Workload()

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
        result = search(window, job, orig, round_limit, trace)
        assert not result.all_rejected
        plan = plan_job(job, trace, round_limit, release)
        key = ("six" if job.six else "four", max(entry[0] for entry in trace))
        workload.ending[key] = workload.ending.get(key, 0) + 1
        workload.jobs.append(plan)

        # The fill stripe is the two tile columns outside the rectangle, raster order
        stripe = [(ty << 4) | ((job.rect_x + 14 + column) & 15) for ty in range(32) for column in (0, 1)]
        workload.fills.append((index, len(plan.phases), stripe))
    return workload


# Fill sources, which drive the fill port as the testbench does

class TimedFills:
    """Beats offered in order, each from a given cycle on."""

    def __init__(self):
        self.queue = []
        self.count = 0

    def add(self, cycle, addr):
        heapq.heappush(self.queue, (cycle, self.count, addr))
        self.count += 1

    def start_job(self, job, cycle):
        pass

    def drive(self, cycle, unit_reads, results):
        if self.queue and self.queue[0][0] <= cycle:
            return heapq.heappop(self.queue)[2]
        return None

    def done(self):
        return not self.queue


class JobFills(TimedFills):
    """The workload's stripe of each job, offered evenly over its conflict-free compute time from
    the cycle the job starts."""

    def __init__(self, fills):
        super().__init__()
        self.beats = {}
        for job, phase_count, stripe in fills:
            spacing = phase_count * 2 * BATCH_CYCLES / len(stripe)
            self.beats[job] = [(int(beat * spacing), addr) for beat, addr in enumerate(stripe)]

    def start_job(self, job, cycle):
        for delay, addr in self.beats.pop(job, []):
            self.add(cycle + delay, addr)


@dataclass
class Burst:
    """Fill beats that go out once the unit reads reach a count, after a delay, each offered in a
    cycle with the given chance."""
    reads: int
    delay: int
    addrs: list
    percent: int = 100


class BurstFills:
    def __init__(self, bursts, seed=1):
        self.bursts = list(bursts)
        self.rng = random.Random(seed)
        self.index = 0
        self.beat = 0
        self.wait = None

    def start_job(self, job, cycle):
        pass

    def drive(self, cycle, unit_reads, results):
        if self.index >= len(self.bursts):
            return None
        burst = self.bursts[self.index]
        if self.wait is None:
            if unit_reads < burst.reads:
                return None
            self.wait = burst.delay
        if self.wait > 0:
            self.wait -= 1
            return None
        if burst.percent < 100 and self.rng.randrange(100) >= burst.percent:
            return None
        addr = burst.addrs[self.beat]
        self.beat += 1
        if self.beat == len(burst.addrs):
            self.index += 1
            self.beat = 0
            self.wait = None
        return addr

    def done(self):
        return self.index >= len(self.bursts)


# Lanes

def pick_table():
    """First and second outstanding quadrant of each pending mask, counted from each start quadrant."""
    table = []
    for pending in range(16):
        row = []
        for start in range(4):
            order = [q for q in ((start + step) & 3 for step in range(4)) if pending >> q & 1]
            row.append((order[0] if order else -1, order[1] if len(order) > 1 else -1))
        table.append(row)
    return table


PICKS = pick_table()
NEW = 2


class Lane:
    """One lane's skid register, two fetch slots, choice registers and compute control, cycle by
    cycle as the RTL has them. A choice is a (slot, quadrant) pair, with slot NEW for a descriptor
    that arrives this cycle."""

    __slots__ = ("index", "rule", "hold", "ready", "loaded", "head", "pending", "delay", "slot",
                 "request", "second", "request_mask", "second_mask", "start_from", "start", "active", "row",
                 "take", "source", "load", "target", "free", "pop")

    def __init__(self, index, rule):
        self.index = index
        self.rule = rule
        self.hold = None
        self.ready = False
        self.loaded = [False, False]
        self.head = 0
        self.pending = [0, 0]
        self.delay = [0, 0]
        self.slot = [None, None]
        self.request = None
        self.second = None
        self.request_mask = 0
        self.second_mask = 0
        self.start_from = [0, 0]
        self.start = False
        self.active = False
        self.row = 0

    def prepare(self, fp_valid, descriptor):
        """Intake before the grant. Returns the lane's ready for a start in the next cycle."""
        pop = self.start
        loaded = self.loaded
        head = self.head
        free = not (loaded[0] and loaded[1])
        if free:
            target = head ^ 1 if loaded[head] else head
        else:
            target = head
        take = fp_valid and self.ready
        source = self.hold if self.hold is not None else (descriptor if take else None)
        load = (free or pop) and source is not None
        self.pop = pop
        self.free = free
        self.target = target
        self.take = take
        self.source = source
        self.load = load

        # Lock step, decided a cycle ahead from the pending masks before this cycle's grant
        if pop or (self.active and self.row < 2):
            return False
        head_after = head ^ 1 if pop else head
        if load and target == head_after:
            return source[0].pending == 0
        return loaded[head_after] and self.pending[head_after] == 0

    def tile(self, choice, new):
        slot, quadrant = choice
        prints = new if slot == NEW else self.slot[slot][0]
        return (prints.base + quadrant) & 7, prints.words[quadrant]

    def advance(self, grant_first, grant_second, start_next, order_count, apart):
        rule = self.rule
        pending = self.pending
        mask = self.second_mask if grant_second else self.request_mask if grant_first else 0
        kept = [pending[0] & ~mask & 15, pending[1] & ~(mask >> 4) & 15]
        delay = self.delay
        left = [delay[0] - 1 if delay[0] else 0, delay[1] - 1 if delay[1] else 0]
        wants = [kept[0] != 0 and left[0] == 0, kept[1] != 0 and left[1] == 0]
        head = self.head
        head_outstanding = rule == "1.3" and kept[head] != 0
        if head_outstanding and self.loaded[head ^ 1] and self.slot[head ^ 1][1].last:
            wants[head ^ 1] = False
        held = head if wants[head] else head ^ 1
        other = held ^ 1
        held_wants = wants[0] or wants[1]
        other_wants = wants[other]
        source = self.source
        target = self.target
        new = source[0] if source is not None else None
        new_wants = self.free and new is not None and not new.idle and new.delay == 0
        if head_outstanding and new_wants and source[1].last:
            new_wants = False
        new_next = 1 if new is not None and new.wide else 2
        start_from = self.start_from
        lead, following = PICKS[kept[held]][start_from[held]]
        restart = PICKS[kept[other]][0][0]
        strict = apart if rule == "c3" else rule == "c2"

        first = second = None
        if not strict:
            if held_wants:
                first = (held, lead)
                if following >= 0:
                    second = (held, following)
                elif other_wants:
                    second = (other, restart)
                elif new_wants:
                    second = (NEW, 0)
            elif new_wants:
                first = (NEW, 0)
                second = (NEW, new_next)
        else:
            # Keep apart: a first choice is only the tile at a slot's start quadrant
            other_lead = PICKS[kept[other]][start_from[other]][0]
            held_hit = held_wants and lead == start_from[held]
            other_hit = not held_hit and other_wants and other_lead == start_from[other]
            held_second = following if held_hit else lead
            if held_hit:
                first = (held, lead)
            elif other_hit:
                first = (other, other_lead)
            elif not held_wants and new_wants:
                first = (NEW, 0)
            if held_wants and held_second >= 0:
                second = (held, held_second)
            elif held_hit and other_wants:
                second = (other, restart)
            elif held_wants and new_wants:
                second = (NEW, 0)
            elif not held_wants and new_wants:
                second = (NEW, new_next)

        # Masks of the two tiles, for next cycle's grant
        target_first = 1 << (4 * target)
        if first is not None and first[0] != NEW:
            request_mask = 1 << (4 * first[0] + first[1])
        else:
            request_mask = target_first
        if second is not None and second[0] != NEW:
            second_mask = 1 << (4 * second[0] + second[1])
        elif held_wants:
            second_mask = target_first
        else:
            second_mask = 1 << (4 * target + new_next)

        request = self.tile(first, new) if first is not None else None
        self.second = self.tile(second, new) if second is not None else None

        # Start quadrants, from the slots of the next cycle
        load = self.load
        pop = self.pop
        loaded = self.loaded
        slots = list(self.slot)
        loaded_next = list(loaded)
        if pop:
            loaded_next[head] = False
        if load:
            slots[target] = source
            loaded_next[target] = True
        bases = [slots[0][0].base if slots[0] else 0, slots[1][0].base if slots[1] else 0]
        masked = steered = apart and rule == "c3s"
        if apart and rule in ("1.2", "1.3"):
            # Only while a slot holds a candidate's first footprint, which in the overlap is the next job's
            masked = steered = any(loaded[slot] and self.slot[slot][1].subblock == 0 for slot in (0, 1))
        if rule in ("c1", "c2") or (apart and rule == "c3") or steered:
            shift = self.index + order_count + (2 if steered else 0)
            start_from = [(shift - bases[0]) & 3, (shift - bases[1]) & 3]
        else:
            start_from = [0, 0]
            if first is not None:
                slot = target if first[0] == NEW else first[0]
                start_from[slot] = (first[1] + 1) & 3
            if load and not self.free:
                # A footprint that takes the slot freed by a start begins at the quadrant of the
                # lane's bank modulo 4, a two-tile one at the quadrant at or just before it
                residue = (self.index - new.base) & 3
                start_from[target] |= residue if new.wide else residue & 2
        if masked and request is not None and (request[0] & 3) != (self.index + order_count + 1) & 3:
            request = None
        self.request = request
        self.request_mask = request_mask
        self.second_mask = second_mask
        self.start_from = start_from

        # Slots and skid register
        if load:
            kept[target] = new.pending
            left[target] = new.delay
        self.slot = slots
        self.loaded = loaded_next
        if pop:
            self.head = head ^ 1
        self.pending = kept
        self.delay = left
        if self.hold is not None:
            hold_next = not load
            if load:
                self.hold = None
        else:
            hold_next = self.take and not (self.free or pop)
            if hold_next:
                self.hold = source
        self.ready = not hold_next

        # Compute footprint control
        if self.start:
            self.active = True
            self.row = 0
        elif self.active:
            self.active = self.row != 3
            self.row = (self.row + 1) & 3
        self.start = start_next


# Allocator

ORDERS = [[(first + offset) % LANES for offset in range(LANES)] for first in range(LANES)]


def allocate(lanes, forced, first_lane, shared_banks=True):
    """First pass per bank in the rotating order with shared reads of one word, second choices
    on banks no first choice asked for in the reverse order. Returns the grants of both passes
    and whether a lane was refused by another lane or by a fill."""
    order = ORDERS[first_lane]
    requests = [lane.request for lane in lanes]
    seconds = [lane.second for lane in lanes]
    grant_first = [False] * LANES
    grant_second = [False] * LANES
    if not shared_banks:
        for index in range(LANES):
            grant_first[index] = requests[index] is not None
            grant_second[index] = requests[index] is None and seconds[index] is not None
        return grant_first, grant_second, False, False

    owner = {}
    for index in order:
        request = requests[index]
        if request is not None and request[0] != forced and request[0] not in owner:
            owner[request[0]] = request[1]
    second_owner = {}
    for index in reversed(order):
        second = seconds[index]
        if second is not None and second[0] != forced and second[0] not in owner and second[0] not in second_owner:
            second_owner[second[0]] = index
    conflict = refused_by_fill = False
    for index in range(LANES):
        request = requests[index]
        asking = request is not None and request[0] != forced
        served = asking and owner[request[0]] == request[1]
        grant_first[index] = served
        second = seconds[index]
        won = second is not None and second_owner.get(second[0]) == index
        grant_second[index] = not served and won
        conflict |= asking and not served and not won
        refused_by_fill |= request is not None and request[0] == forced and not won
    return grant_first, grant_second, conflict, refused_by_fill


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
    next_job_gaps: list = field(default_factory=list)
    job_gaps: dict = field(default_factory=dict)
    early_pairings: int = 0
    late_pairings: int = 0
    held_by_result: int = 0
    first_pairing: int = 0
    last_transfer: int = 0
    unit_reads: dict = field(default_factory=dict)


class Engine:
    """Four lanes, the allocator, the fill buffer, and the search's descriptor register, moves,
    pairing and decisions, cycle by cycle. Jobs are stored in time unless they wait, and results
    leave the port when a random ready allows it. order is the allocator's order count at cycle 0, and
    a job that waits starts group_pause cycles after the last result before it has left."""

    def __init__(self, jobs, fills=None, rule="1.3", shared_banks=True, result_ready=100, seed=1, order=0,
                 group_pause=GROUP_PAUSE, limit_cycles=10_000_000):
        if rule not in RULES:
            raise ValueError(f"unknown rule {rule}")
        self.jobs = jobs
        self.fills = fills
        self.rule = rule
        self.shared_banks = shared_banks
        self.result_ready = result_ready
        self.ready_rng = random.Random(seed)
        self.order = order % LANES
        self.group_pause = group_pause
        self.limit_cycles = limit_cycles
        for job_index, plan in enumerate(jobs):
            for phase_index, phase in enumerate(plan.phases):
                for batch_index, batch in enumerate(phase.batches):
                    for step in batch:
                        step.job = job_index
                        step.phase = phase_index
                        step.batch = batch_index
                        step.closes = False
                    batch[-1].closes = batch_index == len(phase.batches) - 1

    def run(self):
        jobs = self.jobs
        job_count = len(jobs)
        fills = self.fills
        counters = Counters()
        lanes = [Lane(index, self.rule) for index in range(LANES)]
        first_lane = self.order

        # Search control
        gen_job = gen_phase = gen_batch = 0
        gen_busy = gen_spec = gen_last = False
        derive = 0
        walk = 0
        walk_done = True
        walk_ready = False
        fp_full = [False] * LANES
        fp_hold = False
        fp_step = None
        move = batch_swap = False
        held_busy = False
        rate_age = 0
        pair_open = early_paired = score_busy = cur_holds_head = False
        head_job = 0
        decisions = {}
        compares = set()

        # Result port
        result_valid = pend_valid = False
        result_percent = self.result_ready
        transferred = 0
        last_transfer = 0

        # Fill buffer and port
        entry_valid = [False, False]
        entry_bank = [0, 0]
        fill_head = 0
        write_force = -1
        fill_ready = False
        port_addr = None

        # Compute and unit reads
        unit_reads = 0
        read_cycles = []
        first_start = None
        previous_start = None
        after_decision = False
        first_read = {}
        last_read = {}
        early = set()
        started = {}
        reference = {}
        taken_at = {}
        # Start count of each job at the middle of its last batch
        middle = []
        for plan in jobs:
            batches = [batch for phase in plan.phases for batch in phase.batches]
            middle.append(sum(len(batch) for batch in batches) - len(batches[-1]) // 2 + 1)
        read_gap = 0
        turn_armed = False

        cycle = 0
        while transferred < job_count or (fills is not None and not fills.done()) or port_addr is not None:
            if cycle > self.limit_cycles:
                raise RuntimeError(f"no progress after {cycle} cycles, {transferred} of {job_count} results")
            decision = decisions.pop(cycle, None)
            step_now = decision is not None and decision[0] == "step"
            finish_now = decision is not None and decision[0] == "finish"
            compare_valid = cycle in compares
            if compare_valid:
                compares.discard(cycle)
            while read_cycles and read_cycles[0] <= cycle:
                read_cycles.pop(0)
                unit_reads += 1

            # Descriptors and starts
            fp_valid = not fp_hold
            ready = True
            for lane in lanes:
                descriptor = (fp_step.prints[lane.index], fp_step) if fp_full[lane.index] else None
                ready &= lane.prepare(fp_valid and fp_full[lane.index], descriptor)
            start_next = ready
            if lanes[0].start:
                step = lanes[0].slot[lanes[0].head][1]
                job = step.job
                if first_start is None:
                    first_start = cycle
                counters.work_lane_cycles += COMPUTE_CYCLES * step.active
                read_cycles += [cycle + FIRST_UNIT_READ, cycle + LAST_UNIT_READ]
                if job not in first_read:
                    first_read[job] = cycle + FIRST_UNIT_READ
                    if job in early:
                        gap = first_read[job] - last_read[job - 1]
                        counters.next_job_gaps.append(gap)
                        # Measured as the testbench does, only where no earlier result waited at the
                        # port by the middle of the current job's last batch
                        if job < 2 or taken_at.get(job - 2, NEVER) <= reference[job - 1]:
                            counters.job_gaps[job] = gap
                        else:
                            counters.late_pairings += 1
                    elif previous_start is not None:
                        counters.compute_gaps.append(cycle - previous_start - COMPUTE_CYCLES)
                elif after_decision:
                    counters.compute_gaps.append(cycle - previous_start - COMPUTE_CYCLES)
                else:
                    counters.compute_stall_cycles += cycle - previous_start - COMPUTE_CYCLES
                after_decision = False
                last_read[job] = cycle + LAST_UNIT_READ
                started[job] = started.get(job, 0) + 1
                if started[job] == middle[job]:
                    reference[job] = cycle + FIRST_UNIT_READ
                previous_start = cycle
                if step.last:
                    compares.add(cycle + COMPARE_DONE)
                    if step.closes:
                        plan = jobs[job]
                        if step.phase + 1 < len(plan.phases):
                            decisions[cycle + DECISION] = ("step", job, step.phase + 1)
                        else:
                            decisions[cycle + DECISION] = ("finish", job, None)

            # Allocation, with the fill head
            write_valid = entry_valid[fill_head]
            grant_first, grant_second, conflict, refused = allocate(lanes, write_force, first_lane,
                                                                   self.shared_banks)
            counters.conflict_cycles += conflict
            counters.fill_refusal_cycles += refused
            tile_read = any(grant_first) or any(grant_second)
            write_done = False
            if write_valid:
                bank = entry_bank[fill_head]
                asked = {lane.request[0] for lane in lanes if lane.request is not None}
                asked |= {lane.second[0] for lane in lanes if lane.second is not None}
                write_done = write_force >= 0 or bank not in asked or not self.shared_banks
            for lane in lanes:
                lane.advance(grant_first[lane.index], grant_second[lane.index], start_next, first_lane,
                             early_paired)

            # Round turnaround, from the last tile read before a step to the first after it
            if tile_read and turn_armed:
                counters.turnarounds.append(read_gap)
            if step_now:
                turn_armed = True
            elif tile_read:
                turn_armed = False
            read_gap = 1 if tile_read else read_gap + 1

            # Fill buffer. A head refused once takes its bank in the next cycle, except while two
            # jobs overlap.
            pop = write_done and write_valid
            accept = port_addr is not None and fill_ready
            tail = fill_head ^ 1 if entry_valid[fill_head] else fill_head
            kept = list(entry_valid)
            if pop:
                kept[fill_head] = False
                counters.fill_writes += 1
            elif write_valid:
                counters.fills_refused_by_lanes += 1
            write_force = entry_bank[fill_head] if write_valid and not write_done and not early_paired else -1
            taken = list(kept)
            if fill_ready:
                taken[tail] = True
            if port_addr is not None and not fill_ready:
                counters.fill_port_wait_cycles += 1
            full = all(taken) if port_addr is not None else all(kept)
            if accept:
                kept[tail] = True
                entry_bank[tail] = Window.bank_of(port_addr)
                port_addr = None
            if pop:
                fill_head ^= 1
            entry_valid = kept
            fill_ready = not full

            # Search control: pairing, descriptor walk and moves
            plan = jobs[head_job] if head_job < job_count else None
            head_ok = plan is not None and (not plan.wait or (transferred >= head_job
                                                              and cycle >= last_transfer + self.group_pause))
            spec_load = not gen_busy and head_ok and not cur_holds_head and not step_now
            gen_plan = jobs[gen_job]
            gen_number = gen_plan.phases[gen_phase].number
            batch_start = move and not gen_last and gen_number == 0
            load_start = spec_load or batch_start
            walk_reset = load_start or batch_swap or step_now
            fp_space = all(not fp_full[lane.index] or lane.take for lane in lanes)
            walk_load = walk_ready and fp_space
            parked = gen_spec and fp_hold
            pair_early = (pair_open and not finish_now and parked and head_ok and not result_valid
                          and not pend_valid)
            commit = head_ok and not cur_holds_head and not score_busy and not pend_valid and parked
            if walk_load:
                batch = gen_plan.phases[gen_phase].batches[gen_batch]
                walk_last = walk == len(batch) - 1
            else:
                walk_last = False

            next_busy = step_now or spec_load or ((not gen_last) if move else gen_busy)
            next_spec = not commit and not step_now and (spec_load or gen_spec)
            if step_now:
                next_last = False
                next_number = jobs[decision[1]].phases[decision[2]].number
            elif spec_load:
                next_last = plan.count <= 4
                next_number = 0
            else:
                next_last = move or gen_last
                next_number = gen_number
            next_done = not walk_reset and (walk_last if walk_load else walk_done)
            next_held = move or (held_busy and not compare_valid)
            gen_load = load_start or batch_swap or step_now
            rate_due = not gen_load and rate_age >= 4
            move_due = next_busy and not next_spec and next_done and not next_held and rate_due
            swap_due = move_due and not next_last and next_number != 0
            next_derive = 2 if load_start else 0 if step_now else max(derive - 1, 0)

            if step_now and gen_spec:
                fp_full = [False] * LANES
                fp_hold = False
            elif walk_load:
                fp_full = [True] * LANES
                fp_hold = gen_spec
                fp_step = batch[walk]
            else:
                fp_full = [fp_full[lane.index] and not lane.take for lane in lanes]
                if commit:
                    fp_hold = False
            if pair_early:
                fp_hold = False

            spec_job = head_job
            if commit and head_job == 0:
                counters.first_pairing = cycle
            if commit or pair_early:
                if fills is not None:
                    fills.start_job(gen_job, cycle)
                if pair_early:
                    early.add(gen_job)
                    counters.early_pairings += 1
                if gen_plan.count <= 4:
                    head_job += 1
                cur_holds_head = gen_plan.count > 4
            elif batch_start:
                cur_holds_head = False
                head_job += 1
            if finish_now and pair_open and head_job < job_count:
                counters.held_by_result += 1

            if walk_reset:
                walk = 0
                walk_done = False
            elif walk_load:
                walk += 1
                walk_done = walk_last

            if move and gen_last and gen_plan.phases[gen_phase].last:
                pair_open = True
            elif pair_early or finish_now:
                pair_open = False
            if commit:
                score_busy = True
            elif finish_now and not early_paired:
                score_busy = False
            if pair_early:
                early_paired = True
            elif finish_now:
                early_paired = False

            if step_now:
                gen_job, gen_phase, gen_batch = decision[1], decision[2], 0
                gen_busy, gen_spec, gen_last = True, False, False
            elif spec_load:
                gen_job, gen_phase, gen_batch = spec_job, 0, 0
                gen_busy, gen_spec, gen_last = True, True, plan.count <= 4
            elif move:
                gen_busy = not gen_last
                gen_batch = 1
                gen_last = True
            if commit or pair_early:
                gen_spec = False
            derive = next_derive
            held_busy = True if move else held_busy and not compare_valid
            rate_age = 0 if gen_load else min(rate_age + 1, 5)
            move = move_due
            batch_swap = swap_due
            walk_ready = next_busy and next_derive == 0 and not next_done
            if step_now or commit:
                after_decision = True

            # Result port
            percent = result_percent
            result_taken = result_valid and (percent >= 100 or self.ready_rng.randrange(100) < percent)
            out_free = not result_valid or result_taken
            if result_taken:
                taken_at[transferred] = cycle
                transferred += 1
                last_transfer = cycle
            if out_free:
                if pend_valid:
                    result_valid = True
                    pend_valid = finish_now
                else:
                    result_valid = finish_now
            elif finish_now:
                pend_valid = True
            if finish_now:
                done = jobs[decision[1]]
                result_percent = self.result_ready if done.result_ready is None else done.result_ready

            # Fill port, driven for the next cycle
            if port_addr is None and fills is not None:
                port_addr = fills.drive(cycle + 1, unit_reads, transferred)

            first_lane = (first_lane + 1) % LANES
            cycle += 1

        counters.cycles = previous_start + COMPUTE_CYCLES - first_start
        counters.last_transfer = last_transfer
        counters.unit_reads = {job: (first_read[job], last_read[job]) for job in first_read}
        return counters


def rate_pct(counters):
    return 100.0 * counters.work_lane_cycles / (LANES * counters.cycles)


def report(columns):
    rows = [
        ("cycles", lambda c: c.cycles),
        ("rate (%)", lambda c: f"{rate_pct(c):.2f}"),
        ("conflict refusal cycles", lambda c: c.conflict_cycles),
        ("fill refusal cycles", lambda c: c.fill_refusal_cycles),
        ("lock-step stall cycles", lambda c: c.compute_stall_cycles),
        ("fill writes", lambda c: c.fill_writes),
        ("fill head refusals", lambda c: c.fills_refused_by_lanes),
        ("fill port wait cycles", lambda c: c.fill_port_wait_cycles),
        ("phase boundary idle, mean", lambda c: f"{sum(c.compute_gaps) / max(1, len(c.compute_gaps)):.1f}"),
        ("phase boundary idle, max", lambda c: max(c.compute_gaps, default=0)),
        ("last read to first read, max", lambda c: max(c.turnarounds, default=0)),
        ("early pairings", lambda c: c.early_pairings),
        ("held back by a waiting result", lambda c: c.held_by_result),
        ("next-job gap in unit reads, max", lambda c: max(c.next_job_gaps, default="-")),
    ]
    print(f"{'':30s}" + "".join(f"{title:>16s}" for title, _ in columns))
    for name, value in rows:
        print(f"{name:30s}" + "".join(f"{str(value(counters)):>16s}" for _, counters in columns))


def pair_case(rule):
    """Design review case: translational candidates (-16, +4) samples apart want one bank at a time."""
    job = Job(tag=0, x=256, y=256, w=16, h=16, six=False, lam=0, rect_x=24, rect_y=52,
              rect_w=16, rect_h=24, pred=(0,) * 6, cands=[])
    base = (4 * 16 + 6, 2 * 16 + 3)
    other = (base[0] - 16 * 16, base[1] + 4 * 16)

    def single(cps):
        trace = [(0, index, cp, False, 0) for index, cp in enumerate(cps)]
        job.cands = cps
        return [plan_job(job, trace, 0)]

    batches = 2
    with_pair = Engine(single([base * 3, other * 3] * 4), rule=rule).run().compute_stall_cycles
    without = Engine(single([base * 3] * 8), rule=rule).run().compute_stall_cycles
    added = (with_pair - without) / batches
    print("(-16, +4) translational pair, two batches")
    print(f"{'rule':30s}{'stall cycles':>16s}{'without pair':>16s}{'added a batch':>16s}")
    print(f"{rule:30s}{with_pair:16d}{without:16d}{added:16.1f}")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--six-share", type=float, default=0.25)
    parser.add_argument("--settled-share", type=float, default=0.5)
    parser.add_argument("--limit", type=int, default=4, choices=range(8), help="round_limit of every job")
    parser.add_argument("--result-ready", type=int, default=100, choices=range(1, 101), metavar="1..100",
                        help="percent of cycles with result_ready high")
    parser.add_argument("--release", choices=("1.0", "1.1"), default="1.1")
    rules = "; ".join(f"{name}, {text}" for name, text in RULES.items())
    parser.add_argument("--rule", choices=RULES, default="1.3", help=f"the lanes' choice of tiles: {rules}")
    args = parser.parse_args()

    workload = build_workload(args.jobs, args.seed, args.six_share, args.settled_share, args.limit, args.release)
    print(f"{args.jobs} jobs of 16x16, eight start candidates and 64 fill beats each, round_limit {args.limit}, "
          f"release {args.release} pairing, rule {args.rule}")
    for (model, last_round), jobs in sorted(workload.ending.items()):
        print(f"  {model}-parameter, ending after round {last_round}: {jobs}")
    print()

    ideal = Engine(workload.jobs, rule=args.rule, shared_banks=False).run()
    counters = Engine(workload.jobs, JobFills(workload.fills), rule=args.rule, result_ready=args.result_ready,
                      seed=args.seed).run()
    report([("conflict-free", ideal), ("workload", counters)])
    print()
    added = pair_case(args.rule)
    print()

    rate = rate_pct(counters)
    print(f"conflict and fill cost {rate_pct(ideal) - rate:.2f} points")
    print(f"ESTIMATE sustained_rate_pct {rate:.2f} ({'reaches' if rate >= TARGET_PCT else 'misses'} 85)")
    if counters.next_job_gaps:
        print(f"ESTIMATE next_job_gap_cycles {max(counters.next_job_gaps)}")
    return 0 if rate >= TARGET_PCT and added == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
