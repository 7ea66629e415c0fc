"""Arithmetic model tests."""

import math
import random
from fractions import Fraction

import numpy as np
import pytest

import fpa_arith as fa
import fpa_model as fm

BF16_FMT = (8, 7, 15)
FP32_FMT = (24, 23, 31)

# Seed table in BF16, rows for exponent parity 0 and 1
SEED_TABLE = [
    [0x3F7C, 0x3F75, 0x3F6E, 0x3F68, 0x3F62, 0x3F5D, 0x3F58, 0x3F53,
     0x3F4F, 0x3F4B, 0x3F47, 0x3F43, 0x3F40, 0x3F3D, 0x3F39, 0x3F36],
    [0x3F32, 0x3F2D, 0x3F28, 0x3F24, 0x3F20, 0x3F1C, 0x3F19, 0x3F15,
     0x3F12, 0x3F0F, 0x3F0D, 0x3F0A, 0x3F08, 0x3F05, 0x3F03, 0x3F01],
]


# Exact reference on fractions

def ref_decode(pattern, fmt):
    """Return 'nan', ('inf', sign), ('zero', sign) or an exact Fraction."""
    precision, mantissa_bits, sign_position = fmt
    sign = pattern >> sign_position & 1
    field = pattern >> mantissa_bits & 0xFF
    fraction = pattern & ((1 << mantissa_bits) - 1)
    if field == 255:
        return "nan" if fraction else ("inf", sign)
    if field == 0:
        return ("zero", sign)
    value = Fraction(fraction + (1 << mantissa_bits), 1 << mantissa_bits) * Fraction(2) ** (field - 127)
    return -value if sign else value


def ref_round(value, fmt, mode="even"):
    """Round a nonzero Fraction to the format with an unbounded exponent, then flush or saturate."""
    precision, mantissa_bits, sign_position = fmt
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    # find the binade
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # round the significand
    ulp = Fraction(2) ** (exponent - precision + 1)
    scaled = magnitude / ulp
    whole = math.floor(scaled)
    rest = scaled - whole
    if mode == "even":
        up = rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1)
    elif mode == "away":
        up = rest >= Fraction(1, 2)
    else:
        up = False
    if up:
        whole += 1
    if whole == 1 << precision:
        whole >>= 1
        exponent += 1

    biased = exponent + 127
    if biased >= 255:
        return (sign << sign_position) | (255 << mantissa_bits)
    if biased <= 0:
        return sign << sign_position
    return (sign << sign_position) | (biased << mantissa_bits) | (whole - (1 << (precision - 1)))


def ref_nan(fmt):
    return 0x7FC0 if fmt == BF16_FMT else 0x7FC00000


def ref_inf(sign, fmt):
    return (sign << fmt[2]) | (255 << fmt[1])


def ref_mul(a, b, fmt, mode="even"):
    x = ref_decode(a, fmt)
    y = ref_decode(b, fmt)
    if x == "nan" or y == "nan":
        return ref_nan(fmt)
    sign_x = x[1] if isinstance(x, tuple) else int(x < 0)
    sign_y = y[1] if isinstance(y, tuple) else int(y < 0)
    sign = sign_x ^ sign_y
    kinds = {x[0] if isinstance(x, tuple) else "num", y[0] if isinstance(y, tuple) else "num"}
    if "inf" in kinds:
        return ref_nan(fmt) if "zero" in kinds else ref_inf(sign, fmt)
    if "zero" in kinds:
        return sign << fmt[2]
    return ref_round(x * y, fmt, mode)


def ref_add(a, b, fmt, mode="even"):
    x = ref_decode(a, fmt)
    y = ref_decode(b, fmt)
    if x == "nan" or y == "nan":
        return ref_nan(fmt)
    if isinstance(x, tuple) and x[0] == "inf":
        if isinstance(y, tuple) and y[0] == "inf" and y[1] != x[1]:
            return ref_nan(fmt)
        return ref_inf(x[1], fmt)
    if isinstance(y, tuple) and y[0] == "inf":
        return ref_inf(y[1], fmt)
    if isinstance(x, tuple) and isinstance(y, tuple):
        return (x[1] & y[1]) << fmt[2]
    if isinstance(y, tuple):
        return a
    if isinstance(x, tuple):
        return b
    total = x + y
    if total == 0:
        return 0
    return ref_round(total, fmt, mode)


# Operand generators

def bf16_operands(rng, count):
    """BF16 pairs, mostly normal, with zeros, subnormals, Inf, NaN and near-cancelling sums."""
    specials = [0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0xFFA5, 0x0080, 0x7F7F, 0xFF7F]
    pairs = []
    for index in range(count):
        a = rng.getrandbits(16)
        choice = index % 8
        if choice == 0:
            b = rng.choice(specials)
        elif choice in (1, 2):
            b = (a ^ 0x8000) + rng.randint(-3, 3)
        elif choice == 3:
            b = (a & 0xFF80) ^ rng.getrandbits(7) ^ (rng.getrandbits(1) << 15)
        else:
            b = rng.getrandbits(16)
        pairs.append((a & 0xFFFF, b & 0xFFFF))
    return pairs


def fp32_normal_pairs(rng, count):
    """FP32 pairs whose inputs are normal, often with close exponents."""
    pairs = []
    for index in range(count):
        a = rng.getrandbits(32)
        while (a >> 23 & 0xFF) in (0, 255):
            a = rng.getrandbits(32)
        if index % 3 == 0:
            b = rng.getrandbits(32)
        else:
            spread = rng.randint(-30, 30)
            field = min(max((a >> 23 & 0xFF) + spread, 1), 254)
            b = (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)
        while (b >> 23 & 0xFF) in (0, 255):
            b = rng.getrandbits(32)
        pairs.append((a, b))
    return pairs


# Comparisons, shared by the checks and the negative checks

def fp32_add_mismatches(pairs):
    a = np.array([p[0] for p in pairs], dtype=np.uint32)
    b = np.array([p[1] for p in pairs], dtype=np.uint32)
    with np.errstate(over="ignore", invalid="ignore"):
        total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    field = (total >> 23) & 0xFF
    fraction = total & 0x7FFFFF
    mismatches = []
    compared = 0
    for index, (x, y) in enumerate(pairs):
        expected = int(total[index])
        if field[index] == 0 and fraction[index] != 0:
            continue
        if field[index] == 255 and fraction[index] != 0:
            expected = 0x7FC00000
        compared += 1
        got = fa.fp32_add(x, y)
        if got != expected:
            mismatches.append((x, y, got, expected))
    return compared, mismatches


def bf16_mismatches(pairs, operation):
    model = fa.bf16_mul if operation == "mul" else fa.bf16_add
    reference = ref_mul if operation == "mul" else ref_add
    mismatches = []
    for a, b in pairs:
        got = model(a, b)
        expected = reference(a, b, BF16_FMT)
        if got != expected:
            mismatches.append((a, b, got, expected))
    return mismatches


def hex_list(mismatches):
    return ["%X %X -> %X, expected %X" % entry for entry in mismatches[:5]]


# Basic operations

def test_fp32_add_against_numpy():
    rng = random.Random(11)
    pairs = fp32_normal_pairs(rng, 60000)
    compared, mismatches = fp32_add_mismatches(pairs)
    print("compared %d FP32 sums" % compared)
    assert compared > 55000
    assert not mismatches, hex_list(mismatches)


@pytest.mark.parametrize("operation", ["mul", "add"])
def test_bf16_against_fractions(operation):
    rng = random.Random(23 if operation == "mul" else 29)
    pairs = bf16_operands(rng, 30000)
    mismatches = bf16_mismatches(pairs, operation)
    print("compared %d BF16 %s results" % (len(pairs), operation))
    assert not mismatches, hex_list(mismatches)


def test_bf16_ties_round_to_even():
    # 1 + 2^-8 lies halfway between 1 and 1 + 2^-7
    assert fa.bf16_add(0x3F80, 0x3B80) == 0x3F80
    # 1 + 2^-7 + 2^-8 rounds up to the even neighbour 1 + 2^-6
    assert fa.bf16_add(0x3F81, 0x3B80) == 0x3F82
    # 1.0078125 squared is 1.015686..., above the tie, so it rounds up
    assert fa.bf16_mul(0x3F81, 0x3F81) == 0x3F82


def test_fp32_exact_reference():
    rng = random.Random(31)
    specials = [0, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00001, 0x00800000, 0x7F7FFFFF]
    for index in range(20000):
        a = rng.getrandbits(32)
        b = rng.choice(specials) if index % 5 == 0 else rng.getrandbits(32)
        assert fa.fp32_add(a, b) == ref_add(a, b, FP32_FMT), "%08X + %08X" % (a, b)


# Conversions

def test_int32_to_bf16():
    rng = random.Random(37)
    values = [0, 1, -1, 127, 255, 256, 257, 385, 0x7FFFFFFF, -0x80000000, 0x01808000, -0x01808000]
    values += [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(20000)]
    values += [rng.randint(-1000, 1000) for _ in range(2000)]
    for value in values:
        expected = 0 if value == 0 else ref_round(Fraction(value), BF16_FMT)
        assert fa.int32_to_bf16(value) == expected, value
        assert fa.int32_to_bf16(value & 0xFFFFFFFF) == expected, value
    assert fa.int32_to_bf16(257) == 0x4380
    assert fa.int32_to_bf16(-0x80000000) == 0xCF00


def test_fp32_to_bf16():
    rng = random.Random(41)
    for _ in range(20000):
        value = rng.getrandbits(32)
        decoded = ref_decode(value, FP32_FMT)
        if decoded == "nan":
            expected = 0x7FC0
        elif isinstance(decoded, tuple):
            expected = (decoded[1] << 15) | (0x7F80 if decoded[0] == "inf" else 0)
        else:
            expected = ref_round(decoded, BF16_FMT)
        assert fa.fp32_to_bf16(value) == expected, "%08X" % value
    assert fa.fp32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert fa.fp32_to_bf16(0x3F808000) == 0x3F80
    assert fa.fp32_to_bf16(0x3F818000) == 0x3F82
    assert fa.fp32_to_bf16(0x807FFFFF) == 0x8000
    assert fa.fp32_to_bf16(0x7F800001) == 0x7FC0


def test_bf16_to_fp32():
    for value in range(0x10000):
        decoded = ref_decode(value, BF16_FMT)
        got = fa.bf16_to_fp32(value)
        if decoded == "nan":
            assert got == 0x7FC00000
        elif isinstance(decoded, tuple) and decoded[0] == "zero":
            assert got == decoded[1] << 31
        else:
            assert got == value << 16


# Special cases

def test_special_operations():
    assert fa.bf16_mul(0x7F80, 0x0000) == 0x7FC0
    assert fa.bf16_mul(0xFF80, 0x8001) == 0x7FC0
    assert fa.bf16_mul(0x7F80, 0xBF80) == 0xFF80
    assert fa.bf16_add(0x7F80, 0xFF80) == 0x7FC0
    assert fa.bf16_add(0x7F80, 0x7F80) == 0x7F80
    assert fa.bf16_add(0xFF80, 0x4000) == 0xFF80
    assert fa.bf16_add(0x7FC1, 0x3F80) == 0x7FC0
    assert fa.bf16_mul(0xFFFF, 0x3F80) == 0x7FC0
    assert fa.fp32_add(0xFF800000, 0x7F800000) == 0x7FC00000
    assert fa.fp32_add(0x7FC00001, 0) == 0x7FC00000

    # signed zeros
    assert fa.bf16_mul(0x8000, 0x3F80) == 0x8000
    assert fa.bf16_mul(0x8000, 0x8000) == 0x0000
    assert fa.bf16_add(0x3F80, 0xBF80) == 0x0000
    assert fa.bf16_add(0x0000, 0x0000) == 0x0000
    assert fa.bf16_add(0x8000, 0x8000) == 0x8000
    assert fa.bf16_add(0x0000, 0x8000) == 0x0000
    assert fa.bf16_add(0x8000, 0x0000) == 0x0000
    assert fa.bf16_add(0x8000, 0xC000) == 0xC000
    assert fa.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fa.fp32_add(0xC0000000, 0x40000000) == 0x00000000

    # subnormal inputs act as zeros of their sign
    assert fa.bf16_add(0x807F, 0x8001) == 0x8000
    assert fa.bf16_mul(0x0001, 0x7F7F) == 0x0000
    assert fa.fp32_add(0x00000001, 0x3F800000) == 0x3F800000

    # overflow after rounding and flush after rounding
    assert fa.bf16_mul(0x7F00, 0x4000) == 0x7F80
    assert fa.bf16_mul(0xFF00, 0x4000) == 0xFF80
    assert fa.bf16_add(0x7F7F, 0x7B00) == 0x7F80
    assert fa.bf16_mul(0x0080, 0x3F00) == 0x0000
    assert fa.bf16_mul(0x8080, 0x3F00) == 0x8000
    assert fa.fp32_add(0x00800001, 0x80800000) == 0x00000000
    assert fa.fp32_add(0x80800001, 0x00800000) == 0x80000000
    # a product just under 2^-126 rounds up to the smallest normal and stays
    assert fa.bf16_mul(0x00B5, 0x3F35) == 0x0080


def test_seed_table():
    assert fa.SEED == SEED_TABLE
    for parity in range(2):
        for index in range(16):
            # compare with an exact square root on integers
            value = (1 + Fraction(2 * index + 1, 32)) * 2 ** parity
            scale = 1 << 80
            root = math.isqrt(value.numerator * scale * scale // value.denominator)
            approximation = Fraction(scale, root)
            assert ref_round(approximation, BF16_FMT) == SEED_TABLE[parity][index], (parity, index)


def test_seed_lookup():
    assert fa.seed(0x3F80) == 0x3F7C
    assert fa.seed(0x4000) == 0x3F32
    assert fa.seed(0x4080) == 0x3EFC
    assert fa.seed(0x3F7F) == 0x3F81
    assert fa.seed(0x0080) == 0x5EFC
    assert fa.seed(0x7F7F) == 0x1F81
    for bad in (0x0000, 0x7F80, 0x7FC0, 0xBF80, 0x0001):
        with pytest.raises(ValueError):
            fa.seed(bad)


def test_newton_step_accuracy():
    # y1 must approach 1/sqrt(r2) wherever h and g stay normal
    worst = 0.0
    for r2 in range(0x0080, 0x7F80):
        y0 = fa.seed(r2)
        h = fa.bf16_mul(r2, 0x3F00)
        g = fa.bf16_mul(y0, y0)
        y1 = fa.bf16_mul(y0, fa.bf16_add(0x3FC0, fa.bf16_mul(h, g) ^ 0x8000))
        field = r2 >> 7
        if field in (1, 253, 254):
            # h or g flushes to zero at the ends of the range, so u = 1.5
            assert h == 0 or g == 0
            assert y1 == fa.bf16_mul(y0, 0x3FC0)
            continue
        value = float(ref_decode(r2, BF16_FMT))
        estimate = float(ref_decode(y1, BF16_FMT))
        worst = max(worst, abs(estimate * math.sqrt(value) - 1.0))
    print("worst relative error of y1: %.5f" % worst)
    assert worst < 2.0 ** -7


# Interaction and accumulation

def test_interaction_coincident_pair():
    # r2 = +0: no contribution, whatever the mass
    assert fa.interaction((5, 6, 7), (5, 6, 7, 0x7F800000), 0x0000) == (0, 0, 0, 0)
    assert fa.interaction((5, 6, 7), (5, 6, 7, 0x7FC00000), 0x8000) == (0, 0, 0, 0)
    # a subnormal softening value counts as zero
    assert fa.interaction((5, 6, 7), (5, 6, 7, 0x3F800000), 0x0040) == (0, 0, 0, 0)


def test_interaction_unit_distance():
    # dx = 1, eps2 = 0: r2 = 1, y1 = 0.984375 * (1.5 - 0.5 * 0.96875) = 1.0
    fx, fy, fz, p = fa.interaction((0, 0, 0), (1, 0, 0, 0x3F800000), 0x0000)
    assert (fx, fy, fz, p) == (0x3F80, 0x0000, 0x0000, 0x3F80)
    # negative dx across the wrap
    fx, _, _, _ = fa.interaction((0, 0, 0), (0xFFFFFFFF, 0, 0, 0x3F800000), 0x0000)
    assert fx == 0xBF80


def test_interaction_softening_sign_ignored():
    target = (100, 200, 300)
    entry = (1100, 1200, 1300, 0x40400000)
    assert fa.interaction(target, entry, 0xC100) == fa.interaction(target, entry, 0x4100)


def test_interaction_nonfinite():
    # softening +Inf: r2 = +Inf, y1 = +0, finite mass gives signed zeros
    assert fa.interaction((0, 0, 0), (5, 0xFFFFFFFB, 0, 0x3F800000), 0x7F80) == (0, 0x8000, 0, 0)
    # -Inf softening loses its sign
    assert fa.interaction((0, 0, 0), (5, 0, 0, 0x3F800000), 0xFF80) == (0, 0, 0, 0)
    # softening NaN
    assert fa.interaction((0, 0, 0), (5, 0, 0, 0x3F800000), 0x7FC0) == (0x7FC0,) * 4
    # Inf mass at r2 = +Inf gives Inf x 0
    assert fa.interaction((0, 0, 0), (5, 0, 0, 0x7F800000), 0x7F80) == (0x7FC0,) * 4
    # Inf mass at finite distance
    assert fa.interaction((0, 0, 0), (1, 0, 0, 0x7F800000), 0x0000) == (0x7F80, 0x7FC0, 0x7FC0, 0x7F80)
    # NaN mass
    assert fa.interaction((0, 0, 0), (1, 0, 0, 0x7FC00000), 0x0000) == (0x7FC0,) * 4


def test_interaction_product_overflow():
    # smallest normal softening: h flushes to zero, y1 = 1.4765625 * 2^63,
    # y3 overflows to Inf, and Inf x 0 gives NaN
    fx, fy, fz, p = fa.interaction((0, 0, 0), (0, 0, 0, 0x3F800000), 0x0080)
    assert (fx, fy, fz, p) == (0x7FC0, 0x7FC0, 0x7FC0, 0x5F3D)
    # softening 0.25 and mass 2^127: y1 = 2, so p = 2^128 overflows
    assert fa.interaction((0, 0, 0), (0, 0, 0, 0x7F000000), 0x3E80) == (0x7FC0, 0x7FC0, 0x7FC0, 0x7F80)


def test_accumulate():
    acc = (0, 0, 0, 0)
    acc = fa.accumulate(acc, (0x3F80, 0xBF80, 0x0000, 0x3F80))
    assert acc == (0x3F800000, 0xBF800000, 0x00000000, 0xBF800000)
    acc = fa.accumulate(acc, (0xBF80, 0x3F80, 0x8000, 0x0000))
    assert acc == (0, 0, 0, 0xBF800000)
    # negated NaN still lands as the canonical NaN
    acc = fa.accumulate(acc, (0, 0, 0, 0x7FC0))
    assert acc[3] == 0x7FC00000
    assert fa.result_word((1, 2, 3, 4)) == (4 << 96) | (3 << 64) | (2 << 32) | 1


# Negative checks: a wrong rounding must be seen by the same comparisons

def truncate(magnitude, precision):
    shift = magnitude.bit_length() - precision
    if shift <= 0:
        return magnitude << -shift, shift
    return magnitude >> shift, shift


def ties_away(magnitude, precision):
    shift = magnitude.bit_length() - precision
    if shift <= 0:
        return magnitude << -shift, shift
    q = magnitude >> shift
    if (magnitude >> (shift - 1)) & 1:
        q += 1
        if q >> precision:
            q >>= 1
            shift += 1
    return q, shift


@pytest.fixture
def wrong_rounding(monkeypatch):
    def install(function):
        monkeypatch.setattr(fa, "round_significand", function)
        fa.clear_caches()
    yield install
    monkeypatch.undo()
    fa.clear_caches()


@pytest.mark.parametrize("variant", [truncate, ties_away], ids=["truncate", "ties_away"])
def test_wrong_rounding_is_caught(wrong_rounding, variant):
    wrong_rounding(variant)
    rng = random.Random(11)
    _, fp32_wrong = fp32_add_mismatches(fp32_normal_pairs(rng, 20000))
    rng = random.Random(23)
    mul_wrong = bf16_mismatches(bf16_operands(rng, 10000), "mul")
    rng = random.Random(29)
    add_wrong = bf16_mismatches(bf16_operands(rng, 10000), "add")
    print("%s: %d FP32 add, %d BF16 mul, %d BF16 add mismatches"
          % (variant.__name__, len(fp32_wrong), len(mul_wrong), len(add_wrong)))
    assert fp32_wrong
    assert mul_wrong
    assert add_wrong


# Sequencing model


def float_value(pattern, fmt=FP32_FMT):
    decoded = ref_decode(pattern, fmt)
    return float(decoded) if not isinstance(decoded, tuple) else (0.0 if decoded[0] == "zero" else math.inf)


def test_interaction_physics():
    # BF16 steps keep the force within a few percent of double precision
    rng = random.Random(43)
    for _ in range(2000):
        target = tuple(rng.getrandbits(32) for _ in range(3))
        offset = [rng.randint(-(1 << 20), 1 << 20) for _ in range(3)]
        entry = tuple((c + d) & 0xFFFFFFFF for c, d in zip(target, offset))
        mass_bits = (rng.randint(120, 134) << 23) | rng.getrandbits(23)
        fx, fy, fz, p = fa.interaction(target, entry + (mass_bits,), 0x3F80)
        m = float_value(mass_bits)
        r2 = sum(d * d for d in offset) + 1.0
        for component, d in zip((fx, fy, fz), offset):
            expected = m * d / r2 ** 1.5
            assert abs(float_value(component, BF16_FMT) - expected) \
                <= 0.05 * m * math.sqrt(r2) / r2 ** 1.5
        assert abs(float_value(p, BF16_FMT) - m / math.sqrt(r2)) <= 0.05 * m / math.sqrt(r2)


def group_records(targets, entries):
    records = []
    for position in targets:
        records.append((fm.TOP_TARGET, position[0] | position[1] << 32 | position[2] << 64))
    for index, (position, mass_bits) in enumerate(entries):
        code = fm.TOP_LAST if index == len(entries) - 1 else fm.TOP_ENTRY
        records.append((code, position[0] | position[1] << 32 | position[2] << 64 | mass_bits << 96))
    return records


def direct_results(targets, entries, eps2):
    results = []
    for position in targets:
        acc = (0, 0, 0, 0)
        for entry_position, mass_bits in entries:
            acc = fa.accumulate(acc, fa.interaction(position, entry_position + (mass_bits,), eps2))
        results.append(fa.result_word(acc))
    return results


def random_group(rng, target_count, entry_count):
    targets = [tuple(rng.getrandbits(12) for _ in range(3)) for _ in range(target_count)]
    entries = [(tuple(rng.getrandbits(12) for _ in range(3)), 0x3F800000 + rng.getrandbits(16))
               for _ in range(entry_count)]
    return targets, entries


def test_top_order_and_last_flag():
    rng = random.Random(47)
    t = 3
    targets, entries = random_group(rng, 12 * t, 5)
    small_targets, small_entries = random_group(rng, 2, 3)
    records = group_records(targets, entries) + group_records(small_targets, small_entries)
    lines, groups, _ = fm.run_top(records, t)
    assert groups == [12 * t, 2]
    assert [line[1] for line in lines] == (direct_results(targets, entries, 0x3F80)
                                           + direct_results(small_targets, small_entries, 0x3F80))
    assert [line[0] for line in lines] == [0] * (12 * t - 1) + [1, 0, 1]


def test_top_malformed_outcomes():
    rng = random.Random(53)
    t = 2
    targets, entries = random_group(rng, 12 * t + 1, 4)
    records = group_records(targets[:1], entries[:2])[1:]
    assert [code for code, _ in records] == [fm.TOP_ENTRY, fm.TOP_LAST]
    records += group_records(targets, entries)
    records[3] = (fm.TOP_TARGET_LAST, records[3][1])
    lines, groups, array = fm.run_top(records, t)
    assert groups == [12 * t]
    assert [line[1] for line in lines] == direct_results(targets[:12 * t], entries, 0x3F80)
    assert array.events == {"orphan": 2, "overflow": 1, "last_on_target": 1, "nonfinite_mass": 0}


def test_top_softening_per_group():
    rng = random.Random(59)
    targets, entries = random_group(rng, 4, 3)
    group = group_records(targets, entries)
    records = ([(fm.TOP_EPS2, 0x4000)] + group + [(fm.TOP_COMPUTE_RESET, 0)] + group
               + [(fm.TOP_REGISTER_RESET, 0)] + group + [(fm.TOP_EPS2_NOWAIT, 0x3C00)] + group)
    lines, groups, _ = fm.run_top(records, 1)
    results = [line[1] for line in lines]
    expected = []
    for eps2 in (0x4000, 0x4000, 0x3F80, 0x3C00):
        expected += direct_results(targets, entries, eps2)
    assert results == expected
    with pytest.raises(ValueError):
        fm.run_top(group[:5] + [(fm.TOP_COMPUTE_RESET, 0)] + group[5:], 1)


NONFINITE_MASSES = (0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFBFFFFF, 0xFFFFFFFF)


def status_check(write=0):
    return (fm.TOP_STATUS_CHECK, write << 32)


def test_top_nonfinite_mass_stored_and_orphan():
    rng = random.Random(67)
    for mass_bits in NONFINITE_MASSES:
        targets, entries = random_group(rng, 3, 4)
        entries[2] = (entries[2][0], mass_bits)
        orphan = group_records([], [((1, 2, 3), mass_bits)])
        records = group_records(targets, entries) + [status_check(fm.STATUS_STICKY)] + orphan + [status_check()]
        _, groups, array = fm.run_top(records, 1)
        assert groups == [3]
        assert array.events == {"orphan": 1, "overflow": 0, "last_on_target": 0, "nonfinite_mass": 2}
        assert array.status_checks[0] & fm.STATUS_NONFINITE_MASS
        assert array.status_checks[1] == fm.STATUS_ORPHAN | fm.STATUS_NONFINITE_MASS


def test_top_finite_mass_fields_leave_flag_clear():
    rng = random.Random(71)
    ones = 0xFFFFFFFF
    targets, entries = random_group(rng, 2, 3)
    entries += [((ones, ones, ones), 0x3F800000), ((ones, 5, 6), 0x7F7FFFFF), ((7, 8, 9), 0x7F7FFFFF)]
    records = group_records(targets, entries)
    records[0] = (fm.TOP_TARGET, records[0][1] | ones << 96)
    records[1] = (fm.TOP_TARGET, records[1][1] | 0x7F800000 << 96)
    records.insert(4, (fm.TOP_TARGET, 0xFF800000 << 96))
    lines, groups, array = fm.run_top(records + [status_check()], 1)
    assert groups == [2]
    assert array.events["nonfinite_mass"] == 0
    assert array.events["overflow"] == 1

    # the largest finite mass rounds to BF16 Inf, so the results go non-finite
    assert any(fm.nonfinite_result(result) for _, result in lines)
    assert array.status_checks == [fm.STATUS_OVERFLOW | fm.STATUS_NONFINITE]


def test_top_nonfinite_mass_predicate():
    assert all(fm.nonfinite_mass(mass_bits << 96) for mass_bits in NONFINITE_MASSES)
    for mass_bits in (0x7F7FFFFF, 0xFF7FFFFF, 0x00000000, 0x80000000, 0x3F800000, 0x007FFFFF):
        assert not fm.nonfinite_mass(mass_bits << 96 | (1 << 96) - 1)


def test_top_status_write_and_resets():
    orphan = group_records([], [((1, 2, 3), 0x7FC00000)])
    flag = fm.STATUS_NONFINITE_MASS
    both = flag | fm.STATUS_ORPHAN
    records = (orphan + [status_check(0), status_check(fm.STATUS_ORPHAN), status_check(flag), status_check()]
               + orphan + [(fm.TOP_COMPUTE_RESET, 0), status_check()]
               + orphan + [(fm.TOP_REGISTER_RESET, 0), status_check()])
    _, _, array = fm.run_top(records, 1)
    assert array.status_checks == [both, both, flag, 0, 0, 0]


def test_tile_read_back():
    rng = random.Random(61)
    t = 4
    targets, entries = random_group(rng, t, 6)
    records = [(fm.TILE_EPS2, 0, 0x3F80)]
    for slot in (2, 0, 3, 1):
        x, y, z = targets[slot]
        records.append((fm.TILE_LOAD, slot, x | y << 32 | z << 64))
    for code, payload in group_records([], entries):
        records.append((code, 0, payload))
    records += [(fm.TILE_READ, 0, 0), (fm.TILE_END, 0, 0)]
    lines = fm.run_tile(records, t)
    assert lines == list(enumerate(direct_results(targets, entries, 0x3F80)))
