#!/usr/bin/env python3
"""Solver unit test vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import cre_fp as fp
import cre_model as model


def random_float(rng, low_exponent=1, high_exponent=254):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def special_values(rng):
    values = [
        fp.ZERO, fp.SIGN, fp.ONE, fp.neg(fp.ONE), fp.POS_INF, fp.NEG_INF, fp.NAN, 0xFFC00001,
        0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
    ]
    for _ in range(5):
        values.append(rng.getrandbits(23))
        values.append(random_float(rng, 1, 3))
        values.append(random_float(rng, 252, 254))
    return values


# multiply-add

def fma_vectors(rng, count):
    triples = []

    # every special value against a few ordinary ones
    specials = special_values(rng)
    ordinary = [random_float(rng, 100, 150) for _ in range(4)]
    pool = specials + ordinary
    for a in pool:
        for b in pool:
            triples.append((a, b, rng.choice(pool)))

    # random operands of every range
    for _ in range(count // 4):
        triples.append((random_float(rng), random_float(rng), random_float(rng)))

    # operands near one, as in the solver
    for _ in range(count // 4):
        triples.append((random_float(rng, 100, 154), random_float(rng, 100, 154), random_float(rng, 90, 160)))

    # cancellation: the addend close to minus the product
    for _ in range(count // 4):
        a = random_float(rng, 90, 160)
        b = random_float(rng, 90, 160)
        product = fp.mul(a, b)
        if fp.is_inf(product) or fp.is_zero(product):
            continue
        c = fp.neg(product) + rng.randint(-3, 3)
        if rng.random() < 0.3:
            c = fp.neg(product)
        triples.append((a, b, c & 0xFFFFFFFF))

    # results at the edges of the normal range
    for _ in range(count // 8):
        a = random_float(rng, 1, 126)
        b = random_float(rng, 1, 128)
        c = random_float(rng, 1, 6) if rng.random() < 0.5 else 0
        triples.append((a, b, c))
    for _ in range(count // 8):
        a = random_float(rng, 190, 254)
        b = random_float(rng, 190, 254)
        c = random_float(rng, 240, 254)
        triples.append((a, b, c))

    # addend far above or far below the product
    for _ in range(count // 8):
        a = random_float(rng, 100, 140)
        b = random_float(rng, 100, 140)
        ea = (a >> 23) & 0xFF
        eb = (b >> 23) & 0xFF
        target = ea + eb - 127 + rng.choice([-80, -60, -50, -49, -48, -26, -25, -24, 24, 25, 26, 27, 28, 40])
        target = min(max(target, 1), 254)
        c = (rng.getrandbits(1) << 31) | (target << 23) | rng.getrandbits(23)
        triples.append((a, b, c))

    return [(a, b, c, fp.fma(a, b, c)) for a, b, c in triples]


# reciprocal square root

def rsqrt_vectors(rng, count):
    values = []

    # every table entry, at both ends of its interval and inside
    for index in range(256):
        odd = index >> 7
        top = index & 0x7F
        for _ in range(4):
            exponent = rng.randint(1, 254)
            if ((exponent - 127) & 1) != odd:
                exponent = exponent + 1 if exponent < 254 else exponent - 1
            for low in (0, (1 << 16) - 1, rng.getrandbits(16)):
                values.append((exponent << 23) | (top << 16) | low)

    # random positive values and the special inputs
    for _ in range(count):
        values.append(random_float(rng) & 0x7FFFFFFF)
    values += [fp.POS_INF, fp.ZERO, fp.SIGN, fp.NAN, fp.neg(fp.ONE), 0x00000005, 0x7F7FFFFF, 0x00800000]
    return [(value, fp.rsqrt(value)) for value in values]


# integer to binary32, scaled by 2^-20

def from_int_vectors(rng, count):
    values = [0, 1, -1, (1 << 40) - 1, -((1 << 40) - 1), (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
              (1 << 25) + 3, (1 << 25) + 2, (1 << 25) + 1]
    for _ in range(count):
        width = rng.randint(1, 40)
        magnitude = rng.getrandbits(width)
        values.append(-magnitude if rng.getrandbits(1) else magnitude)

    # ties: 25 to 40 bits with the bits below the round bit clear
    for _ in range(count // 4):
        width = rng.randint(25, 40)
        shift = width - 24
        magnitude = (rng.getrandbits(24) | (1 << 23)) << shift
        magnitude |= 1 << (shift - 1)
        values.append(-magnitude if rng.getrandbits(1) else magnitude)
    return [(value, fp.scale_pow2(fp.int_to_f32(value), -20)) for value in values]


# binary32 to Q3.15

def to_fixed_vectors(rng, count):
    values = special_values(rng)
    for _ in range(count):
        values.append(random_float(rng, 100, 140))
    for _ in range(count // 4):
        q = rng.randint(-(1 << 18), 1 << 18)
        values.append(fp.from_fraction(fp.Fraction(2 * q + 1, 1 << 16)))
    for edge in (4, -4):
        for step in range(-3, 4):
            values.append(fp.from_float(edge) + step)
    vectors = []
    for value in values:
        fixed, saturated, invalid = fp.f32_to_q15(value)
        vectors.append((value & 0xFFFFFFFF, fixed & 0x3FFFF, int(saturated), int(invalid)))
    return vectors


# whole solver

def tile(rng, kind):
    """A 1024 x 7 array of pixels, test die in column 0."""
    np_rng = np.random.default_rng(rng.getrandbits(32))
    if kind.startswith("flat"):
        level = int(kind.split("_")[1])
        return np.full((1024, 7), level, dtype=np.int64)
    if kind == "one_pixel":
        pixels = np.full((1024, 7), 1000, dtype=np.int64)
        pixels[517, :] = 1001
        return pixels
    if kind == "saturated_reference":
        pixels = np_rng.integers(300, 700, size=(1024, 7))
        pixels[:, 3] = 1023
        return pixels
    if kind == "twin_references":
        pixels = np_rng.integers(0, 1024, size=(1024, 7))
        pixels[:, 2] = pixels[:, 1]
        return pixels
    if kind == "weight_saturation":
        # one weight beyond +-4
        references = np_rng.integers(450, 550, size=(1024, 6))
        factor = rng.choice([-1, 1]) * rng.uniform(4.2, 8.0)
        which = rng.randrange(6)
        test = np.rint(factor * (references[:, which] - 500) + 500) + np_rng.integers(-2, 3, size=1024)
        return np.column_stack([np.clip(test, 0, 1023), references]).astype(np.int64)
    if kind == "offset_saturation":
        # weights near 4 on bright references push the offset below -8192
        references = np_rng.integers(990, 1024, size=(1024, 6))
        count = rng.choice([3, 4])
        centered = references[:, :count].sum(axis=1) - references[:, :count].sum(axis=1).mean()
        test = np.rint(rng.uniform(3.0, 3.9) * centered + rng.uniform(100, 400))
        return np.column_stack([np.clip(test, 0, 1023), references]).astype(np.int64)

    # patterned tile: references around a shared pattern, test a weighted sum
    pattern = np_rng.integers(0, 800, size=1024)
    scale = rng.choice([1, 5, 30, 100])
    references = np.clip(pattern[:, None] + np_rng.integers(-scale, scale + 1, size=(1024, 6)), 0, 1023)
    weights = np_rng.uniform(-0.5, 1.0, size=6)
    weights /= max(weights.sum(), 0.3)
    test = references @ weights + rng.uniform(-50, 50) + np_rng.normal(0, 2, size=1024)
    test = np.clip(np.rint(test), 0, 1023).astype(np.int64)
    return np.column_stack([test, references])


def solver_vectors(rng, count):
    cases = []
    ridges = [fp.DEFAULT_RIDGE]
    kinds = ["flat_0", "flat_100", "flat_512", "flat_1000", "flat_1023", "one_pixel",
             "saturated_reference", "twin_references", "weight_saturation", "offset_saturation"]
    for kind in kinds:
        cases.append((model.gram_snapshot(tile(rng, kind)), fp.DEFAULT_RIDGE))

    # singular by ridge: zero, below the floor, negative, NaN, and an infinite ridge
    flat = model.gram_snapshot(tile(rng, "flat_300"))
    patterned = model.gram_snapshot(tile(rng, "patterned"))
    for ridge in (fp.ZERO, fp.from_float(2.0 ** -13), fp.from_float(-1.0), fp.NAN, fp.POS_INF,
                  fp.from_float(2.0 ** -10), fp.from_float(1024.0)):
        cases.append((flat, ridge))
        cases.append((patterned, ridge))
    twins = model.gram_snapshot(tile(rng, "twin_references"))
    cases.append((twins, fp.ZERO))

    # saturating weights and offsets
    for _ in range(max(count // 20, 1)):
        cases.append((model.gram_snapshot(tile(rng, "weight_saturation")), fp.DEFAULT_RIDGE))
        cases.append((model.gram_snapshot(tile(rng, "offset_saturation")), fp.DEFAULT_RIDGE))

    # random patterned tiles and random ridges
    while len(cases) < count:
        ridge = fp.DEFAULT_RIDGE if rng.random() < 0.6 else fp.from_float(2.0 ** rng.uniform(-10, 10))
        cases.append((model.gram_snapshot(tile(rng, "patterned")), ridge))

    # raw words: any 34 words are legal inputs
    for _ in range(count // 10):
        words = [rng.getrandbits(20) for _ in range(7)] + [rng.getrandbits(30) for _ in range(27)]
        cases.append((words, fp.DEFAULT_RIDGE))

    vectors = []
    for words, ridge in cases:
        solution = model.solve_snapshot(words, ridge)
        vectors.append((ridge, words, [value & 0x3FFFF for value in solution.weights],
                        solution.offset & 0x3FFFF, solution.status & 7, centered_words(words)))
    return vectors


def centered_words(words):
    """Centered and scaled words before the ridge, in register order: A lower triangle by rows, then b."""
    sums, sum_test, products, cross = model.split_snapshot(words)
    values = []
    for i in range(6):
        for j in range(i + 1):
            values.append(model.TILE_PIXELS * products[(j, i)] - sums[i] * sums[j])
    for i in range(6):
        values.append(model.TILE_PIXELS * cross[i] - sums[i] * sum_test)
    return [fp.scale_pow2(fp.int_to_f32(value), -20) for value in values]


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{value:x}" for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--tiles", type=int, default=200)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    fma = fma_vectors(rng, arguments.count)
    write(arguments.out / "fma.hex", fma)
    print(f"fma: {len(fma)} vectors")

    rsqrt = rsqrt_vectors(rng, arguments.count // 4)
    write(arguments.out / "rsqrt.hex", rsqrt)
    print(f"rsqrt: {len(rsqrt)} vectors")

    from_int = from_int_vectors(rng, arguments.count // 4)
    write(arguments.out / "from_int.hex", [(int(value < 0), abs(value), result) for value, result in from_int])
    print(f"from_int: {len(from_int)} vectors")

    to_fixed = to_fixed_vectors(rng, arguments.count // 4)
    write(arguments.out / "to_fixed.hex", to_fixed)
    print(f"to_fixed: {len(to_fixed)} vectors")

    solver = solver_vectors(rng, arguments.tiles)
    rows = [[ridge] + words + weights + [offset, status] + centered
            for ridge, words, weights, offset, status, centered in solver]
    write(arguments.out / "solver.hex", rows)
    statuses = [vector[4] for vector in solver]
    print(f"solver: {len(solver)} snapshots, {sum(s & 1 for s in statuses)} singular, "
          f"{sum((s >> 1) & 1 for s in statuses)} weight saturated, "
          f"{sum((s >> 2) & 1 for s in statuses)} offset saturated")


if __name__ == "__main__":
    main()
