"""Pipeline arithmetic reference."""

import functools
import math
from fractions import Fraction

BF16_NAN = 0x7FC0
FP32_NAN = 0x7FC00000
BF16_INF = 0x7F80
BF16_ONE_HALF = 0x3F00
BF16_THREE_HALVES = 0x3FC0
BIAS = 127

# Each format is (significant bits, mantissa field bits, sign bit position).
BF16 = (8, 7, 15)
FP32 = (24, 23, 31)


def round_significand(magnitude, precision):
    """Round a positive integer to `precision` bits, nearest even.

    Returns (q, shift) with magnitude ~ q * 2**shift and q below 2**precision.
    """
    shift = magnitude.bit_length() - precision
    if shift <= 0:
        return magnitude << -shift, shift
    q = magnitude >> shift
    remainder = magnitude - (q << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and q & 1):
        q += 1
        if q >> precision:
            q >>= 1
            shift += 1
    return q, shift


def pack(sign, magnitude, exponent, fmt):
    """Round sign * magnitude * 2**exponent into a format, then flush or saturate."""
    precision, mantissa_bits, sign_position = fmt
    sign_bit = sign << sign_position
    q, shift = round_significand(magnitude, precision)
    biased = exponent + shift + precision - 1 + BIAS
    if biased >= 255:
        return sign_bit | (255 << mantissa_bits)
    if biased <= 0:
        return sign_bit
    return sign_bit | (biased << mantissa_bits) | (q & ((1 << mantissa_bits) - 1))


# Operand classes
ZERO, NORMAL, INF, NAN = range(4)


def decode(pattern, fmt):
    """Return (class, sign, magnitude, exponent); a normal value is magnitude * 2**exponent."""
    precision, mantissa_bits, sign_position = fmt
    sign = pattern >> sign_position & 1
    field = pattern >> mantissa_bits & 0xFF
    fraction = pattern & ((1 << mantissa_bits) - 1)
    if field == 0:
        return ZERO, sign, 0, 0
    if field == 255:
        return (NAN if fraction else INF), sign, 0, 0
    return NORMAL, sign, fraction | (1 << mantissa_bits), field - BIAS - mantissa_bits


def multiply(a, b, fmt):
    nan = BF16_NAN if fmt is BF16 else FP32_NAN
    kind_a, sign_a, mag_a, exp_a = decode(a, fmt)
    kind_b, sign_b, mag_b, exp_b = decode(b, fmt)
    sign = sign_a ^ sign_b
    sign_position = fmt[2]

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return nan
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return nan
        return (sign << sign_position) | (255 << fmt[1])
    if kind_a == ZERO or kind_b == ZERO:
        return sign << sign_position

    return pack(sign, mag_a * mag_b, exp_a + exp_b, fmt)


def add(a, b, fmt):
    nan = BF16_NAN if fmt is BF16 else FP32_NAN
    kind_a, sign_a, mag_a, exp_a = decode(a, fmt)
    kind_b, sign_b, mag_b, exp_b = decode(b, fmt)
    sign_position = fmt[2]

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return nan
    if kind_a == INF:
        if kind_b == INF and sign_a != sign_b:
            return nan
        return (sign_a << sign_position) | (255 << fmt[1])
    if kind_b == INF:
        return (sign_b << sign_position) | (255 << fmt[1])

    # signed zeros
    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << sign_position
    if kind_b == ZERO:
        return a
    if kind_a == ZERO:
        return b

    # align on the smaller exponent and add exactly
    if exp_a >= exp_b:
        value_a = mag_a << (exp_a - exp_b)
        value_b = mag_b
        exponent = exp_b
    else:
        value_a = mag_a
        value_b = mag_b << (exp_b - exp_a)
        exponent = exp_a
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    if total < 0:
        return pack(1, -total, exponent, fmt)
    return pack(0, total, exponent, fmt)


# Cache the BF16 operations because the pipeline sees few distinct operand pairs
# (a position difference rounds to one of about 8,000 patterns). Call
# clear_caches() after changing round_significand.
@functools.lru_cache(maxsize=1 << 20)
def bf16_mul(a, b):
    return multiply(a, b, BF16)


@functools.lru_cache(maxsize=1 << 20)
def bf16_add(a, b):
    return add(a, b, BF16)


def clear_caches():
    bf16_mul.cache_clear()
    bf16_add.cache_clear()


def fp32_add(a, b):
    return add(a, b, FP32)


def int32_to_bf16(value):
    """Signed 32-bit integer (or its two's complement pattern) to BF16."""
    value &= 0xFFFFFFFF
    if value == 0:
        return 0
    if value >> 31:
        return pack(1, (1 << 32) - value, 0, BF16)
    return pack(0, value, 0, BF16)


def fp32_to_bf16(value):
    kind, sign, magnitude, exponent = decode(value, FP32)
    if kind == NAN:
        return BF16_NAN
    if kind == INF:
        return (sign << 15) | BF16_INF
    if kind == ZERO:
        return sign << 15
    return pack(sign, magnitude, exponent, BF16)


def bf16_to_fp32(value):
    kind, sign, _, _ = decode(value, BF16)
    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return sign << 31
    return value << 16


def fraction_to_bf16(value):
    """Round an exact positive rational to BF16, nearest even."""
    exponent = math.floor(math.log2(value)) - 40
    scaled = value / Fraction(2) ** exponent
    whole = scaled.numerator // scaled.denominator
    # Keep a sticky bit below the integer part so that ties stay exact.
    sticky = 1 if whole * scaled.denominator != scaled.numerator else 0
    return pack(0, (whole << 1) | sticky, exponent - 1, BF16)


# Seed table, indexed [parity][top four mantissa bits]
SEED = [
    [fraction_to_bf16(Fraction(1.0 / math.sqrt((1.0 + (index + 0.5) / 16.0) * 2.0 ** parity)))
     for index in range(16)]
    for parity in range(2)
]


def seed(r2):
    """First estimate of 1/sqrt(r2) for a positive normal BF16 r2."""
    kind, sign, _, _ = decode(r2, BF16)
    if kind != NORMAL or sign:
        raise ValueError("seed needs a positive normal r2, got 0x%04X" % r2)
    exponent = (r2 >> 7 & 0xFF) - BIAS
    parity = exponent & 1
    index = r2 >> 3 & 0xF
    entry = SEED[parity][index]

    # Scale by 2**(-(E - parity)/2). Every table entry lies in [0.5, 1) and the
    # scaled exponent stays within 63..189, so the move is exact.
    return entry + ((-(exponent - parity) // 2) << 7)


def interaction(target_xyz, entry_xyzm, eps2):
    """Return (fx, fy, fz, p) in BF16 for one list entry acting on one target."""
    x_i, y_i, z_i = target_xyz
    x_j, y_j, z_j, mass = entry_xyzm

    # position difference, nearest image
    bdx = int32_to_bf16(x_j - x_i)
    bdy = int32_to_bf16(y_j - y_i)
    bdz = int32_to_bf16(z_j - z_i)
    bm = fp32_to_bf16(mass)

    # softened squared distance
    e = eps2 & 0x7FFF
    a = bf16_add(bf16_mul(bdx, bdx), bf16_mul(bdy, bdy))
    b = bf16_add(bf16_mul(bdz, bdz), e)
    r2 = bf16_add(a, b)

    # reciprocal square root
    if r2 == 0:
        return 0, 0, 0, 0
    if r2 == BF16_INF:
        y1 = 0
    elif (r2 & 0x7FFF) > BF16_INF:
        y1 = BF16_NAN
    else:
        y0 = seed(r2)
        h = bf16_mul(r2, BF16_ONE_HALF)
        g = bf16_mul(y0, y0)
        t = bf16_mul(h, g)
        u = bf16_add(BF16_THREE_HALVES, t ^ 0x8000)
        y1 = bf16_mul(y0, u)

    # force and potential terms
    y2 = bf16_mul(y1, y1)
    y3 = bf16_mul(y2, y1)
    s = bf16_mul(bm, y3)
    return bf16_mul(s, bdx), bf16_mul(s, bdy), bf16_mul(s, bdz), bf16_mul(bm, y1)


def accumulate(acc, contribution):
    """Add one interaction's (fx, fy, fz, p) into (ax, ay, az, pot) in FP32."""
    ax, ay, az, pot = acc
    fx, fy, fz, p = contribution
    return (
        fp32_add(ax, bf16_to_fp32(fx)),
        fp32_add(ay, bf16_to_fp32(fy)),
        fp32_add(az, bf16_to_fp32(fz)),
        fp32_add(pot, bf16_to_fp32(p) ^ 0x80000000),
    )


def result_word(acc):
    """Pack (ax, ay, az, pot) as the 128-bit result {pot, az, ay, ax}."""
    ax, ay, az, pot = acc
    return (pot << 96) | (az << 64) | (ay << 32) | ax
