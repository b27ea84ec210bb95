#!/usr/bin/env python3
# PCU number formats, bit exact, on raw bit patterns

import math
import random
import struct
import sys

FP32_NAN = 0x7FC00000
FP16_NAN = 0x7E00
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000
FP32_ONE = 0x3F800000
FP32_HALF = 0x3F000000
FP32_THREE = 0x40400000
FP32_LOW_PASS = 0x3E99999A
FP32_DISC_FLOOR = 0x3DCCCCCD

ZERO, FINITE, INFINITE, NAN = range(4)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def negate(bits):
    return bits ^ FP32_SIGN


# decode

def decode32(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, exponent - 150


def decode16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        return (NAN if fraction else INFINITE), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x400, exponent - 25


def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def is_finite32(bits):
    return (bits & 0x7F800000) != 0x7F800000


def value32(bits):
    kind, sign, mantissa, exponent = decode32(bits)
    if kind == NAN:
        return math.nan
    if kind == INFINITE:
        return -math.inf if sign else math.inf
    if kind == ZERO:
        return -0.0 if sign else 0.0
    return (-1) ** sign * math.ldexp(mantissa, exponent)


# rounding

def round_float(sign, magnitude, sticky, exponent, precision, emin, emax, bias):
    # The value is (magnitude + f) * 2^exponent with 0 < f < 1 when sticky is set. Rounding uses an
    # unbounded exponent, then the rounded value is flushed or saturated to infinity.
    fraction_bits = precision - 1
    width = 1 + (emax + bias).bit_length() + fraction_bits
    sign_bit = sign << (width - 1)
    infinity = (((1 << (width - 1 - fraction_bits)) - 1) << fraction_bits) | sign_bit
    if magnitude == 0:
        if sticky:
            raise ValueError("sticky bit without magnitude")
        return sign_bit
    shift = magnitude.bit_length() - precision
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (sticky or quotient & 1)):
            quotient += 1
            if quotient >> precision:
                quotient >>= 1
                shift += 1
    else:
        if sticky:
            raise ValueError("sticky bit needs more magnitude bits")
        quotient = magnitude << -shift
    scale = exponent + shift + fraction_bits
    if scale < emin:
        return sign_bit
    if scale > emax:
        return infinity
    return sign_bit | ((scale + bias) << fraction_bits) | (quotient - (1 << fraction_bits))


def round32(sign, magnitude, sticky, exponent):
    return round_float(sign, magnitude, sticky, exponent, 24, -126, 127, 127)


def round16(sign, magnitude, sticky, exponent):
    return round_float(sign, magnitude, sticky, exponent, 11, -14, 15, 15)


# fused multiply-add

def fma(a, b, c):
    kind_a, sign_a, mant_a, exp_a = decode32(a)
    kind_b, sign_b, mant_b, exp_b = decode32(b)
    kind_c, sign_c, mant_c, exp_c = decode32(c)
    if NAN in (kind_a, kind_b, kind_c):
        return FP32_NAN
    sign_p = sign_a ^ sign_b

    # infinities
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return FP32_NAN
        if kind_c == INFINITE and sign_c != sign_p:
            return FP32_NAN
        return FP32_INF | (sign_p << 31)
    if kind_c == INFINITE:
        return FP32_INF | (sign_c << 31)

    # exact zero operands
    product_zero = kind_a == ZERO or kind_b == ZERO
    if product_zero and kind_c == ZERO:
        return FP32_SIGN if (sign_p and sign_c) else 0
    if product_zero:
        return c
    if kind_c == ZERO:
        return round32(sign_p, mant_a * mant_b, False, exp_a + exp_b)

    # exact sum on a common exponent
    exp_p = exp_a + exp_b
    low = min(exp_p, exp_c)
    total = (-1) ** sign_p * (mant_a * mant_b << (exp_p - low)) \
        + (-1) ** sign_c * (mant_c << (exp_c - low))
    if total == 0:
        return 0
    return round32(1 if total < 0 else 0, abs(total), False, low)


# reciprocal and square root

def rcp(x):
    kind, sign, mantissa, exponent = decode32(x)
    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return FP32_INF | (sign << 31)
    if kind == INFINITE:
        return sign << 31

    # 2^52 / mantissa keeps at least 28 quotient bits ahead of the sticky bit
    quotient, remainder = divmod(1 << 52, mantissa)
    return round32(sign, quotient, remainder != 0, -52 - exponent)


def sqrt(x):
    kind, sign, mantissa, exponent = decode32(x)
    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return sign << 31
    if sign:
        return FP32_NAN
    if kind == INFINITE:
        return FP32_INF
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1

    # root of mantissa * 2^56 has at least 40 bits
    scaled = mantissa << 56
    root = math.isqrt(scaled)
    return round32(0, root, root * root != scaled, (exponent - 56) // 2)


# conversions

def fp16_to_fp32(h):
    kind, sign, mantissa, exponent = decode16(h)
    if kind == NAN:
        return FP32_NAN
    if kind == INFINITE:
        return FP32_INF | (sign << 31)
    if kind == ZERO:
        return sign << 31
    return round32(sign, mantissa, False, exponent)


def q14_8_to_fp32(raw):
    value = to_signed(raw, 22)
    if value == 0:
        return 0
    return round32(1 if value < 0 else 0, abs(value), False, -8)


def fp32_to_fp16_conic(bits):
    kind, sign, mantissa, exponent = decode32(bits)
    if kind == NAN:
        return FP16_NAN
    if kind == INFINITE:
        return 0x7C00 | (sign << 15)
    if kind == ZERO:
        return sign << 15
    return round16(sign, mantissa, False, exponent + 10)


def fp32_to_q16_8(bits):
    kind, sign, mantissa, exponent = decode32(bits)
    if kind == NAN or kind == ZERO:
        return 0
    if kind == INFINITE:
        value = -(1 << 23) if sign else (1 << 23) - 1
    else:
        shift = exponent + 8
        magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
        value = -magnitude if sign else magnitude
        value = max(-(1 << 23), min((1 << 23) - 1, value))
    return value & 0xFFFFFF


def fp32_q16_8_saturates(bits):
    kind, sign, mantissa, exponent = decode32(bits)
    if kind == NAN or kind == ZERO:
        return False
    if kind == INFINITE:
        return True
    shift = exponent + 8
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    return magnitude > ((1 << 23) if sign else (1 << 23) - 1)


def fp16_to_q14_8_magnitude(h):
    kind, sign, mantissa, exponent = decode16(h)
    if kind == NAN or kind == INFINITE:
        return (1 << 22) - 1
    if kind == ZERO:
        return 0
    shift = exponent + 8
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    return min(magnitude, (1 << 22) - 1)


def fp32_to_fixed_depth(bits):
    kind, sign, mantissa, exponent = decode32(bits)
    if kind == NAN or kind == ZERO:
        return 0
    if kind == INFINITE:
        value = -(1 << 31) if sign else (1 << 31) - 1
    else:
        shift = exponent + 8
        magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
        value = -magnitude if sign else magnitude
        value = max(-(1 << 31), min((1 << 31) - 1, value))
    return value & 0xFFFFFFFF


def float_to_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_to_fp16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


# self-test

HAND_CASES = [
    # fma
    ("fma", (0x3F800000, 0x3F800000, 0x3F800000), 0x40000000),
    ("fma", (0x40400000, 0x40400000, 0xC1100000), 0x00000000),
    ("fma", (0xC0400000, 0x40400000, 0x41100000), 0x00000000),
    ("fma", (0x80000000, 0x3F800000, 0x80000000), 0x80000000),
    ("fma", (0x00000000, 0xBF800000, 0x80000000), 0x80000000),
    ("fma", (0x80000000, 0x3F800000, 0x00000000), 0x00000000),
    ("fma", (0x00000000, 0x3F800000, 0x80000000), 0x00000000),
    ("fma", (0x00000001, 0x3F800000, 0x80000000), 0x00000000),
    ("fma", (0x80400000, 0x3F800000, 0x80000000), 0x80000000),
    ("fma", (0x00400000, 0x3F800000, 0x3F800000), 0x3F800000),
    ("fma", (0x7F800000, 0x00000000, 0x3F800000), FP32_NAN),
    ("fma", (0x7F800000, 0x00000001, 0x3F800000), FP32_NAN),
    ("fma", (0x7F800000, 0x3F800000, 0xFF800000), FP32_NAN),
    ("fma", (0x7F800000, 0xBF800000, 0xFF800000), 0xFF800000),
    ("fma", (0x3F800000, 0x3F800000, 0xFF800000), 0xFF800000),
    ("fma", (0x7FC00001, 0x3F800000, 0x3F800000), FP32_NAN),
    ("fma", (0xFFFFFFFF, 0x3F800000, 0x3F800000), FP32_NAN),
    ("fma", (0x3F800000, 0x3F800000, 0x7F800001), FP32_NAN),
    ("fma", (0x7F7FFFFF, 0x40000000, 0x00000000), 0x7F800000),
    ("fma", (0xFF7FFFFF, 0x40000000, 0x00000000), 0xFF800000),
    ("fma", (0x7F7FFFFF, 0x3F800000, 0x73800000), 0x7F800000),
    ("fma", (0x7F7FFFFF, 0x3F800000, 0x73000000), 0x7F800000),
    ("fma", (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF), 0x7F7FFFFF),
    ("fma", (0x00800000, 0x3F000000, 0x00000000), 0x00000000),
    ("fma", (0x80800000, 0x3F000000, 0x00000000), 0x80000000),
    ("fma", (0x00FFFFFF, 0x3F000000, 0x00000000), 0x00000000),
    ("fma", (0x3F7FFFFE, 0x00800001, 0x00000000), 0x00800000),
    ("fma", (0xBF7FFFFE, 0x00800001, 0x00000000), 0x80800000),
    ("fma", (0x3F7FFFFF, 0x00800000, 0x00000000), 0x00000000),
    ("fma", (0x3F800001, 0x3F800001, 0x00000000), 0x3F800002),
    ("fma", (0x3F800001, 0x3F800001, 0xBF800000), 0x34800000),
    ("fma", (0x3F800000, 0x3F800000, 0x33800000), 0x3F800000),
    ("fma", (0x3F800000, 0x3F800000, 0x33800001), 0x3F800001),
    ("fma", (0x3F800001, 0x3F800000, 0x33800000), 0x3F800002),
    ("fma", (0x3F800000, 0x3F800000, 0xB3800000), 0x3F7FFFFF),
    ("fma", (0x3F800000, 0x3F800000, 0xB3000000), 0x3F800000),
    ("fma", (0x3F800000, 0x3F800000, 0xB3000001), 0x3F7FFFFF),
    # rcp
    ("rcp", (0x40000000,), 0x3F000000),
    ("rcp", (0xC0800000,), 0xBE800000),
    ("rcp", (0x40400000,), 0x3EAAAAAB),
    ("rcp", (0x00000000,), 0x7F800000),
    ("rcp", (0x80000000,), 0xFF800000),
    ("rcp", (0x00000001,), 0x7F800000),
    ("rcp", (0x80000001,), 0xFF800000),
    ("rcp", (0x7F800000,), 0x00000000),
    ("rcp", (0xFF800000,), 0x80000000),
    ("rcp", (0x7FC00000,), FP32_NAN),
    ("rcp", (0x7F000000,), 0x00000000),
    ("rcp", (0xFF000000,), 0x80000000),
    ("rcp", (0x7E800000,), 0x00800000),
    ("rcp", (0x7E800001,), 0x00000000),
    ("rcp", (0x7E7FFFFF,), 0x00800001),
    ("rcp", (0x00800000,), 0x7E800000),
    # sqrt
    ("sqrt", (0x40800000,), 0x40000000),
    ("sqrt", (0x40000000,), 0x3FB504F3),
    ("sqrt", (0x80000000,), 0x80000000),
    ("sqrt", (0x00000000,), 0x00000000),
    ("sqrt", (0x00000001,), 0x00000000),
    ("sqrt", (0x80000001,), 0x80000000),
    ("sqrt", (0xBF800000,), FP32_NAN),
    ("sqrt", (0xFF800000,), FP32_NAN),
    ("sqrt", (0x7F800000,), 0x7F800000),
    ("sqrt", (0x7FC00000,), FP32_NAN),
    ("sqrt", (0x00800000,), 0x20000000),
    ("sqrt", (0x7F7FFFFF,), 0x5F7FFFFF),
    # conversions
    ("fp16_to_fp32", (0x3C00,), 0x3F800000),
    ("fp16_to_fp32", (0xC000,), 0xC0000000),
    ("fp16_to_fp32", (0x7BFF,), 0x477FE000),
    ("fp16_to_fp32", (0x0400,), 0x38800000),
    ("fp16_to_fp32", (0x0001,), 0x00000000),
    ("fp16_to_fp32", (0x83FF,), 0x80000000),
    ("fp16_to_fp32", (0xFC00,), 0xFF800000),
    ("fp16_to_fp32", (0x7C01,), FP32_NAN),
    ("q14_8_to_fp32", (0x000100,), 0x3F800000),
    ("q14_8_to_fp32", (0x3FFF00,), 0xBF800000),
    ("q14_8_to_fp32", (0x200000,), 0xC6000000),
    ("q14_8_to_fp32", (0x1FFFFF,), 0x45FFFFF8),
    ("q14_8_to_fp32", (0x000001,), 0x3B800000),
    ("q14_8_to_fp32", (0x000000,), 0x00000000),
    ("fp32_to_fp16_conic", (0x3F800000,), 0x6400),
    ("fp32_to_fp16_conic", (0x3A800000,), 0x3C00),
    ("fp32_to_fp16_conic", (0x427FE000,), 0x7BFF),
    ("fp32_to_fp16_conic", (0x427FEFFF,), 0x7BFF),
    ("fp32_to_fp16_conic", (0x427FF000,), 0x7C00),
    ("fp32_to_fp16_conic", (0xC27FF000,), 0xFC00),
    ("fp32_to_fp16_conic", (0x33800000,), 0x0400),
    ("fp32_to_fp16_conic", (0x337FF000,), 0x0400),
    ("fp32_to_fp16_conic", (0x337FE000,), 0x0000),
    ("fp32_to_fp16_conic", (0xB37FE000,), 0x8000),
    ("fp32_to_fp16_conic", (0x00000001,), 0x0000),
    ("fp32_to_fp16_conic", (0x7F800000,), 0x7C00),
    ("fp32_to_fp16_conic", (0xFF800000,), 0xFC00),
    ("fp32_to_fp16_conic", (0x7FC00000,), FP16_NAN),
    ("fp32_to_fp16_conic", (0x80000000,), 0x8000),
    ("fp32_to_q16_8", (0x3F800000,), 0x000100),
    ("fp32_to_q16_8", (0xBF800000,), 0xFFFF00),
    ("fp32_to_q16_8", (0x3B7FFFFF,), 0x000000),
    ("fp32_to_q16_8", (0xBB800001,), 0xFFFFFF),
    ("fp32_to_q16_8", (0xBFC00000,), 0xFFFE80),
    ("fp32_to_q16_8", (0x46FFFFFE,), 0x7FFFFF),
    ("fp32_to_q16_8", (0x47000000,), 0x7FFFFF),
    ("fp32_to_q16_8", (0xC7000000,), 0x800000),
    ("fp32_to_q16_8", (0xC8000000,), 0x800000),
    ("fp32_to_q16_8", (0x7F800000,), 0x7FFFFF),
    ("fp32_to_q16_8", (0xFF800000,), 0x800000),
    ("fp32_to_q16_8", (0x7FC00000,), 0x000000),
    ("fp16_to_q14_8_magnitude", (0x3C00,), 0x000100),
    ("fp16_to_q14_8_magnitude", (0xBC00,), 0x000100),
    ("fp16_to_q14_8_magnitude", (0x1C00,), 0x000001),
    ("fp16_to_q14_8_magnitude", (0x1BFF,), 0x000000),
    ("fp16_to_q14_8_magnitude", (0x03FF,), 0x000000),
    ("fp16_to_q14_8_magnitude", (0x73FF,), 0x3FF800),
    ("fp16_to_q14_8_magnitude", (0x7400,), 0x3FFFFF),
    ("fp16_to_q14_8_magnitude", (0x7C00,), 0x3FFFFF),
    ("fp16_to_q14_8_magnitude", (0xFE00,), 0x3FFFFF),
    ("fp32_to_fixed_depth", (0x3F800000,), 0x00000100),
    ("fp32_to_fixed_depth", (0xBF800000,), 0xFFFFFF00),
    ("fp32_to_fixed_depth", (0x3BFFFFFF,), 0x00000001),
    ("fp32_to_fixed_depth", (0xBBFFFFFF,), 0xFFFFFFFF),
    ("fp32_to_fixed_depth", (0x4AFFFFFF,), 0x7FFFFF80),
    ("fp32_to_fixed_depth", (0x4B000000,), 0x7FFFFFFF),
    ("fp32_to_fixed_depth", (0xCB000000,), 0x80000000),
    ("fp32_to_fixed_depth", (0x7FC00000,), 0x00000000),
    ("fp32_to_fixed_depth", (0xFF800000,), 0x80000000),
    ("fp32_to_fixed_depth", (0x00000001,), 0x00000000),
]


def run_hand_cases():
    failures = 0
    for name, arguments, expected in HAND_CASES:
        got = globals()[name](*arguments)
        if got != expected:
            failures += 1
            print("FAIL %s(%s) = %08x, expected %08x"
                  % (name, ", ".join("%08x" % value for value in arguments), got, expected))
    print("hand cases: %d passed, %d failed" % (len(HAND_CASES) - failures, failures))
    return failures


def random_normal(generator, low=-40, high=40):
    exponent = generator.randint(low, high) + 127
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def run_reference_comparison(count=200000, seed=1):
    try:
        import numpy
        reference_fma = math.fma
    except (ImportError, AttributeError):
        print("FAIL reference comparison not run: needs numpy and math.fma (Python 3.13)")
        return 1

    def as_float(bits):
        return numpy.frombuffer(struct.pack("<I", bits), dtype=numpy.float32)[0]

    def as_bits(value):
        return struct.unpack("<I", numpy.float32(value).tobytes())[0]

    def normal_result(bits):
        exponent = (bits >> 23) & 0xFF
        return 0 < exponent < 0xFF

    generator = random.Random(seed)
    compared = {"mul": 0, "add": 0, "fma": 0, "rcp": 0, "sqrt": 0}
    skipped_ties = 0
    failures = 0
    with numpy.errstate(all="ignore"):
        for _ in range(count):
            a = random_normal(generator)
            b = random_normal(generator)
            c = random_normal(generator, -80, 80)
            if generator.random() < 0.5:
                c = (c & 0x807FFFFF) | (((a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 127
                                         + generator.randint(-30, 30)) << 23)
                c &= 0xFFFFFFFF

            product = as_bits(as_float(a) * as_float(b))
            if normal_result(product):
                compared["mul"] += 1
                if fma(a, b, 0) != product:
                    failures += 1
                    print("FAIL mul %08x %08x: %08x vs %08x" % (a, b, fma(a, b, 0), product))

            if normal_result(c):
                total = as_bits(as_float(a) + as_float(c))
                if normal_result(total):
                    compared["add"] += 1
                    if fma(a, FP32_ONE, c) != total:
                        failures += 1
                        print("FAIL add %08x %08x" % (a, c))

                wide = reference_fma(float(as_float(a)), float(as_float(b)), float(as_float(c)))
                narrow = as_bits(numpy.float32(wide))
                if normal_result(narrow) and normal_result(c):
                    # double rounding can only differ on an exact float32 midpoint
                    midpoint = (abs(wide) * 2.0 ** 23 / 2.0 ** math.floor(math.log2(abs(wide)))) % 1 == 0.5 \
                        if wide != 0 else False
                    if midpoint:
                        skipped_ties += 1
                    else:
                        compared["fma"] += 1
                        if fma(a, b, c) != narrow:
                            failures += 1
                            print("FAIL fma %08x %08x %08x: %08x vs %08x" % (a, b, c, fma(a, b, c), narrow))

            x = random_normal(generator, -126, 127) & 0x7FFFFFFF if generator.random() < 0.5 \
                else random_normal(generator, -126, 127)
            inverse = as_bits(numpy.float32(1.0) / as_float(x))
            if normal_result(inverse):
                compared["rcp"] += 1
                if rcp(x) != inverse:
                    failures += 1
                    print("FAIL rcp %08x: %08x vs %08x" % (x, rcp(x), inverse))
            x &= 0x7FFFFFFF
            root = as_bits(numpy.sqrt(as_float(x)))
            compared["sqrt"] += 1
            if sqrt(x) != root:
                failures += 1
                print("FAIL sqrt %08x: %08x vs %08x" % (x, sqrt(x), root))

    print("reference comparison: %s, %d fma midpoints of the double result not compared, %d failed"
          % (", ".join("%s %d" % item for item in compared.items()), skipped_ties, failures))
    return failures


def run_conversion_comparison(count=100000, seed=2):
    generator = random.Random(seed)
    failures = 0
    compared = 0
    for _ in range(count):
        bits = random_normal(generator, -26, 7)
        scaled = value32(bits) * 1024.0
        try:
            expected = struct.unpack("<H", struct.pack("<e", scaled))[0]
        except OverflowError:
            expected = 0x7C00 | ((bits >> 31) << 15)
        if abs(scaled) < 2.0 ** -14:
            continue
        compared += 1
        if fp32_to_fp16_conic(bits) != expected:
            failures += 1
            print("FAIL conic %08x: %04x vs %04x" % (bits, fp32_to_fp16_conic(bits), expected))
    for half in range(0x10000):
        if (half & 0x7C00) in (0, 0x7C00):
            continue
        compared += 1
        expected = struct.unpack("<I", struct.pack("<f", struct.unpack("<e", struct.pack("<H", half))[0]))[0]
        if fp16_to_fp32(half) != expected:
            failures += 1
            print("FAIL fp16 %04x" % half)
    print("conversion comparison: %d compared, %d failed" % (compared, failures))
    return failures


def main(arguments):
    if arguments != ["--self-test"]:
        print("usage: pcu_fp.py --self-test")
        return 2
    failures = run_hand_cases()
    failures += run_conversion_comparison()
    failures += run_reference_comparison()
    print("self-test %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
