# Cases for the fill contexts, the bank macros and the Gaussian fetch (tests/cases/more_*)

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pcu_model
from pcu_model import Chunk, Node



def moved_range(node, first_child):
    return Node(center=node.center, radius=node.radius, error=node.error, first_child=first_child,
                child_count=node.child_count, first_gaussian=node.first_gaussian,
                gaussian_count=node.gaussian_count)


def case_context_abort():
    camera = gen_cases.main_camera()
    generator = random.Random(900)

    # Context order with the fill at full rate: the first chunk holds context 0 while its 400
    # Gaussians drain, the leaf chunk in half 1 takes context 1 and is done before the third
    # chunk's 200 node beats end, so the last chunk gets context 1 again in half 1. The
    # Gaussians sit in four ranges, which the fetch queue takes without holding back the pops,
    # so the first chunk's traversal ends while the leaf chunk is still live.
    heavy_leaves = [gen_cases.leaf(camera, generator, gen_cases.random_gaussians(generator, 100))
                    for _ in range(4)]
    heavy = Chunk(90, *gen_cases.flatten(gen_cases.internal(camera, generator, heavy_leaves)))
    leaves = gen_cases.medium_chunk(camera, generator, 91, 32, 0, 3)
    nodes_only = gen_cases.medium_chunk(camera, generator, 92, 200, 0, 14)

    # The last chunk has 21 nodes, and node 4's children run one past the count. It is the
    # only chunk that aborts, so it alone raises CHUNK_ERROR. Index 21 of half 1 still holds
    # a leaf of the second chunk, so a count read two high would make the chunk legal.
    past_end = gen_cases.small_tree(camera, generator, 93, (5, 3))
    past_end.nodes[4] = moved_range(past_end.nodes[4], len(past_end.nodes) - 2)
    assert len(past_end.nodes) == 21 and leaves.nodes[21].child_count == 0
    chunks = [heavy, leaves, nodes_only, past_end]
    config = camera.config()
    beats = [beat for chunk in chunks for beat in chunk.beats()]
    aborts = [result.abort for result in pcu_model.run_stream(beats, [(0, config)])]
    assert aborts == [False, False, False, True], aborts
    return {"configs": [(0, config)], "chunks": chunks, "expect": None}


def shared_range_chunk(camera, generator, tag, count):
    # Every leaf emits the same Gaussian range, so each record in it is read once per leaf
    # from the same macro word. One more Gaussian outside the range is filled last.
    chunk = gen_cases.small_tree(camera, generator, tag, (2, 2), 0)
    chunk.gaussians = gen_cases.random_gaussians(generator, count + 1)
    for index, node in enumerate(chunk.nodes):
        if node.child_count == 0:
            chunk.nodes[index] = Node(center=node.center, radius=node.radius, error=node.error,
                                      first_gaussian=0, gaussian_count=count)
    return chunk


def case_shared_gaussians():
    camera = gen_cases.main_camera()
    generator = random.Random(910)
    chunks = [shared_range_chunk(camera, generator, 94 + k, count) for k, count in enumerate((4, 9, 6))]
    config = camera.config()
    beats = [beat for chunk in chunks for beat in chunk.beats()]
    for chunk, result in zip(chunks, pcu_model.run_stream(beats, [(0, config)])):
        assert not result.abort and result.emitted >= 2, result.tag
    return {"configs": [(0, config)], "chunks": chunks, "expect": None}


CASES = [
    ("more_context_abort", case_context_abort),
    ("more_shared_gaussians", case_shared_gaussians),
]

