# Arithmetic cases (more_*) that steer chosen operands into the node test and the projection units

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pcu_fp
from gen_cases import fp16, gaussian, covariance_fields
from pcu_model import Chunk, Node


# Q8 distance offset that keeps every side plane clear of any node
SIDE_CLEAR = (1 << 23) - 1


def word(value):
    return pcu_fp.float_to_fp32(value)


def plain_config(matrix, depth, near=0.5, far=4096.0):
    # Side planes read a constant offset and the depth row reads depth (in 2^-8 units) for every
    # node, so the node test depends on NEAR, FAR and the node radius alone
    config = gen_cases.axis_camera().config()
    config.rows = [(0, 0, 0, SIDE_CLEAR)] * 4 + [(0, 0, 0, depth)]
    config.near = word(near) if isinstance(near, float) else near
    config.far = word(far) if isinstance(far, float) else far
    config.matrix = [word(value) if isinstance(value, float) else value for value in matrix]
    return config


def screen_matrix(w, scale=100.0, x0=960.0, y0=540.0):
    # Constant w, so the reciprocal is exact for a power of two; px = x0 + scale mx, py = y0 - scale my
    return [scale * w, 0.0, 0.0, x0 * w,
            0.0, -scale * w, 0.0, y0 * w,
            0.0, 0.0, 0.0, 0.0,
            0.0, 0.0, 0.0, w]


def leaf(center, gaussian_count, first_gaussian=0, radius=1.0):
    return Node(center=tuple(gen_cases.q14_8(v) for v in center), radius=fp16(radius), error=fp16(0.0),
                first_gaussian=first_gaussian, gaussian_count=gaussian_count)


def small_gaussians(count, spread=0.4):
    shape = covariance_fields([0.05, 0.03, 0.04])
    return [gaussian((spread * (k % 3 - 1), spread * (k // 3 % 3 - 1), 0.0), shape) for k in range(count)]


def root(child_count, radius=64.0):
    # error far above any depth, so the root always descends
    return Node(center=(0, 0, 0), radius=fp16(radius), error=fp16(60000.0), first_child=1,
                child_count=child_count)


# NEAR: a node whose depth plus radius equals NEAR in fixed point is kept, one step less is culled.
# NEAR = 4096 puts fraction bit 3 on the 2^-8 step, so the low fraction bits of NEAR decide nodes.
def case_near_edge():
    depth = 4096 * 256 - 1
    config = plain_config(screen_matrix(8192.0), depth, near=4096.0, far=65536.0)
    radii = [0.0, 1.0 / 256, 2.0 / 256, 9.0 / 256]
    nodes = [root(len(radii))] + [leaf((0.0, 0.0, 0.0), 1, first_gaussian=k, radius=r) for k, r in enumerate(radii)]
    return {"configs": [(0, config)], "chunks": [Chunk(110, nodes, small_gaussians(len(radii)))], "expect": None}


# Reciprocal of a w whose exponent is 0xF7 with a nonzero fraction, one bit away from the NaN code
def case_rcp_high():
    w = 1.5 * 2.0 ** 120
    config = plain_config(screen_matrix(w, x0=80.0, y0=80.0), 200 * 256)
    fields = small_gaussians(4, spread=0.3)
    nodes = [root(1), leaf((0.0, 0.0, 0.0), len(fields))]
    return {"configs": [(0, config)], "chunks": [Chunk(113, nodes, fields)], "expect": None}


# Infinity times a finite mean plus an infinity of the other sign, in the first x partial sum
def case_inf_cancel():
    config = plain_config(screen_matrix(8192.0), 200 * 256)
    config.matrix[2] = pcu_fp.FP32_INF
    config.matrix[3] = pcu_fp.FP32_INF | pcu_fp.FP32_SIGN
    fields = small_gaussians(3, spread=0.3)
    nodes = [root(1), leaf((0.0, 0.0, 2.0), len(fields))]
    return {"configs": [(0, config)], "chunks": [Chunk(114, nodes, fields)], "expect": None}


def forest(tag, leaves):
    # root, up to 15 inner nodes, up to 15 leaves each; a leaf is (center, Gaussian fields)
    groups = [leaves[k:k + 15] for k in range(0, len(leaves), 15)]
    assert len(groups) <= 15
    nodes = [Node(center=(0, 0, 0), radius=fp16(64.0), error=fp16(60000.0), first_child=1,
                  child_count=len(groups))]
    for group in groups:
        nodes.append(Node(center=(0, 0, 0), radius=fp16(64.0), error=fp16(60000.0), child_count=len(group)))
    gaussians = []
    for number, group in enumerate(groups):
        nodes[1 + number].first_child = len(nodes)
        for center, fields in group:
            nodes.append(Node(center=tuple(gen_cases.q14_8(v) for v in center), radius=fp16(1.0),
                              error=fp16(0.0), first_gaussian=len(gaussians), gaussian_count=len(fields)))
            gaussians.extend(fields)
    return Chunk(tag, nodes, gaussians)


def y_chain_config(scale, w):
    # y = M5 my - mz, taken from the second y partial sum; x and w are constants
    matrix = [0.0, 0.0, 0.0, 960.0 * w,
              0.0, scale * (1.0 + 2.0 ** -23), -1.0, 0.0,
              0.0, 0.0, 0.0, 0.0,
              0.0, 0.0, 0.0, w]
    return plain_config(matrix, 200 * 256, near=2.0 ** -100)


def mean_leaf(my, mz, shape):
    # my and mz as node center (multiples of 2^-8) plus an FP16 offset
    center_y = math.floor(my * 256) / 256
    center_z = math.floor(mz * 256) / 256
    return ((0.0, center_y, center_z), [gaussian((0.0, my - center_y, mz - center_z), shape)])


# Leading one of the second y partial sum at every window position: exact cancellation for the
# low positions, then a c term above the product. The mean is read back as py at w = 2^-36.
def case_y_leading():
    shape = covariance_fields([0.2, 0.2, 0.2])
    leaves = []
    for position in range(1, 75):
        for below in (0, 1):
            if position <= 23:
                m = (1 << (position - 1)) + (below << (position - 2) if position >= 2 else 0)
                my, mz = 4096.0 + m * 2.0 ** -11, 4096.0 + (m + 1) * 2.0 ** -11
            elif position <= 46:
                t = position - 24
                n = (1 << 22) + 1 - (1 << t) - (below << (t - 1) if t >= 1 else 0)
                if n < 0 or (below and t == 0):
                    continue
                my, mz = 6144.0, 4096.0 + n * 2.0 ** -11
            elif position == 47:
                my, mz = (6144.0 if below else 4096.0), 0.0
            else:
                base = 2.0 ** -13 if position == 74 else 2.0 ** -14
                my = base
                mz = -base * 2.0 ** (position - 47) * (1.5 if below else 1.0)
                if mz < -8192.0:
                    continue
            leaves.append(mean_leaf(my, mz, shape))
    return {"configs": [(0, y_chain_config(1.0, 2.0 ** -36))], "chunks": [forest(115, leaves)], "expect": None}


# Round to nearest even of the second y partial sum when c lies at or below the window's end:
# c a power of two at shift 72 or 73 (inside) and 79 to 81 (all in the sticky bit), with the
# product exactly half an ulp past a representable value. The mean is read back as py at w = 2^38.
def case_y_sticky():
    shape = covariance_fields([0.2, 0.2, 0.2])
    leaves = [
        mean_leaf(6144.0 + 2.0 ** -10, 128.0, shape),
        mean_leaf(6144.0, 1.0, shape),
        mean_leaf(6144.0 + 2.0 ** -10, 64.0, shape),
        mean_leaf(6144.0, 0.5, shape),
        mean_leaf(6144.0, 0.25, shape),
        mean_leaf(6144.0, -1.0, shape),
    ]
    return {"configs": [(0, y_chain_config(2.0 ** 40, 2.0 ** 38))], "chunks": [forest(116, leaves)], "expect": None}


def random_shapes(seed, count):
    generator = random.Random(seed)
    return [covariance_fields([generator.uniform(0.05, 2.0) for _ in range(3)], gen_cases.random_rotation(generator))
            for _ in range(count)]


def t_config(px, m12, m0, m13=0.0, m1=0.0, m2=0.0, m4=0.0, m5=10.0, m6=0.0, m7=0.0):
    # w = 1 and means at the node center 0, so px = M3, py = M7, T00 = M0 - px M12,
    # T01 = M1 - px M13 and the second Jacobian row is M4, M5, M6
    matrix = [m0, m1, m2, px,
              m4, m5, m6, m7,
              0.0, 0.0, 0.0, 0.0,
              m12, m13, 0.0, 1.0]
    return plain_config(matrix, 200 * 256)


# T00 = M0 - px M12 cancels to 2 units of the product's last place, so the multiply-add that
# computes it sees its leading one at window bit 2
def case_t_cancel():
    config = t_config(1.0 + 2.0 ** -23, 2.0 ** 48 * (1.0 + 2.0 ** -22), 2.0 ** 48 * (1.0 + 3 * 2.0 ** -23))
    fields = [gaussian((0.0, 0.0, 0.0), shape) for shape in random_shapes(117, 8)]
    nodes = [root(1), leaf((0.0, 0.0, 0.0), len(fields))]
    return {"configs": [(0, config)], "chunks": [Chunk(117, nodes, fields)], "expect": None}


# T00 = M0 - px M12 and T01 = M1 - px M13 with products exactly half an ulp past a representable
# value. M0 lies wholly in the sticky bit (shift 87) and M1 has its last one at fraction bit 8
# inside the window (shift 51), so either rounding step moves the result by one ulp. The
# covariances were picked from random ones with the model, as those for which a one-ulp change
# of J00 or J01 moves an FP16 conic term.
ROUNDING_SHAPES = [
    (0x3DD0, 0x356E, 0xBE04, 0x44AA, 0xBFAB, 0x4030),
    (0x3499, 0x28F0, 0xB126, 0x363A, 0x2DFF, 0x3017),
    (0x43DA, 0x439E, 0x3DF6, 0x4431, 0x3E2D, 0x3AC5),
    (0x40BF, 0x41C1, 0xADE8, 0x46CB, 0x3A6C, 0x35D6),
    (0x344D, 0x30D6, 0xB5B4, 0x4197, 0xBCD8, 0x3AD5),
    (0x3F5C, 0xB8EA, 0x3A11, 0x3F29, 0xB985, 0x3F8D),
]


def case_t_round():
    config = t_config(0x3FA00003, 0x41400000, 0xA3000000, m13=0x41AD1B80, m1=0x358EA500,
                      m2=5.0, m4=3.0, m5=20.0, m6=-7.0, m7=2.0)
    fields = [gaussian((0.0, 0.0, 0.0), list(shape)) for shape in ROUNDING_SHAPES]
    nodes = [root(1), leaf((0.0, 0.0, 0.0), len(fields))]
    return {"configs": [(0, config)], "chunks": [Chunk(127, nodes, fields)], "expect": None}


# T10 = M4 - py M12 with py = 1 + 2^-23 and M4 above the product, so the leading one of that
# multiply-add sits at a window position set by the exponent of M4
def t10_case(tag, m12, m4):
    def build():
        config = t_config(0.0, m12, 4.0, m1=0.5, m2=0.25, m4=m4, m5=6.0, m6=1.0, m7=1.0 + 2.0 ** -23)
        fields = [gaussian((0.0, 0.0, 0.0), shape) for shape in random_shapes(tag, 6)]
        nodes = [root(1), leaf((0.0, 0.0, 0.0), len(fields))]
        return {"configs": [(0, config)], "chunks": [Chunk(tag, nodes, fields)], "expect": None}
    return build


def leading(tag, position):
    return t10_case(tag, 2.0 ** 20, 1.5 * 2.0 ** (position - 27))


CASES = [
    ("more_near_edge", case_near_edge),
    ("more_rcp_high", case_rcp_high),
    ("more_inf_cancel", case_inf_cancel),
    ("more_y_leading", case_y_leading),
    ("more_y_sticky", case_y_sticky),
    ("more_t_cancel", case_t_cancel),
    ("more_t_round", case_t_round),
    ("more_t10_lead68", leading(126, 68)),
]

