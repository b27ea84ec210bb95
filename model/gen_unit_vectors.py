#!/usr/bin/env python3
# Test vectors for the fma, rcp and sqrt units

import argparse
import math
import os
import random
import sys

import pcu_fp

LINES = 20000
SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
    0xFFFFFFFF, 0x7FBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001,
    0x3E99999A, 0x3DCCCCCD, 0x3F000000, 0x40400000, 0x01000000, 0x7F000000,
]


def normal(generator, low, high, sign=None):
    exponent = generator.randint(max(low, -126), min(high, 127)) + 127
    if sign is None:
        sign = generator.getrandbits(1)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def subnormal(generator):
    return (generator.getrandbits(1) << 31) | generator.randint(1, 0x7FFFFF)


def short_significand(generator, width, low, high):
    significand = (generator.getrandbits(width - 1) << 1 | 1) if width > 1 else 1
    significand |= 1 << (width - 1)
    fraction = (significand << (24 - width)) & 0x7FFFFF
    exponent = generator.randint(low, high) + 127
    return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction


def exponent_of(bits):
    return ((bits >> 23) & 0xFF) - 127


def tie_distance(magnitude):
    shift = magnitude.bit_length() - 24
    if shift <= 0:
        return None
    remainder = magnitude & ((1 << shift) - 1)
    return abs(remainder - (1 << (shift - 1)))


def exact_fma_magnitude(a, b, c):
    kind_a, sign_a, mant_a, exp_a = pcu_fp.decode32(a)
    kind_b, sign_b, mant_b, exp_b = pcu_fp.decode32(b)
    kind_c, sign_c, mant_c, exp_c = pcu_fp.decode32(c)
    if kind_a != pcu_fp.FINITE or kind_b != pcu_fp.FINITE or kind_c not in (pcu_fp.FINITE, pcu_fp.ZERO):
        return None
    if kind_c == pcu_fp.ZERO:
        return mant_a * mant_b
    exp_p = exp_a + exp_b
    low = min(exp_p, exp_c)
    total = (-1) ** (sign_a ^ sign_b) * (mant_a * mant_b << (exp_p - low)) \
        + (-1) ** sign_c * (mant_c << (exp_c - low))
    return abs(total)


# fma operand classes

def fma_random(generator):
    return normal(generator, -60, 60), normal(generator, -60, 60), normal(generator, -120, 120)


def fma_aligned(generator):
    a = normal(generator, -30, 30)
    b = normal(generator, -30, 30)
    shift = generator.randint(-26, 26)
    exponent = max(-126, min(127, exponent_of(a) + exponent_of(b) + shift))
    c = (generator.getrandbits(1) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)
    return a, b, c


def fma_cancel(generator):
    a = normal(generator, -40, 40)
    b = normal(generator, -40, 40)
    product = pcu_fp.fma(a, b, 0)
    c = pcu_fp.negate(product)
    if generator.random() < 0.7:
        c = (c & 0xFF800000) | ((c + generator.randint(-4, 4)) & 0x7FFFFF)
    return a, b, c


def fma_tie(generator):
    best = None
    for _ in range(64):
        width_a = generator.randint(1, 24)
        width_b = generator.randint(max(1, 20 - width_a), min(24, 28 - width_a))
        a = short_significand(generator, width_a, -20, 20)
        b = short_significand(generator, width_b, -20, 20)
        if generator.random() < 0.3:
            c = 0
        else:
            width_c = generator.randint(1, 24)
            exponent = exponent_of(a) + exponent_of(b) + generator.randint(-3, 3)
            c = short_significand(generator, width_c, exponent, exponent)
        magnitude = exact_fma_magnitude(a, b, c)
        if not magnitude:
            continue
        distance = tie_distance(magnitude)
        if distance is None:
            continue
        if best is None or distance < best[0]:
            best = (distance, a, b, c)
        if distance <= 1:
            break
    if best is None:
        return fma_random(generator)
    return best[1:]


def fma_flush(generator):
    exponent_a = generator.randint(-100, -20)
    target = -126 + generator.randint(-2, 1)
    a = normal(generator, exponent_a, exponent_a)
    b = normal(generator, target - exponent_a, target - exponent_a)
    choice = generator.random()
    if choice < 0.4:
        c = generator.choice([0x00000000, 0x80000000])
    elif choice < 0.7:
        c = normal(generator, -126, -124)
    else:
        c = subnormal(generator)
    if generator.random() < 0.3:
        b = (b & 0xFF800000) | 0x7FFFFF
        a = (a & 0xFF800000) | generator.choice([0x7FFFFF, 0x7FFFFE, 0x000001, 0x000000])
    return a, b, c


def fma_overflow(generator):
    exponent_a = generator.randint(20, 100)
    target = 127 + generator.randint(-1, 1)
    a = normal(generator, exponent_a, exponent_a)
    b = normal(generator, target - exponent_a, target - exponent_a)
    choice = generator.random()
    if choice < 0.4:
        c = 0
    elif choice < 0.8:
        c = normal(generator, 100, 127)
    else:
        c = generator.choice([0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF])
    if generator.random() < 0.3:
        a = (a & 0xFF800000) | 0x7FFFFF
        b = (b & 0xFF800000) | generator.choice([0x7FFFFF, 0x000000, 0x000001])
    return a, b, c


def fma_special(generator):
    operands = [generator.choice(SPECIALS) if generator.random() < 0.6 else normal(generator, -20, 20)
                for _ in range(3)]
    if generator.random() < 0.3:
        operands[generator.randint(0, 2)] = subnormal(generator)
    return tuple(operands)


def fma_subnormal(generator):
    operands = [normal(generator, -30, 30) for _ in range(3)]
    for index in range(3):
        if generator.random() < 0.5:
            operands[index] = subnormal(generator)
    return tuple(operands)


# rcp and sqrt operand classes

def near_tie_pick(generator, function, candidates, low, high):
    best = None
    for _ in range(candidates):
        x = normal(generator, low, high, sign=0)
        distance = function(x)
        if best is None or distance < best[0]:
            best = (distance, x)
    return best[1]


def rcp_tie_distance(x):
    mantissa = pcu_fp.decode32(x)[2]
    quotient, remainder = divmod(1 << 80, mantissa)
    shift = quotient.bit_length() - 24
    low = quotient & ((1 << shift) - 1)
    return abs(low - (1 << (shift - 1)))


def sqrt_tie_distance(x):
    kind, sign, mantissa, exponent = pcu_fp.decode32(x)
    if exponent & 1:
        mantissa <<= 1
    root = math.isqrt(mantissa << 80)
    shift = root.bit_length() - 24
    low = root & ((1 << shift) - 1)
    return abs(low - (1 << (shift - 1)))


def rcp_operand(generator, share):
    if share < 0.30:
        return normal(generator, -126, 127)
    if share < 0.40:
        return generator.choice(SPECIALS)
    if share < 0.47:
        return subnormal(generator)
    if share < 0.62:
        x = normal(generator, 124, 127)
        return x | generator.choice([0, 0x7FFFFF, 0x7FFFFE]) if generator.random() < 0.3 else x
    if share < 0.87:
        x = near_tie_pick(generator, rcp_tie_distance, 40, -126, 127)
        return x | (generator.getrandbits(1) << 31)
    if share < 0.92:
        return (generator.getrandbits(1) << 31) | (generator.randint(1, 254) << 23) \
            | generator.choice([0, 0x7FFFFF, 0x000001, 0x400000])
    return normal(generator, -3, 3)


def sqrt_operand(generator, share):
    if share < 0.35:
        return normal(generator, -126, 127, sign=0)
    if share < 0.45:
        return generator.choice(SPECIALS)
    if share < 0.50:
        return subnormal(generator)
    if share < 0.55:
        return normal(generator, -126, 127, sign=1)
    if share < 0.80:
        return near_tie_pick(generator, sqrt_tie_distance, 40, -126, 127)
    if share < 0.90:
        root = generator.randint(1, 1 << 12)
        square = pcu_fp.fma(pcu_fp.float_to_fp32(float(root)), pcu_fp.float_to_fp32(float(root)), 0)
        scale = generator.randint(-60, 60) * 2
        exponent = ((square >> 23) & 0xFF) + scale
        return (square & 0x807FFFFF) | (max(1, min(254, exponent)) << 23)
    return generator.choice([0x00800000, 0x00800001, 0x7F7FFFFF, 0x7F7FFFFE, 0x01000000, 0x3F800000,
                             0x3F800001, 0x3F7FFFFF, 0x40000000, 0x40800000])


FMA_CLASSES = [
    (0.18, fma_random), (0.14, fma_aligned), (0.10, fma_cancel), (0.18, fma_tie),
    (0.12, fma_flush), (0.10, fma_overflow), (0.10, fma_special), (0.08, fma_subnormal),
]


def pick_class(generator):
    share = generator.random()
    for weight, function in FMA_CLASSES:
        if share < weight:
            return function
        share -= weight
    return FMA_CLASSES[0][1]


def write_vectors(directory, lines, seed):
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(seed)

    # fma
    counts = {"ties": 0, "flushed": 0, "overflow": 0, "nan": 0, "subnormal input": 0}
    with open(os.path.join(directory, "fma.hex"), "w") as handle:
        for _ in range(lines):
            a, b, c = pick_class(generator)(generator)
            expected = pcu_fp.fma(a, b, c)
            handle.write("%08x%08x%08x%08x\n" % (a, b, c, expected))
            magnitude = exact_fma_magnitude(a, b, c)
            if magnitude and tie_distance(magnitude) == 0:
                counts["ties"] += 1
            if expected & 0x7FFFFFFF == 0 and magnitude:
                counts["flushed"] += 1
            if expected & 0x7FFFFFFF == 0x7F800000:
                counts["overflow"] += 1
            if expected == pcu_fp.FP32_NAN:
                counts["nan"] += 1
            if any((x & 0x7F800000) == 0 and (x & 0x7FFFFF) for x in (a, b, c)):
                counts["subnormal input"] += 1
    print("fma.hex: %d lines, %s" % (lines, ", ".join("%s %d" % item for item in counts.items())))

    # rcp and sqrt
    for name, operand, function in (("rcp", rcp_operand, pcu_fp.rcp), ("sqrt", sqrt_operand, pcu_fp.sqrt)):
        specials = 0
        with open(os.path.join(directory, name + ".hex"), "w") as handle:
            for _ in range(lines):
                x = operand(generator, generator.random())
                result = function(x)
                handle.write("%08x%08x\n" % (x, result))
                if not pcu_fp.is_finite32(result) or result & 0x7FFFFFFF == 0:
                    specials += 1
        print("%s.hex: %d lines, %d with zero, infinite or NaN result" % (name, lines, specials))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(here, "..", "build", "model", "vectors"))
    parser.add_argument("--lines", type=int, default=LINES)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    write_vectors(os.path.normpath(options.out), options.lines, options.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
