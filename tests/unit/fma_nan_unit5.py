#!/usr/bin/env python3
"""Reference model with multiply-add unit 5 blind to a NaN in a or b (mutant 23)."""

import argparse
import copy
import os
import random
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, "..", "..")
sys.path.insert(0, os.path.join(root, "model"))

import gen_cases  # noqa: E402
import pcu_fp  # noqa: E402
import pcu_model  # noqa: E402
from pcu_fp import fma, rcp, sqrt, negate  # noqa: E402

# Operations that the projection's schedule puts on unit 5 with six
# multiply-add units, by their names in the RTL's operation table
MAC_COUNT = 6
UNIT5 = {"T01", "J01", "JS01_0", "JS01", "C_0", "C_1", "C", "KC", "DISC", "LAM"}

ALL_OPERATIONS = {
    "MX", "MY", "MZ", "X0", "X1", "XC", "Y0", "Y1", "YC", "W0", "W1", "W", "PX", "PY",
    "T00", "T01", "T02", "T10", "T11", "T12", "J00", "J01", "J02", "J10", "J11", "J12",
    "JS00_0", "JS00_1", "JS00", "JS01_0", "JS01_1", "JS01", "JS02_0", "JS02_1", "JS02",
    "JS10_0", "JS10_1", "JS10", "JS11_0", "JS11_1", "JS11", "JS12_0", "JS12_1", "JS12",
    "A_0", "A_1", "A", "B_0", "B_1", "B", "C_0", "C_1", "C",
    "BB", "DET", "KA", "KB", "KC", "S", "MID", "DISC", "LAM", "RAD",
}

SPECIALS32 = [0x7FC00000, 0xFFC00001, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x7F7FFFFF,
              0xFF7FFFFF, 0x00800000, 0x7F000000, 0x0C000000, 0x3F800000, 0xBF800000]
SPECIALS16 = [0x7E00, 0xFE01, 0x7C00, 0xFC00, 0x0000, 0x8000, 0x7BFF, 0xFBFF, 0x0001, 0x3C00, 0xBC00]
OPACITY = 0x3A66


original_decode32 = pcu_fp.decode32


def decode32_nan_blind(bits):
    if pcu_fp.is_nan32(bits):
        return pcu_fp.FINITE, bits >> 31, (bits & 0x7FFFFF) | 0x800000, 255 - 150
    return original_decode32(bits)


def fma_nan_blind(a, b, c):
    """The faulty unit: a NaN in a or b goes through as a number with exponent 255."""
    if pcu_fp.is_nan32(c) or not (pcu_fp.is_nan32(a) or pcu_fp.is_nan32(b)):
        return fma(a, b, c)

    # The model's own fma runs with a decoder that reads NaN as finite, so
    # that the rest of the arithmetic stays the model's
    pcu_fp.decode32 = decode32_nan_blind
    try:
        return fma(a, b, c)
    finally:
        pcu_fp.decode32 = original_decode32


class Units:
    """Multiply-add by operation name, with the fault on the named operations."""

    def __init__(self, faulty):
        self.faulty = faulty
        self.nan_inputs = 0

    def __call__(self, name, a, b, c):
        if name not in self.faulty:
            return fma(a, b, c)
        if pcu_fp.is_nan32(a) or pcu_fp.is_nan32(b):
            self.nan_inputs += 1
        return fma_nan_blind(a, b, c)


def project_registers(config, center, fields, op):
    """pcu_model.project_registers with every multiply-add named."""
    M = config.matrix
    ox, oy, oz, sxx, sxy, sxz, syy, syz, szz, _ = [pcu_fp.fp16_to_fp32(value) for value in fields]
    cx, cy, cz = (pcu_fp.q14_8_to_fp32(value & 0x3FFFFF) for value in center)
    one = pcu_fp.FP32_ONE
    zero = pcu_model.ZERO
    low_pass = pcu_fp.FP32_LOW_PASS

    # mean and clip position
    mx = op("MX", ox, one, cx)
    my = op("MY", oy, one, cy)
    mz = op("MZ", oz, one, cz)
    xc = op("XC", M[0], mx, op("X1", M[1], my, op("X0", M[2], mz, M[3])))
    yc = op("YC", M[4], mx, op("Y1", M[5], my, op("Y0", M[6], mz, M[7])))
    w = op("W", M[12], mx, op("W1", M[13], my, op("W0", M[14], mz, M[15])))
    rw = rcp(w)
    px = op("PX", xc, rw, zero)
    py = op("PY", yc, rw, zero)

    # Jacobian
    t = {}
    j = {}
    for row, p in ((0, px), (1, py)):
        for k in range(3):
            t[row, k] = op("T%d%d" % (row, k), negate(p), M[12 + k], M[4 * row + k])
            j[row, k] = op("J%d%d" % (row, k), t[row, k], rw, zero)

    # J Sigma and J Sigma J^T
    sigma = [[sxx, sxy, sxz], [sxy, syy, syz], [sxz, syz, szz]]
    js = {}
    for row in range(2):
        for col in range(3):
            name = "JS%d%d" % (row, col)
            total = zero
            for k, suffix in enumerate(("_0", "_1", "")):
                total = op(name + suffix, j[row, k], sigma[k][col], total)
            js[row, col] = total

    def chain(name, row, j_row, start):
        total = start
        for k, suffix in enumerate(("_0", "_1", "")):
            total = op(name + suffix, js[row, k], j[j_row, k], total)
        return total

    a = chain("A", 0, 0, low_pass)
    b = chain("B", 0, 1, zero)
    c = chain("C", 1, 1, low_pass)

    # conic and radius
    bb = op("BB", b, b, zero)
    det = op("DET", a, c, negate(bb))
    rd = rcp(det)
    ka = op("KA", c, rd, zero)
    kb = op("KB", negate(b), rd, zero)
    kc = op("KC", a, rd, zero)
    s = op("S", a, one, c)
    mid = op("MID", s, pcu_fp.FP32_HALF, zero)
    disc = op("DISC", mid, mid, negate(det))
    floored = disc
    if pcu_fp.is_nan32(disc) or not pcu_model._greater_equal(disc, pcu_fp.FP32_DISC_FLOOR):
        floored = pcu_fp.FP32_DISC_FLOOR
    q = sqrt(floored)
    lam = op("LAM", q, one, mid)
    sl = sqrt(lam)
    rad = op("RAD", sl, pcu_fp.FP32_THREE, zero)

    return dict(mx=mx, my=my, mz=mz, xc=xc, yc=yc, w=w, rw=rw, px=px, py=py, a=a, b=b, c=c,
                det=det, ka=ka, kb=kb, kc=kc, disc=disc, lam=lam, rad=rad)


def record(config, center, fields, units):
    model_registers = pcu_model.project_registers
    pcu_model.project_registers = lambda cf, ce, fi: project_registers(cf, ce, fi, units)
    try:
        return pcu_model.project(config, 5, 0, center, fields)
    finally:
        pcu_model.project_registers = model_registers


def mac_count():
    text = open(os.path.join(root, "rtl", "pcu.sv")).read()
    match = re.search(r"parameter\s+int\s+MAC_COUNT\s*=\s*(\d+)", text)
    if not match:
        sys.exit("fma_nan_unit5: no MAC_COUNT in rtl/pcu.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=200000)
    parser.add_argument("--control", type=int, default=5000,
                        help="samples, from the first, that also run with the fault on every unit")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    # The list of unit 5's operations holds for one unit count only
    if mac_count() != MAC_COUNT:
        sys.exit("fma_nan_unit5: MAC_COUNT is %d, the unit-5 list is for %d" % (mac_count(), MAC_COUNT))
    if not UNIT5 <= ALL_OPERATIONS:
        sys.exit("fma_nan_unit5: unknown operation in the unit-5 list")

    generator = random.Random(args.seed)

    def word32():
        r = generator.random()
        if r < 0.25:
            return generator.choice(SPECIALS32)
        if r < 0.4:
            return generator.getrandbits(32)
        return pcu_fp.float_to_fp32(generator.uniform(-3, 3) * 10 ** generator.randint(-3, 4))

    def word16():
        r = generator.random()
        if r < 0.2:
            return generator.choice(SPECIALS16)
        if r < 0.3:
            return generator.getrandbits(16)
        return pcu_fp.float_to_fp16(generator.uniform(-2, 2) * 10 ** generator.randint(-2, 2))

    camera = gen_cases.axis_camera().config()
    valid = 0
    with_nan = 0
    differ = 0
    control_samples = min(args.control, args.samples)
    control_differ = 0

    for sample in range(args.samples):

        # Setting and record: 30% of the matrix words replaced
        config = copy.copy(camera)
        config.matrix = list(camera.matrix)
        for k in range(16):
            if generator.random() < 0.3:
                config.matrix[k] = word32()
        center = tuple(generator.randrange(-(1 << 21), 1 << 21) if generator.random() < 0.5 else 0
                       for _ in range(3))
        fields = [word16() for _ in range(9)] + [OPACITY]

        reference = pcu_model.project(config, 5, 0, center, fields)
        valid += pcu_model.splat_fields(config, center, fields)["valid"]

        # Without the fault the named projection is the model
        registers = project_registers(config, center, fields, Units(set()))
        if registers != pcu_model.project_registers(config, center, fields):
            sys.exit("fma_nan_unit5: sample %d: named projection differs from the model" % sample)

        units = Units(UNIT5)
        faulty = record(config, center, fields, units)
        with_nan += units.nan_inputs > 0
        if faulty != reference:
            differ += 1
            print("differs: sample %d matrix %s center %s fields %s"
                  % (sample, [hex(m) for m in config.matrix], center, [hex(f) for f in fields]))

        if sample < control_samples:
            control_differ += record(config, center, fields, Units(ALL_OPERATIONS)) != reference

    print("valid reference splats %d" % valid)
    print("samples %d, with a NaN at a unit-5 a or b input %d, records that differ %d"
          % (args.samples, with_nan, differ))
    print("control, the fault on every unit: %d of %d records differ" % (control_differ, control_samples))

    if control_differ == 0:
        sys.exit("fma_nan_unit5: FAIL, the control shows no change, so the run cannot see the fault")
    if with_nan == 0:
        sys.exit("fma_nan_unit5: FAIL, no NaN reached unit 5")
    if differ != 0:
        sys.exit("fma_nan_unit5: FAIL, %d records differ" % differ)
    print("fma_nan_unit5: PASS")


if __name__ == "__main__":
    main()
