"""Solver arithmetic self-test"""

import math
import random
import sys
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cre_fp as fp

passed = 0
failed = 0


def check(condition, message):
    global passed
    global failed
    if condition:
        passed += 1
        return
    failed += 1
    if failed <= 20:
        print("FAIL", message)


# reference rounding, written apart from the model's own

def reference_round(value):
    """Nearest binary32 of an exact rational under the solver's rules."""
    if value == 0:
        return fp.ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    # power with 2^power <= magnitude < 2^(power + 1)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** power > magnitude:
        power -= 1
    while Fraction(2) ** (power + 1) <= magnitude:
        power += 1

    # round on the grid of 24 significant bits, ties to even
    ulp = Fraction(2) ** (power - 23)
    steps = round(magnitude / ulp)
    rounded = steps * ulp
    if rounded < Fraction(2) ** -126:
        return fp.ZERO
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | fp.POS_INF
    if steps == 1 << 24:
        steps = 1 << 23
        power += 1
    return (sign << 31) | ((power + 127) << 23) | (steps - (1 << 23))


def exact(x):
    if fp.exponent_of(x) == 0:
        return Fraction(0)
    return fp.to_fraction(x)


# operand sources

def random_normal(rng, low=-126, high=127):
    sign = rng.getrandbits(1)
    biased = rng.randint(low + 127, high + 127)
    return (sign << 31) | (biased << 23) | rng.getrandbits(23)


def random_small_integer(rng):
    value = rng.randint(1, 1 << 13)
    if rng.getrandbits(1):
        value = -value
    return fp.int_to_f32(value)


def random_operand(rng):
    choice = rng.random()
    if choice < 0.5:
        return random_normal(rng, -30, 30)
    if choice < 0.7:
        return random_normal(rng)
    if choice < 0.9:
        return random_small_integer(rng)
    return rng.choice(SPECIALS)


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800001, 0x3FFFFFFF,
]


def fma_reference(a, b, c):
    value = exact(a) * exact(b) + exact(c)
    return reference_round(value)


# fma on random operands

print("fma against exact rationals")
rng = random.Random(20261223)
count = 0
for trial in range(60000):
    a = random_operand(rng)
    b = random_operand(rng)
    c = random_operand(rng)

    # every fourth case cancels most of the product
    if trial % 4 == 0 and not fp.is_zero(a) and not fp.is_zero(b):
        near = fp.fma(a, b, fp.ZERO)
        if not fp.is_inf(near):
            c = fp.neg(near) ^ rng.getrandbits(3)
    got = fp.fma(a, b, c)
    want = fma_reference(a, b, c)
    check(got == want, "fma %08x %08x %08x gave %08x want %08x" % (a, b, c, got, want))
    count += 1
print("  %d random cases" % count)

# products that tie exactly
for a_value in range(4095, 4100):
    for b_value in range(4095, 4100):
        a = fp.int_to_f32(a_value)
        b = fp.int_to_f32(b_value)
        for c in (fp.ZERO, fp.ONE, fp.neg(fp.ONE), fp.int_to_f32(3)):
            got = fp.fma(a, b, c)
            want = fma_reference(a, b, c)
            check(got == want, "tie %d*%d+%08x gave %08x want %08x" % (a_value, b_value, c, got, want))

# range limits
tiny = 0x00800000
check(fp.mul(tiny, 0x3F000000) == fp.ZERO, "half of 2^-126 flushes to +0")
check(fp.mul(fp.neg(tiny), 0x3F000000) == fp.ZERO, "negative underflow gives +0")
check(fp.mul(0x3F7FFFFF, 0x00800001) == 0x00800000, "rounds up to 2^-126 and stays normal")
check(fp.mul(0x7F7FFFFF, 0x40000000) == fp.POS_INF, "overflow gives +inf")
check(fp.mul(0x7F7FFFFF, 0xC0000000) == fp.NEG_INF, "overflow gives -inf")
check(fp.fma(0x7F7FFFFF, fp.ONE, 0x73000000) == fp.POS_INF, "rounds up to 2^128")
check(fp.fma(0x7F7FFFFF, fp.ONE, 0x72800000) == 0x7F7FFFFF, "tie stays at the largest even")

# zeros
check(fp.fma(fp.ONE, fp.ONE, 0xBF800000) == fp.ZERO, "exact cancellation gives +0")
check(fp.fma(0x80000000, fp.ONE, 0x80000000) == fp.ZERO, "-0 + -0 gives +0")
check(fp.mul(0x80000000, fp.ONE) == fp.ZERO, "-0 * 1 gives +0")
check(fp.fma(0x00000001, fp.ONE, fp.ONE) == fp.ONE, "subnormal taken as zero")
check(fp.fma(0x00400000, 0x7F000000, fp.ZERO) == fp.ZERO, "subnormal times large is zero")

# NaN and infinity
check(fp.fma(fp.NAN, fp.ONE, fp.ONE) == fp.NAN, "NaN input")
check(fp.fma(fp.ONE, 0x7F800001, fp.ONE) == fp.NAN, "signalling NaN input")
check(fp.fma(fp.ONE, fp.ONE, 0xFFC12345) == fp.NAN, "negative NaN input")
check(fp.fma(fp.POS_INF, fp.ZERO, fp.ONE) == fp.NAN, "inf * 0")
check(fp.fma(fp.POS_INF, 0x00000001, fp.ONE) == fp.NAN, "inf * subnormal")
check(fp.fma(fp.POS_INF, fp.ONE, fp.NEG_INF) == fp.NAN, "inf - inf")
check(fp.fma(fp.POS_INF, fp.neg(fp.ONE), fp.POS_INF) == fp.NAN, "-inf + inf")
check(fp.fma(fp.POS_INF, fp.neg(fp.ONE), fp.ONE) == fp.NEG_INF, "inf * -1")
check(fp.fma(fp.ONE, fp.ONE, fp.NEG_INF) == fp.NEG_INF, "finite + -inf")
check(fp.fma(fp.POS_INF, fp.ONE, fp.POS_INF) == fp.POS_INF, "inf + inf")

# comparison
check(fp.greater(fp.ONE, fp.FLOOR), "1 > floor")
check(not fp.greater(fp.FLOOR, fp.FLOOR), "floor is not above itself")
check(not fp.greater(fp.NAN, fp.FLOOR), "NaN is not above the floor")
check(fp.greater(fp.POS_INF, fp.FLOOR), "inf is above the floor")
check(not fp.greater(fp.neg(fp.ONE), fp.FLOOR), "-1 is not above the floor")
check(not fp.greater(fp.ZERO, 0x80000000), "+0 is not above -0")
for trial in range(5000):
    a = random_normal(rng, -20, 20)
    b = random_normal(rng, -20, 20)
    check(fp.greater(a, b) == (exact(a) > exact(b)), "greater %08x %08x" % (a, b))

# integer conversion
print("int_to_f32 and scale_pow2")
for trial in range(20000):
    bits = rng.randint(1, 41)
    n = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    got = fp.int_to_f32(n)
    want = reference_round(Fraction(n))
    check(got == want, "int_to_f32(%d) gave %08x want %08x" % (n, got, want))
    scaled = fp.scale_pow2(got, -20)
    want_scaled = reference_round(exact(got) / (1 << 20))
    check(scaled == want_scaled, "scale_pow2(%08x) gave %08x want %08x" % (got, scaled, want_scaled))
for n in ((1 << 24) + 1, (1 << 24) + 3, -(1 << 40), (1 << 40) - 1, 0):
    check(fp.int_to_f32(n) == reference_round(Fraction(n)), "int_to_f32(%d)" % n)
check(fp.int_to_f32((1 << 24) + 1) == 0x4B800000, "tie to even downward")
check(fp.int_to_f32((1 << 24) + 3) == 0x4B800002, "tie to even upward")

# Q3.15 conversion
print("f32_to_q15")
for trial in range(20000):
    x = random_normal(rng, -20, 3)
    value, saturated, invalid = fp.f32_to_q15(x)
    scaled = exact(x) * (1 << 15) + Fraction(1, 2)
    want = scaled.numerator // scaled.denominator
    want_saturated = want < -(1 << 17) or want > (1 << 17) - 1
    want = max(-(1 << 17), min((1 << 17) - 1, want))
    check((value, saturated, invalid) == (want, want_saturated, False), "q15 %08x gave %d" % (x, value))
check(fp.f32_to_q15(fp.from_fraction(Fraction(-1, 1 << 16))) == (0, False, False), "-half LSB rounds up to 0")
check(fp.f32_to_q15(fp.from_fraction(Fraction(1, 1 << 16))) == (1, False, False), "+half LSB rounds up to 1")
check(fp.f32_to_q15(0x40800000) == ((1 << 17) - 1, True, False), "4.0 saturates")
check(fp.f32_to_q15(0xC0800000) == (-(1 << 17), False, False), "-4.0 fits")
check(fp.f32_to_q15(fp.NAN) == (0, False, True), "NaN is invalid")
check(fp.f32_to_q15(fp.NEG_INF) == (0, False, True), "infinity is invalid")

# reciprocal square root table
print("rsqrt table")
getcontext().prec = 60
table = fp.rsqrt_table()
check(len(table) == 256, "table has 256 entries")
for index in range(256):
    parity = index >> 7
    k = index & 0x7F
    xm = Decimal(2 ** parity) * (1 + (Decimal(k) + Decimal("0.5")) / 128)
    value = Decimal(4096) / xm.sqrt()
    want = int((value + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
    check(table[index] == want, "table[%d] = %d want %d" % (index, table[index], want))


# reciprocal square root error in units of the result's last place

def rsqrt_error(d):
    r = fp.rsqrt(d)
    sign, significand, power = fp.decode(r)

    # exact M = 2^-power / sqrt(d), with 40 guard bits
    d_exact = exact(d)
    square = Fraction(1) / (d_exact * Fraction(2) ** (2 * power)) * Fraction(2) ** 80
    target = math.isqrt(square.numerator // square.denominator)
    return abs(significand * (1 << 40) - target) / float(1 << 40)


print("rsqrt against exact values")
worst = 0.0
worst_input = 0
inputs = []
for biased in (1, 2, 100, 114, 115, 126, 127, 128, 129, 150, 253, 254):
    for index in range(128):
        for fraction in (index << 16, (index << 16) | 0xFFFF, (index << 16) | 0x8000):
            inputs.append((biased << 23) | fraction)
for trial in range(100000):
    inputs.append(random_normal(rng, -126, 127) & 0x7FFFFFFF)
for d in inputs:
    error = rsqrt_error(d)
    if error > worst:
        worst = error
        worst_input = d
check(worst <= 1.0, "rsqrt worst error %.4f ulp at %08x" % (worst, worst_input))
print("  %d inputs, worst error %.4f ulp at %08x" % (len(inputs), worst, worst_input))
# every significand of both exponent parities, vectorized
print("rsqrt over every significand")
table_array = np.array(table, dtype=np.int64)
worst_all = 0.0
worst_all_input = 0
for odd in (0, 1):
    for start in range(0, 1 << 23, 1 << 21):
        fraction = np.arange(start, start + (1 << 21), dtype=np.int64)
        x = ((1 << 23) + fraction) << (2 if odd else 1)
        y0 = table_array[(odd << 7) | (fraction >> 16)]
        q0 = (x * (y0 * y0)) >> 24
        y1 = (y0 * (3 * (1 << 24) - q0)) >> 7
        q1 = (x * ((y1 * y1) >> 30)) >> 24
        y2 = (y1 * (3 * (1 << 30) - q1)) >> 31
        upper = y2 >= 1 << 30
        m = np.where(upper, (y2 + (1 << 6)) >> 7, (y2 + (1 << 5)) >> 6)
        shift = np.where(upper, 23, 24)
        carry = m == 1 << 24
        m = np.where(carry, 1 << 23, m)
        shift = np.where(carry, shift - 1, shift)

        # float64 holds 1 / sqrt(x) to far better than the 2^-24 needed here
        error = np.abs(m - np.exp2(shift) / np.sqrt(x.astype(np.float64) / (1 << 24)))
        index = int(np.argmax(error))
        if error[index] > worst_all:
            worst_all = float(error[index])
            worst_all_input = ((127 + odd) << 23) | int(fraction[index])

        # the vector form must agree with the scalar function
        for sample in (0, index, len(fraction) - 1):
            d = ((127 + odd) << 23) | int(fraction[sample])
            result = fp.rsqrt(d)
            check(fp.fraction_of(result) == int(m[sample]) - (1 << 23), "vector rsqrt at %08x" % d)
check(worst_all <= 1.0, "rsqrt worst error over every significand %.4f ulp" % worst_all)
print("  worst error %.4f ulp at %08x" % (worst_all, worst_all_input))

check(fp.rsqrt(0x3F800000) == 0x3F800000, "rsqrt(1) = 1")
check(fp.rsqrt(0x40800000) == 0x3F000000, "rsqrt(4) = 0.5")
check(fp.rsqrt(fp.POS_INF) == fp.ZERO, "rsqrt(inf) = +0")
check(fp.rsqrt(fp.ZERO) == fp.NAN, "rsqrt(0) is NaN")
check(fp.rsqrt(0xBF800000) == fp.NAN, "rsqrt(-1) is NaN")

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
