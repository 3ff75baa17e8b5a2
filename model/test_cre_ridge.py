"""Solver ridge range and double-precision agreement"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cre_fp as fp
import cre_model as model

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=int, default=0, help="claimed lowest ridge exponent of the range")
parser.add_argument("--bad", action="store_true", help="claim 2^-1 and expect the example tile singular at 2^-5")
arguments = parser.parse_args()
limit = -1 if arguments.bad else arguments.limit
example_exponent = -5 if arguments.bad else -6

passed = 0
failed = 0
UNIT = 2.0 ** -24
PIXELS = model.TILE_PIXELS


def check(condition, message):
    global passed
    global failed
    if condition:
        passed += 1
        return
    failed += 1
    print("FAIL", message)


def ridge(exponent):
    return fp.from_float(2.0 ** exponent)


def rsqrt_significands(odd, fractions):
    """The specification's rsqrt of x = X / 2^24 as (M, power) with value M * 2^(power - 23)."""
    table = np.asarray(fp.TABLE, dtype=np.uint64)
    x = ((np.uint64(1) << np.uint64(23)) + fractions) << np.uint64(2 if odd else 1)
    y0 = table[(odd << 7) | (fractions >> np.uint64(16)).astype(np.int64)]
    q0 = (x * (y0 * y0)) >> np.uint64(24)
    y1 = (y0 * (np.uint64(3 << 24) - q0)) >> np.uint64(7)
    q1 = (x * ((y1 * y1) >> np.uint64(30))) >> np.uint64(24)
    y2 = (y1 * (np.uint64(3 << 30) - q1)) >> np.uint64(31)
    large = y2 >= np.uint64(1 << 30)
    m = np.where(large, (y2 + np.uint64(1 << 6)) >> np.uint64(7), (y2 + np.uint64(1 << 5)) >> np.uint64(6))
    power = np.where(large, 0, -1)
    carry = m == np.uint64(1 << 24)
    m = np.where(carry, np.uint64(1 << 23), m)
    power = power + carry
    return x, m, power


def solve(pixels, exponent):
    return model.solve_snapshot(model.gram_snapshot(pixels), ridge(exponent))


def deviation(pixels, exponent):
    """Worst distance in DN of a status-free tile's residuals from a double-precision solve."""
    solution = solve(pixels, exponent)
    if solution.status:
        return None
    residuals, _, _, _, _, saturated = model.synthesize(pixels, solution.weights, solution.offset, model.Config())
    if saturated:
        return None
    weights, offset = model.double_solve(pixels, 2.0 ** exponent)
    values = pixels.astype(np.float64)
    exact = values[:, 0] - values[:, 1:] @ weights - offset
    return float(np.max(np.abs(np.asarray(residuals) - exact)))


# reciprocal square root error over every significand
print("reciprocal square root over all 2^24 significands of both exponent parities")
worst_rsqrt = 0.0
samples = np.random.default_rng(5).integers(0, 1 << 23, 200)
for odd in (0, 1):
    fractions = np.arange(1 << 23, dtype=np.uint64)
    x, m, power = rsqrt_significands(odd, fractions)
    value = m.astype(np.float64) * np.exp2(power.astype(np.float64) - 23)
    error = np.abs(value * np.sqrt(x.astype(np.float64) / 2.0 ** 24) - 1)
    worst_rsqrt = max(worst_rsqrt, float(error.max()))
    for index in list(samples) + [int(np.argmax(error))]:
        d = ((127 + odd) << 23) | int(index)
        expected = (int(power[index]) + 127) << 23 | (int(m[index]) & 0x7FFFFF)
        check(fp.rsqrt(d) == expected, "vector rsqrt equals the model at %08x" % d)
print("  worst relative error %.4f u" % (worst_rsqrt / UNIT))

# bound the pivot error from the rounding of the entries and the factorization
print("pivot error bound")
theta = (1 + worst_rsqrt) ** 2 * (1 + UNIT) ** 2 - 1
entries = 8 * 2.0 ** -7
scalings = 6 * theta * 2.0 ** 18
updates = 15 * 2.0 ** -7
bound = entries + scalings + updates
floor = fp.to_float(fp.FLOOR)
print("  theta %.4f u, entries %.4f, scalings %.4f, updates %.4f, total %.4f DN^2" % (
    theta / UNIT, entries, scalings, updates, bound))
lowest = int(np.ceil(np.log2(bound + floor)))
print("  lowest power of two above the bound and the floor: 2^%d, claimed 2^%d" % (lowest, limit))
check(bound + floor < 2.0 ** limit, "pivots stay above the floor from the claimed ridge 2^%d" % limit)
check(bound + floor >= 2.0 ** (limit - 1), "the bound supports no ridge below 2^%d" % limit)

# a tile whose repeated references are singular at the reset ridge
print("example tile: references 1 and 2 one pattern of 0 and 1023, references 3 to 6 ramps")
p = np.arange(PIXELS, dtype=np.uint64)
h = (p * np.uint64(2654435761) + np.uint64(41 * 40503)) & np.uint64(0xFFFFFFFF)
h = h ^ (h >> np.uint64(13))
pattern = np.where((h >> np.uint64(7)) & np.uint64(1), 1023, 0).astype(np.int64)
ramps = [(np.arange(PIXELS) * (131 + 40 * die) + 977 * die) % 1024 for die in range(3, 7)]
for name, references in (("ramps", [pattern, pattern] + ramps), ("six copies", [pattern] * 6)):
    references = np.stack(references, axis=1)
    pixels = np.column_stack([references[:, 0] // 2 + 20, references]).astype(np.int64)
    for exponent in (example_exponent, limit, 10):
        solution = solve(pixels, exponent)
        pivots = " ".join("%.4g" % fp.to_float(pivot) for pivot in solution.pivots)
        print("  %-10s ridge 2^%-3d status %d pivots %s" % (name, exponent, solution.status, pivots))
        if exponent == example_exponent:
            check(solution.status == model.STATUS_SINGULAR and len(solution.pivots) == 2,
                  "%s singular at its second pivot at 2^%d" % (name, exponent))
        else:
            check(solution.status == 0, "%s not singular at 2^%d" % (name, exponent))

# tiles of two to six equal references at 0 and 1023
print("200 tiles whose first two to six references are one pattern of 0 and 1023")
rng = np.random.default_rng(29)
tiles = []
for trial in range(200):
    base = np.where(rng.integers(0, 2, PIXELS) == 1, 1023, 0)
    copies = 2 + trial % 5
    references = np.stack([base if die < copies else rng.integers(0, 1024, PIXELS) for die in range(6)], axis=1)
    test = np.clip(references[:, 0] // 2 + rng.integers(0, 40, PIXELS), 0, 1023)
    tiles.append(np.column_stack([test, references]).astype(np.int64))
shortfall = 0.0
for exponent in (-6, -5, -4, limit, 10):
    singular = 0
    lowest_pivot = None
    for pixels in tiles:
        solution = solve(pixels, exponent)
        singular += solution.status & model.STATUS_SINGULAR
        pivot = min(fp.to_float(value) for value in solution.pivots)
        lowest_pivot = pivot if lowest_pivot is None else min(lowest_pivot, pivot)
        shortfall = max(shortfall, 2.0 ** exponent - pivot)
    print("  ridge 2^%-3d singular %3d of 200, lowest pivot %.4g" % (exponent, singular, lowest_pivot))
    if exponent == -6:
        check(singular > 0, "some tile singular at the reset ridge")
    if exponent >= limit:
        check(singular == 0, "no tile singular at 2^%d" % exponent)
print("  largest pivot below its ridge %.4f DN^2, bound %.4f" % (shortfall, bound))
check(shortfall <= bound, "pivot shortfall within the bound")

# compare nearly collinear references with a double-precision solve
print("distance from a double-precision solve, 100 tiles of each kind, status-free tiles only")


def aligned(rng):
    scene = 500 + 350 * np.sin(0.07 * np.arange(PIXELS)) + 20 * rng.normal(size=PIXELS)
    gains = 1 + 0.05 * rng.normal(size=6)
    return scene, gains, 0.3


def clipped(rng):
    scene = np.where(rng.integers(0, 2, PIXELS) == 1, 1300.0, -300.0)
    middle = rng.random(PIXELS) < 0.02
    scene[middle] = 512 + 400 * rng.normal(size=int(middle.sum()))
    gains = 1 + 0.03 * rng.normal(size=6)
    return scene, gains, 1.0


worst = {}
for name, scene_of in (("aligned", aligned), ("clipped", clipped)):
    for exponent in (-6, -4, 0):
        rng = np.random.default_rng(11)
        distances = []
        for trial in range(100):
            scene, gains, noise = scene_of(rng)
            references = np.stack([np.clip(np.rint(gains[die] * scene + noise * rng.normal(size=PIXELS)), 0, 1023)
                                   for die in range(6)], axis=1)
            mix = 1 / 6 + 0.4 * rng.normal(size=6)
            test = np.clip(np.rint(10 + references @ mix + 2 * rng.normal(size=PIXELS)), 0, 1023)
            distance = deviation(np.column_stack([test, references]).astype(np.int64), exponent)
            if distance is not None:
                distances.append(distance)
        worst[name, exponent] = max(distances)
        print("  %-8s ridge 2^%-3d status-free %3d, over 0.6 DN %3d, worst %.3f DN" % (
            name, exponent, len(distances), sum(value > 0.6 for value in distances), max(distances)))
check(worst["aligned", -6] > 0.6, "aligned references exceed 0.6 DN at the reset ridge")
check(worst["clipped", -6] > 2.0, "clipped references differ by several DN at the reset ridge")

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
