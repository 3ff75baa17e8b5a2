"""Solver arithmetic on binary32 encodings"""

from fractions import Fraction

ZERO = 0x00000000
ONE = 0x3F800000
NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000

# pivot floor 2^-12 and default ridge 2^-6
FLOOR = 0x39800000
DEFAULT_RIDGE = 0x3C800000


# field access

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    # subnormals count as zero
    return exponent_of(x) == 0


def neg(x):
    return x ^ SIGN


def decode(x):
    """Return (sign, significand, power) with value (-1)^sign * significand * 2^power.

    Zeros and subnormals give significand 0. Not for NaN or infinity.
    """
    sign = sign_of(x)
    biased = exponent_of(x)
    if biased == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction_of(x), biased - 150


def round_exact(sign, magnitude, power):
    """Round (-1)^sign * magnitude * 2^power to binary32 under the solver's rules."""
    if magnitude == 0:
        return ZERO

    # round to 24 bits, ties to even
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        power += shift
    else:
        magnitude <<= 24 - length
        power -= 24 - length

    # flush below 2^-126, overflow from 2^128
    biased = power + 150
    if biased < 1:
        return ZERO
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    # handle an infinite product
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        product_sign = sign_of(a) ^ sign_of(b)
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN
        return (product_sign << 31) | POS_INF

    if is_inf(c):
        return c

    # add exactly on a common power of two
    sign_a, sig_a, power_a = decode(a)
    sign_b, sig_b, power_b = decode(b)
    sign_c, sig_c, power_c = decode(c)
    product = sig_a * sig_b
    if sign_a ^ sign_b:
        product = -product
    power_p = power_a + power_b
    addend = -sig_c if sign_c else sig_c
    if product == 0:
        total = addend
        power = power_c
    elif addend == 0:
        total = product
        power = power_p
    else:
        power = min(power_p, power_c)
        total = (product << (power_p - power)) + (addend << (power_c - power))

    if total < 0:
        return round_exact(1, -total, power)
    return round_exact(0, total, power)


def mul(a, b):
    return fma(a, b, ZERO)


def add(a, b):
    return fma(a, ONE, b)


def greater(a, b):
    """a > b for binary32 encodings, false when either is NaN."""
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) > order_key(b)


def order_key(x):
    # sign and magnitude order the encodings, subnormals read as zero
    if is_zero(x):
        return 0
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


def int_to_f32(n):
    """Signed integer to binary32, ties to even."""
    if n < 0:
        return round_exact(1, -n, 0)
    return round_exact(0, n, 0)


def scale_pow2(x, k):
    """x * 2^k, exact unless the result leaves the normal range."""
    if is_nan(x) or is_inf(x):
        return x
    sign, significand, power = decode(x)
    return round_exact(sign, significand, power + k)


# reciprocal square root

def table_entry(index):
    """round_half_up(2^12 / sqrt(xm)), xm = 2^p * (1 + (k + 0.5) / 128)."""
    parity = index >> 7
    k = index & 0x7F

    # xm = m / 256 with m = 2^p * (257 + 2k), so 2^12 / sqrt(xm) = sqrt(2^32 / m)
    m = (257 + 2 * k) << parity

    # largest n with n - 1/2 <= sqrt(2^32 / m), that is (2n - 1)^2 * m <= 2^34
    n = 0
    step = 1 << 14
    while step:
        trial = n + step
        if (2 * trial - 1) ** 2 * m <= 1 << 34:
            n = trial
        step >>= 1
    return n


def rsqrt_table():
    return [table_entry(index) for index in range(256)]


TABLE = rsqrt_table()


def rsqrt(d):
    """Reciprocal square root of a positive binary32 by table and two Newton steps.

    +inf gives +0. Zero, negative and NaN inputs give NaN. The solver calls it only
    for pivots above the floor.
    """
    if is_nan(d) or sign_of(d) or is_zero(d):
        return NAN
    if is_inf(d):
        return ZERO

    e = exponent_of(d) - 127
    f = fraction_of(d)
    odd = e & 1
    if odd:
        x = ((1 << 23) + f) << 2
        q = (e - 1) // 2
    else:
        x = ((1 << 23) + f) << 1
        q = e // 2

    # refine by two Newton steps
    y0 = TABLE[(odd << 7) | (f >> 16)]
    p0 = y0 * y0
    q0 = (x * p0) >> 24
    h0 = 3 * (1 << 24) - q0
    y1 = (y0 * h0) >> 7
    p1 = (y1 * y1) >> 30
    q1 = (x * p1) >> 24
    h1 = 3 * (1 << 30) - q1
    y2 = (y1 * h1) >> 31

    # pack the significand
    if y2 >= 1 << 30:
        m = (y2 + (1 << 6)) >> 7
        power = -q
    else:
        m = (y2 + (1 << 5)) >> 6
        power = -q - 1
    if m == 1 << 24:
        m = 1 << 23
        power += 1
    return (power + 127) << 23 | (m & 0x7FFFFF)


def f32_to_q15(x):
    """floor(x * 2^15 + 1/2) saturated to 18 bits signed.

    Returns (value, saturated, invalid). NaN and infinity are invalid and give 0.
    """
    if is_nan(x) or is_inf(x):
        return 0, False, True
    sign, significand, power = decode(x)
    value = -significand if sign else significand

    # scale by 2^15 and round half up
    shift = power + 15
    if shift >= 0:
        q = value << shift
    else:
        q = (value + (1 << (-shift - 1))) >> (-shift)

    low = -(1 << 17)
    high = (1 << 17) - 1
    if q < low:
        return low, True, False
    if q > high:
        return high, True, False
    return q, False, False


# conversions for tests and comparison

def to_fraction(x):
    """Exact value of a finite binary32 (subnormals read as zero)."""
    sign, significand, power = decode(x)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign else value


def to_float(x):
    """Host float of a binary32, for reports only."""
    if is_nan(x):
        return float("nan")
    if is_inf(x):
        return float("-inf") if sign_of(x) else float("inf")
    return float(to_fraction(x))


def from_fraction(value):
    """Round an exact rational to binary32 under the solver's rules."""
    value = Fraction(value)
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)

    # scale into [2^24, 2^25) before rounding
    power = value.numerator.bit_length() - value.denominator.bit_length() - 25
    scaled = value / Fraction(2) ** power
    while scaled >= 1 << 25:
        power += 1
        scaled /= 2
    while scaled < 1 << 24:
        power -= 1
        scaled *= 2

    # keep a sticky bit for the part below one
    whole = scaled.numerator // scaled.denominator
    sticky = 1 if whole != scaled else 0
    return round_exact(sign, (whole << 1) | sticky, power - 1)


def from_float(value):
    """binary32 nearest to a host float, for test inputs."""
    return from_fraction(Fraction(value))
