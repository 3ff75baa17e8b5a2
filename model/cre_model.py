"""Computed-reference engine model, bit-exact at beat level"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cre_fp as fp

TILE_SIDE = 32
TILE_PIXELS = 1024
DIES = 7
PIXEL_MAX = 1023
GRAM_WORDS = 34

DEFAULT_THRESH_POS = 64
DEFAULT_THRESH_NEG = 64

FIXED_MIN = -(1 << 17)
FIXED_MAX = (1 << 17) - 1
RESIDUAL_MIN = -1024
RESIDUAL_MAX = 1023

STATUS_SINGULAR = 1
STATUS_WEIGHT_SATURATED = 2
STATUS_OFFSET_SATURATED = 4
STATUS_RESIDUAL_SATURATED = 8


@dataclass(frozen=True)
class Config:
    ridge: int = fp.DEFAULT_RIDGE
    thresh_pos: int = DEFAULT_THRESH_POS
    thresh_neg: int = DEFAULT_THRESH_NEG


@dataclass
class Beat:
    sot: bool
    eol: bool
    pixels: list  # pixels[lane][die]


@dataclass
class Solution:
    weights: list
    offset: int
    status: int
    pivots: list = field(default_factory=list)
    float_weights: list = field(default_factory=list)


@dataclass
class Tile:
    number: int
    config: Config
    abandoned: bool = False
    pixels: object = None  # 1024 x 7 array in raster order, complete tiles only
    solution: Solution = None
    residuals: list = None
    flags_pos: list = None
    flags_neg: list = None
    energy: int = 0
    flagged: int = 0
    status: int = 0


# beat packing

def pack_beat(beat, lanes=2):
    word = 0
    for lane in range(lanes):
        for die in range(DIES):
            word |= (beat.pixels[lane][die] & 0x3FF) << ((DIES * lane + die) * 10)
    width = 70 * lanes
    word |= int(beat.eol) << width
    word |= int(beat.sot) << (width + 1)
    return word


def unpack_beat(word, lanes=2):
    width = 70 * lanes
    pixels = []
    for lane in range(lanes):
        lane_pixels = []
        for die in range(DIES):
            lane_pixels.append((word >> ((DIES * lane + die) * 10)) & 0x3FF)
        pixels.append(lane_pixels)
    eol = bool((word >> width) & 1)
    sot = bool((word >> (width + 1)) & 1)
    return Beat(sot, eol, pixels)


def tile_beats(pixels, lanes=2):
    """Beats of one well-formed tile from a 1024 x 7 raster-order array."""
    beats_per_line = TILE_SIDE // lanes
    beats = []
    for index in range(TILE_PIXELS // lanes):
        lane_pixels = []
        for lane in range(lanes):
            lane_pixels.append([int(value) for value in pixels[index * lanes + lane]])
        sot = index == 0
        eol = index % beats_per_line == beats_per_line - 1
        beats.append(Beat(sot, eol, lane_pixels))
    return beats


# Gram sums and snapshot order

def gram_snapshot(pixels):
    """The 34 snapshot words of a tile: S_1..S_6, S_t, S_ij (i <= j), S_1t..S_6t."""
    values = np.asarray(pixels, dtype=np.int64)
    test = values[:, 0]
    references = values[:, 1:]
    words = []
    for i in range(6):
        words.append(int(references[:, i].sum()))
    words.append(int(test.sum()))
    for i in range(6):
        for j in range(i, 6):
            words.append(int((references[:, i] * references[:, j]).sum()))
    for i in range(6):
        words.append(int((references[:, i] * test).sum()))
    return words


def split_snapshot(words):
    sums = words[0:6]
    sum_test = words[6]
    products = {}
    position = 7
    for i in range(6):
        for j in range(i, 6):
            products[(i, j)] = words[position]
            position += 1
    cross = words[28:34]
    return sums, sum_test, products, cross


# solver

def center(words, ridge):
    """Centered matrix A (lower triangle, ridge on the diagonal) and right-hand side b."""
    sums, sum_test, products, cross = split_snapshot(words)
    matrix = [[fp.ZERO] * 6 for _ in range(6)]
    for i in range(6):
        for j in range(i + 1):
            centered = TILE_PIXELS * products[(j, i)] - sums[i] * sums[j]
            value = fp.scale_pow2(fp.int_to_f32(centered), -20)
            if i == j:
                value = fp.add(value, ridge)
            matrix[i][j] = value
    rhs = []
    for i in range(6):
        centered = TILE_PIXELS * cross[i] - sums[i] * sum_test
        rhs.append(fp.scale_pow2(fp.int_to_f32(centered), -20))
    return matrix, rhs


def factor_and_solve(matrix, rhs):
    """Cholesky with forward substitution, then back substitution.

    Returns (weights, pivots, singular). Weights are None for a singular pivot.
    """
    a = [row[:] for row in matrix]
    b = rhs[:]
    lower = [[fp.ZERO] * 6 for _ in range(6)]
    reciprocal = [fp.ZERO] * 6
    y = [fp.ZERO] * 6
    pivots = []

    # factor
    for k in range(6):
        d = a[k][k]
        pivots.append(d)
        if not fp.greater(d, fp.FLOOR):
            return None, pivots, True
        reciprocal[k] = fp.rsqrt(d)
        for i in range(k + 1, 6):
            lower[i][k] = fp.mul(a[i][k], reciprocal[k])
        y[k] = fp.mul(b[k], reciprocal[k])
        for i in range(k + 1, 6):
            for j in range(k + 1, i + 1):
                a[i][j] = fp.fma(fp.neg(lower[i][k]), lower[j][k], a[i][j])
            b[i] = fp.fma(fp.neg(lower[i][k]), y[k], b[i])

    # back substitution
    w = [fp.ZERO] * 6
    for k in range(5, -1, -1):
        accumulator = y[k]
        for j in range(5, k, -1):
            accumulator = fp.fma(fp.neg(lower[j][k]), w[j], accumulator)
        w[k] = fp.mul(accumulator, reciprocal[k])
    return w, pivots, False


def offset_from_weights(sum_test, sums, weights):
    numerator = sum_test * (1 << 15)
    for k in range(6):
        numerator -= weights[k] * sums[k]
    offset = (numerator + (1 << 20)) >> 21
    if offset < FIXED_MIN:
        return FIXED_MIN, True
    if offset > FIXED_MAX:
        return FIXED_MAX, True
    return offset, False


def solve_snapshot(words, ridge=fp.DEFAULT_RIDGE):
    """Weights (Q3.15), offset (Q13.4) and the three solver status bits of a snapshot."""
    sums, sum_test, products, cross = split_snapshot(words)
    matrix, rhs = center(words, ridge)
    float_weights, pivots, singular = factor_and_solve(matrix, rhs)

    # convert the weights to fixed point
    weights = [0] * 6
    weight_saturated = False
    if not singular:
        for k in range(6):
            value, saturated, invalid = fp.f32_to_q15(float_weights[k])
            if invalid:
                singular = True
            weights[k] = value
            weight_saturated = weight_saturated or saturated

    # a singular tile keeps no weight and reports no weight clipping
    if singular:
        weights = [0] * 6
        weight_saturated = False

    offset, offset_saturated = offset_from_weights(sum_test, sums, weights)
    status = 0
    if singular:
        status |= STATUS_SINGULAR
    if weight_saturated:
        status |= STATUS_WEIGHT_SATURATED
    if offset_saturated:
        status |= STATUS_OFFSET_SATURATED
    return Solution(weights, offset, status, pivots, float_weights or [])


def solver_outputs(solution):
    """sol_weights, sol_offset and sol_status as the solver presents them."""
    weights = 0
    for k in range(6):
        weights |= (solution.weights[k] & 0x3FFFF) << (18 * k)
    return weights, solution.offset & 0x3FFFF, solution.status & 0x7


# synthesis

def synthesize(pixels, weights, offset, config):
    """Residuals, flags, energy, flagged count and residual saturation of one tile."""
    values = np.asarray(pixels, dtype=np.int64)
    test = values[:, 0]
    references = values[:, 1:]
    prediction = references @ np.asarray(weights, dtype=np.int64) + offset * (1 << 11)
    error = test * (1 << 15) - prediction
    rounded = (error + (1 << 14)) >> 15
    residual = np.clip(rounded, RESIDUAL_MIN, RESIDUAL_MAX)
    saturated = bool(np.any(rounded != residual))
    flag_pos = residual > config.thresh_pos
    flag_neg = residual < -config.thresh_neg
    energy = int((residual * residual).sum())
    flagged = int(np.count_nonzero(flag_pos | flag_neg))
    return ([int(value) for value in residual], [bool(value) for value in flag_pos],
            [bool(value) for value in flag_neg], energy, flagged, saturated)


def unrounded_mean_residual(pixels, weights, offset):
    """Tile mean of the residual before rounding, in DN."""
    values = np.asarray(pixels, dtype=np.int64)
    prediction = values[:, 1:] @ np.asarray(weights, dtype=np.int64) + offset * (1 << 11)
    error = values[:, 0] * (1 << 15) - prediction
    return int(error.sum()) / float(1 << 15) / TILE_PIXELS


# output streams

def residual_lane(residual, flag_pos, flag_neg):
    return (residual & 0x7FF) | (int(flag_pos) << 11) | (int(flag_neg) << 12)


def residual_stream(tile, lanes=2):
    """(tlast, tdata) beats of one tile's residuals."""
    beats = []
    count = TILE_PIXELS // lanes
    for index in range(count):
        data = 0
        for lane in range(lanes):
            pixel = index * lanes + lane
            data |= residual_lane(tile.residuals[pixel], tile.flags_pos[pixel], tile.flags_neg[pixel]) << (16 * lane)
        beats.append((index == count - 1, data))
    return beats


def record_stream(tile):
    """(tlast, tdata) beats of one tile's record."""
    weights = [value & 0x3FFFF for value in tile.solution.weights]
    beat0 = (tile.number & 0xFFFFFFFF) | ((tile.status & 0xFF) << 32)
    beat1 = weights[0] | (weights[1] << 18) | (weights[2] << 36)
    beat2 = weights[3] | (weights[4] << 18) | (weights[5] << 36)
    beat3 = (tile.solution.offset & 0x3FFFF) | ((tile.flagged & 0x7FF) << 18) | ((tile.energy & 0x7FFFFFFF) << 32)
    return [(False, beat0), (False, beat1), (False, beat2), (True, beat3)]


# the engine

@dataclass
class Counters:
    tiles_in: int = 0
    tiles_out: int = 0
    framing_errors: int = 0
    dropped_beats: int = 0
    singular: int = 0
    sticky_framing: bool = False
    sticky_singular: bool = False
    sticky_saturation: bool = False


class Engine:
    """Beat-level model. Feed beats with the active configuration at each beat."""

    def __init__(self, lanes=2):
        assert lanes in (1, 2)
        self.lanes = lanes
        self.beats_per_line = TILE_SIDE // lanes
        self.beats_per_tile = TILE_PIXELS // lanes
        self.counters = Counters()
        self.tiles = []
        self.residual_beats = []
        self.record_beats = []
        self.current = None
        self.position = 0
        self.rows = []

    def abandon(self):
        self.current.abandoned = True
        self.counters.framing_errors += 1
        self.counters.sticky_framing = True
        self.current = None

    def push(self, beat, config=Config()):
        # px_sot starts a tile, abandoning one in progress
        if beat.sot:
            if self.current is not None:
                self.abandon()
            self.current = Tile(self.counters.tiles_in & 0xFFFFFFFF, config)
            self.counters.tiles_in = (self.counters.tiles_in + 1) & 0xFFFFFFFF
            self.tiles.append(self.current)
            self.position = 0
            self.rows = []

        # discard beats outside a tile
        if self.current is None:
            self.counters.dropped_beats = (self.counters.dropped_beats + 1) & 0xFFFFFFFF
            return

        # check the line marker
        line_end = self.position % self.beats_per_line == self.beats_per_line - 1
        if beat.eol != line_end:
            self.abandon()
            return
        for lane in range(self.lanes):
            self.rows.append(beat.pixels[lane])
        self.position += 1
        if self.position == self.beats_per_tile:
            tile = self.current
            self.current = None
            tile.pixels = np.asarray(self.rows, dtype=np.int64)
            self.finish(tile)

    def finish(self, tile):
        tile.solution = solve_snapshot(gram_snapshot(tile.pixels), tile.config.ridge)
        residuals, flags_pos, flags_neg, energy, flagged, saturated = synthesize(
            tile.pixels, tile.solution.weights, tile.solution.offset, tile.config)
        tile.residuals = residuals
        tile.flags_pos = flags_pos
        tile.flags_neg = flags_neg
        tile.energy = energy
        tile.flagged = flagged
        tile.status = tile.solution.status
        if saturated:
            tile.status |= STATUS_RESIDUAL_SATURATED

        # update counters and sticky bits
        if tile.status & STATUS_SINGULAR:
            self.counters.singular = (self.counters.singular + 1) & 0xFFFFFFFF
            self.counters.sticky_singular = True
        if tile.status & (STATUS_WEIGHT_SATURATED | STATUS_OFFSET_SATURATED | STATUS_RESIDUAL_SATURATED):
            self.counters.sticky_saturation = True
        self.counters.tiles_out = (self.counters.tiles_out + 1) & 0xFFFFFFFF

        self.residual_beats.extend(residual_stream(tile, self.lanes))
        self.record_beats.extend(record_stream(tile))

    def status_register(self):
        value = 0
        if self.counters.sticky_framing:
            value |= 1
        if self.counters.sticky_singular:
            value |= 2
        if self.counters.sticky_saturation:
            value |= 4
        return value


def run(beats, configs, lanes=2):
    """Run a beat list. configs[n] is the active configuration when the n-th px_sot beat arrives."""
    engine = Engine(lanes)
    started = 0
    config = configs[0] if configs else Config()
    for beat in beats:
        if beat.sot:
            config = configs[started]
            started += 1
        engine.push(beat, config)
    return engine


# double-precision comparison

def double_solve(pixels, ridge):
    """Weights and offset from the centered normal equations in float64, unrounded."""
    values = np.asarray(pixels, dtype=np.float64)
    test = values[:, 0]
    references = values[:, 1:]
    mean_references = references.mean(axis=0)
    mean_test = test.mean()
    centered = references - mean_references
    matrix = centered.T @ centered / TILE_PIXELS + ridge * np.eye(6)
    rhs = centered.T @ (test - mean_test) / TILE_PIXELS
    weights = np.linalg.solve(matrix, rhs)
    offset = mean_test - mean_references @ weights
    return weights, offset


def residual_error(tile):
    """Worst difference in DN from the double-precision residual over a tile's pixels.

    Returns (rounded, unrounded): the first for the residual the engine sends, the
    second for e / 2^15 before rounding. None for a tile with any status bit, where
    the comparison means nothing.
    """
    if tile.status:
        return None
    ridge = fp.to_float(tile.config.ridge)
    weights, offset = double_solve(tile.pixels, ridge)
    values = np.asarray(tile.pixels, dtype=np.float64)
    exact = values[:, 0] - values[:, 1:] @ weights - offset

    # form the engine's residual before rounding
    integers = np.asarray(tile.pixels, dtype=np.int64)
    prediction = integers[:, 1:] @ np.asarray(tile.solution.weights, dtype=np.int64)
    error = integers[:, 0] * (1 << 15) - prediction - tile.solution.offset * (1 << 11)
    unrounded = error.astype(np.float64) / (1 << 15)

    rounded = np.asarray(tile.residuals, dtype=np.float64)
    return float(np.max(np.abs(rounded - exact))), float(np.max(np.abs(unrounded - exact)))
