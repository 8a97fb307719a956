#!/usr/bin/env python3
"""Bit-exact reference model of the affine motion estimation engine."""

from __future__ import annotations

import os
import random
import sys
from dataclasses import dataclass, field

VECTOR_BITS = 18
VECTOR_MIN = -(1 << (VECTOR_BITS - 1))
VECTOR_MAX = (1 << (VECTOR_BITS - 1)) - 1
COST_BITS = 24
COST_NONE = (1 << COST_BITS) - 1

BEAT_HEADER = 0
BEAT_PREDICTOR = 1
BEAT_CANDIDATE = 2

FOUR_PARAM_COMPONENTS = (0, 1, 2, 3)
SIX_PARAM_V2_COMPONENTS = (0, 1, 4, 5)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field_of(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def pack_vectors(comps):
    word = 0
    for index, comp in enumerate(comps):
        word |= to_unsigned(comp, VECTOR_BITS) << (VECTOR_BITS * index)
    return word


def unpack_vectors(word):
    return tuple(to_signed(word >> (VECTOR_BITS * index), VECTOR_BITS) for index in range(6))


# Window store

class Window:
    """128 x 128 sample ring held as 16 x 32 tiles of 8 x 4 samples."""

    # Change tiles only through write_tile(), which also updates the flat sample copy that
    # the scoring loops read.

    def __init__(self):
        self.tiles = [0] * 512
        self.samples = bytearray(128 * 128)

    @staticmethod
    def tile_address(x, y):
        return (((y & 127) >> 2) << 4) | ((x & 127) >> 3)

    @staticmethod
    def bank_of(addr):
        tx = addr & 15
        ty = addr >> 4
        return (tx + 2 * ty) & 7

    @staticmethod
    def word_of(addr):
        tx = addr & 15
        ty = addr >> 4
        return 2 * ty + (tx >> 3)

    @staticmethod
    def pack_tile(rows):
        """rows[r][c] for r in 0..3, c in 0..7 -> 256-bit tile word."""
        data = 0
        for r in range(4):
            for c in range(8):
                data |= (rows[r][c] & 255) << (8 * (8 * r + c))
        return data

    def write_tile(self, addr, data):
        addr &= 511
        data &= (1 << 256) - 1
        self.tiles[addr] = data
        raw = data.to_bytes(32, "little")
        tx = addr & 15
        ty = addr >> 4
        for r in range(4):
            base = ((4 * ty + r) << 7) | (8 * tx)
            self.samples[base:base + 8] = raw[8 * r:8 * r + 8]

    def sample(self, x, y):
        return self.samples[((y & 127) << 7) | (x & 127)]

    def copy(self):
        other = Window()
        other.tiles = list(self.tiles)
        other.samples = bytearray(self.samples)
        return other

    def load_picture(self, picture, tile_x0, tile_y0, tiles_wide, tiles_high):
        """Fill a rectangle of absolute tiles from picture(X, Y)."""
        for ty in range(tile_y0, tile_y0 + tiles_high):
            for tx in range(tile_x0, tile_x0 + tiles_wide):
                rows = [[picture(8 * tx + c, 4 * ty + r) for c in range(8)] for r in range(4)]
                self.write_tile(self.tile_address(8 * tx, 4 * ty), self.pack_tile(rows))


# Job, original and result encodings

@dataclass
class Job:
    tag: int
    x: int
    y: int
    w: int
    h: int
    six: bool
    lam: int
    rect_x: int
    rect_y: int
    rect_w: int
    rect_h: int
    pred: tuple
    cands: list = field(default_factory=list)

    def header(self):
        count = len(self.cands)
        assert 1 <= count <= 8
        assert self.w in (16, 32) and self.h in (16, 32)
        assert 1 <= self.rect_w <= 16 and 1 <= self.rect_h <= 32
        word = BEAT_HEADER << 126
        word |= to_unsigned(self.tag, 8) << 118
        word |= to_unsigned(self.x, 13) << 105
        word |= to_unsigned(self.y, 13) << 92
        word |= int(self.w == 32) << 91
        word |= int(self.h == 32) << 90
        word |= int(bool(self.six)) << 89
        word |= to_unsigned(self.lam, 16) << 73
        word |= to_unsigned(self.rect_x, 10) << 63
        word |= to_unsigned(self.rect_y, 11) << 52
        word |= (self.rect_w - 1) << 48
        word |= (self.rect_h - 1) << 43
        word |= (count - 1) << 40
        return word

    def beats(self):
        words = [self.header(), (BEAT_PREDICTOR << 126) | pack_vectors(self.pred)]
        words += [(BEAT_CANDIDATE << 126) | pack_vectors(cp) for cp in self.cands]
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]

    @classmethod
    def from_beats(cls, beats):
        """Decode a well-formed job (no framing checks)."""
        words = [beat[0] if isinstance(beat, tuple) else beat for beat in beats]
        head = words[0]
        count = field_of(head, 40, 3) + 1
        return cls(
            tag=field_of(head, 118, 8),
            x=field_of(head, 105, 13),
            y=field_of(head, 92, 13),
            w=32 if field_of(head, 91, 1) else 16,
            h=32 if field_of(head, 90, 1) else 16,
            six=bool(field_of(head, 89, 1)),
            lam=field_of(head, 73, 16),
            rect_x=field_of(head, 63, 10),
            rect_y=field_of(head, 52, 11),
            rect_w=field_of(head, 48, 4) + 1,
            rect_h=field_of(head, 43, 5) + 1,
            pred=unpack_vectors(words[1]),
            cands=[unpack_vectors(word) for word in words[2:2 + count]],
        )


def encode_orig(orig, w, h):
    beats = []
    for ys in range(h // 4):
        for xs in range(w // 4):
            word = 0
            for r in range(4):
                for c in range(4):
                    word |= (orig[(4 * ys + r) * w + 4 * xs + c] & 255) << (8 * (4 * r + c))
            beats.append(word)
    return beats


@dataclass
class Result:
    comps: tuple = (0, 0, 0, 0, 0, 0)
    six: bool = False
    cost: int = COST_NONE
    tag: int = 0
    rounds: int = 0
    fallback: bool = False
    all_rejected: bool = False
    malformed: bool = False
    unpaired: bool = False
    start_index: int = 0

    def pack(self):
        word = pack_vectors(self.comps)
        word |= int(bool(self.six)) << 108
        word |= to_unsigned(self.cost, 24) << 109
        word |= to_unsigned(self.tag, 8) << 133
        word |= to_unsigned(self.rounds, 3) << 141
        word |= int(bool(self.fallback)) << 144
        word |= int(bool(self.all_rejected)) << 145
        word |= int(bool(self.malformed)) << 146
        word |= int(bool(self.unpaired)) << 147
        word |= to_unsigned(self.start_index, 3) << 148
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            comps=unpack_vectors(word),
            six=bool(field_of(word, 108, 1)),
            cost=field_of(word, 109, 24),
            tag=field_of(word, 133, 8),
            rounds=field_of(word, 141, 3),
            fallback=bool(field_of(word, 144, 1)),
            all_rejected=bool(field_of(word, 145, 1)),
            malformed=bool(field_of(word, 146, 1)),
            unpaired=bool(field_of(word, 147, 1)),
            start_index=field_of(word, 148, 3),
        )


def malformed_result(tag, six=False):
    return Result(tag=tag, six=bool(six), malformed=True)


def unpaired_result(tag, six=False):
    return Result(tag=tag, six=bool(six), unpaired=True)


def all_rejected_result(tag, six=False):
    return Result(tag=tag, six=bool(six), all_rejected=True)


def frame_jobs(beats):
    """Job port framing: a Job, or a malformed Result, for every header that starts a job."""
    items = []
    words = []
    for data, last in beats:
        kind = data >> 126
        if words and kind == BEAT_HEADER:
            items.append(_malformed_from(words[0]))
            words = []
        if not words:
            if kind == BEAT_HEADER:
                words = [data]
                if last:
                    items.append(_malformed_from(data))
                    words = []
            continue

        expected = BEAT_PREDICTOR if len(words) == 1 else BEAT_CANDIDATE
        words.append(data)
        complete = len(words) == field_of(words[0], 40, 3) + 3
        if kind != expected or bool(last) != complete:
            items.append(_malformed_from(words[0]))
            words = []
        elif complete:
            items.append(Job.from_beats(words))
            words = []
    return items


def _malformed_from(header):
    return malformed_result(field_of(header, 118, 8), bool(field_of(header, 89, 1)))


def pairing(job_tag, unit_tag):
    """'paired', 'job_older' (result unpaired) or 'unit_older' (unit dropped)."""
    distance = (unit_tag - job_tag) & 255
    if distance == 0:
        return "paired"
    return "job_older" if distance <= 127 else "unit_older"


def decode_orig(beats, w):
    """Inverse of encode_orig for a unit of width w."""
    columns = w // 4
    orig = [0] * (w * 4 * ((len(beats) + columns - 1) // columns))
    for index, word in enumerate(beats):
        xs = index % columns
        ys = index // columns
        for r in range(4):
            for c in range(4):
                orig[(4 * ys + r) * w + 4 * xs + c] = field_of(word, 8 * (4 * r + c), 8)
    return orig


# Subblock vectors

def affine_params(cp, w, h, six):
    """(mvScaleHor, mvScaleVer, dHorX, dVerX, dHorY, dVerY) of one candidate."""
    v0x, v0y, v1x, v1y, v2x, v2y = cp
    log2w = w.bit_length() - 1
    log2h = h.bit_length() - 1
    scale_hor = v0x << 7
    scale_ver = v0y << 7
    d_hor_x = (v1x - v0x) << (7 - log2w)
    d_ver_x = (v1y - v0y) << (7 - log2w)
    if six:
        d_hor_y = (v2x - v0x) << (7 - log2h)
        d_ver_y = (v2y - v0y) << (7 - log2h)
    else:
        d_hor_y = -d_ver_x
        d_ver_y = d_hor_x
    return scale_hor, scale_ver, d_hor_x, d_ver_x, d_hor_y, d_ver_y


def bandwidth_terms(d_hor_x, d_ver_x, d_hor_y, d_ver_y):
    """(bxWXh, bxHXh, bxWXv, bxHXv) of the uni-prediction bandwidth test."""
    def span(value):
        return ((max(0, 4 * value) - min(0, 4 * value)) >> 11) + 9
    return span(2048 + d_hor_x), span(d_ver_x), span(d_hor_y), span(2048 + d_ver_y)


def fallback_triggered(d_hor_x, d_ver_x, d_hor_y, d_ver_y):
    wxh, hxh, wxv, hxv = bandwidth_terms(d_hor_x, d_ver_x, d_hor_y, d_ver_y)
    return not (wxh * hxh <= 165 and wxv * hxv <= 165)


def round_mv(value):
    # Halves round toward zero, as in the VVC motion vector rounding with rightShift 7.
    return (value + 64 - (value >= 0)) >> 7


def clip_mv(value):
    return VECTOR_MIN if value < VECTOR_MIN else VECTOR_MAX if value > VECTOR_MAX else value


def subblock_vectors(cp, w, h, six):
    scale_hor, scale_ver, d_hor_x, d_ver_x, d_hor_y, d_ver_y = affine_params(cp, w, h, six)
    fallback = fallback_triggered(d_hor_x, d_ver_x, d_hor_y, d_ver_y)
    mvs = []
    for ys in range(h // 4):
        for xs in range(w // 4):
            if fallback:
                x_pos, y_pos = w >> 1, h >> 1
            else:
                x_pos, y_pos = 2 + 4 * xs, 2 + 4 * ys
            mx = scale_hor + d_hor_x * x_pos + d_hor_y * y_pos
            my = scale_ver + d_ver_x * x_pos + d_ver_y * y_pos
            mvs.append((clip_mv(round_mv(mx)), clip_mv(round_mv(my))))
    return fallback, mvs


# Footprints and rectangle

def footprints(job, mvs):
    """(X0, Y0, fx, fy) of every subblock, raster order."""
    columns = job.w // 4
    result = []
    for index, (mx, my) in enumerate(mvs):
        xs = index % columns
        ys = index // columns
        result.append((job.x + 4 * xs + (mx >> 4), job.y + 4 * ys + (my >> 4), mx & 15, my & 15))
    return result


def footprint_rejected(job, x0, y0):
    if x0 < 0 or y0 < 0:
        return True
    if (x0 >> 3) < job.rect_x or ((x0 + 4) >> 3) > job.rect_x + job.rect_w - 1:
        return True
    if (y0 >> 2) < job.rect_y or ((y0 + 4) >> 2) > job.rect_y + job.rect_h - 1:
        return True
    return False


# Prediction and SATD

def footprint_samples(window, x0, y0):
    return [[window.sample(x0 + c, y0 + r) for c in range(5)] for r in range(5)]


def bilinear_2d(patch, fx, fy):
    w00 = (16 - fx) * (16 - fy)
    w01 = fx * (16 - fy)
    w10 = (16 - fx) * fy
    w11 = fx * fy
    return [[(w00 * patch[r][c] + w01 * patch[r][c + 1] + w10 * patch[r + 1][c]
              + w11 * patch[r + 1][c + 1] + 128) >> 8 for c in range(4)] for r in range(4)]


def bilinear_separable(patch, fx, fy):
    rows = [[(16 - fx) * patch[r][c] + fx * patch[r][c + 1] for c in range(4)] for r in range(5)]
    return [[((16 - fy) * rows[r][c] + fy * rows[r + 1][c] + 128) >> 8 for c in range(4)]
            for r in range(4)]


HADAMARD4 = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def hadamard_matrix(diff):
    """T = H4 * D * H4^T by the plain matrix product."""
    left = [[sum(HADAMARD4[i][k] * diff[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    return [[sum(left[i][k] * HADAMARD4[j][k] for k in range(4)) for j in range(4)] for i in range(4)]


def satd4_matrix(orig, pred):
    diff = [[orig[r][c] - pred[r][c] for c in range(4)] for r in range(4)]
    total = sum(abs(value) for row in hadamard_matrix(diff) for value in row)
    return (total + 1) >> 1


def satd4(diff):
    """Butterfly form of satd4 on 16 differences, row-major."""
    rows = []
    for r in range(0, 16, 4):
        d0, d1, d2, d3 = diff[r], diff[r + 1], diff[r + 2], diff[r + 3]
        a = d0 + d1
        b = d0 - d1
        c = d2 + d3
        d = d2 - d3
        rows.append((a + c, b + d, a - c, b - d))
    total = 0
    for j in range(4):
        d0, d1, d2, d3 = rows[0][j], rows[1][j], rows[2][j], rows[3][j]
        a = d0 + d1
        b = d0 - d1
        c = d2 + d3
        d = d2 - d3
        total += abs(a + c) + abs(b + d) + abs(a - c) + abs(b - d)

    # Every coefficient has the parity of the difference sum, so the total is even and the +1
    # never changes the result. It is kept to match the written rule.
    return (total + 1) >> 1


def subblock_satd(samples, x0, y0, fx, fy, orig16):
    """satd4 of one subblock, reading the window's flat sample array."""
    gx = 16 - fx
    gy = 16 - fy
    columns = [(x0 + c) & 127 for c in range(5)]
    rows = []
    for r in range(5):
        base = ((y0 + r) & 127) << 7
        p0, p1, p2, p3, p4 = (samples[base | column] for column in columns)
        rows.append((gx * p0 + fx * p1, gx * p1 + fx * p2, gx * p2 + fx * p3, gx * p3 + fx * p4))
    diff = []
    for r in range(4):
        upper = rows[r]
        lower = rows[r + 1]
        base = 4 * r
        for c in range(4):
            diff.append(orig16[base + c] - ((gy * upper[c] + fy * lower[c] + 128) >> 8))
    return satd4(diff)


def orig_subblocks(orig, w, h):
    blocks = []
    for ys in range(h // 4):
        for xs in range(w // 4):
            blocks.append([orig[(4 * ys + r) * w + 4 * xs + c] for r in range(4) for c in range(4)])
    return blocks


# Rate and cost

def eg_length(value):
    """Length of the signed order-0 Exp-Golomb code of value."""
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def rate_bits(cp, pred, six):
    count = 6 if six else 4
    return sum(eg_length(cp[index] - pred[index]) for index in range(count))


def rate_cost(lam, cp, pred, six):
    return (lam * rate_bits(cp, pred, six)) >> 8


def components_in_range(cp):
    return all(VECTOR_MIN <= comp <= VECTOR_MAX for comp in cp)


class Scorer:
    """Scores candidates of one job, caching subblock SATDs and whole candidates."""

    def __init__(self, window, job, orig):
        self.window = window
        self.job = job
        self.blocks = orig_subblocks(orig, job.w, job.h)
        self.subblock_cache = {}
        self.candidate_cache = {}

    def __call__(self, cp):
        cp = tuple(cp)
        key = cp if self.job.six else cp[:4]
        if key in self.candidate_cache:
            return self.candidate_cache[key]
        result = self.score(cp)
        self.candidate_cache[key] = result
        return result

    def score(self, cp):
        job = self.job
        fallback, mvs = subblock_vectors(cp, job.w, job.h, job.six)
        if not components_in_range(cp):
            return True, 0, COST_NONE, fallback
        places = footprints(job, mvs)
        for x0, y0, _, _ in places:
            if footprint_rejected(job, x0, y0):
                return True, 0, COST_NONE, fallback
        samples = self.window.samples
        cache = self.subblock_cache
        total = 0
        for index, place in enumerate(places):
            key = (index,) + place
            value = cache.get(key)
            if value is None:
                x0, y0, fx, fy = place
                value = subblock_satd(samples, x0, y0, fx, fy, self.blocks[index])
                cache[key] = value
            total += value
        cost = total + rate_cost(job.lam, cp, job.pred, job.six)
        return False, total, cost & COST_NONE, fallback


def score(window, job, orig, cp):
    """(rejected, satd, cost, fallback) of one candidate. Rejected gives satd 0, cost 0xFFFFFF."""
    return Scorer(window, job, orig).score(tuple(cp))


# Search

def round_components(six, round_number):
    if six and round_number in (2, 4):
        return SIX_PARAM_V2_COMPONENTS
    return FOUR_PARAM_COMPONENTS


def neighbours(centre, six, round_number):
    step = 4 if round_number <= 2 else 1
    result = []
    for n in range(8):
        cp = list(centre)
        cp[round_components(six, round_number)[n >> 1]] += step if n % 2 == 0 else -step
        result.append(tuple(cp))
    return result


def run_search(job, evaluate, round_limit=4, trace=None):
    """Search control on any evaluate(cp) -> (rejected, cost, fallback)."""
    best = None
    for index, cp in enumerate(job.cands):
        rejected, cost, fallback = evaluate(tuple(cp))
        if trace is not None:
            trace.append((0, index, tuple(cp), rejected, cost))
        if not rejected and (best is None or cost < best[1]):
            best = (tuple(cp), cost, fallback, index)
    if best is None:
        return all_rejected_result(job.tag, job.six)

    rounds = 0
    improved = False
    for round_number in range(1, 5):
        if round_number > round_limit:
            break
        if not job.six and round_number in (2, 4) and not improved:
            continue
        improved = False
        centre = best[0]
        for n, cp in enumerate(neighbours(centre, job.six, round_number)):
            if components_in_range(cp):
                rejected, cost, fallback = evaluate(cp)
            else:
                rejected, cost, fallback = True, COST_NONE, False
            if trace is not None:
                trace.append((round_number, n, cp, rejected, cost))
            if not rejected and cost < best[1]:
                best = (cp, cost, fallback, best[3])
                improved = True
        rounds += 1

    comps, cost, fallback, start_index = best
    return Result(comps=comps, six=bool(job.six), cost=cost, tag=job.tag, rounds=rounds,
                  fallback=fallback, start_index=start_index)


def search(window, job, orig, round_limit=4, trace=None):
    scorer = Scorer(window, job, orig)

    def evaluate(cp):
        rejected, _, cost, fallback = scorer(cp)
        return rejected, cost, fallback

    return run_search(job, evaluate, round_limit, trace)


# Job to job

def last_phase(round_limit):
    """Number of the phase that no decision can follow with a round: round 4, or the round at the limit."""
    return min(round_limit, 4)


def ends_in_last_phase(trace, round_limit):
    """Whether a search trace ends in its last phase, after which the next job may pair early.

    A four-parameter job that ends after round 1 or 3 ends by a decision that could have started
    another round, so its final phase is not a last phase.
    """
    return max(entry[0] for entry in trace) == last_phase(round_limit)


def pairs_early(job, unit_tag, unit_beats, unit_complete, results_waiting, config_valid=True):
    """Whether the parked job pairs with the unit behind the head during a last phase.

    Only a clean pairing is made early. Every other outcome of the pairing rule waits for the
    current job's final decision, and so does a job while a result sits in either result slot.
    """
    return (unit_complete and pairing(job.tag, unit_tag) == "paired"
            and unit_beats == (job.w // 4) * (job.h // 4) and results_waiting == 0 and config_valid)


# Self-test

def _check(condition, message, failures):
    if not condition:
        failures.append(message)


def _test_bilinear(failures, rng):
    for fy in range(16):
        for fx in range(16):
            patch = [[rng.randrange(256) for _ in range(5)] for _ in range(5)]
            _check(bilinear_2d(patch, fx, fy) == bilinear_separable(patch, fx, fy),
                   f"separable bilinear differs at fx={fx} fy={fy}", failures)

    # Flat and extreme patches
    flat = [[200] * 5 for _ in range(5)]
    _check(bilinear_2d(flat, 7, 9) == [[200] * 4 for _ in range(4)], "flat patch not kept", failures)
    full = [[255] * 5 for _ in range(5)]
    _check(bilinear_2d(full, 15, 15) == [[255] * 4 for _ in range(4)], "255 patch overflows", failures)

    # Half-sample position rounds up
    ramp = [[c for c in range(5)] for _ in range(5)]
    _check(bilinear_2d(ramp, 8, 0)[0] == [1, 2, 3, 4], "half-sample rounding", failures)
    _check(bilinear_2d(ramp, 7, 0)[0] == [0, 1, 2, 3], "below-half rounding", failures)

    # Window path equals the plain form
    window = Window()
    for addr in range(512):
        window.write_tile(addr, rng.getrandbits(256))
    for _ in range(200):
        x0 = rng.randrange(-8, 300)
        y0 = rng.randrange(-8, 300)
        fx = rng.randrange(16)
        fy = rng.randrange(16)
        orig = [[rng.randrange(256) for _ in range(4)] for _ in range(4)]
        expected = satd4_matrix(orig, bilinear_2d(footprint_samples(window, x0, y0), fx, fy))
        got = subblock_satd(window.samples, x0, y0, fx, fy, [v for row in orig for v in row])
        _check(got == expected, f"window SATD path differs at ({x0},{y0},{fx},{fy})", failures)


def _test_hadamard(failures, rng):
    for i in range(4):
        for j in range(4):
            dot = sum(HADAMARD4[i][k] * HADAMARD4[j][k] for k in range(4))
            _check(dot == (4 if i == j else 0), "H4 rows not orthogonal", failures)

    zero = [[0] * 4 for _ in range(4)]
    _check(satd4_matrix(zero, zero) == 0, "SATD of zero difference", failures)

    # A single impulse spreads to 16 coefficients of magnitude 1
    impulse = [[0] * 4 for _ in range(4)]
    impulse[2][1] = 1
    _check(satd4_matrix(impulse, zero) == 8, "impulse SATD (16+1)>>1", failures)

    # A constant difference keeps only the DC term
    constant = [[3] * 4 for _ in range(4)]
    _check(satd4_matrix(constant, zero) == 24, "constant difference SATD", failures)
    _check(satd4_matrix(zero, constant) == 24, "SATD sign symmetry", failures)

    # Odd coefficient sum rounds up
    pattern = [[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 1]]
    _check(satd4_matrix(pattern, zero) == 8, "two-impulse SATD", failures)

    # Extreme difference, and the candidate bound of 21 bits
    high = [[255] * 4 for _ in range(4)]
    checker = [[255 * ((r + c) & 1) for c in range(4)] for r in range(4)]
    _check(satd4_matrix(high, zero) == 2040, "full-scale DC SATD", failures)
    _check(64 * max(satd4_matrix(checker, zero), satd4_matrix(high, zero)) < (1 << 21),
           "32x32 SATD exceeds 21 bits", failures)

    for _ in range(500):
        diff = [[rng.randrange(-255, 256) for _ in range(4)] for _ in range(4)]
        coefficients = hadamard_matrix(diff)
        energy = sum(v * v for row in coefficients for v in row)
        _check(energy == 16 * sum(v * v for row in diff for v in row), "Parseval identity", failures)
        flat = [v for row in diff for v in row]
        _check(satd4(flat) == satd4_matrix(diff, zero), "butterfly SATD differs", failures)


def _test_rounding(failures):
    cases = {0: 0, 1: 0, -1: 0, 63: 0, -63: 0, 64: 0, -64: 0, 65: 1, -65: -1,
             127: 1, -127: -1, 128: 1, -128: -1, 191: 1, -191: -1, 192: 1, -192: -1,
             193: 2, -193: -2, 320: 2, -320: -2}
    for value, expected in cases.items():
        _check(round_mv(value) == expected, f"round_mv({value}) != {expected}", failures)
    for value, expected in {VECTOR_MAX: VECTOR_MAX, VECTOR_MAX + 1: VECTOR_MAX,
                            VECTOR_MIN: VECTOR_MIN, VECTOR_MIN - 1: VECTOR_MIN, 0: 0}.items():
        _check(clip_mv(value) == expected, f"clip_mv({value})", failures)


def _test_rate(failures):
    lengths = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, -7: 7, 8: 9,
               -16: 11, 16: 11, (1 << 18) - 1: 37, -(1 << 18): 39}
    for value, expected in lengths.items():
        _check(eg_length(value) == expected, f"eg_length({value}) != {expected}", failures)

    pred = (16, 0, 16, 0, 5, 5)
    _check(rate_bits((16, 0, 16, 0, 0, 0), pred, False) == 4, "four-parameter rate ignores v2", failures)
    _check(rate_bits((16, 0, 16, 0, 0, 0), pred, True) == 4 + 2 * eg_length(-5), "six rate", failures)
    _check(rate_cost(256, (17, -1, 16, 0, 0, 0), pred, False) == 8, "rate at lambda 1.0", failures)
    _check(rate_cost(0x180, (17, -1, 16, 0, 0, 0), pred, False) == 12, "rate at lambda 1.5", failures)
    _check(rate_cost(0x0101, (20, 0, 16, 0, 0, 0), pred, False) == 10, "rate floor", failures)
    _check(rate_cost(0xFFFF, (VECTOR_MIN,) * 6, (VECTOR_MAX,) * 6, True) < (1 << 16),
           "largest rate term", failures)


def _test_encodings(failures, rng):
    job = Job(tag=0xA5, x=8191, y=4, w=32, h=16, six=True, lam=0xBEEF, rect_x=1023, rect_y=2047,
              rect_w=16, rect_h=32, pred=(VECTOR_MIN, VECTOR_MAX, -1, 1, 0, 7),
              cands=[(i, -i, 2 * i, -2 * i, VECTOR_MAX, VECTOR_MIN) for i in range(8)])
    beats = job.beats()
    _check(len(beats) == 10 and beats[-1][1] and not any(last for _, last in beats[:-1]),
           "job_last placement", failures)
    header = beats[0][0]
    _check(header >> 126 == 0 and beats[1][0] >> 126 == 1 and beats[2][0] >> 126 == 2,
           "beat types", failures)
    _check(field_of(header, 118, 8) == 0xA5 and field_of(header, 105, 13) == 8191, "header tag, x", failures)
    _check(field_of(header, 89, 3) == 0b101 and field_of(header, 40, 3) == 7, "header flags, count", failures)
    _check(field_of(header, 0, 40) == 0 and field_of(beats[2][0], 108, 18) == 0, "zero fields", failures)
    _check(field_of(beats[1][0], 0, 18) == 0x20000 and field_of(beats[1][0], 18, 18) == 0x1FFFF,
           "predictor component packing", failures)
    _check(Job.from_beats(beats) == job, "job round trip", failures)

    result = Result(comps=(-3, 4, VECTOR_MIN, VECTOR_MAX, 0, -1), six=True, cost=0x123456,
                    tag=0x5A, rounds=4, fallback=True, start_index=7)
    word = result.pack()
    _check(word >> 151 == 0, "result top bits", failures)
    _check(field_of(word, 109, 24) == 0x123456 and field_of(word, 133, 8) == 0x5A, "cost, tag", failures)
    _check(field_of(word, 141, 3) == 4 and field_of(word, 144, 1) == 1, "rounds, fallback", failures)
    _check(field_of(word, 148, 3) == 7 and field_of(word, 108, 1) == 1, "index, six", failures)
    _check(Result.unpack(word) == result, "result round trip", failures)
    bad = malformed_result(9, True).pack()
    _check(field_of(bad, 146, 1) == 1 and field_of(bad, 108, 1) == 1 and field_of(bad, 109, 24) == COST_NONE,
           "malformed result", failures)
    _check(field_of(unpaired_result(9).pack(), 147, 1) == 1, "unpaired result", failures)

    orig = [rng.randrange(256) for _ in range(32 * 16)]
    beats = encode_orig(orig, 32, 16)
    _check(len(beats) == 32, "orig beat count", failures)
    _check(field_of(beats[0], 8 * 6, 8) == orig[1 * 32 + 2], "orig sample row 1 column 2", failures)
    _check(field_of(beats[0], 8 * 9, 8) == orig[2 * 32 + 1], "orig sample row 2 column 1", failures)
    _check(field_of(beats[9], 8 * 15, 8) == orig[(4 + 3) * 32 + 4 + 3], "orig beat 9 sample (3,3)", failures)
    _check(decode_orig(beats, 32) == orig, "orig round trip", failures)

    window = Window()
    tile = Window.pack_tile([[16 * r + c for c in range(8)] for r in range(4)])
    window.write_tile(Window.tile_address(8 * 15 + 3, 4 * 31 + 2), tile)
    _check(window.tiles[0x1FF] == tile, "tile address of the last tile", failures)
    _check(window.sample(127, 127) == 0x37 and window.sample(255, 127) == 0x37, "sample wrap", failures)
    _check(Window.bank_of(0x1FF) == (15 + 62) % 8 and Window.word_of(0x1FF) == 63, "bank and word", failures)


def _test_framing(failures):
    def job(tag, count, six=False):
        return Job(tag=tag, x=64, y=64, w=16, h=16, six=six, lam=1, rect_x=0, rect_y=0, rect_w=16,
                   rect_h=32, pred=(1, 2, 3, 4, 5, 6), cands=[(tag, -tag, 0, 0, 0, count)] * count)

    def kinds(items):
        return [("job", item.tag) if isinstance(item, Job) else ("bad", item.tag) for item in items]

    good = job(1, 2).beats()
    _check(kinds(frame_jobs(good)) == [("job", 1)], "plain job", failures)
    _check(frame_jobs(good)[0] == job(1, 2), "framed job contents", failures)

    # Leading junk is dropped until a header
    junk = [((BEAT_CANDIDATE << 126) | 5, True), ((BEAT_PREDICTOR << 126), False)]
    _check(kinds(frame_jobs(junk + good)) == [("job", 1)], "drop until header", failures)

    # A header inside a job ends it and starts the next
    cut = good[:2] + job(2, 1).beats()
    _check(kinds(frame_jobs(cut)) == [("bad", 1), ("job", 2)], "header inside a job", failures)

    # job_last early, missing at the end, or on the header
    early = good[:2] + [(good[2][0], True)] + job(3, 1).beats()
    _check(kinds(frame_jobs(early)) == [("bad", 1), ("job", 3)], "job_last early", failures)
    missing = good[:3] + [(good[3][0], False), good[3]] + job(4, 1).beats()
    _check(kinds(frame_jobs(missing)) == [("bad", 1), ("job", 4)], "job_last missing", failures)
    lonely = [(good[0][0], True)] + good[1:]
    _check(kinds(frame_jobs(lonely)) == [("bad", 1)], "job_last on the header", failures)

    # Wrong beat types, then drop until the next header
    swapped = [good[0], good[2], good[1], good[3]] + job(5, 1).beats()
    _check(kinds(frame_jobs(swapped)) == [("bad", 1), ("job", 5)], "candidate before predictor", failures)
    reserved = good[:2] + [((3 << 126) | good[2][0] & ((1 << 126) - 1), False)] + good[3:]
    _check(kinds(frame_jobs(reserved)) == [("bad", 1)], "reserved beat type", failures)
    six = frame_jobs(job(6, 8, six=True).beats()[:5])
    _check(six == [] and frame_jobs(job(6, 8, True).beats()[:5] + good)[0] == malformed_result(6, True),
           "malformed six-parameter job", failures)

    _check(pairing(7, 7) == "paired" and pairing(7, 8) == "job_older" and pairing(7, 6) == "unit_older",
           "pairing", failures)
    _check(pairing(200, 71) == "job_older" and pairing(200, 72) == "unit_older", "pairing wrap", failures)


def _plain_score(window, job, orig, cp):
    """score() written straight from the equations, without the fast paths."""
    fallback, mvs = subblock_vectors(cp, job.w, job.h, job.six)
    if not components_in_range(cp):
        return True, 0, COST_NONE, fallback
    total = 0
    for index, (mx, my) in enumerate(mvs):
        xs = index % (job.w // 4)
        ys = index // (job.w // 4)
        x0 = job.x + 4 * xs + (mx >> 4)
        y0 = job.y + 4 * ys + (my >> 4)
        if footprint_rejected(job, x0, y0):
            return True, 0, COST_NONE, fallback
        pred = bilinear_2d(footprint_samples(window, x0, y0), mx & 15, my & 15)
        block = [[orig[(4 * ys + r) * job.w + 4 * xs + c] for c in range(4)] for r in range(4)]
        total += satd4_matrix(block, pred)
    return False, total, total + rate_cost(job.lam, cp, job.pred, job.six), fallback


def _test_score(failures, rng):
    window = Window()
    for addr in range(512):
        window.write_tile(addr, rng.getrandbits(256))
    for trial in range(60):
        w = rng.choice((16, 32))
        h = rng.choice((16, 32))
        job = Job(tag=trial, x=rng.randrange(96, 8000), y=rng.randrange(96, 8000), w=w, h=h,
                  six=rng.random() < 0.5, lam=rng.randrange(1 << 16), rect_x=0, rect_y=0,
                  rect_w=16, rect_h=32, pred=tuple(rng.randrange(-300, 300) for _ in range(6)))
        # Rectangles that cross the ring's wrap, some of them too small
        job.rect_x = ((job.x - 40) >> 3) + rng.randrange(-1, 2)
        job.rect_y = ((job.y - 40) >> 2) + rng.randrange(-1, 2)
        job.rect_w = rng.randrange(12, 17)
        job.rect_h = rng.randrange(24, 33)
        spread = rng.choice((16, 300, 3000))
        v0 = (rng.randrange(-400, 400), rng.randrange(-400, 400))
        cp = (v0[0], v0[1]) + tuple(v0[i % 2] + rng.randrange(-spread, spread) for i in range(4))
        orig = [rng.randrange(256) for _ in range(w * h)]
        _check(Scorer(window, job, orig)(cp) == _plain_score(window, job, orig, cp),
               f"fast score differs on trial {trial}", failures)


def _test_rectangle(failures):
    job = Job(tag=0, x=32, y=32, w=16, h=16, six=False, lam=0, rect_x=4, rect_y=8,
              rect_w=3, rect_h=5, pred=(0,) * 6, cands=[(0,) * 6])

    def rejected(cp, **changes):
        trial = Job(**{**job.__dict__, **changes})
        return any(footprint_rejected(trial, x0, y0)
                   for x0, y0, _, _ in footprints(trial, subblock_vectors(cp, 16, 16, False)[1]))

    # The fifth footprint column and row are fetched even at zero fraction
    _check(not rejected((0,) * 6), "zero vector inside rectangle", failures)
    _check(rejected((0,) * 6, rect_w=2), "fifth column outside", failures)
    _check(rejected((0,) * 6, rect_h=4), "fifth row outside", failures)
    _check(rejected((-1, 0, -1, 0, 0, 0)), "left edge at -1/16", failures)
    _check(rejected((0, -1, 0, -1, 0, 0)), "top edge at -1/16", failures)
    _check(not rejected((15 * 16, 15, 15 * 16, 15, 0, 0), rect_w=5, rect_h=10), "far edges", failures)
    _check(rejected((-16 * 33, 0, -16 * 33, 0, 0, 0), rect_x=0), "negative X0", failures)


def _hand_search_cost(target, weights):
    def evaluate(cp):
        cost = sum(weight * abs(cp[i] - target[i]) for i, weight in enumerate(weights))
        return False, cost, False
    return evaluate


def _test_search_control(failures):
    # Four-parameter search worked by hand
    job = Job(tag=3, x=0, y=0, w=16, h=16, six=False, lam=0, rect_x=0, rect_y=0, rect_w=16,
              rect_h=32, pred=(0,) * 6,
              cands=[(0, 0, 0, 0, 11, 12), (8, 0, 0, 0, 21, 22), (8, 0, 0, 0, 31, 32)])
    evaluate = _hand_search_cost((9, -2, 0, 3, 0, 0), (1, 1, 2, 1, 0, 0))
    result = run_search(job, evaluate)
    _check(result.comps == (9, -1, 0, 4, 21, 22) and result.cost == 2, "hand search winner", failures)
    _check(result.rounds == 4 and result.start_index == 1, "hand search rounds, index", failures)
    result = run_search(job, evaluate, round_limit=2)
    _check(result.comps[:4] == (8, 0, 0, 4) and result.cost == 4 and result.rounds == 2, "limit 2", failures)
    result = run_search(job, evaluate, round_limit=0)
    _check(result.comps[:4] == (8, 0, 0, 0) and result.cost == 6 and result.rounds == 0, "limit 0", failures)

    # Neighbour order: component pairs, plus before minus
    centre = (10, 20, 30, 40, 50, 60)
    _check(neighbours(centre, False, 1) == [(14, 20, 30, 40, 50, 60), (6, 20, 30, 40, 50, 60),
                                            (10, 24, 30, 40, 50, 60), (10, 16, 30, 40, 50, 60),
                                            (10, 20, 34, 40, 50, 60), (10, 20, 26, 40, 50, 60),
                                            (10, 20, 30, 44, 50, 60), (10, 20, 30, 36, 50, 60)],
           "round 1 neighbours", failures)
    _check(neighbours(centre, True, 4)[4:] == [(10, 20, 30, 40, 51, 60), (10, 20, 30, 40, 49, 60),
                                               (10, 20, 30, 40, 50, 61), (10, 20, 30, 40, 50, 59)],
           "six-parameter round 4 neighbours", failures)
    _check(neighbours(centre, True, 3) == neighbours(centre, False, 3), "round 3 steps v0, v1", failures)

    # Equal neighbours: the lower index (plus step) wins
    job.cands = [(0,) * 6]
    result = run_search(job, lambda cp: (False, 1 if cp[0] == 0 else 0, False), round_limit=1)
    _check(result.comps[0] == 4 and result.cost == 0, "neighbour tie goes to the lower index", failures)

    # Six-parameter rounds 2 and 4 step v2, and every round runs
    job.six = True
    job.cands = [(0,) * 6]
    result = run_search(job, _hand_search_cost((0, 0, 0, 0, 4, 0), (0, 0, 0, 0, 1, 0)))
    _check(result.comps == (0, 0, 0, 0, 4, 0) and result.rounds == 4 and result.cost == 0, "six v2", failures)
    job.six = False
    result = run_search(job, _hand_search_cost((0, 0, 0, 0, 4, 0), (0, 0, 0, 0, 1, 0)))
    _check(result.comps == (0,) * 6 and result.rounds == 2 and result.cost == 4, "four skips v2", failures)

    # Step out of the 18-bit range is rejected, never clipped
    job.cands = [(VECTOR_MAX - 2, 0, 0, 0, 0, 0)]
    result = run_search(job, lambda cp: (False, VECTOR_MAX - cp[0], False))
    _check(result.comps[0] == VECTOR_MAX and result.rounds == 3 and result.cost == 0, "range reject", failures)

    # All rejected
    job.cands = [(0,) * 6, (1,) * 6]
    result = run_search(job, lambda cp: (True, COST_NONE, False))
    _check(result.all_rejected and result.cost == COST_NONE and result.rounds == 0, "all rejected", failures)
    _check(result.pack() == all_rejected_result(3).pack(), "all-rejected encoding", failures)


def _test_job_to_job(failures):
    job = Job(tag=3, x=0, y=0, w=16, h=16, six=False, lam=0, rect_x=0, rect_y=0, rect_w=16,
              rect_h=32, pred=(0,) * 6, cands=[(0, 0, 0, 0, 11, 12), (8, 0, 0, 0, 21, 22)])
    _check([last_phase(limit) for limit in range(8)] == [0, 1, 2, 3, 4, 4, 4, 4], "last phase by limit", failures)

    # Four-parameter: round 4 and the round at the limit are last, rounds 1 and 3 otherwise are not
    improves = _hand_search_cost((9, -2, 0, 3, 0, 0), (1, 1, 2, 1, 0, 0))
    for limit, final, last in ((4, 4, True), (3, 3, True), (2, 2, True), (1, 1, True), (0, 0, True)):
        trace = []
        run_search(job, improves, limit, trace)
        _check(max(entry[0] for entry in trace) == final and ends_in_last_phase(trace, limit) == last,
               f"four-parameter search at limit {limit}", failures)
    settled = _hand_search_cost((8, 0, 0, 0, 0, 0), (1, 1, 1, 1, 0, 0))
    for limit, final, last in ((4, 3, False), (2, 1, False), (7, 3, False), (3, 3, True)):
        trace = []
        run_search(job, settled, limit, trace)
        _check(max(entry[0] for entry in trace) == final and ends_in_last_phase(trace, limit) == last,
               f"four-parameter search settled at round 1, limit {limit}", failures)

    # Six-parameter: every round up to the limit runs, so the final phase is always last
    job.six = True
    for limit in range(8):
        trace = []
        run_search(job, settled, limit, trace)
        _check(ends_in_last_phase(trace, limit), f"six-parameter search at limit {limit}", failures)

    # All rejected ends after the start phase, which is last only at limit 0
    trace = []
    run_search(job, lambda cp: (True, COST_NONE, False), 0, trace)
    _check(ends_in_last_phase(trace, 0), "all rejected at limit 0", failures)
    trace = []
    run_search(job, lambda cp: (True, COST_NONE, False), 2, trace)
    _check(not ends_in_last_phase(trace, 2), "all rejected at limit 2", failures)

    # Only a clean pairing is made early
    _check(pairs_early(job, 3, 16, True, 0), "clean early pairing", failures)
    _check(not pairs_early(job, 4, 16, True, 0), "job older is judged at the decision", failures)
    _check(not pairs_early(job, 2, 16, True, 0), "unit older is judged at the decision", failures)
    _check(not pairs_early(job, 3, 32, True, 0), "wrong length is judged at the decision", failures)
    _check(not pairs_early(job, 3, 16, False, 0), "unit still arriving", failures)
    _check(not pairs_early(job, 3, 16, True, 1), "result waiting at the port", failures)
    _check(not pairs_early(job, 3, 16, True, 0, config_valid=False), "reload pending", failures)


def _test_ramp_search(failures):
    # Horizontal ramp, original one sample to the right: translation (16, 0) matches exactly
    window = Window()
    window.load_picture(lambda x, y: x & 127, 0, 0, 16, 32)
    orig = [32 + x + 1 for y in range(16) for x in range(16)]
    job = Job(tag=0x42, x=32, y=32, w=16, h=16, six=False, lam=256, rect_x=0, rect_y=0,
              rect_w=16, rect_h=32, pred=(16, 0, 16, 0, 0, 0),
              cands=[(0, 0, 0, 0, 0, 0), (16, 0, 16, 0, 0, 0)])
    _check(score(window, job, orig, job.cands[0]) == (False, 128, 152, False), "ramp start 0", failures)
    _check(score(window, job, orig, job.cands[1]) == (False, 0, 4, False), "ramp start 1", failures)
    result = search(window, job, orig)
    _check(result.comps == (16, 0, 16, 0, 0, 0) and result.cost == 4, "ramp winner", failures)
    _check(result.rounds == 2 and result.start_index == 1 and not result.fallback, "ramp rounds", failures)
    job.lam = 0
    result = search(window, job, orig)
    _check(result.cost == 0 and result.comps[:4] == (16, 0, 16, 0) and result.rounds == 2, "ramp ties", failures)


def _parse_vvc_cases(path):
    cases = []
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            key, values = line[0], line[1:]
            if key == "case":
                current = {"name": values[0], "mvs": []}
                cases.append(current)
            elif key == "model":
                current["six"] = values[0] == "six"
            elif key == "size":
                current["w"], current["h"] = int(values[0]), int(values[1])
            elif key == "mv":
                current["mvs"].append(values)
            else:
                current[key] = [int(value) for value in values]
    return cases


def _test_vvc_cases(failures, path):
    if not os.path.exists(path):
        failures.append(f"missing {path}")
        return
    cases = _parse_vvc_cases(path)
    _check(len(cases) >= 6, "too few VVC cases", failures)
    for case in cases:
        name = case["name"]
        cp, w, h, six = tuple(case["cp"]), case["w"], case["h"], case["six"]
        params = affine_params(cp, w, h, six)
        _check(list(params) == case["params"], f"{name}: affine parameters {params}", failures)
        terms = bandwidth_terms(*params[2:])
        _check(list(terms) == case["bandwidth"], f"{name}: bandwidth terms {terms}", failures)
        fallback, mvs = subblock_vectors(cp, w, h, six)
        _check(int(fallback) == case["fallback"][0], f"{name}: fallback {fallback}", failures)
        _check(len(case["mvs"]) > 0, f"{name}: no vectors", failures)
        for xs, ys, mx, my in case["mvs"]:
            wanted = (int(mx), int(my))
            if xs == "*":
                _check(all(mv == wanted for mv in mvs), f"{name}: every subblock {wanted}", failures)
            else:
                got = mvs[int(ys) * (w // 4) + int(xs)]
                _check(got == wanted, f"{name}: subblock ({xs},{ys}) {got} != {wanted}", failures)


def _test_speed(failures, rng):
    import time
    window = Window()
    for addr in range(512):
        window.write_tile(addr, rng.getrandbits(256))
    start = time.perf_counter()
    for _ in range(10):
        job = Job(tag=0, x=256, y=256, w=16, h=16, six=False, lam=300, rect_x=28, rect_y=56,
                  rect_w=12, rect_h=24, pred=(0,) * 6,
                  cands=[tuple(rng.randrange(-64, 65) for _ in range(6)) for _ in range(8)])
        search(window, job, [rng.randrange(256) for _ in range(256)])
    elapsed = time.perf_counter() - start
    _check(elapsed < 5.0, f"ten 16x16 searches took {elapsed:.1f} s", failures)


def selftest():
    rng = random.Random(1)
    failures = []
    here = os.path.dirname(os.path.abspath(__file__))
    cases = os.path.join(here, "..", "tests", "cases", "vvc_subblock_vectors.txt")
    groups = [
        ("bilinear", lambda: _test_bilinear(failures, rng)),
        ("hadamard", lambda: _test_hadamard(failures, rng)),
        ("rounding", lambda: _test_rounding(failures)),
        ("rate", lambda: _test_rate(failures)),
        ("encodings", lambda: _test_encodings(failures, rng)),
        ("framing", lambda: _test_framing(failures)),
        ("rectangle", lambda: _test_rectangle(failures)),
        ("score", lambda: _test_score(failures, rng)),
        ("search control", lambda: _test_search_control(failures)),
        ("job to job", lambda: _test_job_to_job(failures)),
        ("ramp search", lambda: _test_ramp_search(failures)),
        ("vvc cases", lambda: _test_vvc_cases(failures, os.path.normpath(cases))),
        ("speed", lambda: _test_speed(failures, rng)),
    ]
    for name, run in groups:
        before = len(failures)
        run()
        print(f"{name:16s} {'ok' if len(failures) == before else 'FAIL'}")
    for message in failures:
        print(f"  {message}")
    print("SELFTEST PASS" if not failures else f"SELFTEST FAIL ({len(failures)})")
    return 0 if not failures else 1


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    print(f"usage: {sys.argv[0]} --selftest", file=sys.stderr)
    sys.exit(2)
