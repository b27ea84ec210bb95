#!/usr/bin/env python3
"""Writes projection test sets for tb_pcu_proj: a configuration and Gaussians with their expected splats."""

import argparse
import math
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import pcu_fp  # noqa: E402
import pcu_model  # noqa: E402

FP16_SPECIALS = [0x0000, 0x8000, 0x0001, 0x83FF, 0x7C00, 0xFC00, 0x7E00, 0x7BFF, 0xFBFF, 0x0400, 0x3C00]


def fp16(value):
    value = max(-65504.0, min(65504.0, value))
    return pcu_fp.float_to_fp16(value)


def q14_8(value):
    raw = round(value * 256)
    raw = max(-(1 << 21), min((1 << 21) - 1, raw))
    return raw & 0x3FFFFF


def covariance(generator, scale):
    # Sigma = R diag(s^2) R^T from a random rotation, as a splat is built
    axis = [generator.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(v * v for v in axis)) or 1.0
    axis = [v / norm for v in axis]
    angle = generator.uniform(0, math.pi)
    c, s = math.cos(angle), math.sin(angle)
    x, y, z = axis
    rotation = [
        [c + x * x * (1 - c), x * y * (1 - c) - z * s, x * z * (1 - c) + y * s],
        [y * x * (1 - c) + z * s, c + y * y * (1 - c), y * z * (1 - c) - x * s],
        [z * x * (1 - c) - y * s, z * y * (1 - c) + x * s, c + z * z * (1 - c)],
    ]
    sizes = [scale * math.exp(generator.uniform(-2.5, 1.0)) for _ in range(3)]
    if generator.random() < 0.15:
        sizes[generator.randrange(3)] *= 1e-3
    sigma = [[sum(rotation[i][k] * sizes[k] ** 2 * rotation[j][k] for k in range(3)) for j in range(3)]
             for i in range(3)]
    return [sigma[0][0], sigma[0][1], sigma[0][2], sigma[1][1], sigma[1][2], sigma[2][2]]


def gaussian(generator, camera, scene_scale):
    roll = generator.random()
    if roll < 0.55:
        # on screen, or near its edges
        point = camera.point_at(generator.uniform(-0.1, 1.1) * camera.width,
                                generator.uniform(-0.1, 1.1) * camera.height,
                                generator.uniform(camera.near, camera.far * 0.5))
    elif roll < 0.75:
        # anywhere around the camera, behind it too
        point = [camera.eye[i] + generator.uniform(-scene_scale, scene_scale) for i in range(3)]
    elif roll < 0.85:
        # close to the eye plane
        point = camera.point_at(generator.uniform(0, camera.width), generator.uniform(0, camera.height),
                                generator.uniform(-0.05, 0.05))
    else:
        point = [generator.uniform(-8000, 8000) for _ in range(3)]
    center = [point[i] + generator.uniform(-2, 2) for i in range(3)]
    offset = [point[i] - round(center[i] * 256) / 256 for i in range(3)]
    fields = [fp16(v) for v in offset]
    fields += [fp16(v) for v in covariance(generator, generator.choice([0.01, 0.1, 1.0, 10.0]))]
    fields.append(fp16(generator.uniform(0, 1)))
    if generator.random() < 0.06:
        fields[generator.randrange(10)] = generator.choice(FP16_SPECIALS)
    if generator.random() < 0.03:
        fields[generator.randrange(10)] = generator.getrandbits(16)
    centers = [q14_8(v) for v in center]
    if generator.random() < 0.03:
        centers[generator.randrange(3)] = generator.choice([0x200000, 0x1FFFFF, 0x000001, 0x3FFFFF, 0])
    return centers, fields


def random_matrix(generator):
    matrix = []
    for _ in range(16):
        if generator.random() < 0.1:
            matrix.append(generator.choice([0x00000000, 0x80000000, 0x3F800000, 0x00400000]))
        else:
            matrix.append(pcu_fp.float_to_fp32(generator.uniform(-2000, 2000)))
    return matrix


def write_set(out, name, config, items):
    with open(os.path.join(out, f"proj_{name}.cfg.hex"), "w") as handle:
        handle.write(f"{(config.viewport << 512) | sum(m << (32 * k) for k, m in enumerate(config.matrix)):0132x}\n")
    with open(os.path.join(out, f"proj_{name}.vec.hex"), "w") as handle:
        for ctx, tag, index, centers, fields in items:
            center_word = centers[0] | (centers[1] << 22) | (centers[2] << 44)
            record = sum(value << (16 * k) for k, value in enumerate(fields))
            splat = pcu_model.project(config, tag, index, centers, fields)
            inputs = ctx | (tag << 2) | (index << 9) | (center_word << 18) | (record << 84)
            handle.write(f"{(splat << 248) | inputs:0110x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(here, "..", "..", "build", "unit", "proj"))
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    generator = random.Random(args.seed)

    cameras = {
        "street": pcu_model.Camera((0, 2, -30), (5, 1, 40), (0, 1, 0), 1100.0, 1920, 1080, 0.5, 400.0),
        "aerial": pcu_model.Camera((300, 900, -200), (0, 0, 100), (0, 1, 0), 600.0, 1280, 720, 2.0, 5000.0),
    }
    for name, camera in cameras.items():
        config = camera.config()
        items = []
        for index in range(args.count):
            centers, fields = gaussian(generator, camera, 60.0 if name == "street" else 2000.0)
            items.append((generator.randrange(4), generator.randrange(128), index % 512, centers, fields))
        write_set(args.out, name, config, items)
        visible = sum(1 for *_, centers, fields in items
                      if pcu_model.splat_fields(config, centers, fields)["valid"])
        print(f"proj_gen: {name}: {len(items)} Gaussians, {visible} visible")

    # A matrix of random entries exercises infinities, NaNs and saturation
    config = pcu_model.Config()
    config.viewport = 0x4377
    config.matrix = random_matrix(generator)
    camera = cameras["street"]
    items = []
    for index in range(args.count):
        centers, fields = gaussian(generator, camera, 60.0)
        items.append((generator.randrange(4), generator.randrange(128), index % 512, centers, fields))
    write_set(args.out, "random", config, items)
    visible = sum(1 for *_, centers, fields in items if pcu_model.splat_fields(config, centers, fields)["valid"])
    print(f"proj_gen: random: {len(items)} Gaussians, {visible} visible")


if __name__ == "__main__":
    main()
