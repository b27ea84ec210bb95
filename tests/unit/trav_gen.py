#!/usr/bin/env python3
"""Writes the traversal unit cases (tests/cases/unit/trav_*.hex) and the node-test vectors.

The case files are generated and committed; rerun this script after changing it. The node-test
vectors are written at run time, into the file that --vectors names.
"""

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

try:
    import pcu_model
except ImportError:
    pcu_model = None

# Output locations, set by main(); the cases are built either way so that the
# random draws, and with them the vectors, stay the same.
cases_dir = None
vectors_path = None

CULL, EMIT, DESCEND, ILLEGAL, DEPTH, UNREACHED = 0, 1, 2, 3, 4, 7

# Case memory layout, in 160-bit words
CHUNK_BASE = 2048
CHUNK_STRIDE = 2048
NODE_OFFSET = 16
GAUSS_OFFSET = 528
KIND_OFFSET = 1040


def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def fp16_to_fixed(bits):
    exponent = (bits >> 10) & 31
    mantissa = bits & 1023
    if exponent == 0:
        return 0
    if exponent >= 29:
        return (1 << 22) - 1
    return ((1024 + mantissa) << 11) >> (28 - exponent)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(value, width):
    return value & ((1 << width) - 1)


class Config:
    def __init__(self, rows, near, far, lod):
        self.rows = rows  # five (a, b, c, d)
        self.near = near
        self.far = far
        self.lod = lod

    def words(self):
        row_ab = 0
        row_c = 0
        row_d = 0
        for k, (a, b, c, d) in enumerate(self.rows):
            row_ab |= (field(a, 16) | field(b, 16) << 16) << (32 * k)
            row_c |= field(c, 16) << (16 * k)
            row_d |= field(d, 24) << (24 * k)
        tail = field(self.near, 32) | field(self.far, 32) << 32 | self.lod << 64
        return [row_ab, row_c, row_d, tail]


class Node:
    def __init__(self, center, radius, error, first_child=0, child_count=0,
                 first_gauss=0, gauss_count=0):
        self.center = center
        self.radius = radius
        self.error = error
        self.first_child = first_child
        self.child_count = child_count
        self.first_gauss = first_gauss
        self.gauss_count = gauss_count

    def word(self):
        cx, cy, cz = self.center
        return (field(cx, 22) | field(cy, 22) << 22 | field(cz, 22) << 44
                | self.radius << 66 | self.error << 82 | self.first_child << 98
                | self.child_count << 107 | self.first_gauss << 111 | self.gauss_count << 120)


class ModelConfig:
    """The fixed-point view of a configuration that the model's node test reads."""

    def __init__(self, config):
        self.rows = config.rows
        self.near_fx = config.near
        self.far_fx = config.far
        self.lod_scale = config.lod


def model_test(config, node, level, index, nodes, gausses):
    word = node.word()
    model_node = pcu_model.Node.decode(word)
    if not pcu_model.legal_node(model_node, index, nodes, gausses):
        return ILLEGAL
    decision = pcu_model.node_decision(model_node, ModelConfig(config))
    if decision == pcu_model.DESCEND and level == pcu_model.MAX_LEVEL:
        return DEPTH
    return {pcu_model.CULL: CULL, pcu_model.EMIT: EMIT, pcu_model.DESCEND: DESCEND}[decision]


def node_test(config, node, level, index, nodes, gausses):
    """Decision of one node, checked against the model's where the model is present."""
    kind = own_test(config, node, level, index, nodes, gausses)
    if pcu_model is not None:
        model_kind = model_test(config, node, level, index, nodes, gausses)
        if model_kind != kind:
            raise SystemExit(f"node {index}: own decision {kind}, model {model_kind}")
    return kind


def own_test(config, node, level, index, nodes, gausses):
    """Decision of one node, as the node test takes it."""
    children_ok = node.child_count == 0 or (
        node.first_child > index and node.first_child + node.child_count <= nodes)
    gausses_ok = node.gauss_count == 0 or node.first_gauss + node.gauss_count <= gausses
    if not (children_ok and gausses_ok):
        return ILLEGAL
    radius = fp16_to_fixed(node.radius & 0x7FFF)
    error = fp16_to_fixed(node.error & 0x7FFF)
    cx, cy, cz = node.center
    distances = [(a * cx + b * cy + c * cz) // (1 << 14) + d for a, b, c, d in config.rows]
    depth = distances[4]
    if any(distance < -radius for distance in distances[:4]):
        return CULL
    if depth + radius < config.near or depth - radius > config.far:
        return CULL
    if node.child_count == 0 or error * config.lod <= depth * 4096:
        return EMIT
    return DEPTH if level == 15 else DESCEND


def model_check(config, chunk):
    """Abort flag and counters against the model's chunk run, Gaussians left out."""
    if pcu_model is None or ILLEGAL in chunk.kinds:
        return
    words = [Node(node.center, node.radius, node.error, node.first_child, node.child_count).word()
             for node in chunk.nodes]
    filled = pcu_model.FilledChunk(chunk.tag, len(words), 0, words, [], False)
    result = pcu_model.run_chunk(filled, ModelConfig(config))
    own = (chunk.aborted, chunk.tested, chunk.culled, chunk.emitted)
    model = (result.abort, result.tested, result.culled, result.emitted)
    if own[0] != model[0] or (not own[0] and own != model):
        raise SystemExit(f"chunk {chunk.tag:#x}: own abort and counts {own}, model {model}")


class Chunk:
    def __init__(self, nodes, gauss_count, tag, start_after=0, seamless=False):
        self.nodes = nodes
        self.gauss_count = gauss_count
        self.tag = tag
        self.start_after = start_after
        # Starts in time behind the chunk before, with enough children near the root that
        # no pop slot may go unused at the boundary
        self.seamless = seamless
        self.gausses = [random.getrandbits(160) for _ in range(gauss_count)]

    def expect(self, config):
        # Paths that reach each node and level, in index order, since a descending node's
        # children lie after it. A tree reaches every node once; a graph with shared
        # children reaches some nodes more often.
        count = len(self.nodes)
        kinds = [UNREACHED] * count
        visits = [0] * count
        paths = {(0, 0): 1}
        for index, node in enumerate(self.nodes):
            for level in range(16):
                reached = paths.get((index, level), 0)
                if reached == 0:
                    continue
                kind = node_test(config, node, level, index, count, self.gauss_count)
                if kinds[index] not in (UNREACHED, kind):
                    raise SystemExit(f"node {index} decides differently at two levels")
                kinds[index] = kind
                visits[index] += reached
                if kind == DESCEND:
                    for child in range(node.first_child, node.first_child + node.child_count):
                        paths[(child, level + 1)] = paths.get((child, level + 1), 0) + reached

        def weight(wanted):
            return min(count, sum(v for v, kind in zip(visits, kinds) if kind in wanted))

        # A node is emitted at most once a pop, and there are at most N pops
        self.kinds = kinds
        self.repeats = [max(0, min(v, count) - 1) for v in visits]
        self.bounded = sum(visits) > count
        self.aborted = self.bounded or any(kind in (ILLEGAL, DEPTH) for kind in kinds)
        self.tested = weight((CULL, EMIT, DESCEND, DEPTH))
        self.culled = weight((CULL,))
        self.emitted = weight((EMIT,))
        self.splats = sum(self.nodes[i].gauss_count * min(v, count)
                          for i, v in enumerate(visits) if kinds[i] == EMIT)
        model_check(config, self)

    def header(self):
        return (len(self.nodes) | self.gauss_count << 10 | self.tag << 20 | int(self.aborted) << 27
                | int(self.bounded) << 28 | self.tested << 32 | self.culled << 48 | self.emitted << 64
                | self.splats << 80 | self.start_after << 96 | int(self.seamless) << 112)


def write_case(name, config, chunks):
    words = {}
    for offset, word in enumerate(config.words()):
        words[offset] = word
    words[4] = len(chunks)
    for c, chunk in enumerate(chunks):
        chunk.expect(config)
        base = CHUNK_BASE + CHUNK_STRIDE * c
        words[base] = chunk.header()
        for i, node in enumerate(chunk.nodes):
            words[base + NODE_OFFSET + i] = node.word()
            words[base + KIND_OFFSET + i] = chunk.kinds[i] | chunk.repeats[i] << 16
        for g, record in enumerate(chunk.gausses):
            words[base + GAUSS_OFFSET + g] = record
    if cases_dir is None:
        return
    path = os.path.join(cases_dir, f"trav_{name}.hex")
    with open(path, "w") as out:
        out.write("// Generated by tests/unit/trav_gen.py\n")
        last = None
        for address in sorted(words):
            if last is None or address != last + 1:
                out.write(f"@{address:x}\n")
            out.write(f"{words[address]:040x}\n")
            last = address
    summary = ", ".join(
        f"chunk {c}: {len(ch.nodes)} nodes, {ch.tested} tested, {ch.emitted} emitted, "
        f"{ch.splats} splats{' aborted' if ch.aborted else ''}{' by the pop bound' if ch.bounded else ''}"
        for c, ch in enumerate(chunks))
    print(f"{path}: {summary}")


# Trees

def build_tree(children_of, max_nodes=512):
    """Breadth-first indices; children_of(level, position) gives a child count."""
    shape = [(0, 0)]
    nodes_children = []
    head = 0
    while head < len(shape):
        level, position = shape[head]
        count = children_of(level, position)
        if len(shape) + count > max_nodes:
            count = 0
        nodes_children.append((len(shape), count, level))
        for k in range(count):
            shape.append((level + 1, k))
        head += 1
    return nodes_children


def open_config():
    """Nothing is culled and every inner node descends."""
    rows = [(0, 0, 0, 1 << 22) for _ in range(4)] + [(0, 0, 0, 1 << 20)]
    return Config(rows, -(1 << 31), (1 << 31) - 1, (1 << 24) - 1)


def descend_nodes(tree, gauss_every=0, gauss_budget=512):
    nodes = []
    next_gauss = 0
    leaf_number = 0
    for first, count, _level in tree:
        node = Node((random.randrange(-1000, 1000), random.randrange(-1000, 1000), 100),
                    fp16_bits(1.0), fp16_bits(1000.0))
        if count:
            node.first_child = first
            node.child_count = count
        else:
            leaf_number += 1
            if gauss_every and leaf_number % gauss_every == 0 and next_gauss < gauss_budget:
                size = min(random.randint(1, 3), gauss_budget - next_gauss)
                node.first_gauss = next_gauss
                node.gauss_count = size
                next_gauss += size
        nodes.append(node)
    return nodes, next_gauss


def wide_case():
    tree = build_tree(lambda level, position: 15 if level < 2 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=6)
    write_case("wide", open_config(), [Chunk(nodes, gausses, 0x11)])


def octree_case(name, depth, seed):
    random.seed(seed)

    def children(level, position):
        if level >= depth - 1:
            return 0
        if position == 0 or (position == 1 and level in (1, 3, 5)):
            return 8
        return 0

    tree = build_tree(children)
    nodes, gausses = descend_nodes(tree, gauss_every=9)
    levels = max(level for _first, _count, level in tree) + 1
    print(f"{name}: {len(tree)} nodes, {levels} levels")
    write_case(name, open_config(), [Chunk(nodes, gausses, 0x21)])


def spine_case():
    # Levels 0 to 15, each inner node with fifteen children, the first one inner
    tree = build_tree(lambda level, position: 15 if level < 15 and position == 0 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=7)
    write_case("spine16", open_config(), [Chunk(nodes, gausses, 0x31)])


def bushy_nodes():
    """Four inner siblings a level, only the last one's children go deeper."""
    nodes = []
    next_gauss = 0

    def add(count, spine, level):
        first = len(nodes)
        for position in range(count):
            nodes.append(Node((random.randrange(-1000, 1000), random.randrange(-1000, 1000), 100),
                              fp16_bits(1.0), fp16_bits(1000.0)))
        for position in range(count):
            inner = position < 4 and level < 14 and len(nodes) + 8 <= 512
            if inner:
                child_first = add(8, spine and position == 3, level + 1) if (spine and position == 3) else add(8, False, 99)
                nodes[first + position].first_child = child_first
                nodes[first + position].child_count = 8
        return first

    nodes.append(Node((0, 0, 100), fp16_bits(1.0), fp16_bits(1000.0)))
    nodes[0].first_child = add(8, True, 1)
    nodes[0].child_count = 8
    for node in nodes:
        if node.child_count == 0 and random.random() < 0.15 and next_gauss < 500:
            node.first_gauss = next_gauss
            node.gauss_count = 2
            next_gauss += 2
    return nodes, next_gauss


def bushy_case():
    nodes, gausses = bushy_nodes()
    write_case("bushy", open_config(), [Chunk(nodes, gausses, 0x35)])


def abort_case():
    chunks = []
    # Backward child range in the middle of the tree
    tree = build_tree(lambda level, position: 4 if level < 3 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=2)
    nodes[7].first_child = 3
    nodes[7].child_count = 2
    chunks.append(Chunk(nodes, gausses, 0x41))
    # Seventeen levels: the node at level 15 would descend
    tree = build_tree(lambda level, position: 3 if level < 16 and position == 0 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=2)
    chunks.append(Chunk(nodes, gausses, 0x42))
    # Legal chunk after two aborts
    tree = build_tree(lambda level, position: 5 if level < 3 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=3)
    chunks.append(Chunk(nodes, gausses, 0x43))
    # Gaussian range past the chunk's Gaussian count
    tree = build_tree(lambda level, position: 6 if level < 2 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=1)
    nodes[-3].first_gauss = gausses - 1
    nodes[-3].gauss_count = 2
    chunks.append(Chunk(nodes, gausses, 0x44))
    write_case("abort", open_config(), chunks)


def overlap_case():
    chunks = []
    for c, tag in enumerate((0x51, 0x52, 0x53)):
        tree = build_tree(lambda level, position: 9 if level < 2 else (2 if position < 3 and level < 4 else 0))
        nodes, gausses = descend_nodes(tree, gauss_every=8)
        # The next chunk is offered once this many pops have gone by
        chunks.append(Chunk(nodes, gausses, tag, start_after=40 if c else 0))
    write_case("overlap", open_config(), chunks)


def dag_node():
    return Node((random.randrange(-1000, 1000), random.randrange(-1000, 1000), 100),
                fp16_bits(1.0), fp16_bits(1000.0))


def dag_case():
    chunks = []
    # Two nodes a level, each with both nodes of the next level as children: 31 nodes,
    # 65,535 paths. The leaves carry Gaussians.
    nodes = [dag_node()]
    nodes[0].first_child = 1
    nodes[0].child_count = 2
    for level in range(1, 16):
        for position in range(2):
            node = dag_node()
            if level < 15:
                node.first_child = 2 * level + 1
                node.child_count = 2
            else:
                node.first_gauss = 2 * position
                node.gauss_count = 2
            nodes.append(node)
    chunks.append(Chunk(nodes, 4, 0x71))
    # Tree of twelve levels, offered while the graph still pops
    tree = build_tree(lambda level, position: 3 if level < 12 and position == 0 else 0)
    nodes, gausses = descend_nodes(tree, gauss_every=2)
    chunks.append(Chunk(nodes, gausses, 0x72, start_after=10))
    # Diamond of four nodes: five paths, one more than the node count
    nodes = [dag_node() for _ in range(4)]
    nodes[0].first_child, nodes[0].child_count = 1, 2
    nodes[1].first_child, nodes[1].child_count = 3, 1
    nodes[2].first_child, nodes[2].child_count = 3, 1
    nodes[3].first_gauss, nodes[3].gauss_count = 0, 3
    chunks.append(Chunk(nodes, 3, 0x73, start_after=20))
    # The same diamond with an unreached fifth node: five paths, exactly the node count
    nodes = [dag_node() for _ in range(5)]
    nodes[0].first_child, nodes[0].child_count = 1, 2
    nodes[1].first_child, nodes[1].child_count = 3, 1
    nodes[2].first_child, nodes[2].child_count = 3, 1
    nodes[3].first_gauss, nodes[3].gauss_count = 0, 3
    nodes[4].first_gauss, nodes[4].gauss_count = 3, 1
    chunks.append(Chunk(nodes, 4, 0x74))
    write_case("dag", open_config(), chunks)


def dagslot_case():
    # Seven leaves of 73 Gaussians fill the Gaussian queue, so that pops wait for credits
    # and go one at a time. Then a diamond whose shared node has a leaf child: its last
    # allowed pop empties the stack, and the pop past the bound comes from a push while
    # the other stack has work and the slot is open.
    nodes = [dag_node() for _ in range(13)]
    nodes[0].first_child, nodes[0].child_count = 1, 8
    for index in range(1, 8):
        nodes[index].first_gauss, nodes[index].gauss_count = 73 * (index - 1), 73
    nodes[8].first_child, nodes[8].child_count = 9, 2
    nodes[9].first_child, nodes[9].child_count = 11, 1
    nodes[10].first_child, nodes[10].child_count = 11, 1
    nodes[11].first_child, nodes[11].child_count = 12, 1
    chunks = [Chunk(nodes, 511, 0x75)]
    tree = build_tree(lambda level, position: 15 if level < 2 else 0)
    nodes, gausses = descend_nodes(tree)
    chunks.append(Chunk(nodes, gausses, 0x76, start_after=1))
    write_case("dagslot", open_config(), chunks)


def workload_nodes():
    """Root, eight inner children, eight inner grandchildren each, then the 439 leaves;
    the Gaussians sit in five leaves under the root's last child."""
    counts = [7 if k < 55 else 6 for k in range(64)]
    gauss_leaves = {sum(counts[:63]) + k: size for k, size in enumerate((103, 103, 102, 102, 102))}
    nodes = [dag_node() for _ in range(512)]
    nodes[0].first_child, nodes[0].child_count = 1, 8
    for k in range(8):
        nodes[1 + k].first_child, nodes[1 + k].child_count = 9 + 8 * k, 8
    first_leaf = 73
    next_gauss = 0
    for k in range(64):
        nodes[9 + k].first_child, nodes[9 + k].child_count = first_leaf, counts[k]
        first_leaf += counts[k]
    for leaf_number, size in sorted(gauss_leaves.items()):
        nodes[73 + leaf_number].first_gauss = next_gauss
        nodes[73 + leaf_number].gauss_count = size
        next_gauss += size
    assert first_leaf == 512 and next_gauss == 512
    return nodes, next_gauss


def workload_case():
    # Two chunks of the workload's shape, the second offered while the first still pops
    chunks = []
    for c, tag in enumerate((0x79, 0x7A)):
        nodes, gausses = workload_nodes()
        chunks.append(Chunk(nodes, gausses, tag, start_after=480 if c else 0, seamless=c > 0))
    write_case("workload", open_config(), chunks)


# Geometry for the node test

def scene_chunk(tag, node_limit, seed):
    random.seed(seed)
    nodes = []
    shape = [(0, (0, 0, 0), 1500.0)]
    head = 0
    gauss_used = 0
    while head < len(shape):
        level, center, size = shape[head]
        count = random.choice((0, 2, 4, 8)) if level >= 2 else 8
        if len(shape) + count > node_limit or level >= 6:
            count = 0
        node = Node(tuple(int(round(v * 256)) for v in center),
                    fp16_bits(size * 1.8), fp16_bits(size * 0.25))
        if count:
            node.first_child = len(shape)
            node.child_count = count
            for _ in range(count):
                offset = tuple(random.uniform(-size, size) for _ in range(3))
                child = tuple(max(-8000.0, min(8000.0, center[k] + offset[k])) for k in range(3))
                shape.append((level + 1, child, size / 2))
        gauss = random.randint(0, 6)
        if gauss and gauss_used + gauss <= 512 and random.random() < 0.5:
            node.first_gauss = gauss_used
            node.gauss_count = gauss
            gauss_used += gauss
        nodes.append(node)
        head += 1
    return Chunk(nodes, gauss_used, tag)


def scene_config(seed):
    random.seed(seed)
    rows = []
    for k in range(4):
        a, b, c = (random.uniform(-0.7, 0.7) for _ in range(3))
        rows.append((int(a * 16384), int(b * 16384), int(c * 16384),
                     random.randint(-200 * 256, 1500 * 256)))
    rows.append((int(0.1 * 16384), int(-0.2 * 16384), int(0.95 * 16384), 2000 * 256))
    return Config(rows, 50 * 256, 3500 * 256, random.randint(1 << 16, 1 << 19))


def scene_case():
    config = scene_config(7)
    chunks = [scene_chunk(0x61 + c, 300, 100 + c) for c in range(3)]
    write_case("scene", config, chunks)


# Node-test vectors: one node at a time, each with its own configuration

VECTOR_KINDS = {CULL: 0, EMIT: 1, DESCEND: 2, ILLEGAL: 3, DEPTH: 3}


def random_fp16(low, high):
    return fp16_bits(random.uniform(low, high)) if random.random() < 0.9 else random.choice(
        (0x0000, 0x0001, 0x03FF, 0x7400, 0x73FF, 0x7BFF, 0x7C00, 0x7E00, 0x8000 | fp16_bits(3.5)))


def vector_words(count, seed):
    random.seed(seed)
    words = []
    for n in range(count):
        edge = n % 3
        if edge == 0:
            rows = [tuple(random.randint(-32768, 32767) for _ in range(3)) + (random.randint(-(1 << 23), (1 << 23) - 1),)
                    for _ in range(5)]
            near = random.randint(-(1 << 31), (1 << 31) - 1)
            far = random.randint(near, (1 << 31) - 1)
            lod = random.getrandbits(24)
            center = tuple(random.randint(-(1 << 21), (1 << 21) - 1) for _ in range(3))
            radius = random_fp16(0, 30000)
            error = random_fp16(0, 30000)
        else:
            # Unit rows put each compare at its boundary, one unit either side
            radius = random_fp16(0, 2000)
            error = random_fp16(0, 2000)
            r = fp16_to_fixed(radius & 0x7FFF)
            e = fp16_to_fixed(error & 0x7FFF)
            lod = 4096
            plane = random.randrange(5)
            delta = random.choice((-1, 0, 1))
            d = [random.randint(-50000, 50000) for _ in range(5)]
            center = [random.randint(-(1 << 20), (1 << 20)) for _ in range(3)]
            rows = [(0, 0, 0, 1 << 22)] * 4 + [(0, 0, 16384, d[4])]
            if plane < 4:
                rows[plane] = (16384, 0, 0, d[plane])
                center[0] = -r - d[plane] + delta
            z = center[2] + d[4]
            near, far = -(1 << 31), (1 << 31) - 1
            if plane == 4 and random.random() < 0.5:
                near = z + r + delta
            elif plane == 4:
                far = z - r + delta
            if edge == 2:
                near, far = -(1 << 31), (1 << 31) - 1
                center[2] = e - d[4] + delta
            center = tuple(signed(v, 22) for v in center)
        level = random.choice((0, 3, 7, 14, 15))
        index = random.randrange(480)
        node = Node(center, radius, error)
        if random.random() < 0.8:
            node.child_count = random.randint(1, 15)
            node.first_child = index + random.choice((-1, 0, 1, 1, 2, 5, 17))
            node.first_child = max(0, min(511 - node.child_count, node.first_child))
        else:
            node.first_child = random.randrange(512)
        nodes = node.first_child + node.child_count + random.choice((-1, 0, 0, 3, 40))
        nodes = max(index + 1, min(512, nodes))
        if random.random() < 0.7:
            node.gauss_count = random.randint(1, 127)
            node.first_gauss = random.randrange(512 - node.gauss_count)
            gausses = min(512, node.first_gauss + node.gauss_count + random.choice((-1, 0, 0, 2, 60)))
        else:
            node.first_gauss = random.randrange(512)
            gausses = random.randint(0, 512)
        config = Config(rows, near, far, lod)
        kind = node_test(config, node, level, index, nodes, gausses)
        aborted = int(random.random() < 0.1)
        ctx = random.randrange(4)
        meta = ctx << 14 | random.getrandbits(1) << 13 | index << 4 | level
        config_bits = 0
        for shift, word in zip((0, 160, 240, 360), config.words()):
            config_bits |= word << shift
        expect = VECTOR_KINDS[kind] | aborted << 2 | int(kind == ILLEGAL) << 3
        words.append(config_bits)                               # 448 bits
        words.append(node.word() | meta << 128 | nodes << 144)  # 154 bits
        words.append(gausses | ctx << 10 | expect << 12)
    return words


def vector_case():
    words = vector_words(800, 11)
    if vectors_path is None:
        return
    with open(vectors_path, "w") as out:
        out.write("// Generated by tests/unit/trav_gen.py\n")
        for word in words:
            out.write(f"{word:0120x}\n")
    print(f"{vectors_path}: {len(words) // 3} node-test vectors")


def main():
    global cases_dir, vectors_path
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="DIR",
                        help="folder of the traversal cases (tests/cases/unit where neither option is given)")
    parser.add_argument("--vectors", metavar="FILE", help="file of the node-test vectors")
    args = parser.parse_args()
    cases_dir = args.cases
    vectors_path = args.vectors
    if cases_dir is None and vectors_path is None:
        cases_dir = os.path.normpath(os.path.join(HERE, "..", "cases", "unit"))
    for path in (cases_dir, vectors_path and os.path.dirname(vectors_path)):
        if path:
            os.makedirs(path, exist_ok=True)

    print("decisions checked against the model" if pcu_model else "model not found: own reference only")
    random.seed(1)
    wide_case()
    octree_case("octree9", 9, 2)
    octree_case("octree10", 10, 3)
    random.seed(4)
    spine_case()
    random.seed(12)
    bushy_case()
    random.seed(5)
    abort_case()
    random.seed(6)
    overlap_case()
    scene_case()
    vector_case()
    random.seed(13)
    dag_case()
    dagslot_case()
    random.seed(14)
    workload_case()
    return 0


if __name__ == "__main__":
    sys.exit(main())
