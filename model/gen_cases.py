#!/usr/bin/env python3
# Testbench cases for tests/cases/ from the reference model, and their check

import argparse
import glob
import math
import os
import random
import sys

import pcu_fp
import pcu_model
from pcu_model import Camera, Chunk, Node

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_DIRECTORY = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))

WIDTH = 1920
HEIGHT = 1080


def fp16(value):
    value = max(-65504.0, min(65504.0, value)) if math.isfinite(value) else value
    return pcu_fp.float_to_fp16(value)


def q14_8(value):
    return max(-(1 << 21), min((1 << 21) - 1, round(value * 256)))


# tree building

class TreeNode:
    def __init__(self, center, radius=1.0, error=0.0, gaussians=None, children=None):
        self.center = center
        self.radius = radius
        self.error = error
        self.gaussians = gaussians or []
        self.children = children or []


def flatten(root):
    order = [root]
    first_child = {}
    position = 0
    while position < len(order):
        tree_node = order[position]
        first_child[id(tree_node)] = len(order)
        order.extend(tree_node.children)
        position += 1

    nodes = []
    gaussians = []
    for tree_node in order:
        assert len(tree_node.children) <= 15 and len(tree_node.gaussians) <= 127
        first_gaussian = len(gaussians) if tree_node.gaussians else 0
        gaussians.extend(tree_node.gaussians)
        nodes.append(Node(
            center=tuple(q14_8(v) for v in tree_node.center),
            radius=fp16(tree_node.radius),
            error=fp16(tree_node.error),
            first_child=first_child[id(tree_node)] if tree_node.children else 0,
            child_count=len(tree_node.children),
            first_gaussian=first_gaussian,
            gaussian_count=len(tree_node.gaussians),
        ))
    return nodes, gaussians


def covariance_fields(sigmas, rotation=None):
    if rotation is None:
        rotation = [[1, 0, 0], [0, 1, 0], [0, 0, 1]]
    matrix = [[sum(rotation[i][k] * sigmas[k] ** 2 * rotation[j][k] for k in range(3)) for j in range(3)]
              for i in range(3)]
    return [fp16(matrix[0][0]), fp16(matrix[0][1]), fp16(matrix[0][2]),
            fp16(matrix[1][1]), fp16(matrix[1][2]), fp16(matrix[2][2])]


def random_rotation(generator):
    q = [generator.gauss(0, 1) for _ in range(4)]
    norm = math.sqrt(sum(v * v for v in q))
    w, x, y, z = (v / norm for v in q)
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]


def gaussian(offset, covariance, opacity=0.8):
    # integer fields are raw FP16 patterns
    fields = list(offset) + [opacity]
    offset_x, offset_y, offset_z, opacity = (fp16(v) if isinstance(v, float) else v for v in fields)
    return [offset_x, offset_y, offset_z] + covariance + [opacity]


def random_gaussian(generator, spread, size):
    offset = [generator.uniform(-spread, spread) for _ in range(3)]
    sigmas = [size * generator.uniform(0.3, 1.0) for _ in range(3)]
    return gaussian(offset, covariance_fields(sigmas, random_rotation(generator)), generator.uniform(0.05, 1.0))


def view_point(camera, generator, margin=0.15, depth=(150.0, 250.0)):
    return camera.point_at(generator.uniform(margin, 1 - margin) * camera.width,
                           generator.uniform(margin, 1 - margin) * camera.height,
                           generator.uniform(*depth))


def internal(camera, generator, children, **keywords):
    return TreeNode(view_point(camera, generator, **keywords), radius=2.0, error=100.0, children=children)


def leaf(camera, generator, gaussians=None, **keywords):
    return TreeNode(view_point(camera, generator, **keywords), radius=1.0, error=0.01, gaussians=gaussians)


def random_gaussians(generator, count, spread=1.0, size=0.4):
    return [random_gaussian(generator, spread, size) for _ in range(count)]


# cameras

def main_camera():
    return Camera((10.0, 20.0, -50.0), (15.0, 18.0, 100.0), (0.0, 1.0, 0.0), 1000.0, WIDTH, HEIGHT,
                  1.0, 2000.0, threshold=1.5)


def second_camera():
    return Camera((-30.0, 25.0, -40.0), (12.0, 16.0, 120.0), (0.05, 1.0, 0.0), 800.0, WIDTH, HEIGHT,
                  2.0, 1500.0, threshold=2.0)


def axis_camera():
    return Camera((0.0, 0.0, -20.0), (0.0, 0.0, 0.0), (0.0, 1.0, 0.0), 1000.0, WIDTH, HEIGHT,
                  0.1, 1000.0)


def random_camera(generator):
    eye = [generator.uniform(-100, 100), generator.uniform(-100, 100), generator.uniform(-300, -100)]
    target = [generator.uniform(-50, 50), generator.uniform(-50, 50), generator.uniform(50, 300)]
    up = [generator.uniform(-0.3, 0.3), 1.0, generator.uniform(-0.3, 0.3)]
    return Camera(eye, target, up, generator.uniform(300, 2000), WIDTH, HEIGHT,
                  generator.uniform(0.1, 5.0), generator.uniform(500, 3000), generator.uniform(0.5, 4.0))


# cases

def workload_chunk(camera, tag, seed, with_gaussians=True):
    generator = random.Random(seed)
    sizes = [103, 103, 102, 102, 102]

    # root, 8 x 8 inner nodes, 439 leaves, Gaussians only under the last root child
    level2 = []
    for k in range(64):
        leaves = [leaf(camera, generator) for _ in range(7 if k < 55 else 6)]
        level2.append(internal(camera, generator, leaves))
    last_leaves = level2[63].children + level2[62].children
    if with_gaussians:
        for k, count in enumerate(sizes):
            last_leaves[k].gaussians = random_gaussians(generator, count)
    level1 = [internal(camera, generator, level2[8 * k:8 * k + 8]) for k in range(8)]
    nodes, gaussians = flatten(internal(camera, generator, level1))
    assert len(nodes) == 512 and len(gaussians) == (512 if with_gaussians else 0)
    return Chunk(tag, nodes, gaussians)


def case_workload():
    # Two full chunks without Gaussians lead, so the node window crosses chunk boundaries
    # while the Gaussian queue stays empty
    camera = main_camera()
    chunks = [workload_chunk(camera, tag, 100 + tag, with_gaussians=False) for tag in (5, 6)]
    chunks += [workload_chunk(camera, tag, 100 + tag) for tag in (1, 2, 3, 4)]
    return {"configs": [(0, camera.config())], "chunks": chunks, "expect": "workload", "window": True}


def spine_chunk(camera, tag, depth, seed):
    generator = random.Random(seed)

    # spine of the given depth with a side leaf of two Gaussians on every level
    bottom = leaf(camera, generator, random_gaussians(generator, 2))
    for level in range(depth - 2, -1, -1):
        side = leaf(camera, generator, random_gaussians(generator, 2))
        bottom = internal(camera, generator, [bottom, side])
    nodes, gaussians = flatten(bottom)
    return Chunk(tag, nodes, gaussians)


def octree_chunk(camera, tag, depth, seed):
    generator = random.Random(seed)

    # per level four ranges of eight, the first four of the last-pushed range descend
    def build(level):
        if level == depth - 1:
            return leaf(camera, generator, random_gaussians(generator, 1))
        children = []
        for k in range(8):
            if k < 4:
                children.append(build_group(level + 1, k == 3))
            else:
                children.append(leaf(camera, generator))
        return internal(camera, generator, children)

    def build_group(level, descend):
        if level == depth - 1:
            return leaf(camera, generator, random_gaussians(generator, 1))
        if descend:
            return build(level)
        leaves = [leaf(camera, generator, random_gaussians(generator, 1 if generator.random() < 0.25 else 0))
                  for _ in range(8)]
        return internal(camera, generator, leaves)

    nodes, gaussians = flatten(build(0))
    assert len(nodes) <= 512
    return Chunk(tag, nodes, gaussians)


def deep_chunk(camera, tag, seed):
    generator = random.Random(seed)

    # Every inner node has five children and only its first one descends. Four columns under
    # the root keep four nodes in flight per level until 16 entries are used or reserved, then
    # the third column goes on alone to level 14, whose five leaves at level 15 end the chunk.
    def column(level, bottom):
        if level == bottom:
            gaussians = (lambda: random_gaussians(generator, 2)) if bottom == 14 else (lambda: None)
            return internal(camera, generator, [leaf(camera, generator, gaussians()) for _ in range(5)])
        return internal(camera, generator, [column(level + 1, bottom)] + [leaf(camera, generator) for _ in range(4)])

    root = internal(camera, generator, [column(1, 4), column(1, 4), column(1, 14), column(1, 3),
                                        leaf(camera, generator)])
    nodes, gaussians = flatten(root)
    return Chunk(tag, nodes, gaussians)


def small_tree(camera, generator, tag, fanout=(4, 3), gaussians_per_leaf=2):
    level1 = []
    for _ in range(fanout[0]):
        leaves = [leaf(camera, generator, random_gaussians(generator, gaussians_per_leaf)) for _ in range(fanout[1])]
        level1.append(internal(camera, generator, leaves))
    nodes, gaussians = flatten(internal(camera, generator, level1))
    return Chunk(tag, nodes, gaussians)


def case_trees():
    camera = main_camera()
    generator = random.Random(200)
    beats = []
    chunks = []

    # legal one-spine chunk of depth 16 and the aborting one of depth 17
    chunks.append(spine_chunk(camera, 10, 16, 201))
    chunks.append(spine_chunk(camera, 11, 17, 202))

    # octree-like chunks of depth 9 and 10
    chunks.append(octree_chunk(camera, 12, 9, 203))
    chunks.append(octree_chunk(camera, 13, 10, 204))

    # backward child range in the middle of a legal tree
    backward = small_tree(camera, generator, 14, (5, 3))
    backward.nodes[3].first_child = 2
    chunks.append(backward)

    # child range past the node count
    past_nodes = small_tree(camera, generator, 15, (5, 3))
    past_nodes.nodes[4] = Node(center=past_nodes.nodes[4].center, radius=past_nodes.nodes[4].radius,
                               error=past_nodes.nodes[4].error, first_child=len(past_nodes.nodes) - 2,
                               child_count=3)
    chunks.append(past_nodes)

    # Gaussian range past the Gaussian count
    past_gaussians = small_tree(camera, generator, 16, (5, 3))
    past_gaussians.nodes[-1].first_gaussian = len(past_gaussians.gaussians) - 1
    past_gaussians.nodes[-1].gaussian_count = 2
    chunks.append(past_gaussians)

    # nodes shared by two parents on every level: legal ranges, 63 tests of 11 nodes
    shared = small_tree(camera, generator, 21, (2, 1), 1)
    template = shared.nodes[0]
    dag = []
    for index in range(11):
        children = (1, 2) if index == 0 else ((index + 1 + (index % 2), 2) if index < 9 else (0, 0))
        dag.append(Node(center=template.center, radius=template.radius, error=fp16(float("inf")),
                        first_child=children[0], child_count=children[1],
                        first_gaussian=index - 9 if index >= 9 else 0, gaussian_count=1 if index >= 9 else 0))
    chunks.append(Chunk(21, dag, shared.gaussians[:2]))

    # deepest stack of a legal chunk, and a small chunk whose root is pushed on top of it
    chunks.append(deep_chunk(camera, 23, 205))
    newer_generator = random.Random(206)
    newer = small_tree(camera, newer_generator, 24, (4, 3), 0)
    newer.nodes[-1].first_gaussian = 0
    newer.nodes[-1].gaussian_count = 2
    newer.gaussians = random_gaussians(newer_generator, 2)
    chunks.append(newer)

    for chunk in chunks:
        beats += chunk.beats()

    # node count 0, header alone with fill_last
    beats.append(pcu_model.header_beat(0, 4, 17, last=True))

    # node count 513, then a legal-looking header and two beats dropped up to fill_last
    beats.append(pcu_model.header_beat(513, 0, 18))
    beats.append(pcu_model.header_beat(1, 0, 99))
    beats.append((False, chunks[0].nodes[-1].encode()))
    beats.append((True, chunks[0].nodes[-1].encode()))

    # framing error: fill_last on the last node beat but one
    framing = small_tree(camera, generator, 19, (3, 2), 0)
    framing_beats = framing.beats()[:-1]
    framing_beats[-1] = (True, framing_beats[-1][1])
    beats += framing_beats

    # framing error: no fill_last at the counted end, dropped up to the next fill_last
    missing = small_tree(camera, generator, 22, (2, 2), 0)
    missing_beats = missing.beats()
    missing_beats[-1] = (False, missing_beats[-1][1])
    beats += missing_beats
    beats.append((False, missing_beats[1][1]))
    beats.append((True, missing_beats[2][1]))

    # good chunk after the errors
    beats += small_tree(camera, generator, 20, (4, 4)).beats()

    return {"configs": [(0, camera.config())], "beats": beats, "expect": "trees"}


def medium_chunk(camera, generator, tag, node_count, gaussian_count, inner=6):
    leaf_count = node_count - 1 - inner
    groups = [[] for _ in range(inner)]
    for k in range(leaf_count):
        groups[k % inner].append(leaf(camera, generator))
    leaves = [item for group in groups for item in group]
    for k in range(gaussian_count):
        leaves[k % len(leaves)].gaussians.append(random_gaussian(generator, 1.0, 0.4))
    root = internal(camera, generator, [internal(camera, generator, group) for group in groups])
    nodes, gaussians = flatten(root)
    assert len(nodes) == node_count and len(gaussians) == gaussian_count
    return Chunk(tag, nodes, gaussians)


def case_config():
    first = main_camera()
    second = second_camera()
    generator = random.Random(300)

    # two chunks on the first camera, three on the second; the last is the one started
    # while the first camera's MATRIX words are half rewritten
    chunks = [medium_chunk(first, generator, 30 + k, 61, 47) for k in range(5)]
    return {"configs": [(0, first.config()), (2, second.config())], "chunks": chunks, "expect": "config"}


def arith_gaussians():
    g = fp16
    iso = covariance_fields([2.0, 2.0, 2.0])
    small = covariance_fields([0.05, 0.05, 0.05])
    labels = []
    fields = []

    def add(label, offset, covariance, opacity=0.8):
        labels.append(label)
        fields.append(gaussian(offset, covariance, opacity))

    # node center sits on the axis at view depth 10 (world z -10), 100 pixels per unit
    add("isotropic sigma 200 px", (0, 0, 0), iso)
    add("needle along (1,3,0)", (0, 0, 0), [g(0.1), g(0.3), g(0.0), g(0.9), g(0.0), g(0.0)])
    add("needle off axis", (1.0, -0.5, 0), [g(0.1), g(0.3), g(0.0), g(0.9), g(0.0), g(0.0)])
    add("behind the camera, w < 0", (0, 0, -15.0), small)
    add("at the camera plane, w = 0", (0, 0, -10.0), small)
    add("w = 0 off axis", (1.5, -2.0, -10.0), small)
    add("subnormal offset", (0x0001, 0x83FF, 0x0200), small)
    add("subnormal covariance", (0.5, 0.5, 0), [0x0001, 0x8001, 0x03FF, 0x0100, 0x0000, 0x0010])
    add("subnormal opacity", (0.5, 0.5, 0), small, 0x0001)
    add("infinite offset", (0x7C00, 0, 0), small)
    add("negative infinite depth offset", (0, 0, 0xFC00), small)
    add("NaN offset", (0, 0x7E00, 0), small)
    add("infinite covariance", (0, 0, 0), [0x7C00, 0, 0, g(1.0), 0, g(1.0)])
    add("NaN covariance", (0, 0, 0), [g(1.0), 0x7E01, 0, g(1.0), 0, g(1.0)])
    add("infinite opacity", (0.2, 0.1, 0), small, 0x7C00)
    add("NaN opacity", (0.2, 0.1, 0), small, 0xFE00)
    add("zero opacity", (0.2, 0.1, 0), small, 0x0000)
    add("negative zero opacity", (0.2, 0.1, 0), small, 0x8000)

    # off the viewport on each side, then straddling each edge (half width 9.6, half height 5.4)
    add("off left", (-12.0, 0, 0), small)
    add("off right", (12.0, 0, 0), small)
    add("off top", (0, 7.0, 0), small)
    add("off bottom", (0, -7.0, 0), small)
    add("straddles left", (-9.6, 0.5, 0), covariance_fields([0.3, 0.3, 0.3]))
    add("straddles right", (9.6, 0.5, 0), covariance_fields([0.3, 0.3, 0.3]))
    add("straddles top", (0.5, 5.4, 0), covariance_fields([0.3, 0.3, 0.3]))
    add("straddles bottom", (0.5, -5.4, 0), covariance_fields([0.3, 0.3, 0.3]))
    add("corner straddle", (-9.6, 5.4, 0), covariance_fields([0.3, 0.3, 0.3]))
    add("just off left by radius", (-9.95, 0, 0), covariance_fields([0.01, 0.01, 0.01]))

    # huge and tiny covariances
    add("huge covariance", (0, 0, 0), [g(60000.0), 0, 0, g(60000.0), 0, g(60000.0)])
    add("sigma 4096 px", (0, 0, 0), covariance_fields([40.96, 40.96, 40.96]))
    add("sigma 5000 px", (0, 0, 0), covariance_fields([50.0, 50.0, 50.0]))
    add("zero covariance", (0.3, 0.3, 0), [0, 0, 0, 0, 0, 0])
    add("tiny covariance", (0.3, -0.3, 0), covariance_fields([1e-3, 1e-3, 1e-3]))
    add("negative covariance", (0, 0, 0), [g(-1.0), 0, 0, g(-1.0), 0, g(1.0)])
    add("negative diagonal, positive determinant", (0, 0, 0), [g(-0.0029), 0, 0, g(-0.0029), 0, 0])

    # an indefinite covariance with a small positive determinant passes the valid rule, and its
    # conic then overflows to an FP16 infinity (0x1438) or stays just finite (0x1437)
    add("indefinite, conic overflows", (0, 0, 0), [g(0.001), 0x1438, 0, g(0.001), 0, 0])
    add("indefinite, conic finite", (0, 0, 0), [g(0.001), 0x1437, 0, g(0.001), 0, 0])
    add("pixel position saturates, off screen", (400.0, 0, 0), covariance_fields([100.0, 100.0, 100.0]))
    add("elongated along z", (0.5, 0.2, 0), covariance_fields([0.01, 0.01, 3.0]))
    add("rotated ellipse", (-1.0, 1.0, 0), covariance_fields([1.0, 0.1, 0.3], random_rotation(random.Random(5))))
    return labels, fields


def large_gaussians(config, center):
    generator = random.Random(41)
    labels = []
    fields = []

    # large splats whose tile edges follow the low bits of both square roots
    for k in range(100):
        sigma = generator.uniform(0.5, 4.0)
        offset = (generator.uniform(-3.0, 3.0), generator.uniform(-2.0, 2.0), generator.uniform(-2.0, 2.0))
        labels.append("large splat %d" % k)
        fields.append(gaussian(offset, covariance_fields([sigma, sigma * generator.uniform(0.5, 1.0),
                                                          sigma], random_rotation(generator))))

    # Splats whose tile edges move when a root is slightly off, for operands with an even power
    # of two. They were picked from random large splats with the model, because the hundred
    # above leave every edge clear of such an error.
    for k, raw in enumerate([
        (0xC150, 0xB4F1, 0xBE70, 0x413F, 0xBCCF, 0xBD4D, 0x464E, 0xB64F, 0x463A),
        (0xBA36, 0xB8F9, 0xBD78, 0x3657, 0xB099, 0x303B, 0x36F1, 0x2F6D, 0x3740),
        (0x3F95, 0xAF7C, 0x3D96, 0x3BD4, 0x30DB, 0xAF10, 0x3CBE, 0x2B78, 0x3CE4),
        (0x381B, 0x33F1, 0x3432, 0x47CE, 0x25D6, 0x2FFB, 0x47AE, 0xB9B5, 0x43D1),
        (0x408C, 0x3D43, 0x3D92, 0x3E5D, 0x2C55, 0x2C88, 0x3DE2, 0xB107, 0x3DD4),
    ]):
        labels.append("tile edge on a root's low digits %d" % k)
        fields.append(gaussian(raw[:3], list(raw[3:])))

    return labels, fields


def case_arith():
    camera = axis_camera()
    config = camera.config()
    center = (0, 0, q14_8(-10.0))
    labels, fields = arith_gaussians()
    root = Node(center=center, radius=fp16(40.0), error=fp16(0.0),
                first_gaussian=0, gaussian_count=len(fields))
    large_labels, large_fields = large_gaussians(config, center)
    large_root = Node(center=center, radius=fp16(40.0), error=fp16(0.0),
                      first_gaussian=0, gaussian_count=len(large_fields))
    chunks = [Chunk(40, [root], fields), Chunk(41, [large_root], large_fields)]
    return {"configs": [(0, config)], "chunks": chunks, "expect": "arith", "labels": labels + large_labels}


def case_conflicts():
    camera = main_camera()
    generator = random.Random(500)
    chunks = [
        medium_chunk(camera, generator, 50, 101, 203, 7),
        medium_chunk(camera, generator, 51, 150, 0, 10),
        Chunk(52, [Node(center=tuple(q14_8(v) for v in view_point(camera, generator)), radius=fp16(1.0),
                        first_gaussian=0, gaussian_count=5)], random_gaussians(generator, 5)),
        medium_chunk(camera, generator, 53, 77, 130, 5),

        # chunk with many Gaussians, a single culled node, then one node without Gaussians that
        # lands in the half whose Gaussians still drain
        medium_chunk(camera, generator, 54, 40, 300, 3),
        Chunk(55, [Node(center=tuple(q14_8(v) for v in camera.point_at(-2000.0, 500.0, 200.0)),
                        radius=fp16(1.0))], []),
        Chunk(56, [Node(center=tuple(q14_8(v) for v in view_point(camera, generator)), radius=fp16(1.0))], []),
        medium_chunk(camera, generator, 57, 33, 66, 2),

        # Gaussians into the half whose Gaussian part chunk 54 still owns
        medium_chunk(camera, generator, 58, 20, 40, 2),
    ]
    return {"configs": [(0, camera.config())], "chunks": chunks, "expect": "conflicts"}


def case_stalls():
    camera = main_camera()
    generator = random.Random(600)
    sizes = [(61, 83, 4), (45, 70, 3), (72, 91, 5), (33, 60, 2)]
    chunks = [medium_chunk(camera, generator, 60 + k, nodes, gaussians, inner)
              for k, (nodes, gaussians, inner) in enumerate(sizes)]
    return {"configs": [(0, camera.config())], "chunks": chunks, "expect": "stalls"}


def case_resets():
    camera = main_camera()
    generator = random.Random(800)

    # small legal chunks, a single leaf among them
    sizes = [(1, 6, 0), (12, 20, 2), (30, 40, 3), (7, 9, 1), (23, 31, 2), (18, 0, 2), (26, 37, 3)]
    chunks = []
    for k, (nodes, gaussians, inner) in enumerate(sizes):
        if nodes == 1:
            center = tuple(q14_8(v) for v in view_point(camera, generator))
            chunks.append(Chunk(80 + k, [Node(center=center, radius=fp16(1.0), gaussian_count=gaussians)],
                                random_gaussians(generator, gaussians)))
        else:
            chunks.append(medium_chunk(camera, generator, 80 + k, nodes, gaussians, inner))
    return {"configs": [(0, camera.config())], "chunks": chunks, "expect": "resets"}


def random_tree(generator, camera, tag, node_limit, gaussian_limit):
    depth = generator.uniform(150.0, 400.0)
    center = camera.point_at(camera.width * generator.uniform(0.0, 1.0), camera.height * generator.uniform(0.0, 1.0),
                             depth)
    radius = depth * generator.uniform(0.3, 0.8)
    root = TreeNode(center, radius, radius * generator.uniform(0.05, 0.3))
    count = 1
    gaussian_count = 0
    frontier = [(root, 0)]
    while frontier:
        tree_node, level = frontier.pop(0)

        # Gaussians of about a third of the node size
        extra = min(generator.choice([0, 0, 1, 2, 4, 7]), gaussian_limit - gaussian_count)
        tree_node.gaussians = random_gaussians(generator, extra, tree_node.radius * 0.5, tree_node.radius * 0.3)
        gaussian_count += extra

        # children scattered inside the parent sphere, so some fall outside the view
        if level == 0 or (level < 9 and generator.random() < 0.8 - 0.07 * level):
            width = min(generator.randint(4 if level == 0 else 1, 9), node_limit - count)
            for _ in range(width):
                direction = [generator.gauss(0, 1) for _ in range(3)]
                norm = math.sqrt(sum(v * v for v in direction))
                offset = generator.uniform(0.0, 2.0) * tree_node.radius / norm
                child = TreeNode([tree_node.center[k] + direction[k] * offset for k in range(3)],
                                 tree_node.radius * generator.uniform(0.3, 0.6),
                                 tree_node.error * generator.uniform(0.4, 0.7))
                tree_node.children.append(child)
                frontier.append((child, level + 1))
            count += width
    nodes, gaussians = flatten(root)
    return Chunk(tag, nodes, gaussians)


def case_random():
    generator = random.Random(700)
    first = random_camera(generator)
    second = random_camera(generator)
    chunks = [random_tree(generator, first if k < 3 else second, 70 + k, 200, 160) for k in range(5)]
    return {"configs": [(0, first.config()), (3, second.config())], "chunks": chunks, "expect": "random"}


CASES = [
    ("workload", case_workload),
    ("trees", case_trees),
    ("config", case_config),
    ("arith", case_arith),
    ("conflicts", case_conflicts),
    ("stalls", case_stalls),
    ("resets", case_resets),
    ("random", case_random),
]


# file formats

def quiet_node_tests(nodes):
    # Every Gaussian sits in the root's last subtree, in at most five ranges, which the fetch's
    # range in service and four waiting entries hold without costing a pop its queue credit.
    # The count of tests outside that subtree stops short of the chunk's last tests, where pops
    # run out of work. A chunk without Gaussians never takes a credit, so all its tests count.
    root = nodes[0]
    if not any(node.gaussian_count for node in nodes):
        return len(nodes)
    if root.child_count == 0:
        return 0
    inside = set()
    frontier = [root.first_child + root.child_count - 1]
    while frontier:
        index = frontier.pop()
        inside.add(index)
        frontier += range(nodes[index].first_child, nodes[index].first_child + nodes[index].child_count)
    if any(node.gaussian_count and index not in inside for index, node in enumerate(nodes)):
        return 0
    return len(nodes) - len(inside)


def node_window(beats):
    # Node tests from the start of the stream, sent back to back, in which no pop can wait for
    # a queue credit: the leading chunks without Gaussians and the quiet tests of the first
    # chunk with Gaussians
    window = 0
    for chunk in pcu_model.split_stream(beats):
        if chunk.fill_abort:
            return window
        nodes = [Node.decode(word) for word in chunk.node_words]
        quiet = quiet_node_tests(nodes)
        window += quiet
        if quiet < len(nodes):
            return window
    return window


def meta_lines(results, configs, cfg_count, beat_count, window):
    lines = [cfg_count, beat_count, len(results), sum(len(result.splats) for result in results)]
    for result in results:
        lines += [result.meta_tag(), len(result.splats), result.tested, result.culled, result.emitted]
    if len(configs) > 1:
        lines += [len(configs[1][1].writes()), configs[1][0]]
    return lines + [window]


def splat_lines(results):
    return ["%048x" % splat for result in results for splat in result.splats]


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)


def case_files(configs, beats, window):
    cfg_lines = ["%03x%08x" % write for write in configs[0][1].writes()]
    files = {"cfg": cfg_lines, "fill": ["%033x" % ((last << 128) | data) for last, data in beats]}
    results = pcu_model.run_stream(beats, configs)
    files["splat"] = splat_lines(results)
    files["meta"] = ["%08x" % value for value in meta_lines(results, configs, len(cfg_lines), len(beats), window)]

    # second setting alone on every chunk, since the chunk that takes it depends on timing
    if len(configs) > 1:
        files["cfg2"] = ["%03x%08x" % write for write in configs[1][1].writes()]
        second = pcu_model.run_stream(beats, [(0, configs[1][1])])
        files["splat2"] = splat_lines(second)
        files["meta2"] = ["%08x" % value for value in meta_lines(second, configs, len(cfg_lines), len(beats), window)]
    return files, results


def write_case(directory, name, case):
    beats = case.get("beats") or [beat for chunk in case["chunks"] for beat in chunk.beats()]
    window = node_window(beats) if case.get("window") else 0
    files, results = case_files(case["configs"], beats, window)
    for kind, lines in files.items():
        write_hex(os.path.join(directory, "%s.%s.hex" % (name, kind)), lines)
    return beats, results


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def compare_lines(name, kind, got, want):
    if got == want:
        return []
    mismatches = [number for number, (a, b) in enumerate(zip(got, want)) if a != b]
    return ["%s.%s.hex: %d lines differ from the model (first at line %s), %d lines in the file, %d from the model"
            % (name, kind, len(mismatches), mismatches[:1], len(got), len(want))]


def check_case(directory, name):
    def path(kind):
        return os.path.join(directory, "%s.%s.hex" % (name, kind))

    meta = read_hex(path("meta"))
    cfg = read_hex(path("cfg"))
    fill = read_hex(path("fill"))
    if len(meta) < 4:
        return ["%s.meta.hex is too short" % name]

    # setting, switch point and node window are inputs; everything else is recomputed
    configs = [(0, pcu_model.Config.from_writes([(line >> 32, line & 0xFFFFFFFF) for line in cfg]))]
    chunk_lines = 4 + 5 * meta[2]
    second = os.path.exists(path("cfg2"))
    if second:
        cfg2 = read_hex(path("cfg2"))
        if len(meta) <= chunk_lines + 1:
            return ["%s.meta.hex has no switch line" % name]
        configs.append((meta[chunk_lines + 1],
                        pcu_model.Config.from_writes([(line >> 32, line & 0xFFFFFFFF) for line in cfg2])))
    beats = [(bool(line >> 128), line & ((1 << 128) - 1)) for line in fill]
    window = node_window(beats) if meta[-1] else 0
    files, _ = case_files(configs, beats, window)

    problems = []
    for kind, lines in files.items():
        if kind in ("cfg", "cfg2", "fill"):
            continue
        problems += compare_lines(name, kind, read_hex(path(kind)), [int(line, 16) for line in lines])
    if os.path.exists(path("splat2")) != second or os.path.exists(path("meta2")) != second:
        problems.append("%s: splat2 and meta2 files must exist exactly when cfg2 does" % name)
    return problems


# case properties

def splat_valid(word):
    x0, y0, x1, y1 = pcu_model.unpack_splat(word)["box"]
    return x0 <= x1 and y0 <= y1


def check_expectations(name, case, results):
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append("%s: %s" % (name, text))

    kind = case["expect"]
    if kind == "workload":
        for chunk, result in zip(case["chunks"], results):
            expect(not result.abort and result.tested == 512 and result.culled == 0, "chunk %d tree" % result.tag)
            expect(len(result.splats) == len(chunk.gaussians) and all(splat_valid(s) for s in result.splats),
                   "chunk %d: every Gaussian in view" % result.tag)
            expect(len(chunk.beats()) == (1153 if chunk.gaussians else 513), "full chunk of 1,153 or 513 beats")
            quiet = quiet_node_tests(chunk.nodes)
            expect(quiet >= 350, "chunk %d has only %d node tests before its Gaussians" % (chunk.tag, quiet))
        heavy = [chunk for chunk in case["chunks"] if chunk.gaussians]
        expect(len(heavy) >= 3 and all(len(chunk.gaussians) == 512 for chunk in heavy),
               "at least three full chunks with Gaussians")
        window = node_window([beat for chunk in case["chunks"] for beat in chunk.beats()])
        expect(window >= 1016 and window > results[0].tested,
               "node window %d: at least 1,000 tests past the first 16, across a chunk boundary" % window)
        tags = [chunk.tag for chunk in case["chunks"]]
        expect(all(len(set(tags[k:k + 5])) == len(tags[k:k + 5]) for k in range(len(tags))),
               "tags of five consecutive chunks distinct")
    if kind == "trees":
        flags = [(result.tag, result.abort, result.fill_abort) for result in results]
        expect(flags == [(10, False, False), (11, True, False), (12, False, False), (13, False, False),
                         (14, True, False), (15, True, False), (16, True, False), (21, True, False),
                         (23, False, False), (24, False, False), (17, True, True),
                         (18, True, True), (19, True, True), (22, True, True), (20, False, False)], "abort flags %s" % flags)
        expect(results[0].tested == 31 and results[2].tested == 233 and results[3].tested == 265,
               "tree sizes")
        expect(results[8].tested == 131 and len(results[8].splats) == 10 and results[9].tested == 17
               and len(results[9].splats) == 2, "deep chunk and the chunk behind it")
    if kind == "arith":
        registers = arith_registers(case)
        needle = registers[1]
        expect(pcu_fp.value32(needle["det"]) <= 0, "needle determinant %s" % pcu_fp.value32(needle["det"]))
        iso = pcu_model.unpack_splat(results[0].splats[0])
        expect(iso["conic"][1] == 0 and iso["conic"][0] == iso["conic"][2] and splat_valid(results[0].splats[0]),
               "isotropic conic")
    if kind == "config":
        first, second = case["configs"][0][1], case["configs"][1][1]
        expect(all(a != b for a, b in zip(first.matrix[:8], second.matrix[:8])), "MATRIX0..7 differ")
    if kind in ("config", "conflicts", "stalls", "resets", "random"):
        for result in results:
            expect(not result.abort, "chunk %d is legal" % result.tag)
    return failures


def arith_registers(case):
    config = case["configs"][0][1]
    chunk = case["chunks"][0]
    return [pcu_model.project_registers(config, chunk.nodes[0].center, fields) for fields in chunk.gaussians]


def describe_arith(case, results):
    config = case["configs"][0][1]
    chunk = case["chunks"][0]
    for label, fields, word in zip(case["labels"], chunk.gaussians, results[0].splats):
        splat = pcu_model.unpack_splat(word)
        registers = pcu_model.splat_fields(config, chunk.nodes[0].center, fields)["registers"]
        print("  %-40s valid %d box %-18s w %-12.6g det %-12.6g conic %s" % (
            label, splat_valid(word), splat["box"], pcu_fp.value32(registers["w"]),
            pcu_fp.value32(registers["det"]), " ".join("%04x" % c for c in splat["conic"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="re-run the model on the written files")
    parser.add_argument("--dir", default=CASE_DIRECTORY)
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    if options.check:
        names = sorted(os.path.basename(path)[:-len(".meta.hex")]
                       for path in glob.glob(os.path.join(options.dir, "*.meta.hex")))
        failed = 0
        for name in names:
            try:
                problems = check_case(options.dir, name)
            except (OSError, ValueError, IndexError) as error:
                problems = ["cannot be read: %s" % error]
            for problem in problems:
                print("FAIL %s: %s" % (name, problem))
            failed += bool(problems)
        if not names:
            print("FAIL no cases found in %s" % options.dir)
            return 1
        print("case check: %d passed, %d failed" % (len(names) - failed, failed))
        return 1 if failed else 0

    os.makedirs(options.dir, exist_ok=True)
    failures = []
    total_bytes = 0
    for name, builder in CASES:
        case = builder()
        beats, results = write_case(options.dir, name, case)
        failures += check_expectations(name, case, results)
        splat_total = sum(len(result.splats) for result in results)
        valid_total = sum(splat_valid(splat) for result in results for splat in result.splats)
        print("%-10s %5d beats %3d chunks %5d splats (%d valid)" % (name, len(beats), len(results), splat_total,
                                                                   valid_total))
        for result in results:
            print("  chunk %3d: tested %3d culled %3d emitted %3d splats %3d peak stack %2d%s" % (
                result.tag, result.tested, result.culled, result.emitted, len(result.splats), result.peak_stack,
                " aborted at fill" if result.fill_abort else " aborted" if result.abort else ""))
        if name == "workload":
            print("  node window %d (node tests from the start of the stream with no pop waiting for a credit)"
                  % node_window(beats))
        if name == "arith" and options.verbose:
            describe_arith(case, results)
        for path in glob.glob(os.path.join(options.dir, name + ".*.hex")):
            total_bytes += os.path.getsize(path)
    print("wrote %s (%d bytes)" % (options.dir, total_bytes))
    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
