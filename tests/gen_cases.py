#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results into tests/cases/, from the reference model."""

import argparse
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import ame_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF
VMAX = model.VECTOR_MAX
VMIN = model.VECTOR_MIN

# Entry widths in bits, as read by tb/ame_tb.sv
JOB_WIDTH = 224
ORIG_WIDTH = 224
FILL_WIDTH = 376
RESULT_WIDTH = 408
SCRIPT_WIDTH = 200

# Script operations
OP_END = 0x00
OP_WAIT_RESULTS = 0x01
OP_WAIT_CYCLES = 0x02
OP_MARK = 0x03
OP_CORE_RESET = 0x04
OP_WAIT_FILLS = 0x05
OP_WAIT_JOBS = 0x06
OP_RING_LOAD = 0x07
OP_RING_SHIFT = 0x08
OP_RING_UPDATE = 0x09
OP_RING_CAPTURE = 0x0A
OP_RING_RESET = 0x0B
OP_WAIT_RING = 0x0C
OP_PACING = 0x0D
OP_WATCHDOG = 0x0E
OP_BOTH_RESET = 0x0F
OP_WAIT_ORIGS = 0x10
OP_RING_CAPTURE_SHIFT = 0x11
OP_RING_CHECK = 0x12
OP_WAIT_RESULT_VALID = 0x13
OP_WAIT_READS = 0x14
OP_RING_UPDATE_BEFORE = 0x15
OP_ALIGN = 0x16
OP_TURN_OPEN = 0x17
OP_TURN_CLOSE = 0x18
OP_AT_EDGE = 0x19
OP_SWEEP_CAPTURE = 0x1A
OP_SWEEP_CLOSE = 0x1B

# Capture checks
CHECK_CONFIG = 1
CHECK_IDLE = 2
CHECK_CONFIG_EITHER = 16
CHECK_STALLS = 64
CAPTURE_WITH_UPDATE = 32
CAPTURE_ROTATE = 128

RESET_ON_EDGE = 1
RESET_TEST_MODE = 2
RESET_FIRST_ACCESS = 4
RESET_RESULT_WAITING = 8
RESET_QUIET = 16
RESET_RING_UPDATE = 32
RESET_OVERLAP = 64
RESET_NEXT_READING = 128

RING_RESET_SHIFT = 4

# The ring samples an update timed by OP_RING_UPDATE_BEFORE between this many and about one core
# cycles before the current job's last unit read, and the core copies it a few cycles later. On
# the RTL the next job took the old limit from updates sampled 14 or fewer cycles before that
# read and the new one from 16 cycles before, so it had paired by then. The decision comes later
# than the copy of an update sampled up to 3 cycles after the read.
UPDATE_LEAD = 12

# Chain after a ring reset: round_limit 4, everything else zero
CHAIN_DEFAULT = 4

FILL_TILE = 0
FILL_PATTERN = 1
FILL_BURST = 2

HEADER_TYPE = 0
PREDICTOR_TYPE = 1
CANDIDATE_TYPE = 2
RESERVED_TYPE = 3


# Window contents that the bench can also compute

def mix32(value):
    z = (value * 0x9E3779B1) & MASK32
    z ^= z >> 16
    z = (z * 0x85EBCA6B) & MASK32
    z ^= z >> 13
    return z


def burst_tile(beat):
    return sum(mix32((beat * 8 + i + 0x5EED) & MASK32) << (32 * i) for i in range(8))


@dataclass(frozen=True)
class Pattern:
    """Two triangle waves across the picture plus a little hashed noise."""
    a1: int = 0
    b1: int = 0
    c1: int = 128
    a2: int = 0
    b2: int = 0
    c2: int = 128
    seed: int = 0
    noise: int = 0

    def sample(self, x, y):
        first = ((self.a1 * x + self.b1 * y + self.c1) & MASK32) & 511
        second = ((self.a2 * x + self.b2 * y + self.c2) & MASK32) & 511
        first = 511 - first if first > 255 else first
        second = 511 - second if second > 255 else second
        hashed = ((x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ (self.seed * 0xC2B2AE3D)) & MASK32
        hashed ^= hashed >> 15
        hashed = (hashed * 0x2C1B3C6D) & MASK32
        hashed ^= hashed >> 12
        return min(255, ((first + second) >> 1) + ((hashed >> 24) & self.noise))

    def word(self):
        fields = (self.a1, self.b1, self.c1, self.a2, self.b2, self.c2, self.seed)
        word = 0
        for index, value in enumerate(fields):
            word |= (value & 0xFFFF) << (16 * index)
        return word | (self.noise & 0xFF) << 112

    def tile(self, tile_x, tile_y):
        rows = [[self.sample(8 * tile_x + c, 4 * tile_y + r) for c in range(8)] for r in range(4)]
        return model.Window.pack_tile(rows)


def slope(value):
    """A signed wave slope as the bench's 16-bit field (negative values wrap)."""
    return value & 0xFFFF


FLAT = Pattern()


def wave(rng, steep=10):
    return Pattern(a1=slope(rng.randrange(3, steep)), b1=slope(rng.randrange(-steep, steep)),
                   c1=rng.randrange(512), a2=slope(-rng.randrange(2, steep)),
                   b2=slope(rng.randrange(3, steep)), c2=rng.randrange(512),
                   seed=rng.randrange(1, 65536), noise=3)


# Vectors and predictions

def translation(vx, vy):
    return (vx, vy, vx, vy, vx, vy)


def shifted(cp, delta):
    return tuple(a + b for a, b in zip(cp, delta))


def predict(window, job, cp):
    """Bilinear prediction of the whole unit at cp, the original that makes cp an exact match."""
    _, mvs = model.subblock_vectors(cp, job.w, job.h, job.six)
    out = [0] * (job.w * job.h)
    columns = job.w // 4
    for index, (x0, y0, fx, fy) in enumerate(model.footprints(job, mvs)):
        xs = index % columns
        ys = index // columns
        pred = model.bilinear_2d(model.footprint_samples(window, x0, y0), fx, fy)
        for r in range(4):
            for c in range(4):
                out[(4 * ys + r) * job.w + 4 * xs + c] = pred[r][c]
    return out


def footprint_addresses(job, cp):
    _, mvs = model.subblock_vectors(cp, job.w, job.h, job.six)
    tiles = set()
    for x0, y0, _, _ in model.footprints(job, mvs):
        for y in (y0, y0 + 4):
            for x in (x0, x0 + 4):
                tiles.add(model.Window.tile_address(x, y))
    return tiles


def rect_addresses(job):
    return {(((job.rect_y + j) & 31) << 4) | ((job.rect_x + i) & 15)
            for i in range(job.rect_w) for j in range(job.rect_h)}


def rejected(window, job, cp):
    return model.score(window, job, [0] * (job.w * job.h), cp)[0]


def bank_of_first_footprint(job, cp):
    _, mvs = model.subblock_vectors(cp, job.w, job.h, job.six)
    x0, y0, _, _ = model.footprints(job, mvs)[0]
    return model.Window.bank_of(model.Window.tile_address(x0, y0))


# Stream entries

@dataclass
class Gate:
    fills: int = 0
    results: int = 0
    marks: int = 0
    jobs: int = 0
    delay: int = 0

    def word(self):
        assert max(self.fills, self.results, self.jobs, self.delay) < 1 << 16 and self.marks < 256
        return (self.fills | self.results << 16 | self.marks << 32 | self.jobs << 40
                | self.delay << 56)


@dataclass
class Context:
    """What a header's result depends on, taken when the job is queued."""
    window: object
    limit: int
    job: object
    alt_window: object = None
    alt_limit: int = None
    gap: bool = False

    def __post_init__(self):
        self.tiles = rect_addresses(self.job)


@dataclass
class Unit:
    tag: int
    beats: list
    start: int
    closed: bool = False

    @property
    def length(self):
        return min(len(self.beats), 127)


@dataclass
class Case:
    name: str
    seed: int
    window: object = field(default_factory=model.Window)
    jobs: list = field(default_factory=list)
    origs: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    script: list = field(default_factory=list)
    contexts: list = field(default_factory=list)
    fill_addr: list = field(default_factory=list)
    fill_gate: list = field(default_factory=list)
    marks: int = 0
    limit: int = 4
    notes: list = field(default_factory=list)
    lost_headers: set = field(default_factory=set)
    lost_units: set = field(default_factory=set)
    reads: int = 0

    def __post_init__(self):
        self.rng = random.Random(self.seed)

    # Fills

    @property
    def fill_beats(self):
        return len(self.fill_addr)

    def _fill_beat(self, addr, data, gate, allow):
        # Fill entries go out in order, so a beat waits for every gate before it.
        beat = len(self.fill_addr)
        floor = max(gate.results, self.fill_gate[-1] if self.fill_gate else 0)
        for result_index, context in enumerate(self.contexts):
            if context is None or floor > result_index:
                continue
            if addr in context.tiles and beat not in allow.get(result_index, ()):
                raise AssertionError(f"{self.name}: fill beat {beat} at {addr} breaks the fill rule "
                                     f"for result {result_index}")
        self.fill_addr.append(addr)
        self.fill_gate.append(floor)
        self.window.write_tile(addr, data)

    def fill_pattern(self, pattern, tile_x, tile_y, columns, rows, gate=None, allow=None):
        gate = gate or Gate()
        first = self.fill_beats
        if columns == 0 or rows == 0:
            return first, first
        data = (pattern.word() | tile_x << 128 | tile_y << 144 | columns << 160 | rows << 168)
        self.fills.append(data | FILL_PATTERN << 265 | gate.word() << 296)
        for r in range(rows):
            for c in range(columns):
                tx = tile_x + c
                ty = tile_y + r
                self._fill_beat(((ty & 31) << 4) | (tx & 15), pattern.tile(tx, ty), gate, allow or {})
        return first, self.fill_beats

    def fill_tile(self, addr, data, gate=None, allow=None):
        gate = gate or Gate()
        first = self.fill_beats
        self.fills.append(data | addr << 256 | FILL_TILE << 265 | gate.word() << 296)
        self._fill_beat(addr, data, gate, allow or {})
        return first

    def fill_burst(self, addr, count, step, gate=None):
        gate = gate or Gate()
        first = self.fill_beats
        self.fills.append(addr << 256 | FILL_BURST << 265 | count << 267 | step << 283 | gate.word() << 296)
        for beat in range(count):
            self._fill_beat((addr + beat * step) & 511, burst_tile(first + beat), gate, {})
        return first, self.fill_beats

    # Jobs and units

    @property
    def results(self):
        return len(self.contexts)

    def job_beats(self, beats, gate=None, context=None, lost=False):
        """Raw job beats. Each header gets a context (None for one that ends malformed).

        A lost job is stored whole and then discarded by a core reset, so it has no result.
        """
        gate = gate or Gate(fills=self.fill_beats)
        for index, (data, last) in enumerate(beats):
            header = data >> 126 == HEADER_TYPE
            control = gate if index == 0 else Gate()
            if header and lost:
                self.lost_headers.add(len(self.jobs))
            self.jobs.append((data, last, header and (context is not None or lost), control))
            if header and not lost:
                self.contexts.append(context if index == 0 else None)

    def send_job(self, job, gate=None, limit=None, alt_window=None, alt_limit=None, fill_gate=None, gap=False):
        if fill_gate is None:
            fill_gate = self.fill_beats
        for beat in range(fill_gate, self.fill_beats):
            if self.fill_addr[beat] in rect_addresses(job):
                raise AssertionError(f"{self.name}: job {job.tag} reads tile {self.fill_addr[beat]} "
                                     f"of fill beat {beat}, which it does not wait for")
        gate = gate or Gate()
        gate.fills = max(gate.fills, fill_gate)
        context = Context(window=self.window.copy(), limit=self.limit if limit is None else limit,
                          job=job, alt_window=alt_window, alt_limit=alt_limit, gap=gap)
        self.job_beats(job.beats(), gate, context)
        return self.results - 1

    def send_unit(self, tag, beats, first=True, last=True, gate=None, lost=False):
        if lost:
            self.lost_units.add(len(self.origs))
        for index, data in enumerate(beats):
            control = gate if index == 0 and gate else Gate()
            self.origs.append((data, tag, first and index == 0, last and index == len(beats) - 1, control))

    def send_orig_beat(self, data, tag=0, first=False, last=False):
        self.origs.append((data, tag, first, last, Gate()))

    def queue(self, job, orig, gate=None, unit_gate=None, **options):
        index = self.send_job(job, gate=gate, **options)
        self.send_unit(job.tag, model.encode_orig(orig, job.w, job.h), gate=unit_gate)
        return index

    def expect_reads(self, job, orig, limit=None):
        """Adds the unit reads of a job that pairs cleanly to those counted since the last core
        reset, and returns the count at which its last read is due."""
        result = model.search(self.window, job, orig, self.limit if limit is None else limit)
        self.reads += unit_reads(job, result)
        return self.reads

    def queue_scored(self, job, orig, gate=None, unit_gate=None, limit=None, **options):
        self.queue(job, orig, gate=gate, unit_gate=unit_gate, limit=limit, **options)
        return self.expect_reads(job, orig, limit)

    # Script

    def step(self, op, a=0, b=0, c=0, wide=0):
        self.script.append(op | a << 8 | b << 24 | c << 40 | wide << 64)

    def mark(self):
        self.marks += 1
        self.step(OP_MARK)
        return self.marks

    def ring_config(self, limit, later=None):
        """Shift in a round_limit; a second value parked in bits [11:8] can follow with 8 shifts."""
        wide = limit & 7
        if later is not None:
            wide |= (later & 7) << 8
        self.step(OP_RING_LOAD, wide=wide)

    def ring_update(self, settle=12):
        self.step(OP_RING_UPDATE)
        self.step(OP_WAIT_RING, settle)

    def capture(self, flags, config=0, other=0, shifts=0):
        if shifts:
            self.step(OP_RING_CAPTURE_SHIFT, config, flags, other, wide=shifts)
        else:
            self.step(OP_RING_CAPTURE, config, flags, other)

    def end(self, rate_floor=None, config=None, stalls=False, gaps=False):
        flags = ((1 if rate_floor is not None else 0) | (2 if config is not None else 0) | (4 if stalls else 0)
                 | (8 if gaps else 0))
        self.step(OP_END, int(round((rate_floor or 0) * 100)), flags, config or 0)

    def wait_reads(self, count):
        self.step(OP_WAIT_READS, count & 0xFFFF, count >> 16)

    def align(self, period, phase):
        self.step(OP_ALIGN, period, phase)

    # Expected results

    def expected(self):
        """Frames both streams as the engine does, pairs them and scores every paired job."""
        job_stream = [(data, last) for data, last, _, _ in self.jobs]
        headers = [index for index, (data, _) in enumerate(job_stream) if data >> 126 == HEADER_TYPE]
        items = model.frame_jobs(job_stream)
        assert len(items) == len(headers), self.name
        kept = [(item, header) for item, header in zip(items, headers) if header not in self.lost_headers]
        assert len(kept) == len(self.contexts), self.name
        items = [item for item, _ in kept]
        headers = [header for _, header in kept]

        units = []
        current = None
        for index, (data, tag, first, last, _) in enumerate(self.origs):
            if first:
                if current is not None and current.start not in self.lost_units:
                    units.append(current)
                current = Unit(tag, [data], index)
            elif current is not None:
                current.beats.append(data)
            if last and current is not None:
                current.closed = True
                if current.start not in self.lost_units:
                    units.append(current)
                current = None
        assert current is None, f"{self.name}: a unit is left open"
        pending = deque(units)
        position = {id(unit): index for index, unit in enumerate(units)}

        # A scored job may pair early behind the one before it when its unit directly follows that
        # job's unit, closed by its own orig_last, and pairs cleanly. The bench judges the timing.
        entries = []
        previous_unit = None
        for item, header, context in zip(items, headers, self.contexts):
            orig_start = pending[0].start if pending else len(self.origs)
            if isinstance(item, model.Result):
                entries.append(self._entry(item, None, 0, 0, header, orig_start))
                previous_unit = None
                continue
            job = item
            if context is not None:
                assert job == context.job, f"{self.name}: job {job.tag} framed differently"
            while True:
                assert pending, f"{self.name}: job {job.tag} would wait for a unit forever"
                unit = pending[0]
                relation = model.pairing(job.tag, unit.tag)
                if relation == "unit_older":
                    pending.popleft()
                    continue
                if relation == "job_older":
                    entries.append(self._entry(model.unpaired_result(job.tag, job.six), None, 0, 0,
                                               header, unit.start))
                    previous_unit = None
                    break
                pending.popleft()
                if unit.length != (job.w // 4) * (job.h // 4):
                    entries.append(self._entry(model.malformed_result(job.tag, job.six), None, 0, 0,
                                               header, unit.start))
                    previous_unit = None
                    break
                orig = model.decode_orig(unit.beats, job.w)
                trace = []
                result = model.search(context.window, job, orig, context.limit, trace)
                last = model.ends_in_last_phase(trace, context.limit)
                alt = None
                alt_last = False
                if context.alt_window is not None or context.alt_limit is not None:
                    alt_limit = context.limit if context.alt_limit is None else context.alt_limit
                    alt_trace = []
                    alt = model.search(context.alt_window or context.window, job, orig, alt_limit, alt_trace)
                    alt_last = model.ends_in_last_phase(alt_trace, alt_limit)
                    if alt.pack() == result.pack():
                        alt = None
                        last = last and alt_last
                subblocks = (job.w // 4) * (job.h // 4)
                entry = self._entry(result, alt, len(job.cands), subblocks, header, unit.start)
                entry["last"] = (last, alt_last)
                entry["job_end"] = header + len(job.cands) + 1
                entry["orig_end"] = unit.start + len(unit.beats) - 1
                entry["early"] = (previous_unit is not None and position[id(unit)] == position[id(previous_unit)] + 1
                                  and model.pairs_early(job, unit.tag, unit.length, unit.closed, 0))
                if context.gap:
                    assert entry["early"] and entries and entries[-1]["last"][0], \
                        f"{self.name}: job {job.tag} is flagged for a next-job gap that it cannot have"
                entry["gap"] = context.gap
                entries.append(entry)
                previous_unit = unit
                break
        return entries

    @staticmethod
    def _entry(result, alt, count, subblocks, job_start, orig_start):
        return {"result": result, "alt": alt, "count": count, "subblocks": subblocks,
                "job_start": job_start, "orig_start": orig_start, "last": (False, False),
                "early": False, "gap": False, "job_end": 0, "orig_end": 0}

    # Output

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        entries = self.expected()
        header = (f"// Generated by tests/gen_cases.py from the reference model "
                  f"(case {self.name}, seed {self.seed}). Do not edit.")

        def dump(name, width, words):
            digits = (width + 3) // 4
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header + "\n")
                handle.write(f"{len(words):0{digits}x}\n")
                for word in words:
                    assert 0 <= word < 1 << width
                    handle.write(f"{word:0{digits}x}\n")

        dump("job.hex", JOB_WIDTH, [data | last << 128 | start << 129 | gate.word() << 144
                                    for data, last, start, gate in self.jobs])
        dump("orig.hex", ORIG_WIDTH, [data | tag << 128 | first << 136 | last << 137 | gate.word() << 144
                                      for data, tag, first, last, gate in self.origs])
        dump("fill.hex", FILL_WIDTH, self.fills)
        words = []
        for entry in entries:
            word = entry["result"].pack()
            if entry["alt"] is not None:
                word |= entry["alt"].pack() << 160 | 1 << 320
            word |= entry["count"] << 328 | entry["subblocks"] << 336
            word |= entry["job_start"] << 344 | entry["orig_start"] << 360
            word |= entry["last"][0] << 321 | entry["last"][1] << 322 | entry["early"] << 323 | entry["gap"] << 324
            word |= entry["job_end"] << 376 | entry["orig_end"] << 392
            words.append(word)
        dump("result.hex", RESULT_WIDTH, words)
        dump("script.hex", SCRIPT_WIDTH, self.script)
        return entries


def summary(case, entries):
    kinds = {}
    for entry in entries:
        result = entry["result"]
        key = ("malformed" if result.malformed else "unpaired" if result.unpaired
               else "all rejected" if result.all_rejected else f"rounds {result.rounds}")
        kinds[key] = kinds.get(key, 0) + 1
    alts = sum(1 for entry in entries if entry["alt"] is not None)
    text = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    return (f"{case.name}: {len(entries)} results ({text}), {alts} with two outcomes, "
            f"{len(case.jobs)} job beats, {len(case.origs)} original beats, {case.fill_beats} fill beats, "
            f"{len(case.script)} steps" + "".join(f"\n  {note}" for note in case.notes))


# Job builders

def make_job(tag, x, y, w=16, h=16, six=False, lam=256, rect=(0, 0, 16, 32), pred=None, cands=()):
    rect_x, rect_y, rect_w, rect_h = rect
    return model.Job(tag=tag & 255, x=x, y=y, w=w, h=h, six=six, lam=lam, rect_x=rect_x, rect_y=rect_y,
                     rect_w=rect_w, rect_h=rect_h, pred=tuple(pred or (0,) * 6), cands=list(cands))


def unit_reads(job, result):
    """Unit buffer reads of a scored job, two for each subblock of every batch it scores."""
    return ((len(job.cands) + 3) // 4 + 2 * result.rounds) * (job.w // 4) * (job.h // 4) * 2


def random_affine(rng, spread):
    v0 = (rng.randrange(-spread, spread), rng.randrange(-spread, spread))
    v1 = (v0[0] + rng.randrange(-24, 25), v0[1] + rng.randrange(-24, 25))
    v2 = (v0[0] + rng.randrange(-24, 25), v0[1] + rng.randrange(-24, 25))
    return v0 + v1 + v2


def inside(window, job, cp):
    return not rejected(window, job, cp)


def search_for(case, job, target, wanted, attempts=200):
    """Tries offsets of the first candidate from target until the search runs the wanted rounds."""
    rng = case.rng
    orig = predict(case.window, job, target)
    for _ in range(attempts):
        offset = tuple(rng.choice((-1, 1)) * rng.randrange(3, 9) for _ in range(6))
        start = shifted(target, offset)
        if not inside(case.window, job, start):
            continue
        job.cands[0] = start
        result = model.search(case.window, job, orig, case.limit)
        if wanted(result):
            return orig, result
    raise AssertionError(f"{case.name}: no start candidate gives the wanted search for job {job.tag}")


# Faults in one lane's fallback vector

def centre_sums(job, cp):
    """mx and my at the unit centre, before rounding, as the fallback uses them."""
    scale_hor, scale_ver, d_hor_x, d_ver_x, d_hor_y, d_ver_y = model.affine_params(cp, job.w, job.h, job.six)
    x_pos, y_pos = job.w >> 1, job.h >> 1
    return scale_hor + d_hor_x * x_pos + d_hor_y * y_pos, scale_ver + d_ver_x * x_pos + d_ver_y * y_pos


def search_with_lane_fault(window, job, orig, fault, lane=2, starts=True, limit=4):
    """Search in which fault(mx, my) bends the fallback vector of every candidate that one lane scores.

    Lanes are counted from the order of evaluation, so every neighbour must stay in range.
    """
    scorer = model.Scorer(window, job, orig)
    calls = []

    def evaluate(cp):
        start = len(calls) < len(job.cands)
        slot = len(calls) if start else len(calls) - len(job.cands)
        calls.append(cp)
        fallback, _ = model.subblock_vectors(cp, job.w, job.h, job.six)
        if slot % 4 != lane or not fallback or (start and not starts) or not model.components_in_range(cp):
            rejected, _, cost, fallback = scorer(cp)
            return rejected, cost, fallback
        mx, my = fault(*centre_sums(job, cp))
        vector = (model.clip_mv(model.round_mv(mx)), model.clip_mv(model.round_mv(my)))
        places = model.footprints(job, [vector] * len(scorer.blocks))
        if any(model.footprint_rejected(job, x0, y0) for x0, y0, _, _ in places):
            return True, model.COST_NONE, True
        satd = sum(model.subblock_satd(window.samples, x0, y0, fx, fy, block)
                   for (x0, y0, fx, fy), block in zip(places, scorer.blocks))
        return False, (satd + model.rate_cost(job.lam, cp, job.pred, job.six)) & model.COST_NONE, True

    return model.run_search(job, evaluate, limit)


def x_bit_set(bit):
    def fault(mx, my):
        vector = model.to_unsigned(model.clip_mv(model.round_mv(mx)), model.VECTOR_BITS) | 1 << bit
        return model.to_signed(vector, model.VECTOR_BITS) << 7, my
    return fault


def y_sum_flipped(bit):
    return lambda mx, my: (mx, model.to_signed(model.to_unsigned(my, 27) ^ 1 << bit, 27))


def lane_faults_missed(window, job, orig, result, x_bits, y_bits, starts):
    """The faults in lane 2's fallback vector that leave the result unchanged."""
    faults = [(f"x{bit}", x_bit_set(bit)) for bit in x_bits] + [(f"y{bit}", y_sum_flipped(bit)) for bit in y_bits]
    return [name for name, fault in faults
            if search_with_lane_fault(window, job, orig, fault, starts=starts).pack() == result.pack()]


# Runs

def case_workload():
    """16x16 units along a row, eight unrelated candidates, a 64-tile stripe refilled per job."""
    case = Case("workload", 11)
    rng = case.rng
    picture = Pattern(a1=9, b1=4, c1=0, a2=slope(-5), b2=11, c2=100, seed=7, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 100, 100, 100)

    base = 5
    initial = case.fill_pattern(picture, base, 0, 16, 32)
    stripe_end = {}
    count = 24
    for k in range(count):
        x0 = 8 * base + 24 + 16 * k
        y0 = 56
        job = make_job(k, x0, y0, lam=256 + rng.randrange(256), rect=((x0 >> 3) - 3, 0, 8, 32))
        kind = k % 4
        job.six = kind == 3
        while True:
            cands = []
            while len(cands) < 8:
                cp = translation(16 * rng.randrange(-22, 21) + rng.randrange(16),
                                 16 * rng.randrange(-50, 49) + rng.randrange(16))
                if inside(case.window, job, cp):
                    cands.append(cp)
            job.cands = cands
            if kind in (0, 2):
                # Early-ending: the original matches one start candidate, which is also the predictor
                winner = rng.randrange(8)
                job.pred = cands[winner]
                orig = predict(case.window, job, cands[winner])
                result = model.search(case.window, job, orig, case.limit)
                if result.rounds == 2 and result.start_index == winner:
                    break
            else:
                target = shifted(cands[0], (0, 0, rng.randrange(-40, 41), rng.randrange(-40, 41),
                                            rng.randrange(-40, 41), rng.randrange(-40, 41)))
                if not job.six:
                    target = target[:4] + (0, 0)
                if not inside(case.window, job, target):
                    continue
                job.pred = shifted(target, tuple(rng.randrange(-6, 7) for _ in range(6)))
                try:
                    orig, result = search_for(case, job, target,
                                              lambda r: r.rounds == 4 and r.start_index == 0, attempts=60)
                    break
                except AssertionError:
                    continue
        needed = stripe_end.get(k - 5, initial[1])
        case.queue(job, orig, fill_gate=needed)

        # Next stripe: the two tile columns that job k+5 adds, once job k no longer reads them
        stripe = case.fill_pattern(picture, base + 16 + 2 * k, 0, 2, 32, gate=Gate(results=k + 1))
        stripe_end[k] = stripe[1]
    case.end(rate_floor=85.0, stalls=True, gaps=True)
    return case


def case_sizes():
    case = Case("sizes", 12)
    rng = case.rng
    picture = Pattern(a1=7, b1=3, c1=40, a2=slope(-4), b2=9, c2=300, seed=3, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 80, 100, 70)
    case.fill_pattern(picture, 0, 0, 16, 32)

    # One candidate, both models, every size
    tag = 0
    for six in (False, True):
        for w, h in ((16, 16), (32, 16), (16, 32), (32, 32)):
            job = make_job(tag, 40, 36, w, h, six, lam=200, rect=(1, 2, 14, 28), cands=[None])
            target = (48 + rng.randrange(-20, 20), -32 + rng.randrange(-20, 20),
                      48 + rng.randrange(-20, 20), -32 + rng.randrange(-20, 20),
                      48 + rng.randrange(-20, 20), -32 + rng.randrange(-20, 20))
            if not six:
                target = target[:4] + (0, 0)
            job.pred = shifted(target, (3, -2, 1, 4, -3, 2))
            orig, _ = search_for(case, job, target, lambda r: r.rounds >= 3 and not r.all_rejected)
            case.queue(job, orig)
            tag += 1

    # Six-parameter start candidates a quarter sample off in v2x, then in v2y, only. Round 1 keeps
    # the centre and round 2 must take the v2 neighbour (5 is v2x - 4, 6 is v2y + 4).
    for offset, neighbour in (((0, 0, 0, 0, 4, 0), 5), ((0, 0, 0, 0, 0, -4), 6)):
        job = make_job(tag, 48, 44, 16, 16, True, lam=512, rect=(1, 2, 14, 28))
        while True:
            truth = tuple(rng.randrange(-40, 40) for _ in range(6))
            job.cands = [shifted(truth, offset)]
            job.pred = truth
            orig = predict(case.window, job, truth)
            trace = []
            result = model.search(case.window, job, orig, 4, trace)
            centre_held = not any(not entry[3] and entry[4] < trace[0][4] for entry in trace if entry[0] == 1)
            second = [entry for entry in trace if entry[0] == 2]
            best = min(second, key=lambda entry: (entry[3], entry[4], entry[1]))
            if result.comps == truth and centre_held and best[1] == neighbour and best[2] == truth:
                break
        assert result.rounds == 4
        case.queue(job, orig)
        tag += 1

    # Ties on a flat region, where only the rate separates candidates
    flat_gate = Gate(results=case.results)
    case.fill_pattern(FLAT, 0, 0, 8, 16, gate=flat_gate)
    for six in (False, True):
        job = make_job(tag, 24, 24, 16, 16, six, lam=1024, rect=(0, 0, 8, 16))
        job.cands = [translation(64, 0), translation(16, 16), (3, 0, 3, 0, 3, 0), (-8, 4, -8, 4, -8, 4),
                     (0, 5, 0, 5, 0, 5), (0, -3, 0, -3, 0, -3), (-4, 0, -4, 0, -4, 0), (2, 2, 2, 2, 2, 2)]
        if six:
            job.cands[2] = (3, 0, 3, 0, 0, -3)
            job.cands[5] = (0, -3, 0, -3, 3, 0)
        orig = [120] * 256
        trace = []
        result = model.search(case.window, job, orig, 4, trace)
        start = [entry[4] for entry in trace if entry[0] == 0]
        assert start.count(min(start)) >= 2 and result.start_index == 2, (start, result)
        tied_round = any(
            len([e for e in trace if e[0] == rnd and e[4] == best]) >= 2
            for rnd in range(1, 5)
            for best in [min([e[4] for e in trace if e[0] == rnd] or [None])] if best is not None)
        assert tied_round, "no tie among neighbours"
        case.queue(job, orig)
        tag += 1
    case.end(config=4)
    return case


def unclipped_vectors(cp, w, h, six):
    scale_hor, scale_ver, d_hor_x, d_ver_x, d_hor_y, d_ver_y = model.affine_params(cp, w, h, six)
    vectors = []
    for ys in range(h // 4):
        for xs in range(w // 4):
            x_pos, y_pos = 2 + 4 * xs, 2 + 4 * ys
            vectors.append((model.round_mv(scale_hor + d_hor_x * x_pos + d_hor_y * y_pos),
                            model.round_mv(scale_ver + d_ver_x * x_pos + d_ver_y * y_pos)))
    return vectors


def first_subblock_at_centre(window, job, orig, victim):
    """Search in which the victim candidate fetches its first subblock at the unit-centre vector."""
    scorer = model.Scorer(window, job, orig)

    def evaluate(cp):
        if tuple(cp) != tuple(victim):
            rejected, _, cost, fallback = scorer(cp)
            return rejected, cost, fallback
        _, vectors = model.subblock_vectors(cp, job.w, job.h, job.six)
        mx, my = centre_sums(job, cp)
        vectors[0] = (model.clip_mv(model.round_mv(mx)), model.clip_mv(model.round_mv(my)))
        places = model.footprints(job, vectors)
        if any(model.footprint_rejected(job, x0, y0) for x0, y0, _, _ in places):
            return True, model.COST_NONE, False
        satd = sum(model.subblock_satd(window.samples, x0, y0, fx, fy, block)
                   for (x0, y0, fx, fy), block in zip(places, scorer.blocks))
        return False, (satd + model.rate_cost(job.lam, cp, job.pred, job.six)) & model.COST_NONE, False

    return model.run_search(job, evaluate, 4)


def wrapped_step_winner(case, job):
    """A four-parameter candidate at v0x = -2^17 whose subblocks all stay in the rectangle.

    It is reached from v1x + 4, and its dVerY less 2^21, as 22 bits, would trip the fallback.
    """
    rng = case.rng
    while True:
        v0y = 16 * rng.randrange(-12, 30) + rng.randrange(16)
        target = (VMIN, v0y, VMIN + rng.randrange(120, 380), v0y + rng.randrange(-200, 60), 0, 0)
        start = shifted(target, (0, 0, 4, 0, 0, 0))
        if rejected(case.window, job, target) or rejected(case.window, job, start):
            continue
        if model.subblock_vectors(target, 16, 16, False)[0] or model.subblock_vectors(start, 16, 16, False)[0]:
            continue
        params = model.affine_params(target, 16, 16, False)
        bent = model.to_signed(model.to_unsigned(params[5] - (1 << 21), 22), 22)
        if model.fallback_triggered(params[2], params[3], params[4], bent):
            return target


def fallback_base(rng, six, sum_x, sum_y):
    """A 16x16 fallback candidate whose unit-centre sums are 64 * sum_x and 64 * sum_y."""
    assert six or (sum_x + sum_y) % 2 == 0
    probe = make_job(0, 0, 0, six=six)
    while True:
        d_x = rng.randrange(0, 40)
        d_y = rng.choice((-1, 1)) * rng.randrange(300, 420)
        if six:
            v0 = (rng.randrange(-200, 200), rng.randrange(-200, 200))
            v1 = (v0[0] + d_x, v0[1] + d_y)
            cp = v0 + v1 + (sum_x - v1[0], sum_y - v1[1])
        elif (sum_y - d_y - d_x) % 2 == 0:
            v0 = ((sum_x - d_x + d_y) // 2, (sum_y - d_y - d_x) // 2)
            cp = v0 + (v0[0] + d_x, v0[1] + d_y, 0, 0)
        else:
            continue
        if model.subblock_vectors(cp, 16, 16, six)[0]:
            assert centre_sums(probe, cp) == (64 * sum_x, 64 * sum_y)
            return cp


def fallback_distractors(rng, six, sum_x, sum_y, count):
    """Fallback candidates at least two samples from the given centre, in both directions."""
    found = []
    while len(found) < count:
        offset_x = rng.choice((-1, 1)) * rng.randrange(64, 400)
        offset_y = rng.choice((-1, 1)) * rng.randrange(64, 400)
        offset_y += 0 if six else (sum_x + sum_y + offset_x + offset_y) % 2
        cp = fallback_base(rng, six, sum_x + offset_x, sum_y + offset_y)
        if model.components_in_range(cp):
            found.append(cp)
    return found


def fallback_lane_job(case, tag, six, sum_x, sum_y, index, count, round_number=0, neighbour=0):
    """A job that lane 2 alone decides: start candidate index wins, or a lane-2 neighbour of it."""
    rng = case.rng
    # Steps of one leave the vector within half a sixteenth, so the rate must hold the search until round 3.
    job = make_job(tag, 64, 48, six=six, lam=8192 if round_number > 2 else 64, rect=(0, 0, 16, 32))
    for _ in range(40):
        base = fallback_base(rng, six, sum_x, sum_y)
        target = base if round_number == 0 else model.neighbours(base, six, round_number)[neighbour]
        others = fallback_distractors(rng, six, sum_x, sum_y, count - 1)
        job.cands = others[:index] + [base] + others[index:]
        job.pred = target
        orig = predict(case.window, job, target)
        trace = []
        result = model.search(case.window, job, orig, case.limit, trace)
        if (model.subblock_vectors(target, 16, 16, six)[0] and result.comps == target
                and result.start_index == index and result.fallback
                and all(model.components_in_range(entry[2]) for entry in trace)
                and next((entry[0], entry[1]) for entry in trace if entry[2] == target)
                == ((0, index) if round_number == 0 else (round_number, neighbour))):
            break
    else:
        raise AssertionError(f"{case.name}: no fallback job {tag} decided by lane 2")

    # Every fault in lane 2's centre vector must change the result
    vector_x = model.subblock_vectors(target, 16, 16, six)[1][0][0]
    x_bits = [bit for bit in range(8, 17) if not model.to_unsigned(vector_x, model.VECTOR_BITS) >> bit & 1]
    y_bits = range(10, 27) if round_number else ()
    missed = lane_faults_missed(case.window, job, orig, result, x_bits, y_bits, starts=round_number == 0)
    assert not missed, f"{case.name}: job {tag} does not see lane 2 faults {missed}"
    case.queue(job, orig)

    if round_number == 0:
        case.notes.append(f"job {tag}: start candidate {index} wins in lane 2, x vector {vector_x}")
        return
    before = centre_sums(job, base)[1]
    after = centre_sums(job, target)[1]
    carry = max(bit for bit in range(27) if (before >> bit) != (after >> bit))
    case.notes.append(f"job {tag}: round {round_number} neighbour {neighbour} wins in lane 2, x vector {vector_x}, "
                      f"centre y sum {before} to {after} (bits up to {carry} change)")


def case_limits():
    case = Case("limits", 13)
    rng = case.rng
    picture = Pattern(a1=6, b1=5, c1=10, a2=slope(-7), b2=4, c2=200, seed=5, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 80, 90, 80)
    case.fill_pattern(picture, 1020, 0, 16, 32)
    tag = 0

    # Largest vector: X about 8200, a rectangle whose last column passes 1023
    job = make_job(tag, 16, 40, rect=(1023, 4, 6, 20), lam=64)
    top = translation(VMAX, 40)
    target = shifted(top, (-2, 3, -2, 3, -2, 3))
    job.cands = [top, translation(VMAX - 16 * 9, 40 + 16)]
    job.pred = top
    orig = predict(case.window, job, target)
    trace = []
    result = model.search(case.window, job, orig, 4, trace)
    assert any(not model.components_in_range(entry[2]) for entry in trace if entry[0] > 0)
    assert result.rounds >= 2 and result.start_index == 0, result
    case.queue(job, orig)
    tag += 1

    # Smallest v0y: in range only because the affine terms lift every subblock
    job = make_job(tag, 1020 * 8 + 4, 8191, rect=(1020, 0, 16, 32), lam=64)
    low = (0, VMIN, 128, VMIN, 0, 0)
    assert not rejected(case.window, job, low)
    job.cands = [low]
    job.pred = low
    orig = predict(case.window, job, shifted(low, (1, 2, 1, 2, 0, 0)))
    trace = []
    result = model.search(case.window, job, orig, 4, trace)
    assert any(not model.components_in_range(entry[2]) for entry in trace if entry[0] > 0)
    assert not result.all_rejected, result
    case.queue(job, orig)
    tag += 1

    # Subblock vectors clipped at the top of the range
    job = make_job(tag, 16, 40, rect=(1023, 2, 6, 24), lam=64)
    clip = (VMAX - 60, 30, VMAX - 60, 30 - 100, 0, 0)
    raw = unclipped_vectors(clip, 16, 16, False)
    assert max(mx for mx, _ in raw) > VMAX and not rejected(case.window, job, clip)
    job.cands = [clip, translation(VMAX - 40, 20)]
    job.pred = clip
    orig = predict(case.window, job, clip)
    case.queue(job, orig)
    tag += 1

    # Subblock vectors clipped at the bottom of the range, on the right of the bottom row only
    job = make_job(tag, 8191, 40, rect=(0, 0, 16, 32), lam=64)
    found = None
    for v0x in range(VMIN + 72, VMIN + 100):
        for spread in range(60, 100):
            for lift in range(50, 70):
                cp = (v0x, 0, v0x - spread, lift, 0, 0)
                raw = unclipped_vectors(cp, 16, 16, False)
                if min(mx for mx, _ in raw) < VMIN and not rejected(case.window, job, cp):
                    found = cp
                    break
            if found:
                break
        if found:
            break
    assert found is not None
    job.cands = [found, translation(16 * 3, 16 * 2)]
    job.pred = found
    orig = predict(case.window, job, found)
    case.queue(job, orig)
    tag += 1

    # Bandwidth fallback, both models, in every lane and with centre vectors of both signs
    for six in (False, True):
        job = make_job(tag, 64, 48, six=six, rect=(0, 0, 16, 32), lam=128)
        found = []
        while len(found) < 4:
            v0 = (rng.randrange(-160, 160), rng.randrange(-160, 160))
            cp = v0 + (v0[0] + rng.randrange(-400, 400), v0[1] + rng.randrange(-400, 400),
                       v0[0] + rng.randrange(-400, 400), v0[1] + rng.randrange(-400, 400))
            if not six:
                cp = cp[:4] + (0, 0)
            fallback, mvs = model.subblock_vectors(cp, 16, 16, six)
            if fallback and inside(case.window, job, cp) and (mvs[0][0] >= 0) == (len(found) != 1):
                found.append(cp)
        job.cands = found + [translation(rng.randrange(-200, 200), rng.randrange(-200, 200))]
        job.pred = found[0]
        orig = predict(case.window, job, found[0])
        result = model.search(case.window, job, orig)
        assert result.fallback and result.start_index == 0, result
        case.queue(job, orig)
        tag += 1

    # Lane 2 decides: fallback winners in lane 2, with unit-centre y sums stepped across sign and
    # power-of-two boundaries. Both models, every lane occupied, centre vectors of both signs.
    for six, sum_x, sum_y, index, count, round_number, neighbour in (
            (False, 40, -4, 2, 8, 0, 0),
            (True, 300, 700, 6, 8, 0, 0),
            (False, 60, -2, 0, 4, 1, 2),
            (False, -90, 256 - 4, 3, 6, 1, 6),
            (False, 121, -1, 1, 3, 3, 2),
            (False, -21, 512 - 1, 2, 5, 3, 6),
            (True, 150, -256 - 1, 0, 4, 1, 6),
            (True, -150, -1, 1, 8, 3, 6),
            (True, 70, 1024 - 2, 3, 4, 1, 6),
            (False, 210, -512 - 2, 1, 7, 1, 2)):
        fallback_lane_job(case, tag, six, sum_x, sum_y, index, count, round_number, neighbour)
        tag += 1

    # Rectangle edges: the candidate one sixteenth past an edge would match exactly but is
    # rejected. The unit sits 40 ring lengths down and right, so rect_y needs all 11 bits.
    x0, y0 = 48 + 40 * 128, 40 + 40 * 128
    rect = (4 + 40 * 16, 5 + 40 * 32, 6, 12)
    left, right = 8 * rect[0], 8 * (rect[0] + rect[2]) - 1
    top_row, bottom_row = 4 * rect[1], 4 * (rect[1] + rect[3]) - 1
    edges = (
        (translation(16 * (left - x0) - 1, 16), translation(16 * (left - x0), 16)),
        (translation(16 * (right - 16 - x0) + 16, 16), translation(16 * (right - 16 - x0) + 15, 16)),
        (translation(16, 16 * (top_row - y0) - 1), translation(16, 16 * (top_row - y0))),
        (translation(16, 16 * (bottom_row - 16 - y0) + 16), translation(16, 16 * (bottom_row - 16 - y0) + 15)),
    )
    for outside, edge in edges:
        job = make_job(tag, x0, y0, rect=rect, lam=32, cands=[outside, edge], pred=edge)
        assert rejected(case.window, job, outside) and not rejected(case.window, job, edge)
        orig = predict(case.window, job, outside)
        result = model.search(case.window, job, orig)
        assert result.start_index == 1 and not result.all_rejected, result
        case.queue(job, orig)
        tag += 1

    # Across the ring's wrap in both directions, including a footprint just past the far edge
    wrap = Pattern(a1=11, b1=slope(-3), c1=70, a2=5, b2=8, c2=20, seed=9, noise=3)
    wrap_fill = case.fill_pattern(wrap, 14, 28, 4, 6, gate=Gate(results=case.results))
    job = make_job(tag, 124, 120, rect=(14, 28, 4, 6), lam=128)
    near = translation(16 * -2 + 5, 16 * -3 + 9)
    far = translation(16 * (143 - 16 - 124) + 16, -16 * 2)
    assert rejected(case.window, job, far)
    edge = translation(16 * (143 - 16 - 124) + 15, -16 * 4)
    assert not rejected(case.window, job, edge)
    job.cands = [near, far, edge, shifted(near, (0, 0, 12, -20, 0, 0))]
    job.pred = near
    orig = predict(case.window, job, shifted(near, (5, -6, 3, 2, 0, 0)))
    result = model.search(case.window, job, orig)
    assert result.rounds >= 2 and not result.all_rejected
    case.queue(job, orig, fill_gate=wrap_fill[1])
    tag += 1

    # Every start candidate rejected
    job = make_job(tag, 124, 120, rect=(14, 28, 4, 6), lam=128,
                   cands=[far, translation(-16 * 20, 0), translation(0, 16 * 40)])
    orig = predict(case.window, job, near)
    assert model.search(case.window, job, orig).all_rejected
    case.queue(job, orig)
    tag += 1

    # Lane 1 scores v0x - 4 and then v1x - 4 in round 1, and forms the second from the first.
    # At v0x = -2^17 the first leaves the range, and the second, which wins, must not carry
    # anything over from the wrapped v0x.
    job = make_job(tag, 8191, 40, rect=(0, 2, 16, 24), lam=64)
    target = wrapped_step_winner(case, job)
    job.cands = [shifted(target, (0, 0, 4, 0, 0, 0))]
    job.pred = target
    orig = predict(case.window, job, target)
    trace = []
    result = model.search(case.window, job, orig, 4, trace)
    assert (1, 1) in [(entry[0], entry[1]) for entry in trace if entry[3]]
    assert result.comps == target and result.start_index == 0, result
    assert first_subblock_at_centre(case.window, job, orig, target).pack() != result.pack()
    case.queue(job, orig)
    tag += 1
    case.end(config=4)
    return case


def orig_beats_for(case, job, target):
    return model.encode_orig(predict(case.window, job, target), job.w, job.h)


def case_framing():
    case = Case("framing", 14)
    rng = case.rng
    picture = Pattern(a1=8, b1=2, c1=0, a2=slope(-3), b2=7, c2=90, seed=2, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 70, 100, 60)
    case.fill_pattern(picture, 0, 0, 16, 32)
    rect = (1, 2, 14, 28)

    def good(tag, count=1, w=16, h=16, six=False):
        cands = [translation(16 * rng.randrange(-12, 12) + rng.randrange(16),
                             16 * rng.randrange(-12, 12) + rng.randrange(16)) for _ in range(count)]
        job = make_job(tag, 48, 48, w, h, six, lam=256, rect=rect, cands=cands, pred=cands[0])
        return job

    def unit_for(job, target=None):
        return orig_beats_for(case, job, target or shifted(job.cands[0], (2, -3, 1, 1, 0, 0)))

    def context(job):
        return Context(window=case.window.copy(), limit=case.limit, job=job)

    def typed(kind, payload=0):
        return kind << 126 | payload

    # Beats before any header, on both ports
    case.job_beats([(typed(PREDICTOR_TYPE, 5), False), (typed(CANDIDATE_TYPE, 7), True),
                    (typed(RESERVED_TYPE, 1), False)])
    for _ in range(3):
        case.send_orig_beat(rng.getrandbits(128), tag=rng.randrange(256), last=True)

    # Tags start near the wrap of the 8-bit tag
    job = good(250)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(250, unit_for(job))

    # A header inside a job
    cut = good(251)
    job = good(252)
    case.job_beats(cut.beats()[:2])
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(251, unit_for(cut))
    case.send_unit(252, unit_for(job))

    # Candidate in place of the predictor, then leftovers until the next header
    bad = good(253, 2)
    beats = bad.beats()
    case.job_beats([beats[0], beats[2], beats[1], beats[3]])
    case.send_unit(253, unit_for(bad))

    # job_last early, and the rest of that job
    bad = good(254, 3)
    beats = bad.beats()
    case.job_beats([beats[0], beats[1], (beats[2][0], True), beats[3], beats[4]])
    case.send_unit(254, unit_for(bad))

    # No job_last on the last candidate, then a stray candidate with job_last
    bad = good(255, 1)
    beats = bad.beats()
    case.job_beats([beats[0], beats[1], (beats[2][0], False), (typed(CANDIDATE_TYPE, 3), True)])
    case.send_unit(255, unit_for(bad))

    # job_last on the header
    bad = good(0, 1)
    beats = bad.beats()
    case.job_beats([(beats[0][0], True), beats[1], beats[2]])
    case.send_unit(0, unit_for(bad))

    # Reserved type and predictor in place of a candidate
    bad = good(1, 2)
    beats = bad.beats()
    case.job_beats([beats[0], beats[1], (typed(RESERVED_TYPE, beats[2][0]), False), beats[3]])
    case.send_unit(1, unit_for(bad))
    bad = good(2, 2, six=True)
    beats = bad.beats()
    case.job_beats([beats[0], beats[1], beats[2], (typed(PREDICTOR_TYPE, 9), True)])
    case.send_unit(2, unit_for(bad))

    # Job 3 has no unit: unit 4 is newer, so job 3 returns unpaired and unit 4 waits for job 4
    for tag in (3, 4):
        job = good(tag, 2)
        case.job_beats(job.beats(), context=context(job))
    case.send_unit(4, unit_for(job))

    # Units of the wrong length, including more than 64 beats
    job = good(5)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(5, unit_for(job)[:15])
    job = good(6)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(6, unit_for(job) + [rng.getrandbits(128)])
    job = good(7, 1, 32, 32)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(7, unit_for(job) + [rng.getrandbits(128)])
    job = good(8, 1, 16, 16)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(8, unit_for(job) * 4)

    # A unit without orig_last, ended by the next orig_first, and stray beats between units
    job = good(9, 2)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(9, unit_for(job), last=False)
    job = good(10, 1, 16, 32, six=True)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(10, unit_for(job))
    case.send_orig_beat(rng.getrandbits(128), tag=10)
    case.send_orig_beat(rng.getrandbits(128), tag=11, last=True)

    # Older units are dropped, at distance 255 and at the boundary 128
    job = good(11, 3)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(10, unit_for(job))
    case.send_unit(11 + 128, unit_for(job))
    case.send_unit(11, unit_for(job))

    # Boundary 127: the job is older and unpaired, and the unit then pairs with its own job
    job = good(12, 1)
    case.job_beats(job.beats(), context=context(job))
    job = good(12 + 127, 2)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(12 + 127, unit_for(job))

    # 144 beats: a count that wrapped at 128 would read 16 and pair, but it saturates at 127
    job = good(142, 1)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(142, unit_for(job) * 9)

    # One-beat unit against a 16x16 job, and a final clean job
    job = good(140, 1)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(140, unit_for(job)[:1])
    job = good(141, 4)
    case.job_beats(job.beats(), context=context(job))
    case.send_unit(141, unit_for(job))
    case.end(config=4)
    return case


def four_round_job(case, tag, x0, y0, rect, six=False, lam=256, cands=8, spread=10, limit=None):
    """A job whose search improves in the quarter and sixteenth rounds."""
    rng = case.rng
    job = make_job(tag, x0, y0, six=six, lam=lam, rect=rect)
    saved = case.limit
    if limit is not None:
        case.limit = limit
    while True:
        target = translation(16 * rng.randrange(-spread, spread) + rng.randrange(16),
                             16 * rng.randrange(-spread, spread) + rng.randrange(16))
        target = shifted(target, (0, 0, rng.randrange(-30, 31), rng.randrange(-30, 31),
                                  rng.randrange(-30, 31), rng.randrange(-30, 31)))
        if not six:
            target = target[:4] + (0, 0)
        others = []
        while len(others) < cands - 1:
            cp = translation(16 * rng.randrange(-spread, spread) + rng.randrange(16),
                             16 * rng.randrange(-spread, spread) + rng.randrange(16))
            if inside(case.window, job, cp):
                others.append(cp)
        job.cands = [None] + others
        job.pred = shifted(target, tuple(rng.randrange(-5, 6) for _ in range(6)))
        if not inside(case.window, job, target):
            continue
        try:
            orig, result = search_for(case, job, target, lambda r: r.rounds == min(4, case.limit)
                                      and r.start_index == 0, attempts=60)
        except AssertionError:
            continue
        case.limit = saved
        return job, orig


def case_core_reset():
    case = Case("core_reset", 15)
    rng = case.rng
    first = Pattern(a1=7, b1=4, c1=5, a2=slope(-6), b2=9, c2=250, seed=4, noise=3)
    second = Pattern(a1=5, b1=slope(-6), c1=300, a2=9, b2=3, c2=17, seed=8, noise=3)
    third = Pattern(a1=slope(-8), b1=5, c1=77, a2=4, b2=slope(-9), c2=400, seed=6, noise=3)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 100, 100, 100)
    case.fill_pattern(first, 0, 0, 16, 32)
    left = (0, 0, 8, 32)
    right = (8, 0, 8, 32)

    # One update before the first reset
    case.ring_config(3)
    case.ring_update()
    case.limit = 3
    gate_mark = case.mark()

    def mid_traffic(pattern, on_edge, resend_jobs, mark):
        """Jobs on the left half while the right half is refilled; the reset lands mid-refill."""
        for _ in range(resend_jobs):
            job, orig = four_round_job(case, case.results, 24 + rng.randrange(24), 20 + rng.randrange(80), left)
            case.queue(job, orig, gate=Gate(marks=mark))

        # Tiles read by the jobs after the reset are refilled around the reset edge
        readers = []
        for _ in range(2):
            job, orig = four_round_job(case, case.results + len(readers), 88 + rng.randrange(16),
                                       30 + rng.randrange(60), right)
            readers.append((job, orig))
        hot = sorted(set().union(*[footprint_addresses(job, cp) for job, _ in readers for cp in job.cands]))
        rows = sorted({addr >> 4 for addr in hot})
        band = (rows[0], rows[-1] + 1)
        start = case.fill_beats
        gate = Gate(marks=mark, results=case.results - resend_jobs)
        case.fill_pattern(pattern, 8, 0, 8, band[0], gate=gate)
        edge = case.fill_pattern(pattern, 8, band[0], 8, band[1] - band[0], gate=gate)
        case.fill_pattern(pattern, 8, band[1], 8, 32 - band[1])
        # The reset falls just after beat trigger - 2 is taken, so the beats from there to about
        # trigger + 2 are accepted while it closes the ports. One of them is a tile that the
        # readers need.
        hot_beats = [beat for beat in range(edge[0], edge[1]) if case.fill_addr[beat] in hot]
        trigger = hot_beats[len(hot_beats) // 2]
        case.step(OP_WAIT_FILLS, trigger - 1)
        case.step(OP_CORE_RESET, 14, RESET_ON_EDGE if on_edge else 0)

        stale = case.window.copy()
        for beat in range(trigger - 1, trigger + 3):
            stale.write_tile(case.fill_addr[beat], old_window.tiles[case.fill_addr[beat]])
        changed = False
        for job, _ in readers:
            job.tag = case.results
            # The readers keep their candidates; their originals follow the refilled window
            orig = predict(case.window, job, shifted(job.cands[0], (3, -2, 1, 2, 0, 0)))
            fresh = model.search(case.window, job, orig, case.limit)
            changed |= fresh.pack() != model.search(stale, job, orig, case.limit).pack()
            case.queue(job, orig)
        assert changed, "losing the beats around the reset would go unnoticed"
        case.notes.append(f"reset after fill beat {trigger - 2} of {start}..{case.fill_beats}, "
                          f"{'on' if on_edge else 'between'} clock edges")

    old_window = case.window.copy()
    mid_traffic(second, False, 6, gate_mark)
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 3)

    # Two updates, then a reset exactly on a clock edge
    case.ring_config(2, later=1)
    case.ring_update()
    case.step(OP_RING_SHIFT, 8)
    case.ring_update()
    case.limit = 1
    second_mark = case.mark()
    old_window = case.window.copy()
    mid_traffic(third, True, 5, second_mark)
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 1)

    # A core reset during a ring update leaves the core with the new value, not the default
    case.ring_config(2)
    case.step(OP_RING_UPDATE)
    case.step(OP_CORE_RESET, 12)
    case.step(OP_WAIT_RING, 12)
    case.limit = 2
    last_mark = case.mark()
    for _ in range(2):
        job, orig = four_round_job(case, case.results, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
        case.queue(job, orig, gate=Gate(marks=last_mark))

    # A reset with test_mode at 1, which bypasses the synchronizer, in the middle of a job
    case.step(OP_WAIT_RESULTS, case.results - 1)
    case.step(OP_WAIT_CYCLES, 200)
    case.step(OP_CORE_RESET, 12, RESET_TEST_MODE)

    def fills_at_close(on_edge, delay):
        """A one-bank fill stream, held off by a job's reads, is cut by a reset mid-job.

        The two readers after the reset read every tile written around the reset edge.
        """
        ahead = case.results
        mark = case.mark()
        running, orig = four_round_job(case, case.results, 24 + rng.randrange(24), 20 + rng.randrange(80), left)
        case.queue(running, orig, gate=Gate(marks=mark))
        sent = len(case.jobs)

        readers = []
        for k in range(2):
            job = make_job(0, 72 + rng.randrange(8), 4 + 44 * k + rng.randrange(40), 32, 32, lam=256,
                           rect=(9, 0, 6, 32), cands=[None, translation(-16 * 5, 16 * 3),
                                                      translation(16 * 6, -16 * 2)])
            while True:
                target = translation(16 * rng.randrange(-2, 3) + rng.randrange(16),
                                     16 * rng.randrange(-2, 2) + rng.randrange(16))
                if inside(case.window, job, target):
                    break
            readers.append((job, target))
        wanted = set().union(*[footprint_addresses(job, target) for job, target in readers])
        bank = max(range(8), key=lambda b: len([t for t in wanted if model.Window.bank_of(t) == b]))
        hot = sorted(t for t in wanted if model.Window.bank_of(t) == bank)
        assert len(hot) >= 9, hot
        hot = hot[:9]

        # Filler in a column that no reader can reach, in the same bank
        column = 8 if bank % 2 == 0 else 15
        filler = ((bank - column) % 8) // 2 << 4 | column
        assert model.Window.bank_of(filler) == bank
        before = case.window.copy()
        case.fill_burst(filler, 24, 64, gate=Gate(results=ahead, jobs=sent, delay=delay))
        first_hot = case.fill_beats
        for addr in hot:
            case.fill_tile(addr, case.rng.getrandbits(256))
        case.fill_burst(filler, 16, 64)

        # The reset falls just after beat trigger - 2 is taken, as in mid_traffic
        trigger = first_hot + 4
        case.step(OP_WAIT_FILLS, trigger - 1)
        case.step(OP_CORE_RESET, 14, RESET_ON_EDGE if on_edge else 0)

        tagged = []
        for job, target in readers:
            job.tag = case.results
            search_for(case, job, target, lambda r: r.start_index == 0 and not r.all_rejected)
            orig = predict(case.window, job, shifted(target, (2, -1, 1, 1, 0, 0)))
            case.queue(job, orig)
            tagged.append((job, orig, model.search(case.window, job, orig, case.limit).pack()))
        for addr in hot:
            stale = case.window.copy()
            stale.write_tile(addr, before.tiles[addr])
            assert any(model.search(stale, job, orig, case.limit).pack() != packed
                       for job, orig, packed in tagged), f"tile {addr} is not seen by the readers"
        case.notes.append(f"reset in job {ahead} while bank {bank} is filled, beats {first_hot}..{first_hot + 9} "
                          f"each read after it, {'on' if on_edge else 'between'} clock edges")

    case.step(OP_WAIT_RESULTS, case.results)
    fills_at_close(False, 80)
    case.step(OP_WAIT_RESULTS, case.results)
    fills_at_close(True, 200)

    # Job 255 stored and its unit not yet begun when the reset falls. The leftover unit 255 is then
    # older than job 0 and is dropped, and job 0 pairs with its own unit.
    case.step(OP_WAIT_RESULTS, case.results)
    mark = case.mark()
    stored, stored_orig = four_round_job(case, 255, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    case.job_beats(stored.beats(), Gate(fills=case.fill_beats, marks=mark), lost=True)
    case.step(OP_WAIT_JOBS, len(case.jobs))
    case.step(OP_WAIT_CYCLES, 20)
    case.step(OP_CORE_RESET, 12)
    mark = case.mark()
    case.send_unit(255, model.encode_orig(stored_orig, 16, 16), gate=Gate(marks=mark))
    case.step(OP_WAIT_ORIGS, len(case.origs))
    mark = case.mark()
    job, orig = four_round_job(case, 0, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    assert model.search(case.window, job, stored_orig, case.limit) != model.search(case.window, job, orig,
                                                                                   case.limit)
    case.queue(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))

    # Unit 77 stored and job 77 not yet sent. After the reset job 77 waits alone, unit 78 makes it
    # unpaired, and job 78 pairs with unit 78.
    case.step(OP_WAIT_RESULTS, case.results)
    mark = case.mark()
    first, first_orig = four_round_job(case, 77, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    case.send_unit(77, model.encode_orig(first_orig, 16, 16), gate=Gate(marks=mark), lost=True)
    case.step(OP_WAIT_ORIGS, len(case.origs))
    case.step(OP_WAIT_CYCLES, 20)
    case.step(OP_CORE_RESET, 12, RESET_ON_EDGE)
    mark = case.mark()
    case.send_job(first, gate=Gate(marks=mark))
    case.step(OP_WAIT_JOBS, len(case.jobs))
    case.step(OP_WAIT_CYCLES, 30)
    mark = case.mark()
    second, second_orig = four_round_job(case, 78, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    assert model.search(case.window, second, first_orig, case.limit) != model.search(
        case.window, second, second_orig, case.limit)
    case.send_unit(78, model.encode_orig(second_orig, 16, 16), gate=Gate(marks=mark))
    case.send_job(second, gate=Gate(marks=mark))

    # Pulses of one and three cycles, below the interface's minimum, while one job runs and
    # another waits. The specification still has them reset the core, so both jobs are resent
    # and the counters start again from zero.
    tag = 79
    for hold in (1, 3):
        case.step(OP_WAIT_RESULTS, case.results)
        mark = case.mark()
        for _ in range(2):
            job, orig = four_round_job(case, tag, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
            case.queue(job, orig, gate=Gate(marks=mark))
            tag += 1
        case.step(OP_WAIT_JOBS, len(case.jobs))
        case.step(OP_WAIT_CYCLES, 150)
        case.step(OP_CORE_RESET, hold)
        case.step(OP_WAIT_RESULTS, case.results)
        case.step(OP_WAIT_RING, 12)
        case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
        case.notes.append(f"core reset pulse of {hold} cycle{'s' if hold > 1 else ''} during job {tag - 2}")

    # A reset with nothing in flight. The ports close and open again, the counters read zero
    # and the reload brings limit 2 back.
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_WAIT_RING, 12)
    case.step(OP_CORE_RESET, 12, RESET_QUIET)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
    mark = case.mark()
    job, orig = four_round_job(case, tag, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    case.queue(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
    tag += 1

    # A header, a first original beat and a fill beat offered while the ports are closed must
    # each be taken on the first open edge. The fill writes a tile that only the job after
    # next reads.
    case.step(OP_WAIT_RESULTS, case.results)
    mark = case.mark()
    early, early_orig = four_round_job(case, tag, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    reader, _ = four_round_job(case, tag + 1, 88 + rng.randrange(16), 30 + rng.randrange(60), right)
    ahead = case.queue(early, early_orig, gate=Gate(marks=mark, delay=12), unit_gate=Gate(marks=mark, delay=12))
    before = case.window.copy()
    hot = sorted(footprint_addresses(reader, reader.cands[0]))
    addr = hot[len(hot) // 2]
    assert addr not in rect_addresses(early)
    case.fill_tile(addr, rng.getrandbits(256), gate=Gate(marks=mark, results=ahead, delay=12))
    case.step(OP_CORE_RESET, 30, RESET_FIRST_ACCESS)
    orig = predict(case.window, reader, shifted(reader.cands[0], (3, -2, 1, 2, 0, 0)))
    stale = case.window.copy()
    stale.write_tile(addr, before.tiles[addr])
    assert model.search(case.window, reader, orig, case.limit) != model.search(stale, reader, orig, case.limit)
    case.queue(reader, orig)
    case.notes.append(f"job {ahead}, its unit and fill beat {case.fill_beats - 1} offered during a core reset")
    tag += 2

    # A result waiting at the port when the reset falls is withdrawn, and the job is sent again
    case.step(OP_WAIT_RESULTS, case.results)
    mark = case.mark()
    job, orig = four_round_job(case, tag, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    case.queue(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
    case.step(OP_PACING, 100, 100, 0)
    case.step(OP_WAIT_RESULT_VALID)
    case.step(OP_WAIT_CYCLES, 20)
    case.step(OP_CORE_RESET, 12, RESET_RESULT_WAITING)
    case.step(OP_PACING, 100, 100, 100)
    tag += 1

    # An update raised as the reset ends may be ignored while the reload runs, so the core ends
    # with the old limit 2 or the new 1, and never with the default
    case.step(OP_WAIT_RESULTS, case.results)
    case.ring_config(1)
    case.step(OP_CORE_RESET, 12, RESET_RING_UPDATE)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CHECK_IDLE, 2, 1)
    mark = case.mark()
    job, orig = four_round_job(case, tag, 30 + rng.randrange(20), 30 + rng.randrange(60), left)
    assert model.search(case.window, job, orig, 2) != model.search(case.window, job, orig, 1)
    case.queue(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark), alt_limit=1)
    case.step(OP_WAIT_RESULTS, case.results)

    # Once the reload is over an update goes through as usual
    case.ring_update()
    case.limit = 1
    case.end(config=1)
    return case


def case_ring():
    case = Case("ring", 16)
    rng = case.rng
    picture = Pattern(a1=6, b1=3, c1=99, a2=slope(-5), b2=8, c2=12, seed=11, noise=3)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 90, 100, 90)
    case.fill_pattern(picture, 0, 0, 16, 32)
    rect = (0, 0, 16, 32)

    # Defaults after power-on
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)

    # A long job; two updates and a capture land while it runs
    mark = case.mark()
    job, orig = four_round_job(case, 0, 40, 40, (1, 2, 14, 28), six=True)
    job.w = job.h = 32
    job.cands = job.cands[:8]
    orig = predict(case.window, job, shifted(job.cands[0], (5, -4, 3, 3, -2, 6)))
    long_job = case.queue(job, orig, gate=Gate(marks=mark))
    case.step(OP_WAIT_JOBS, len(case.jobs))
    case.step(OP_WAIT_ORIGS, len(case.origs))
    case.step(OP_WAIT_CYCLES, 100)
    case.ring_config(2, later=1)
    case.ring_update()
    case.step(OP_RING_SHIFT, 8)
    case.ring_update()
    case.capture(CHECK_CONFIG, 1)
    case.notes.append(f"32x32 job {long_job} runs while the two updates and a capture go by")

    def next_job(limit, alt_limit=None):
        mark = case.mark()
        job, orig = four_round_job(case, case.results, 32 + rng.randrange(48), 32 + rng.randrange(48),
                                   rect, limit=4)
        case.queue(job, orig, gate=Gate(marks=mark), limit=limit, alt_limit=alt_limit)
        case.step(OP_WAIT_RESULTS, case.results)

    next_job(1)

    # Ring reset alone: the chain reads its default and the core keeps round_limit 1
    case.step(OP_RING_RESET, 2)
    case.step(OP_WAIT_RING, 4)
    case.step(OP_RING_CHECK, wide=CHAIN_DEFAULT)
    next_job(1)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 1)

    # Shift on the first edge after a ring reset, with bits 4 and 5 set so that a lost shift
    # shows. The update goes with a capture, whose snapshot may hold the old limit or the new.
    case.step(OP_RING_RESET, 3)
    case.step(OP_RING_LOAD, wide=0b110011)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CHECK_IDLE | CAPTURE_WITH_UPDATE, 3, 1)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 3)
    next_job(3)

    # Ring reset two cycles after an update: the core has copied the new value
    case.ring_config(2)
    case.step(OP_RING_RESET, 2, 1, 2)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
    next_job(2)

    # Ring reset on the update's own edge: either value is allowed
    case.ring_config(3)
    case.step(OP_RING_RESET, 2, 1, 0)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CHECK_IDLE, 2, 3)
    next_job(2, alt_limit=3)

    # Ring reset while a capture is under way, then a capture that must work as usual
    case.step(OP_RING_RESET, 2, 2, 2)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CHECK_IDLE, 2, 3)

    # Captures that complete while the host shifts. The first, mid-job, rotates the whole chain,
    # which must come out unchanged. The second shifts ones into the snapshot's upper bits, and
    # the load at the next edge with ring_shift low must overwrite them.
    mark = case.mark()
    job, orig = four_round_job(case, case.results, 32 + rng.randrange(48), 32 + rng.randrange(48), rect, limit=4)
    case.queue(job, orig, gate=Gate(marks=mark), limit=2, alt_limit=3)
    case.step(OP_WAIT_JOBS, len(case.jobs))
    case.step(OP_WAIT_ORIGS, len(case.origs))
    case.step(OP_WAIT_CYCLES, 150)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CAPTURE_ROTATE, 2, 3, shifts=132)
    case.step(OP_WAIT_RESULTS, case.results)
    case.capture(CHECK_CONFIG | CHECK_CONFIG_EITHER | CHECK_IDLE, 2, 3, shifts=24)

    # Core and ring reset together return to the default
    case.ring_config(1)
    case.ring_update()
    case.step(OP_BOTH_RESET, 14)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
    next_job(4)

    # Ring reset while the host shifts ones in and a job runs. The shifts during the reset are
    # lost, the chain reads its default, and the core keeps round_limit 2.
    case.ring_config(2)
    case.ring_update()
    mark = case.mark()
    job, orig = four_round_job(case, case.results, 32 + rng.randrange(48), 32 + rng.randrange(48), rect, limit=4)
    assert model.search(case.window, job, orig, 2) != model.search(case.window, job, orig, 4)
    busy = case.queue(job, orig, gate=Gate(marks=mark), limit=2)
    case.step(OP_WAIT_JOBS, len(case.jobs))
    case.step(OP_WAIT_ORIGS, len(case.origs))
    case.step(OP_WAIT_CYCLES, 20)
    case.step(OP_RING_RESET, 2, RING_RESET_SHIFT, 4)
    case.step(OP_RING_CHECK, wide=CHAIN_DEFAULT)
    case.step(OP_WAIT_RESULTS, case.results)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
    next_job(2)
    case.notes.append(f"ring reset during a shift while job {busy} runs")

    # An update on the first edge after a ring reset sends the default, not the 1 shifted in
    # before the reset
    case.ring_config(1)
    case.step(OP_RING_RESET, 2)
    case.step(OP_RING_UPDATE)
    case.step(OP_WAIT_RING, 12)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
    next_job(4)

    # A capture on the first edge after a ring reset
    case.step(OP_RING_RESET, 2)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
    case.end(config=4)
    return case


def case_fills():
    case = Case("fills", 17)
    rng = case.rng
    texture = Pattern(a1=6, b1=5, c1=33, a2=slope(-4), b2=7, c2=144, seed=21, noise=3)
    fresh = Pattern(a1=slope(-5), b1=8, c1=210, a2=7, b2=slope(-3), c2=60, seed=22, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 90, 100, 80)
    case.fill_pattern(FLAT, 0, 0, 8, 16)
    case.fill_pattern(texture, 8, 0, 8, 32)
    case.fill_pattern(texture, 0, 16, 8, 16)

    # A fill into the running job's rectangle: one tile that exactly one subblock of candidate 0
    # reads once. With the new tile candidate 0 wins, with the old one candidate 1 does.
    for delay in (10, 60, 300):
        x0, y0 = 16, 16
        job = make_job(case.results, x0, y0, lam=256, rect=(0, 0, 8, 16))
        corner = translation(16 * 8 + 9, 16 * 4 + 11)
        decoy = translation(-16 * 9 + 3, -16 * 8 + 6)
        job.cands = [corner, decoy]
        job.pred = decoy
        tile_x, tile_y = (x0 + 8 + 16) >> 3, (y0 + 4 + 16) >> 2
        addr = tile_y << 4 | tile_x
        assert addr in footprint_addresses(job, corner) and addr not in footprint_addresses(job, decoy)
        _, mvs = model.subblock_vectors(corner, 16, 16, False)
        readers = [place for place in model.footprints(job, mvs)
                   if addr in {model.Window.tile_address(x, y) for x in (place[0], place[0] + 4)
                               for y in (place[1], place[1] + 4)}]
        assert len(readers) == 1 and readers[0][2] and readers[0][3]
        bright = model.Window.pack_tile([[255] * 8 for _ in range(4)])
        after = case.window.copy()
        after.write_tile(addr, bright)
        orig = predict(after, job, corner)
        old = model.search(case.window, job, orig)
        new = model.search(after, job, orig)
        assert old.start_index == 1 and new.start_index == 0, (old, new)
        index = case.queue(job, orig, alt_window=after)
        case.fill_tile(addr, bright, gate=Gate(jobs=len(case.jobs), delay=delay),
                       allow={index: {case.fill_beats}})

        # Put the flat tile back for the next round once this job is done
        case.fill_pattern(FLAT, tile_x, tile_y, 1, 1, gate=Gate(results=case.results))

    # Fills outside the running job's rectangle, then a job that reads what they wrote
    mark = case.mark()
    job, orig = four_round_job(case, case.results, 32, 80, (0, 16, 8, 16))
    busy = case.queue(job, orig, gate=Gate(marks=mark))
    outside = case.fill_pattern(fresh, 8, 0, 8, 32, gate=Gate(jobs=len(case.jobs), delay=20))
    twice = 5 << 4 | 10
    case.fill_tile(twice, rng.getrandbits(256), gate=Gate(jobs=len(case.jobs)))
    case.fill_tile(twice, fresh.tile(10, 5), gate=Gate(jobs=len(case.jobs)))
    case.notes.append(f"job {busy} runs while fill beats {outside[0]}..{case.fill_beats} go outside it")
    for _ in range(2):
        job, orig = four_round_job(case, case.results, 72 + rng.randrange(16), 8 + rng.randrange(96),
                                   (8, 0, 8, 32))
        assert twice in rect_addresses(job)
        case.queue(job, orig)
    case.end(config=4)
    return case


def case_turnaround():
    case = Case("turnaround", 18)
    rng = case.rng
    picture = Pattern(a1=8, b1=5, c1=21, a2=slope(-6), b2=6, c2=333, seed=31, noise=3)
    case.step(OP_WATCHDOG, 200)
    case.step(OP_PACING, 100, 100, 100)
    case.fill_pattern(picture, 0, 0, 12, 32)
    rect = (0, 0, 12, 32)

    for k in range(4):
        # Four translations each (-16, +4) samples from the last want the same banks in order
        x0, y0 = 56, 24 + 8 * k
        job = make_job(k, x0, y0, six=True, lam=256, rect=rect)
        base = translation(16 * 16 + rng.randrange(16), 16 * -4 + rng.randrange(16))
        pair = [shifted(base, translation(-256 * i, 64 * i)) for i in range(4)]
        job.cands = pair + [translation(16 * rng.randrange(-30, 8), 16 * rng.randrange(-20, 40)) for _ in range(4)]
        target = shifted(pair[k % 4], (6, -5, 7, 3, -6, 5))
        job.pred = target
        assert all(inside(case.window, job, cp) for cp in job.cands)
        assert len({bank_of_first_footprint(job, cp) for cp in pair}) == 1
        orig = predict(case.window, job, target)
        trace = []
        result = model.search(case.window, job, orig, 4, trace)
        assert result.rounds == 4 and result.start_index == k % 4, result

        # Bank order of each phase's first footprints, from the incumbent the phase starts with
        banks = [bank_of_first_footprint(job, cp) for cp in job.cands[:4]]
        for rnd in range(1, 5):
            centre = [entry[2] for entry in trace if entry[0] == rnd][0]
            banks += [bank_of_first_footprint(job, cp) for cp in (centre,)]
        order = []
        for bank in banks:
            if bank not in order:
                order.append(bank)
        order += [bank for bank in range(8) if bank not in order]
        case.queue(job, orig)

        # Bursts of eight tiles in one bank, outside the rectangle, for about the job's length
        header = len(case.jobs) - len(job.beats())
        for burst in range(90):
            bank = order[burst % len(order)]
            column = 12 + (bank & 1)
            row = ((bank - column) % 8) // 2
            addr = row << 4 | column
            assert model.Window.bank_of(addr) == bank
            gate = Gate(jobs=header + 1, results=k) if burst == 0 else Gate()
            case.fill_burst(addr, 8, 64, gate=gate)

    # Six 32x32 jobs, each started on an idle engine, whose four lanes want the same banks at
    # different words through the whole start phase. The translations sit 16 rows (four tile
    # rows) apart, which moves the bank by 8.
    for k in range(4, 10):
        job = make_job(k, 40, 8, w=32, h=32, lam=256, rect=rect)
        base = translation(16 * 2 + 4 + rng.randrange(12), 16 + rng.randrange(16))
        column = [shifted(base, translation(0, 256 * i)) for i in range(4)]
        job.cands = column + [shifted(cp, translation(64, 3)) for cp in column]
        assert all(inside(case.window, job, cp) for cp in job.cands)
        assert len({bank_of_first_footprint(job, cp) for cp in column}) == 1
        target = shifted(column[k % 4], (6, -5, 7, 3, 0, 0))
        job.pred = target
        orig = predict(case.window, job, target)
        case.queue(job, orig, gate=Gate(results=k))

        header = len(case.jobs) - len(job.beats())
        for burst in range(60):
            bank = burst % 8
            column_x = 12 + (bank & 1)
            addr = ((bank - column_x) % 8) // 2 << 4 | column_x
            gate = Gate(jobs=header + 1, results=k) if burst == 0 else Gate()
            case.fill_burst(addr, 8, 64, gate=gate)

    # The checks of the end step for the jobs above, before the sweep's core resets clear the
    # counters. The sweep is part of this run because the sign-off's design check allows the bench
    # twelve runs, and all twelve are taken.
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_WAIT_FILLS, case.fill_beats)
    case.capture(CHECK_CONFIG | CHECK_IDLE | CHECK_STALLS, 4)
    turnaround_sweep(case, 200)
    case.end(config=1)
    return case


# Round turnaround sweep (specification, Round turnaround). One 32x32 six-parameter job of eight
# candidates at round_limit 1, whose only turnaround is the one from its start phase to round 1, runs
# after each of 160 core resets. Eight fill beats outside its rectangle, one into each bank, are
# offered back to back from each of the 40 cycles before the start phase's last tile read, and for
# each of these the header and the unit's first beat come on each of four consecutive edges after the
# reset, so on each value of the allocator's rotating priority count. Edges count from the reset (edge
# 1 samples rst_n high), and cycles from edge 308, cycle 0. On the release 1.2 RTL, a copy of the bank
# model that logged its reads (outside the bench) saw the first tile read 131 cycles after the header
# on each of the four edges, and the start phase's last at cycle 664 (edge 972) on all four, so the
# fill window stays where it is while the header moves.
SWEEP_ORIGIN = 308
SWEEP_HEADER_EDGES = range(SWEEP_ORIGIN, SWEEP_ORIGIN + 4)
SWEEP_FILL_STARTS = range(624, 664)
SWEEP_RESET_HOLD = 8
SWEEP_FILL_ADDRESSES = (8, 23, 38, 53, 68, 91, 106, 121)
SWEEP_RECT = (61, 25, 7, 32)
SWEEP_CANDIDATES = ((98, -30, 90, -38, 104, -31), translation(-15, 227), translation(-21, 554), translation(9, 746),
                    (119, 996, 117, 990, 114, 992), (15, -14, 7, -15, 26, -8), (-25, 286, -27, 289, -33, 289),
                    (55, 535, 46, 538, 47, 525))
# Cycles of one run from the core reset to the end of its capture (about 1,700 on the release 1.2 RTL),
# with room to spare, for the watchdog
SWEEP_RUN_CYCLES = 3000


def sweep_job(tag):
    return make_job(tag, 496, 108, w=32, h=32, six=True, lam=18, rect=SWEEP_RECT, pred=SWEEP_CANDIDATES[0],
                    cands=SWEEP_CANDIDATES)


def turnaround_sweep(case, watchdog):
    """The sweep, after a run whose watchdog was set to the given thousands of cycles."""
    picture = Pattern(a1=7, b1=3, c1=50, a2=slope(-5), b2=8, c2=220, seed=51, noise=3)
    runs = len(SWEEP_HEADER_EDGES) * len(SWEEP_FILL_STARTS)
    case.step(OP_WATCHDOG, watchdog + runs * SWEEP_RUN_CYCLES // 1000)

    # The whole window from the picture, once the jobs before have finished. Tile columns 56 to 71
    # and rows 25 to 56 hold the rectangle at the absolute tiles that the job reads.
    x_first, y_first = 56, SWEEP_RECT[1]
    case.fill_pattern(picture, x_first, y_first, 16, 32, gate=Gate(results=case.results))
    case.step(OP_WAIT_FILLS, case.fill_beats)
    job = sweep_job(0)
    assert all(inside(case.window, job, cp) for cp in job.cands)
    assert not rect_addresses(job) & set(SWEEP_FILL_ADDRESSES)
    assert sorted(model.Window.bank_of(addr) for addr in SWEEP_FILL_ADDRESSES) == list(range(8))
    orig = predict(case.window, job, job.pred)

    # round_limit 1 in the ring's shadow, which each core reset's reload brings back
    case.ring_config(1)
    case.ring_update()
    case.limit = 1
    for start in SWEEP_FILL_STARTS:
        fill_edge = SWEEP_ORIGIN + start
        for edge in SWEEP_HEADER_EDGES:
            case.step(OP_CORE_RESET, SWEEP_RESET_HOLD, RESET_QUIET)
            case.step(OP_AT_EDGE, edge)
            mark = case.mark()
            case.queue(sweep_job(case.results & 255), orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
            for beat, addr in enumerate(SWEEP_FILL_ADDRESSES):
                tile_x = x_first + ((addr & 15) - x_first) % 16
                tile_y = y_first + ((addr >> 4) - y_first) % 32
                gate = Gate(marks=mark, delay=fill_edge - edge) if beat == 0 else None
                case.fill_pattern(picture, tile_x, tile_y, 1, 1, gate=gate)
            case.step(OP_WAIT_RESULTS, case.results)
            case.step(OP_WAIT_FILLS, case.fill_beats)
            case.step(OP_SWEEP_CAPTURE, 1, CHECK_CONFIG | CHECK_IDLE, edge, wide=fill_edge)
    case.step(OP_SWEEP_CLOSE, runs)
    case.notes.append(f"turnaround sweep: {runs} runs of one job after core resets, header on edges "
                      f"{SWEEP_HEADER_EDGES.start} to {SWEEP_HEADER_EDGES.stop - 1}, fills from edges "
                      f"{SWEEP_ORIGIN + SWEEP_FILL_STARTS.start} to {SWEEP_ORIGIN + SWEEP_FILL_STARTS.stop - 1}")


def case_random():
    case = Case("random", 19)
    rng = case.rng
    tuner = random.Random(case.seed + 1)
    sensitive = 0
    picture = wave(rng)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 60, 50, 40)
    case.fill_pattern(picture, 0, 0, 16, 32)
    tag = rng.randrange(256)

    for k in range(18):
        w = rng.choice((16, 16, 16, 32))
        h = rng.choice((16, 16, 32))
        six = rng.random() < 0.4
        x0 = rng.randrange(24, 104 - w)
        y0 = rng.randrange(24, 104 - h)
        rect_x = (x0 - 24) >> 3
        rect_y = (y0 - 24) >> 2
        rect = (rect_x, rect_y, min(16, ((x0 + w + 24) >> 3) - rect_x), min(32, ((y0 + h + 24) >> 2) - rect_y))
        job = make_job(tag, x0, y0, w, h, six, lam=rng.randrange(1 << 12), rect=rect)
        count = rng.randrange(1, 9)
        job.cands = [random_affine(rng, 16 * 20) if six else random_affine(rng, 16 * 20)[:4] + (0, 0)
                     for _ in range(count)]
        for index in range(count):
            if rng.random() < 0.8:
                for _ in range(50):
                    if inside(case.window, job, job.cands[index]):
                        break
                    job.cands[index] = translation(16 * rng.randrange(-20, 20) + rng.randrange(16),
                                                   16 * rng.randrange(-20, 20) + rng.randrange(16))
        job.pred = shifted(job.cands[0], tuple(rng.randrange(-40, 40) for _ in range(6)))
        target = shifted(job.cands[rng.randrange(count)], tuple(rng.randrange(-9, 10) for _ in range(6)))
        orig = predict(case.window, job, target)
        roll = rng.random() if k < 17 else 1.0
        beats = model.encode_orig(orig, w, h)
        if roll < 0.08:
            case.send_job(job)
            case.send_unit(job.tag, beats[:-1])
        elif roll < 0.14:
            case.send_job(job)
        elif roll < 0.2:
            bad = job.beats()
            case.job_beats(bad[:1 + rng.randrange(len(bad) - 1)])
            case.send_unit(job.tag, beats)
        else:
            # Lambda is chosen so that its lowest bit changes the result, which a winner whose
            # bits are a multiple of 32 cannot show.
            for _ in range(40):
                base = model.search(case.window, job, orig, case.limit)
                job.lam ^= 1
                flipped = model.search(case.window, job, orig, case.limit)
                job.lam ^= 1
                if base.pack() != flipped.pack():
                    sensitive += 1
                    break
                if base.all_rejected:
                    break
                job.lam = tuner.randrange(1 << 12)
            case.queue(job, orig)
        tag = (tag + 1) & 255

        # Refill a region that no job in flight reads
        if k % 3 == 2:
            fresh = wave(rng)
            tile_x = rng.randrange(16)
            tile_y = rng.randrange(32)
            case.fill_pattern(fresh, tile_x, tile_y, rng.randrange(1, 5), rng.randrange(1, 9),
                              gate=Gate(results=case.results))
    case.notes.append(f"{sensitive} scored jobs whose result depends on the lowest bit of lambda")
    case.end(config=4)
    return case


def translation_cands(case, job, count, spread=10):
    cands = []
    while len(cands) < count:
        cp = translation(16 * case.rng.randrange(-spread, spread) + case.rng.randrange(16),
                         16 * case.rng.randrange(-spread, spread) + case.rng.randrange(16))
        if inside(case.window, job, cp):
            cands.append(cp)
    return cands


def short_job(case, tag, x0, y0, rect, count=4, six=False):
    """A job of one start batch for up to four candidates, which is all it scores at limit 0."""
    rng = case.rng
    job = make_job(tag, x0, y0, six=six, lam=256 + rng.randrange(256), rect=rect)
    job.cands = translation_cands(case, job, count)
    target = shifted(job.cands[rng.randrange(count)], tuple(rng.randrange(-6, 7) for _ in range(6)))
    job.pred = target if six else target[:4] + (0, 0)
    return job, predict(case.window, job, job.pred)


@dataclass(frozen=True)
class Boundary:
    """A job at limit 0 and the job behind it, which pairs early: the rectangle, then the position,
    model and candidates of each, and an optional fill burst (bank, beats, lead in unit reads before
    the current job's last one, delay)."""
    note: str
    rect: tuple
    current: tuple
    following: tuple
    fill: tuple = None


# Next-job boundaries with a gap of 3 to 5 cycles in release 1.1.1. Only the footprints and the
# fill matter to the gap, so the jobs keep their places and candidates in any window.
GAP_BOUNDARIES = (
    Boundary("first footprints four-tile from bank 0 at words 0, 1, 6 and 4, lanes 1 and 2 a cycle late "
             "(design review, M1)", (0, 0, 16, 32),
             (40, 40, False, (translation(228, -199), translation(-202, -445), translation(636, 436),
                              translation(273, 201))),
             (40, 40, False, (translation(-527, -640), translation(471, -636), translation(-302, -445),
                              translation(-10, -487)))),
    Boundary("gap sweep seed 11, result 50, eight fill beats into bank 1", (16, 29, 14, 32),
             (200, 149, True, ((-337, 263, -339, 241, -360, 249), (-337, 503, -322, 486, -317, 488),
                               translation(-371, 506), translation(-283, 496), translation(-55, 1182),
                               translation(-781, -79), translation(-547, -38), translation(-851, 39))),
             (135, 171, False, (translation(495, -266), translation(312, -463), translation(690, -304),
                                translation(632, -178), translation(7, 524))),
             fill=(1, 8, 3, 1)),
    Boundary("gap sweep seed 2, result 93", (3, 5, 14, 32),
             (93, 23, True, (translation(76, 902), translation(-180, 901), translation(-185, 846),
                             translation(65, 705), translation(-667, 79), translation(-436, 1325),
                             translation(-512, 13))),
             (56, 121, True, ((-173, -1541, -158, -1547, -151, -1527), translation(-400, -1447),
                              translation(-190, -1239), translation(127, -1310), translation(204, -551),
                              translation(482, -603), translation(761, -711)))),
    Boundary("gap sweep seed 47, result 71", (13, 4, 14, 32),
             (156, 62, False, (translation(39, 60), translation(-102, -50), translation(-43, 280),
                               translation(-192, 131), translation(-178, -533), translation(288, -623),
                               translation(29, -567), translation(-430, -432))),
             (196, 46, False, (translation(-187, 64), translation(-92, -180), translation(-325, -132),
                               translation(-631, -92), translation(-532, 329), translation(-472, 213),
                               translation(-359, -1), translation(-340, 359)))),
)


def boundary_job(tag, rect, spec):
    x, y, six, cands = spec
    job = make_job(tag, x, y, six=six, rect=rect, cands=list(cands))
    job.pred = job.cands[0]
    return job


def turned(cands, lanes):
    """Start candidates moved the given number of lanes on within their batches."""
    out = list(cands)
    for index, cp in enumerate(cands):
        batch, lane = divmod(index, 4)
        out[4 * batch + (lane + lanes) % 4] = cp
    return out


def case_overlap():
    """Early pairing after a last phase, and every outcome that must wait for the final decision."""
    case = Case("overlap", 20)
    rng = case.rng
    picture = Pattern(a1=7, b1=5, c1=60, a2=slope(-6), b2=8, c2=190, seed=41, noise=3)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 100, 100, 100)
    case.fill_pattern(picture, 0, 0, 16, 32)
    rect = (1, 2, 14, 28)

    def long_job(tag, six=False):
        return four_round_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect, six=six)

    def unit_of(job, orig):
        return model.encode_orig(orig, job.w, job.h)

    # The next job's unit completing at every cycle around the current job's decision. The
    # start phase is the last at limit 0, and round 1 at limit 1. The next job waits from the
    # start, and its unit begins DELAY cycles after the current job's sixteenth read from the
    # end, so that it completes before, in and after the cycle of the decision. The sweep comes
    # first, where the count of reads that it waits for is exact, and its tags run up to 6 so
    # that the jobs below follow them in order. It draws from a generator of its own, which
    # leaves the jobs below as they were without it.
    whole = (0, 0, 16, 32)
    tag = 71
    case.rng = random.Random(case.seed + 1000)
    for limit in (0, 1):
        case.ring_config(limit)
        case.ring_update()
        case.limit = limit
        case.capture(CHECK_CONFIG | CHECK_IDLE, limit)
        for delay in range(48):
            case.step(OP_WAIT_RESULTS, case.results)
            mark = case.mark()
            if limit == 0:
                current = make_job(tag, 40, 40, rect=whole)
                current.cands = translation_cands(case, current, 8)
                current.pred = current.cands[0]
                current_orig = predict(case.window, current, current.pred)
            else:
                current, current_orig = four_round_job(case, tag, 40, 40, whole)
            last = case.queue_scored(current, current_orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
            following = make_job(tag + 1, 56, 48, rect=whole)
            following.cands = translation_cands(case, following, 4)
            following.pred = following.cands[1]
            following_orig = predict(case.window, following, following.pred)
            case.send_job(following)
            case.wait_reads(last - 16)
            mark = case.mark()
            case.send_unit(following.tag, model.encode_orig(following_orig, 16, 16),
                           gate=Gate(marks=mark, delay=delay))
            case.expect_reads(following, following_orig)
            case.step(OP_WAIT_RESULTS, case.results)
            tag += 2
    case.rng = rng
    case.step(OP_WAIT_RESULTS, case.results)
    case.ring_config(4)
    case.ring_update()
    case.limit = 4
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
    limit_back = case.mark()

    # Three jobs and units back to back through round 4. Job 8 pairs early with unit 8 while job 7
    # runs round 4, and job 9 becomes the head job. At the decision of job 7 unit 8 is the head
    # unit, read by job 8, and must not be judged against job 9 (d = 255).
    for tags, six in (((7, 8, 9), False), ((10, 11, 12), True)):
        for tag in tags:
            job, orig = long_job(tag, six)
            case.queue_scored(job, orig, gate=Gate(marks=limit_back))

    # Short jobs at limit 0 with result_ready low. The first result waits in the result register
    # through the second job's only phase, so the third job must not pair early: its result
    # would overwrite the second one in the pending slot.
    case.step(OP_WAIT_RESULTS, case.results)
    case.ring_config(0)
    case.ring_update()
    case.limit = 0
    case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
    case.step(OP_PACING, 100, 100, 0)
    mark = case.mark()
    for tag in range(20, 26):
        job, orig = short_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect)
        first = tag == 20
        case.queue_scored(job, orig, gate=Gate(marks=mark) if first else None,
                          unit_gate=Gate(marks=mark) if first else None)
    case.step(OP_WAIT_CYCLES, 900)
    case.step(OP_PACING, 100, 100, 100)

    # The same with result_ready high in one cycle of 50 at random, so that a result often still
    # waits at the port when the next job's pairing window opens
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_PACING, 100, 100, 2)
    for tag in range(26, 38):
        job, orig = short_job(case, tag, 40 + rng.randrange(40), 40 + rng.randrange(40), rect,
                              count=rng.choice((1, 3, 4, 4, 6, 8)), six=rng.random() < 0.3)
        case.queue_scored(job, orig)
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_PACING, 100, 100, 100)
    case.ring_config(4)
    case.ring_update()
    case.limit = 4
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)

    # result_ready falls during a last phase, after the next job has paired early, and stays
    # low through both decisions. The two results fill both slots, and the third job waits for
    # the pending slot.
    tag = 40
    mark = case.mark()
    job, orig = long_job(tag)
    last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
    for k in range(1, 3):
        job, orig = long_job(tag + k, six=k == 1)
        case.queue_scored(job, orig)
    case.wait_reads(last - 30)
    case.step(OP_PACING, 100, 100, 0)
    case.step(OP_WAIT_CYCLES, 1200)
    case.step(OP_PACING, 100, 100, 100)
    case.step(OP_WAIT_RESULTS, case.results)
    tag += 3

    # The next unit still arriving in the last phase, one beat every three cycles, completing
    # before the pairing window, early and late inside it, and after the decision
    for lead in (48, 28, 22, 16):
        job, orig = long_job(tag)
        last = case.queue_scored(job, orig)
        job, orig = long_job(tag + 1)
        case.send_job(job)
        case.expect_reads(job, orig)
        case.wait_reads(last - lead)
        mark = case.mark()
        beats = unit_of(job, orig)
        for index, beat in enumerate(beats):
            case.origs.append((beat, job.tag, index == 0, index == len(beats) - 1, Gate(marks=mark, delay=2)))
        case.step(OP_WAIT_RESULTS, case.results)
        tag += 2

    # A 32-beat unit behind a 16x16 job: open at 16 beats through the whole pairing window, then
    # closed after the decision, and once complete before the last phase. Either way the job is
    # malformed and the unit is not scored. A 15-beat unit too.
    for shape in ("open", "closed", "short"):
        job, orig = long_job(tag)
        ahead = case.results
        case.queue_scored(job, orig)
        victim, victim_orig = long_job(tag + 1)
        case.send_job(victim)
        beats = unit_of(victim, victim_orig)
        if shape == "open":
            case.send_unit(victim.tag, beats, last=False)
            case.send_unit(victim.tag, beats, first=False, gate=Gate(results=ahead + 1))
        elif shape == "closed":
            case.send_unit(victim.tag, beats + beats)
        else:
            case.send_unit(victim.tag, beats[:15])
        job, orig = long_job(tag + 2)
        case.queue_scored(job, orig)
        case.step(OP_WAIT_RESULTS, case.results)
        tag += 3

    # A last phase followed by a job whose unit comes only after the decision, by an older unit,
    # by an older job and by a malformed job, each judged at the decision
    job, orig = long_job(tag)
    ahead = case.results
    case.queue_scored(job, orig)
    job, orig = long_job(tag + 1)
    case.queue_scored(job, orig, unit_gate=Gate(results=ahead + 1))
    case.step(OP_WAIT_RESULTS, case.results)
    tag += 2

    job, orig = long_job(tag)
    case.queue_scored(job, orig)
    job, orig = long_job(tag + 1)
    case.send_job(job)
    case.send_unit(tag - 2, unit_of(job, orig))
    case.send_unit(job.tag, unit_of(job, orig))
    case.expect_reads(job, orig)
    case.step(OP_WAIT_RESULTS, case.results)
    tag += 2

    job, orig = long_job(tag)
    case.queue_scored(job, orig)
    older, _ = long_job(tag + 1)
    case.send_job(older)
    job, orig = long_job(tag + 2)
    case.queue_scored(job, orig)
    case.step(OP_WAIT_RESULTS, case.results)
    tag += 3

    job, orig = long_job(tag)
    case.queue_scored(job, orig)
    bad, bad_orig = long_job(tag + 1)
    beats = bad.beats()
    case.job_beats(beats[:3] + [(beats[3][0], True)] + beats[4:-1])
    case.send_unit(bad.tag, unit_of(bad, bad_orig))
    job, orig = long_job(tag + 2)
    case.queue_scored(job, orig)
    case.step(OP_WAIT_RESULTS, case.results)
    tag += 3

    # The next job's four start lanes want one bank in turn, with none to three fill beats into
    # that bank as the last phase ends. Each refused fill holds the footprint back by a cycle.
    rect = (0, 0, 12, 32)
    for k in range(4):
        job, orig = four_round_job(case, tag, 56, 24 + 8 * k, rect, six=True)
        ahead = case.results
        last = case.queue_scored(job, orig)
        job = make_job(tag + 1, 56, 24 + 8 * k, six=True, lam=256, rect=rect)
        base = translation(16 * 16 + rng.randrange(16), 16 * -4 + rng.randrange(16))
        pair = [shifted(base, translation(-256 * i, 64 * i)) for i in range(4)]
        job.cands = pair + translation_cands(case, job, 4)
        job.pred = shifted(pair[k % 4], (6, -5, 7, 3, -6, 5))
        assert all(inside(case.window, job, cp) for cp in job.cands)
        bank = bank_of_first_footprint(job, pair[0])
        assert {bank_of_first_footprint(job, cp) for cp in pair} == {bank}
        case.queue_scored(job, predict(case.window, job, job.pred))
        if k:
            case.wait_reads(last - 4)
            mark = case.mark()
            column = 12 + (bank & 1)
            case.fill_burst(((bank - column) % 8) // 2 << 4 | column, k, 64, gate=Gate(marks=mark, results=ahead))
        case.step(OP_WAIT_RESULTS, case.results)
        tag += 2

    # Single jobs at limit 0 with fill bursts into one bank. Outside the overlap a refused fill
    # is forced in the next cycle, so a lane loses its tile in that bank and may win its second
    # choice, the first tile of the footprint behind its head. The bank is that of the tile
    # below and right of the top-left tile of candidate 2's first footprint. Lane 2 scores
    # candidate 2, the exact match, so a tile that it puts into the wrong quadrant changes the
    # result.
    case.ring_config(0)
    case.ring_update()
    case.limit = 0
    case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
    mark = case.mark()
    for k in range(12):
        job = make_job(tag, 8 + rng.randrange(48), 8 + rng.randrange(80), rect=rect)
        while True:
            job.cands = translation_cands(case, job, 3, spread=rng.choice((3, 6, 10)))
            job.pred = job.cands[2]
            orig = predict(case.window, job, job.pred)
            if model.search(case.window, job, orig, 0).start_index == 2:
                break
        ahead = case.results
        case.queue_scored(job, orig, gate=Gate(results=ahead, marks=mark), unit_gate=Gate(marks=mark))
        header = len(case.jobs) - len(job.beats())
        bank = (bank_of_first_footprint(job, job.cands[2]) + 3) % 8
        column = 12 + (bank & 1)
        for burst in range(12):
            gate = Gate(jobs=header + 1, results=ahead, delay=rng.randrange(8)) if burst == 0 else None
            case.fill_burst(((bank - column) % 8) // 2 << 4 | column, 8, 64, gate=gate)
        tag += 1
    case.step(OP_WAIT_RESULTS, case.results)

    # Each boundary four times, started in each slot of the allocator's rotating priority, with
    # the next job's gap required and held to the bound
    for boundary in GAP_BOUNDARIES:
        first = case.results
        for slot in range(4):
            case.step(OP_WAIT_RESULTS, case.results)
            case.step(OP_WAIT_FILLS, case.fill_beats)
            case.align(4, slot)
            mark = case.mark()
            current = boundary_job(tag, boundary.rect, boundary.current)
            ahead = case.results
            last = case.queue_scored(current, predict(case.window, current, current.pred), gate=Gate(marks=mark),
                                     unit_gate=Gate(marks=mark))
            following = boundary_job(tag + 1, boundary.rect, boundary.following)
            case.queue_scored(following, predict(case.window, following, following.pred), gap=True)
            if boundary.fill:
                bank, beats, lead, delay = boundary.fill
                column = (boundary.rect[0] - 2 + ((bank - boundary.rect[0]) & 1)) & 15
                case.wait_reads(last - lead)
                fill_mark = case.mark()
                case.fill_burst(((bank - column) % 8) // 2 << 4 | column, beats, 64,
                                gate=Gate(marks=fill_mark, results=ahead, delay=delay))
            tag += 2
        case.notes.append(f"results {first + 1}, {first + 3}, {first + 5} and {first + 7}: {boundary.note}")
    case.step(OP_WAIT_RESULTS, case.results)

    # One start phase turned onto each lane in turn: the candidates one lane on, the job and its
    # fills one tile column (one bank) on, and the start one slot on in the rotating priority. The
    # fetch rule treats every lane alike but for these, so each turn must take its fill beats and
    # read its unit in the same cycles as the first, and count the same stalls.
    # The turns draw from a generator of their own, whose seed gives traffic in which lane 1 takes
    # a second choice from the slot behind after each of the three grant outcomes.
    turn_rng = random.Random(2028)
    base = translation(16 * 16 + turn_rng.randrange(16), 16 * -4 + turn_rng.randrange(16))
    cands = [shifted(base, translation(-256 * i, 64 * i)) for i in range(4)]
    cands += [translation(16 * turn_rng.randrange(-30, 8), 16 * turn_rng.randrange(-20, 40)) for _ in range(4)]
    banks = [turn_rng.randrange(8) for _ in range(40)]
    case.step(OP_WAIT_FILLS, case.fill_beats)
    case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
    for lanes in range(4):
        case.align(4, lanes)
        case.step(OP_TURN_OPEN)
        mark = case.mark()
        job = make_job(tag, 56 + 8 * lanes, 24, six=True, rect=(lanes, 0, 12, 32), cands=turned(cands, lanes))
        job.pred = job.cands[0]
        assert all(inside(case.window, job, cp) for cp in job.cands)
        ahead = case.results
        case.queue_scored(job, predict(case.window, job, shifted(job.cands[1], (6, -5, 7, 3, -6, 5))),
                          gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
        header = len(case.jobs) - len(job.beats())
        for burst, bank in enumerate(banks):
            bank = (bank + lanes) % 8
            column = (12 + lanes + ((bank - lanes) & 1)) & 15
            gate = Gate(marks=mark, jobs=header + 1, results=ahead) if burst == 0 else None
            case.fill_burst(((bank - column) % 8) // 2 << 4 | column, 8, 64, gate=gate)
        case.step(OP_WAIT_RESULTS, case.results)
        case.step(OP_WAIT_FILLS, case.fill_beats)
        case.capture(CHECK_CONFIG | CHECK_IDLE, 0)
        case.step(OP_TURN_CLOSE, 1 if lanes else 0)
        tag += 1
    case.notes.append(f"results {case.results - 4} to {case.results - 1}: one start phase turned onto each lane")
    case.ring_config(4)
    case.ring_update()
    case.limit = 4
    case.capture(CHECK_CONFIG | CHECK_IDLE, 4)
    case.end(config=4, gaps=True)
    return case


def job_with_rounds(case, tag, x0, y0, rect, rounds, six=False):
    """A job whose search at the case's limit runs the given number of rounds from candidate 0."""
    rng = case.rng
    job = make_job(tag, x0, y0, six=six, lam=256, rect=rect)
    while True:
        target = shifted(translation(16 * rng.randrange(-10, 10) + rng.randrange(16),
                                     16 * rng.randrange(-10, 10) + rng.randrange(16)),
                         tuple(rng.randrange(-30, 31) for _ in range(6)))
        if not six:
            target = target[:4] + (0, 0)
        if not inside(case.window, job, target):
            continue
        job.cands = [None] + translation_cands(case, job, 7)
        job.pred = shifted(target, tuple(rng.randrange(-5, 6) for _ in range(6)))
        try:
            orig, _ = search_for(case, job, target, lambda r: r.rounds == rounds and r.start_index == 0,
                                 attempts=60)
        except AssertionError:
            continue
        return job, orig


def case_early_limits():
    """Every round_limit with both models, each last phase followed by a waiting job and unit."""
    case = Case("early_limits", 21)
    rng = case.rng
    picture = Pattern(a1=5, b1=7, c1=140, a2=slope(-8), b2=4, c2=30, seed=43, noise=3)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 100, 100, 100)
    case.fill_pattern(picture, 0, 0, 16, 32)
    rect = (1, 2, 14, 28)
    tag = 100

    def place():
        return 40 + rng.randrange(40), 40 + rng.randrange(40)

    # Chains of three jobs of each model under every limit. Limit 7 runs like 4, with round 4
    # as the last phase.
    for limit in (0, 1, 2, 3, 4, 7):
        case.step(OP_WAIT_RESULTS, case.results)
        case.ring_config(limit)
        case.ring_update()
        case.limit = limit
        case.capture(CHECK_CONFIG | CHECK_IDLE, limit)
        mark = case.mark()
        for six in (False, True):
            for k in range(3):
                job, orig = four_round_job(case, tag, *place(), rect, six=six, limit=limit)
                first = not six and k == 0
                case.queue(job, orig, gate=Gate(marks=mark) if first else None,
                           unit_gate=Gate(marks=mark) if first else None)
                tag += 1

        # A four-parameter job that a decision ends before its last phase: the next job waits
        if limit in (2, 4):
            job, orig = job_with_rounds(case, tag, *place(), rect, 1 if limit == 2 else 2)
            case.queue(job, orig)
            job, orig = four_round_job(case, tag + 1, *place(), rect, limit=limit)
            case.queue(job, orig)
            tag += 2

        # All start candidates rejected: the start phase is last only at limit 0
        if limit in (0, 2):
            job = make_job(tag, *place(), six=limit == 2, rect=rect,
                           cands=[translation(16 * 300, 16 * k) for k in range(5)])
            case.queue(job, [0] * 256)
            job, orig = four_round_job(case, tag + 1, *place(), rect, limit=limit)
            case.queue(job, orig)
            tag += 2
    case.step(OP_WAIT_RESULTS, case.results)
    case.ring_config(4)
    case.ring_update()
    case.limit = 4
    case.end(config=4, gaps=True)
    return case


def case_overlap_resets():
    """A core reset, a ring reset and ring updates landing while two jobs overlap."""
    case = Case("overlap_resets", 22)
    rng = case.rng
    picture = Pattern(a1=6, b1=4, c1=80, a2=slope(-5), b2=9, c2=210, seed=44, noise=3)
    case.step(OP_WATCHDOG, 300)
    case.step(OP_PACING, 100, 100, 100)
    case.fill_pattern(picture, 0, 0, 16, 32)
    left = (0, 0, 8, 32)
    right = (8, 0, 8, 32)
    tag = 150

    def place(rect):
        return 8 * rect[0] + 24 + rng.randrange(16), 30 + rng.randrange(60)

    # Core resets while the next job has paired early and the current one is in round 4, the
    # first as soon as the next job has read its unit and the second a cycle earlier. Both jobs
    # are dropped and sent again, and a header, a unit and a fill beat offered while the ports
    # are closed are taken at the first open edge. The fill writes a tile that only a later job
    # reads.
    for ahead, flags in ((2, RESET_NEXT_READING), (3, 0)):
        mark = case.mark()
        first = case.results
        current, current_orig = four_round_job(case, tag, *place(left), left)
        last = case.queue_scored(current, current_orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
        following, following_orig = four_round_job(case, tag + 1, *place(left), left)
        case.queue(following, following_orig)
        reader, _ = four_round_job(case, tag + 2, *place(right), right)
        case.wait_reads(last - ahead)
        mark = case.mark()
        before = case.window.copy()
        hot = sorted(footprint_addresses(reader, reader.cands[0]))
        addr = hot[len(hot) // 2]
        case.fill_tile(addr, rng.getrandbits(256), gate=Gate(marks=mark, results=first, delay=12))
        case.step(OP_CORE_RESET, 30, RESET_FIRST_ACCESS | RESET_OVERLAP | flags)
        case.reads = 0
        case.expect_reads(current, current_orig)
        case.expect_reads(following, following_orig)
        orig = predict(case.window, reader, shifted(reader.cands[0], (3, -2, 1, 2, 0, 0)))
        stale = case.window.copy()
        stale.write_tile(addr, before.tiles[addr])
        assert model.search(case.window, reader, orig, case.limit) != model.search(stale, reader, orig, case.limit)
        case.queue_scored(reader, orig)
        case.step(OP_WAIT_RESULTS, case.results)
        case.notes.append(f"core reset between the early pairing of job {tag + 1} and the decision of job {tag}")
        tag += 3

    # A ring reset while the next job has paired early, with limit 2 in the core. The host shifts
    # limit 3 in on the first ring_clk edge after it. Both jobs keep limit 2, and the jobs after
    # the update run under 3.
    case.step(OP_WAIT_RESULTS, case.results)
    case.ring_config(2)
    case.ring_update()
    case.limit = 2
    case.capture(CHECK_CONFIG | CHECK_IDLE, 2)
    mark = case.mark()
    job, orig = four_round_job(case, tag, *place(left), left, limit=2)
    last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
    job, orig = four_round_job(case, tag + 1, *place(left), left, limit=4)
    assert model.search(case.window, job, orig, 2) != model.search(case.window, job, orig, 4)
    case.queue_scored(job, orig)
    case.wait_reads(last - 8)
    case.step(OP_RING_RESET, 2)
    case.step(OP_RING_LOAD, wide=3)
    case.step(OP_WAIT_RESULTS, case.results)
    case.step(OP_RING_CHECK, wide=3)
    case.ring_update()
    case.limit = 3
    case.capture(CHECK_CONFIG | CHECK_IDLE, 3)
    case.notes.append(f"ring reset between the early pairing of job {tag + 1} and the decision of job {tag}")
    tag += 2

    # Ring updates that the core copies between the next job's early pairing and the current
    # job's decision, each followed by a capture on the first ring_clk edge after the update.
    # The next job runs under the limit held at its pairing, the current job keeps its own, and
    # the job after them pairs under the new one.
    for old, new in ((3, 1), (1, 4), (2, 4)):
        if old != case.limit:
            case.ring_config(old)
            case.ring_update()
            case.limit = old
        case.step(OP_WAIT_RESULTS, case.results)
        case.capture(CHECK_CONFIG | CHECK_IDLE, old)
        case.ring_config(new)
        mark = case.mark()
        job, orig = four_round_job(case, tag, *place(left), left, limit=old)
        last = case.queue_scored(job, orig, gate=Gate(marks=mark), unit_gate=Gate(marks=mark))
        job, orig = four_round_job(case, tag + 1, *place(left), left, limit=4)
        assert model.search(case.window, job, orig, old) != model.search(case.window, job, orig, new)
        case.queue_scored(job, orig)
        case.limit = new
        job, orig = four_round_job(case, tag + 2, *place(left), left, limit=4)
        assert model.search(case.window, job, orig, old) != model.search(case.window, job, orig, new)
        case.queue_scored(job, orig)
        case.step(OP_RING_UPDATE_BEFORE, last & 0xFFFF, last >> 16, UPDATE_LEAD)
        case.capture(CHECK_CONFIG, new)
        case.step(OP_WAIT_RESULTS, case.results)
        case.notes.append(f"ring update from limit {old} to {new} between the early pairing of job {tag + 1} "
                          f"and the decision of job {tag}")
        tag += 3
    case.end(config=case.limit, gaps=True)
    return case


CASES = {
    "workload": case_workload,
    "sizes": case_sizes,
    "limits": case_limits,
    "framing": case_framing,
    "core_reset": case_core_reset,
    "ring": case_ring,
    "fills": case_fills,
    "turnaround": case_turnaround,
    "random": case_random,
    "overlap": case_overlap,
    "early_limits": case_early_limits,
    "overlap_resets": case_overlap_resets,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        entries = case.write(os.path.join(args.out, name))
        print(summary(case, entries))


if __name__ == "__main__":
    main()
