#!/usr/bin/env python3
"""Next-job gap sweep, which writes streams of early-paired jobs, sums up the bench logs, and runs the
throughput model on the same streams."""

import argparse
import importlib
import multiprocessing
import os
import re
import sys
import time
from collections import Counter
from dataclasses import dataclass

MANIFEST = "boundaries.tsv"
FIELDS = ("result", "tag", "limit", "model", "size", "count", "plan", "walk", "first", "last", "fill")

gen = None
model = None


def load_generator(folder):
    global gen, model
    sys.path.insert(0, os.path.abspath(folder))
    gen = importlib.import_module("gen_cases")
    model = gen.model


# Footprint placement

@dataclass(frozen=True)
class Spot:
    """Top-left sample of a footprint, in absolute picture coordinates."""
    x: int
    y: int

    @property
    def tile(self):
        return self.x >> 3, self.y >> 2

    @property
    def bank(self):
        return ((self.x >> 3) + 2 * (self.y >> 2)) & 7

    @property
    def word(self):
        return model.Window.word_of(model.Window.tile_address(self.x, self.y))

    @property
    def tiles(self):
        return 4 if self.x & 4 else 2

    def label(self):
        return f"{self.bank}{'q' if self.tiles == 4 else 'p'}{self.word}"


class Geometry:
    """Rectangle of every job in a case, and the two tile columns left to the fills."""

    def __init__(self, rng, fill_column=None, rect_y=None):
        self.fill_column = rng.randrange(16) if fill_column is None else fill_column
        self.rect = (self.fill_column + 2, rng.randrange(32) if rect_y is None else rect_y, 14, 32)

    def tile_range(self, w, h, offset, column, row):
        """Tiles at which a spot may sit, where offset is its place in the unit and the unit is translated."""
        rect_x, rect_y, rect_w, rect_h = self.rect
        low_x = 8 * rect_x + offset[0]
        high_x = 8 * (rect_x + rect_w) - 1 - w + offset[0]
        low_y = 4 * rect_y + offset[1]
        high_y = 4 * (rect_y + rect_h) - 1 - h + offset[1]
        columns = range(-((column - low_x) // 8), (high_x - column) // 8 + 1)
        rows = range(-((row - low_y) // 4), (high_y - row) // 4 + 1)
        return columns, rows

    def place(self, rng, w, h, offset, bank=None, column=None, row=None, anchor=None, relation="any", taken=()):
        """A spot in the given bank, related to an anchor spot: the same tile, the same bank at a word
        that neither the anchor nor the taken spots use, a near tile, or any tile."""
        column = rng.randrange(8) if column is None else column
        row = rng.randrange(4) if row is None else row
        columns, rows = self.tile_range(w, h, offset, column, row)
        tiles = [(tx, ty) for tx in columns for ty in rows if bank is None or (tx + 2 * ty) & 7 == bank]
        if not tiles:
            tiles = [(tx, ty) for tx in columns for ty in rows]
        if anchor is not None and relation != "any":
            home = anchor.tile
            if relation == "same" and home in tiles:
                tiles = [home]
            elif relation == "word":
                used = {anchor.word} | {spot.word for spot in taken if spot.bank == anchor.bank}
                others = [tile for tile in tiles if Spot(8 * tile[0], 4 * tile[1]).word not in used]
                tiles = others or tiles
            if relation in ("word", "near"):
                tiles.sort(key=lambda tile: abs(tile[0] - home[0]) + abs(tile[1] - home[1]))
                tiles = tiles[:3]
        tx, ty = rng.choice(tiles)
        return Spot(8 * tx + column, 4 * ty + row)


def first_spot(job, cp):
    _, mvs = model.subblock_vectors(cp, job.w, job.h, job.six)
    x0, y0, _, _ = model.footprints(job, mvs)[0]
    return Spot(x0, y0)


def last_spot(job, cp):
    _, mvs = model.subblock_vectors(cp, job.w, job.h, job.six)
    x0, y0, _, _ = model.footprints(job, mvs)[-1]
    return Spot(x0, y0)


def last_batch(job, trace):
    """Candidates of the job's last batch by lane."""
    final = max(entry[0] for entry in trace)
    if final == 0:
        first = 4 * ((len(job.cands) - 1) // 4)
        return {index - first: cp for _, index, cp, _, _ in trace[first:len(job.cands)]}
    return {n - 4: cp for number, n, cp, _, _ in trace if number == final and n >= 4}


def spots_label(spots):
    return " ".join(f"{lane}:{spot.label()}" for lane, spot in sorted(spots.items())) or "-"


# Plans for the first batch of a job

def walk_plan(rng, geometry, w, h, index):
    """Systematic part: the index walks the bank step between lanes, lane 0's column offset and its
    bank over all 512 combinations, the step fastest."""
    step = index % 8
    column = (index // 8) % 8
    bank = (index // 64) % 8
    shared = rng.random() < 0.5
    same_columns = rng.random() < 0.5
    anchor = geometry.place(rng, w, h, (0, 0), bank=bank, column=column)
    spots = [anchor]
    for lane in range(1, 4):
        lane_bank = (bank + step * lane) % 8
        relation = ("same" if shared else "word") if lane_bank == bank else "near"
        spots.append(geometry.place(rng, w, h, (0, 0), bank=lane_bank, column=column if same_columns else None,
                                    anchor=anchor, relation=relation, taken=spots))
    return spots, f"{bank}/{column}/{step}"


def follow_plan(rng, geometry, w, h, previous):
    """The banks of the current job's last footprints, mostly at other words."""
    spots = []
    for lane in range(4):
        anchor = previous.get(lane) or rng.choice(list(previous.values()))
        relation = "word" if rng.random() < 0.7 else "same"
        spots.append(geometry.place(rng, w, h, (0, 0), bank=anchor.bank, anchor=anchor, relation=relation,
                                    taken=spots))
    return spots


def stack_plan(rng, geometry, w, h):
    """All four in one bank at four words, two-tile or four-tile alike or mixed."""
    columns = rng.choice(((0, 1, 2, 3), (4, 5, 6, 7), tuple(range(8))))
    anchor = geometry.place(rng, w, h, (0, 0), column=rng.choice(columns))
    spots = [anchor]
    for _ in range(3):
        spots.append(geometry.place(rng, w, h, (0, 0), bank=anchor.bank, column=rng.choice(columns), anchor=anchor,
                                    relation="word", taken=spots))
    return spots


def cluster_plan(rng, geometry, w, h):
    anchor = geometry.place(rng, w, h, (0, 0))
    return [anchor] + [geometry.place(rng, w, h, (0, 0), bank=(anchor.bank + rng.randrange(-2, 3)) % 8,
                                      anchor=anchor, relation="near") for _ in range(3)]


def scatter_plan(rng, geometry, w, h):
    return [geometry.place(rng, w, h, (0, 0)) for _ in range(4)]


# Jobs

def translation_to(job, spot, offset=(0, 0), rng=None):
    """A translation whose footprint at the offset in the unit starts at the spot."""
    fx = rng.randrange(16)
    fy = rng.randrange(16)
    return gen.translation(16 * (spot.x - offset[0] - job.x) + fx, 16 * (spot.y - offset[1] - job.y) + fy)


def bend(rng, cp):
    return cp[:2] + tuple(value + rng.randrange(-24, 25) for value in cp[2:])


class Sweep:
    aim_fills = True

    def __init__(self, seed, jobs):
        self.case = gen.Case(self.case_name(seed), seed)
        self.rng = self.case.rng
        self.geometry = self.make_geometry()
        self.jobs = jobs
        self.walk_start = seed * ((jobs + 1) // 2)
        self.tag = self.rng.randrange(256)
        self.rows = []
        self.plans = {}

        # What the model needs of each job, and the fill bursts with the unit reads they wait for
        self.built = []
        self.bursts = []

    @staticmethod
    def case_name(seed):
        return f"gap_sweep_{seed}"

    def make_geometry(self):
        return Geometry(self.rng)

    def limits(self):
        """round_limit of each segment, so that every limit and both models meet in each case."""
        limits = [0, 1, 2, 3, 4]
        self.rng.shuffle(limits)
        return limits

    def plan(self, index, size, previous):
        """First-batch spots of job index and the kind of plan. Every other job takes the next step
        of the walk, which goes on from one seed to the next."""
        rng = self.rng
        w, h = size
        if index % 2 == 0:
            spots, walk = walk_plan(rng, self.geometry, w, h, self.walk_start + index // 2)
            return spots, "walk", walk
        roll = rng.random()
        if roll < 0.35 and previous:
            return follow_plan(rng, self.geometry, w, h, previous), "follow", "-"
        if roll < 0.6:
            return stack_plan(rng, self.geometry, w, h), "stack", "-"
        if roll < 0.9:
            return cluster_plan(rng, self.geometry, w, h), "cluster", "-"
        return scatter_plan(rng, self.geometry, w, h), "scatter", "-"

    def shape(self, limit, beats):
        """Unit size and candidate count of a job whose unit must arrive within the given beats."""
        rng = self.rng
        sizes = ((16, 16),) * 6 + ((32, 16), (16, 32)) + (((32, 32),) if limit <= 2 else ())
        size = rng.choice([size for size in sizes if size[0] * size[1] // 16 <= max(16, beats)])
        if limit == 0:
            count = rng.choice((1, 2, 3, 4, 5, 6, 7, 8, 5, 6, 7, 8, 8))
        else:
            count = rng.choice((1, 2, 3, 4, 4, 4, 5, 6, 7, 8, 8))
        return size, count

    @staticmethod
    def unit_room(size, count, limit, pace):
        """Beats of the next unit that arrive before the middle of this job's last batch. The next
        unit's buffer is free about 15 cycles after this job's first read, and the port takes a beat
        every other cycle."""
        rounds = (0, 1, 2, 2, 3)[limit]
        subblocks = size[0] * size[1] // 16
        batches = (count + 3) // 4 + 2 * rounds
        middle = (4 * batches - 2) * subblocks + 16 * rounds
        return (middle - 24) * pace // 200

    def candidates(self, job, spots, bent):
        rng = self.rng
        cands = []
        for spot in spots[:len(job.cands)]:
            for _ in range(20):
                cp = translation_to(job, spot, rng=rng)
                if bent and rng.random() < 0.4:
                    cp = bend(rng, cp)
                if gen.inside(self.case.window, job, cp):
                    break
            else:
                cp = translation_to(job, spot, rng=rng)
            cands.append(cp)
        return cands

    def last_candidates(self, job, following, extra):
        """Candidates 4 and up of a job at limit 0, placed against the next job's first footprints."""
        rng = self.rng
        offset = (job.w - 4, job.h - 4)
        cands = []
        spots = []
        for lane in range(extra):
            anchor = following[lane % len(following)] if rng.random() < 0.7 else rng.choice(following)
            roll = rng.random()
            relation = "word" if roll < 0.5 else "same" if roll < 0.7 else "near" if roll < 0.85 else "any"
            column = rng.randrange(4) if rng.random() < 0.6 else 4 + rng.randrange(4)
            bank = anchor.bank if relation in ("word", "same") else (anchor.bank + rng.randrange(-2, 3)) % 8
            spot = self.geometry.place(rng, job.w, job.h, offset, bank=bank, column=column, anchor=anchor,
                                       relation=relation, taken=spots)
            spots.append(spot)
            cands.append(translation_to(job, spot, offset, rng))
        return cands

    def make(self, index, limit, six, size, count):
        """A job that ends in a last phase, with its original and search trace."""
        rng = self.rng
        case = self.case
        w, h = size
        rect = self.geometry.rect
        spots, plan, walk = self.plans[index]
        for attempt in range(200):
            x = 8 * rect[0] + rng.randrange(8 * rect[2] - w)
            y = 4 * rect[1] + rng.randrange(4 * rect[3] - h)
            job = gen.make_job(self.tag, x, y, w, h, six, lam=128 + rng.randrange(384), rect=rect,
                               cands=[None] * count)
            job.cands = self.candidates(job, spots, plan != "walk")
            if count > 4 and limit == 0:
                following = self.plans[index + 1][0] if index + 1 in self.plans else spots
                job.cands += self.last_candidates(job, following, count - 4)
            elif count > 4:
                job.cands += gen.translation_cands(case, job, count - 4)
            if not all(gen.inside(case.window, job, cp) for cp in job.cands):
                continue
            if limit == 0:
                base = job.cands[rng.randrange(count)]
                target = gen.shifted(base, tuple(rng.randrange(-6, 7) for _ in range(6)))
            else:
                delta = tuple(rng.choice((-1, 1)) * rng.randrange(3, 9) for _ in range(6))
                target = gen.shifted(job.cands[0], delta)
            if not six:
                target = target[:4] + (0, 0)
            if not gen.inside(case.window, job, target):
                continue
            job.pred = gen.shifted(target, tuple(rng.randrange(-5, 6) for _ in range(6)))
            orig = gen.predict(case.window, job, target)
            trace = []
            result = model.search(case.window, job, orig, limit, trace)
            if not result.all_rejected and model.ends_in_last_phase(trace, limit):
                return job, orig, result, trace
            if attempt > 20:
                six = True
        raise AssertionError(f"{case.name}: no job ending in a last phase at limit {limit}")

    def write_plan(self, index, size, previous):
        if index not in self.plans:
            self.plans[index] = self.plan(index, size, previous)

    def build(self):
        rng = self.rng
        case = self.case
        case.fill_pattern(gen.wave(rng), 0, 0, 16, 32)

        # Segments of one limit each
        limits = self.limits()
        bounds = [round(self.jobs * part / len(limits)) for part in range(len(limits) + 1)]
        cycles = 2000
        index = 0
        shapes = {}
        for segment, limit in enumerate(limits):
            count = bounds[segment + 1] - bounds[segment]
            if count == 0:
                continue
            case.step(gen.OP_WAIT_RESULTS, case.results)
            case.ring_config(limit)
            case.ring_update()
            case.limit = limit
            case.capture(gen.CHECK_CONFIG | gen.CHECK_IDLE, limit)
            pace = 100 if limit == 0 else rng.choice((100, 100, 100, 80))
            fill_pace = rng.choice((100, 100, 60))
            ready_pace = rng.choice((100, 60, 25, 8))
            case.step(gen.OP_PACING, pace, fill_pace, ready_pace)
            mark = case.mark()
            boundaries = []
            previous = {}
            room = 64
            for position in range(count):
                six = rng.random() < 0.5
                if index not in shapes:
                    shapes[index] = self.shape(limit, room)
                size, cands = shapes[index]
                room = self.unit_room(size, cands, limit, pace)
                self.write_plan(index, size, previous)
                if limit == 0 and cands > 4 and position + 1 < count:
                    shapes[index + 1] = self.shape(limit, room)
                    self.write_plan(index + 1, shapes[index + 1][0], {})
                job, orig, result, trace = self.make(index, limit, six, size, cands)
                gate = gen.Gate(marks=mark) if position == 0 else None
                last_read = case.queue_scored(job, orig, gate=gate, unit_gate=gate)
                batches = (len(job.cands) + 3) // 4 + 2 * result.rounds
                cycles += batches * (job.w // 4) * (job.h // 4) * 4 + 16 * result.rounds + 40

                spots, plan, walk = self.plans[index]
                firsts = {lane: first_spot(job, cp) for lane, cp in enumerate(job.cands[:4])}
                lasts = {lane: last_spot(job, cp) for lane, cp in last_batch(job, trace).items()}
                self.rows.append({"result": case.results - 1, "tag": job.tag, "limit": limit,
                                  "model": "six" if job.six else "four", "size": f"{job.w}x{job.h}",
                                  "count": len(job.cands), "plan": plan, "walk": walk,
                                  "first": spots_label(firsts), "last": spots_label(previous), "fill": "-"})
                boundaries.append((last_read, firsts, lasts))
                self.built.append({"job": job, "trace": trace, "limit": limit, "wait": position == 0,
                                   "ready": ready_pace})
                previous = lasts
                self.tag = (self.tag + 1) & 255
                index += 1

            # Fill bursts into the banks of the next job's first footprints, or of the current
            # job's last ones, timed against the current job's last unit reads
            segment_rows = self.rows[-len(boundaries):]
            for number, (last_read, _, lasts) in enumerate(boundaries[:-1] if self.aim_fills else []):
                if rng.random() < 0.45:
                    continue
                firsts = boundaries[number + 1][1]
                pool = list(firsts.values()) if rng.random() < 0.7 or not lasts else list(lasts.values())
                bank = rng.choice(pool).bank
                column = self.geometry.fill_column + ((bank - self.geometry.fill_column) & 1)
                row = ((bank - column) % 8) // 2 + 4 * rng.randrange(8)
                beats = rng.randrange(1, 9)
                lead = rng.randrange(13) if rng.random() < 0.75 else rng.randrange(13, 25)
                delay = rng.randrange(8)
                case.wait_reads(max(0, last_read - lead))
                fill_mark = case.mark()
                addr = (row & 31) << 4 | (column & 15)
                case.fill_burst(addr, beats, 64, gate=gen.Gate(marks=fill_mark, delay=delay))
                self.bursts.append({"reads": max(0, last_read - lead), "delay": delay, "percent": fill_pace,
                                    "addrs": [(addr + 64 * beat) & 511 for beat in range(beats)]})
                segment_rows[number + 1]["fill"] = f"{bank}x{beats}-{lead}+{delay}"
                cycles += 4 * beats
        case.step(gen.OP_WAIT_RESULTS, case.results)

        # Watchdog, first in the script once the length is known
        case.script.insert(0, gen.OP_WATCHDOG | (cycles * 3 // 1000 + 20) << 8)
        # Without aimed fills a case is not built to cause fill stalls, so the bench checks none
        case.end(config=case.limit, gaps=True, stalls=self.aim_fills)
        assert len(case.jobs) <= 4096 and len(case.origs) <= 8192 and len(case.fills) <= 4096
        assert case.results <= 1024 and len(case.script) <= 1024, case.name

    def write(self, folder):
        entries = self.case.write(folder)
        assert len(entries) == len(self.rows)
        for entry, row in zip(entries, self.rows):
            assert entry["result"].tag == row["tag"] and entry["last"][0], row
        with open(os.path.join(folder, MANIFEST), "w") as handle:
            handle.write(f"# Generated by scripts/gap_sweep.py (case {self.case.name}). Do not edit.\n")
            handle.write("# A spot reads lane:BANK, p for two tiles or q for four, then the word of the top-left tile. "
                         "A fill reads BANKxBEATS-LEAD+DELAY, with the lead in unit reads.\n")
            handle.write("\t".join(FIELDS) + "\n")
            for row in self.rows:
                handle.write("\t".join(str(row[name]) for name in FIELDS) + "\n")
        return entries


# Worked case of design review M1

WORKED_SEED = 1001
WORKED_TILES = ((16, 0), (24, 0), (18, 3), (20, 2))


class WorkedSweep(Sweep):
    """Every job's four first footprints are four-tile, in banks 0 to 3 at words 0, 1, 6 and 4, and
    every job before them ends at limit 0 with a last batch of four placed against them, so that
    lanes finish their last footprints at different times. No fill is aimed at the boundaries."""

    aim_fills = False

    def __init__(self, jobs):
        super().__init__(WORKED_SEED, jobs)

    @staticmethod
    def case_name(seed):
        return "gap_sweep_m1"

    def make_geometry(self):
        # Fill columns 12 and 13 leave tile columns 14 to 27 and every row to the jobs
        return Geometry(self.rng, fill_column=12, rect_y=0)

    def limits(self):
        return [0]

    def shape(self, limit, beats):
        return (16, 16), 8

    def plan(self, index, size, previous):
        rng = self.rng
        spots = [Spot(8 * tx + rng.randrange(4, 8), 4 * ty + rng.randrange(4)) for tx, ty in WORKED_TILES]
        return spots, "m1", "-"


def make_sweep(stream, jobs):
    return WorkedSweep(jobs) if stream == "m1" else Sweep(stream, jobs)


def make_name(stream):
    return WorkedSweep.case_name(stream) if stream == "m1" else Sweep.case_name(stream)


def streams(args):
    return list(range(args.first_seed, args.first_seed + args.seeds)) + ["m1"]


def write_case(arguments):
    generator, out, stream, jobs = arguments
    load_generator(generator)
    sweep = make_sweep(stream, jobs)
    sweep.build()
    sweep.write(os.path.join(out, sweep.case.name))
    return f"{sweep.case.name}: {jobs} jobs, {sweep.case.fill_beats} fill beats, {len(sweep.case.script)} steps"


def write(args):
    work = [(args.generator, args.out, stream, args.jobs) for stream in streams(args)]
    with multiprocessing.Pool(args.processes) as pool:
        for line in pool.imap(write_case, work):
            print(line)


# Logs

GAP_LINE = re.compile(r"^next-job gap of (\d+) cycles before the job of result (\d+)$")
COUNT_LINE = re.compile(r"^next-job gaps measured: (\d+), largest (\d+) cycles$")
CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$")


def read_log(path):
    """Gaps and verdict of one run, or the reason it can't be judged."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"log unreadable ({error.strerror})"
    gaps = []
    counted = None
    cycles = None
    passed = False
    errors = []
    for line in lines:
        if line.startswith("next-job gap"):
            found = GAP_LINE.match(line) or COUNT_LINE.match(line)
            if not found:
                return None, f"unparsed line: {line}"
            if found.re is GAP_LINE:
                gaps.append((int(found.group(1)), int(found.group(2))))
            else:
                counted = (int(found.group(1)), int(found.group(2)))
        elif CYCLES_LINE.match(line):
            cycles = int(CYCLES_LINE.match(line).group(1))
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("ERROR"):
            errors.append(line)
    run = {"gaps": gaps, "cycles": cycles, "errors": errors}
    if not passed:
        return run, errors[0] if errors else "no BENCH PASS"
    if counted is None:
        return run, "no gap count"
    if counted[0] != len(gaps) or (gaps and counted[1] != max(gap for gap, _ in gaps)):
        return run, f"count line says {counted[0]} gaps, largest {counted[1]}, but {len(gaps)} gap lines"
    if not gaps:
        return run, "no gap measured"
    return run, None


def read_manifest(folder):
    rows = {}
    with open(os.path.join(folder, MANIFEST)) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        rows[int(row["result"])] = row
    return rows


def case_order(name):
    suffix = name.rsplit("_", 1)[1]
    return (0, int(suffix), "") if suffix.isdigit() else (1, 0, suffix)


def report(args):
    names = sorted((name for name in os.listdir(args.cases) if name.startswith("gap_sweep_")), key=case_order)
    if not names:
        print(f"GAP SWEEP FAIL: no case folders in {args.cases}")
        return 1
    failures = 0
    built = 0
    distribution = Counter()
    groups = {"the limit of the job before the gap": {}, "the plan of the first footprints": {},
              "a fill burst aimed at the boundary": {}}
    largest = []
    print(f"{'Run':<16} {'Gaps':>5} {'Largest':>8} {'Cycles':>8} {'Seconds':>8}  Verdict")
    for name in names:
        run, problem = read_log(os.path.join(args.runs, name + ".log"))
        status = "missing"
        seconds = "-"
        try:
            with open(os.path.join(args.runs, name + ".status")) as handle:
                status, seconds = handle.read().split()
        except (OSError, ValueError):
            problem = problem or "no exit status"
        if problem is None and status != "0":
            problem = f"simulator exit status {status}"
        gaps = run["gaps"] if run else []
        verdict = "pass" if problem is None else f"FAIL: {problem}"
        failures += problem is not None
        top = max((gap for gap, _ in gaps), default=None)
        print(f"{name:<16} {len(gaps):>5} {top if top is not None else '-':>8} "
              f"{run['cycles'] if run and run['cycles'] else '-':>8} {seconds:>8}  {verdict}")
        try:
            manifest = read_manifest(os.path.join(args.cases, name))
        except (OSError, IndexError, KeyError, ValueError):
            manifest = {}
            if gaps:
                print(f"  {name}: {MANIFEST} unreadable, boundaries not described")
                failures += 1
        built += sum(1 for row in manifest.values() if row.get("last", "-") != "-")
        for gap, result in gaps:
            distribution[gap] += 1
            row = manifest.get(result, {})
            keys = (manifest.get(result - 1, {}).get("limit", "?"), row.get("plan", "?"),
                    "no" if row.get("fill", "-") == "-" else "yes")
            for group, key in zip(groups.values(), keys):
                group.setdefault(key, Counter())[gap] += 1
            largest.append((gap, name, result, row))

    total = sum(distribution.values())
    print()
    print(f"Gaps measured: {total} in {len(names)} runs, at {built} boundaries built for one")
    print(f"{'Gap':>5} {'Count':>7} {'Share':>7}")
    for gap in sorted(distribution):
        print(f"{gap:>5} {distribution[gap]:>7} {100.0 * distribution[gap] / total:>6.1f}%")
    for title, group in groups.items():
        if not group:
            continue
        print()
        print(f"By {title}")
        for key in sorted(group):
            counts = group[key]
            print(f"  {key:<8} {sum(counts.values()):>5} gaps: "
                  + ", ".join(f"{counts[gap]} of {gap}" for gap in sorted(counts)))
    if largest:
        largest.sort(key=lambda item: (-item[0], item[1], item[2]))
        print()
        print("Largest gaps (the job of the result, its first footprints and the last ones before it)")
        for gap, name, result, row in largest[:args.show]:
            print(f"  {gap} cycles, {name} result {result}: " + ", ".join(
                f"{key} {row[key]}" for key in FIELDS[1:] if key in row))
    if failures:
        print(f"GAP SWEEP FAIL: {failures} of {len(names)} runs failed or could not be read")
        return 1
    print(f"GAP SWEEP PASS: largest gap {max(distribution)} cycles")
    return 0


# Model runs

def model_stream(arguments):
    """Gaps of one stream on the throughput model, once for each shift of the groups' start, or the
    reason the stream could not be run."""
    generator, stream, jobs, rule, shifts = arguments
    began = time.time()
    try:
        load_generator(generator)
        throughput = importlib.import_module("throughput")
        sweep = make_sweep(stream, jobs)
        sweep.build()
        plans = []
        for entry in sweep.built:
            plan = throughput.plan_job(entry["job"], entry["trace"], entry["limit"], wait=entry["wait"])
            plan.result_ready = entry["ready"]
            plans.append(plan)
        runs = []
        for shift in shifts:
            bursts = [throughput.Burst(burst["reads"], burst["delay"], burst["addrs"], burst["percent"])
                      for burst in sweep.bursts]
            engine = throughput.Engine(plans, throughput.BurstFills(bursts, seed=sweep.case.seed), rule=rule,
                                       seed=sweep.case.seed, group_pause=throughput.GROUP_PAUSE + shift)
            counters = engine.run()
            runs.append({"shift": shift, "gaps": counters.job_gaps, "cycles": counters.last_transfer,
                         "late": counters.late_pairings})
        return sweep.case.name, sweep.rows, runs, None, time.time() - began
    except Exception as error:
        name = make_name(stream)
        return name, [], [], f"{type(error).__name__}: {error}", time.time() - began


def model_report(args):
    try:
        shifts = sorted({int(shift) for shift in args.shifts.split(",")})
    except ValueError:
        shifts = []
    if not shifts or min(shifts) < 0:
        print(f"GAP SWEEP FAIL: --shifts must name cycle counts of 0 or more, not {args.shifts}")
        return 1
    print(f"Model of the {args.rule} rule, groups of jobs started "
          + ", ".join(str(shift) for shift in shifts) + " cycles later than the model's own pause")
    work = [(args.generator, stream, args.jobs, args.rule, shifts) for stream in streams(args)]
    failures = 0
    runs_total = 0
    built = 0
    late = 0
    distribution = Counter()
    worst = Counter()
    groups = {"the limit of the job before the gap": {}, "the plan of the first footprints": {},
              "a fill burst aimed at the boundary": {}}
    largest = []
    print(f"{'Stream':<16} {'Shift':>5} {'Gaps':>5} {'Largest':>8} {'Cycles':>8} {'Seconds':>8}  Verdict")
    with multiprocessing.Pool(args.processes) as pool:
        for name, rows, runs, problem, seconds in pool.imap(model_stream, work):
            if problem is not None:
                failures += 1
                print(f"{name:<16} {'-':>5} {'-':>5} {'-':>8} {'-':>8} {seconds:>8.0f}  FAIL: {problem}")
                continue
            built += sum(1 for row in rows if row["last"] != "-")
            by_result = {row["result"]: row for row in rows}
            boundary_worst = {}
            for run in runs:
                runs_total += 1
                late += run["late"]
                gaps = sorted(run["gaps"].items())
                top = max((gap for _, gap in gaps), default=None)
                verdict = "pass"
                if not gaps:
                    verdict = "FAIL: no gap measured"
                elif top > args.bound:
                    verdict = f"FAIL: gap of {top} cycles, bound {args.bound}"
                failures += verdict != "pass"
                print(f"{name:<16} {run['shift']:>5} {len(gaps):>5} {top if top is not None else '-':>8} "
                      f"{run['cycles']:>8} {seconds:>8.0f}  {verdict}")
                for result, gap in gaps:
                    distribution[gap] += 1
                    boundary_worst[result] = max(gap, boundary_worst.get(result, 0))
                    row = by_result.get(result, {})
                    keys = (by_result.get(result - 1, {}).get("limit", "?"), row.get("plan", "?"),
                            "no" if row.get("fill", "-") == "-" else "yes")
                    for group, key in zip(groups.values(), keys):
                        group.setdefault(key, Counter())[gap] += 1
                    largest.append((gap, name, result, run["shift"], row))
            for gap in boundary_worst.values():
                worst[gap] += 1

    total = sum(distribution.values())
    print()
    print(f"Gaps measured: {total} in {runs_total} runs, at {built} boundaries built for one; "
          f"{late} early pairings not measured, because an earlier result waited at the port")
    if total:
        print(f"{'Gap':>5} {'Count':>7} {'Share':>7}")
        for gap in sorted(distribution):
            print(f"{gap:>5} {distribution[gap]:>7} {100.0 * distribution[gap] / total:>6.1f}%")
    if len(shifts) > 1 and worst:
        print()
        print("Largest gap of each boundary over the shifts")
        for gap in sorted(worst):
            print(f"{gap:>5} {worst[gap]:>7}")
    for title, group in groups.items():
        if not group:
            continue
        print()
        print(f"By {title}")
        for key in sorted(group):
            counts = group[key]
            print(f"  {key:<8} {sum(counts.values()):>5} gaps: "
                  + ", ".join(f"{counts[gap]} of {gap}" for gap in sorted(counts)))
    if largest:
        largest.sort(key=lambda item: (-item[0], case_order(item[1]), item[2], item[3]))
        print()
        print("Largest gaps (the job of the result, its first footprints and the last ones before it)")
        for gap, name, result, shift, row in largest[:args.show]:
            print(f"  {gap} cycles, {name} result {result}, shift {shift}: " + ", ".join(
                f"{key} {row[key]}" for key in FIELDS[1:] if key in row))
    if failures:
        print(f"GAP SWEEP FAIL: {failures} model runs failed, missed the bound of {args.bound} cycles or "
              f"measured no gap")
        return 1
    print(f"GAP SWEEP PASS: largest gap {max(distribution)} cycles, bound {args.bound}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the case folders")
    writer.add_argument("--generator", required=True, help="folder of the patched gen_cases.py")
    writer.add_argument("--out", required=True)
    writer.add_argument("--seeds", type=int, required=True)
    writer.add_argument("--first-seed", type=int, default=1)
    writer.add_argument("--jobs", type=int, required=True)
    writer.add_argument("--processes", type=int, default=1)
    reader = commands.add_parser("report", help="sum up the bench logs")
    reader.add_argument("--cases", required=True)
    reader.add_argument("--runs", required=True)
    reader.add_argument("--show", type=int, default=5)
    runner = commands.add_parser("model", help="run the throughput model on the same streams")
    runner.add_argument("--generator", required=True,
                        help="folder of the patched gen_cases.py, next to the model folder with throughput.py")
    runner.add_argument("--seeds", type=int, required=True)
    runner.add_argument("--first-seed", type=int, default=1)
    runner.add_argument("--jobs", type=int, required=True)
    runner.add_argument("--rule", default="1.3", help="the lanes' rule, as throughput.py --rule takes it")
    runner.add_argument("--shifts", default="0",
                        help="cycles by which every group of jobs starts later, one run each, as 0,1,2,3")
    runner.add_argument("--bound", type=int, default=2, help="largest next-job gap that passes, in cycles")
    runner.add_argument("--processes", type=int, default=1)
    runner.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    if args.command == "write":
        if args.jobs < 10:
            parser.error("--jobs must be at least 10, so that each limit has two jobs")
        os.makedirs(args.out, exist_ok=True)
        write(args)
        return 0
    if args.command == "model":
        if args.jobs < 10:
            parser.error("--jobs must be at least 10, so that each limit has two jobs")
        return model_report(args)
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
