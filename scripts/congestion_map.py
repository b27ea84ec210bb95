#!/usr/bin/env python3
"""Picture and hot spots of a global route's congestion map (the router's
usage over capacity per routing tile, as a CSV), with the macros and the
keep-out of the layout's DEF drawn over it in grey."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

SCALE = 4  # pixels per um

# Colour scale by usage over capacity: blue, green, yellow, red, and magenta
# above capacity
STOPS = ((0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.75, (230, 220, 40)), (0.9, (230, 60, 30)),
         (1.0, (200, 0, 200)))


def colour(share):
    if share >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return STOPS[-1][1]


def read_tiles(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"congestion_map: {path} is not a congestion map (header {rows[:1]})")
    tiles = []
    for number, row in enumerate(rows[1:], 2):
        try:
            tiles.append(tuple(float(value) for value in row[:5]))
        except ValueError:
            sys.exit(f"congestion_map: {path} line {number} is not read: {row}")
    if not tiles:
        sys.exit(f"congestion_map: {path} holds no tiles")
    return tiles


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blockages = [tuple(int(value) / units for value in box) for box in re.findall(
        r"- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    return die, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="CSV of tiles: x0, y0, x1, y1, usage over capacity in %%")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the LEF files that give the macros' sizes")
    parser.add_argument("--out", required=True, help="picture to write (PNG)")
    parser.add_argument("--top", type=int, default=10, help="hot spots to list")
    arguments = parser.parse_args()

    tiles = read_tiles(arguments.map)
    die, blockages = read_layout(arguments.def_path)
    width = round((die[2] - die[0]) * SCALE)
    height = round((die[3] - die[1]) * SCALE)
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in tiles:
        red, green, blue = colour(value / 100)
        for row in range(max(0, round(y0 * SCALE)), min(height, round(y1 * SCALE))):
            line = (height - 1 - row) * width
            for column in range(max(0, round(x0 * SCALE)), min(width, round(x1 * SCALE))):
                pixels[3 * (line + column):3 * (line + column) + 3] = bytes((red, green, blue))

    # Macros and the keep-out in grey, outlined in white
    sizes = {}
    for lef in sorted(Path(arguments.lef_dir).glob("fakeram*.lef")):
        for master, size_x, size_y in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(),
                                                  re.S | re.M):
            sizes[master] = (float(size_x), float(size_y))
    text = Path(arguments.def_path).read_text()
    boxes = list(blockages)
    for name, master, x, y in re.findall(r"- (\S+) (fakeram\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
        size = sizes.get(master)
        if size is None:
            sys.exit(f"congestion_map: no LEF in {arguments.lef_dir} gives the size of {master}")
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        boxes.append((int(x) / units, int(y) / units, int(x) / units + size[0], int(y) / units + size[1]))
    for x0, y0, x1, y1 in boxes:
        for row in range(round(y0 * SCALE), min(height, round(y1 * SCALE))):
            line = (height - 1 - row) * width
            for column in range(round(x0 * SCALE), min(width, round(x1 * SCALE))):
                edge = row in (round(y0 * SCALE), round(y1 * SCALE) - 1) or column in (
                    round(x0 * SCALE), round(x1 * SCALE) - 1)
                pixels[3 * (line + column):3 * (line + column) + 3] = b"\xff\xff\xff" if edge else b"\x50\x50\x50"

    portable = Path(arguments.out).with_suffix(".ppm")
    portable.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(portable), "-strip", arguments.out], check=True)
    portable.unlink()

    # Hot spots outside the macros and the keep-out
    # A tile that a macro or the keep-out covers by a quarter or more is left
    # out, since its capacity there is the obstruction's, not the logic's.
    def covered(tile):
        area = (tile[2] - tile[0]) * (tile[3] - tile[1])
        for box in boxes:
            shared = max(0.0, min(tile[2], box[2]) - max(tile[0], box[0])) * max(
                0.0, min(tile[3], box[3]) - max(tile[1], box[1]))
            if shared >= area / 4:
                return True
        return False
    open_tiles = [tile for tile in tiles if not covered(tile)]
    shares = sorted((tile[4] for tile in open_tiles), reverse=True)
    print(f"congestion_map: {len(tiles)} tiles, {len(open_tiles)} open (not over a macro or the keep-out)")
    for limit in (100, 90, 80):
        print(f"congestion_map: {sum(1 for share in shares if share > limit)} open tiles above {limit}%")
    for tile in sorted(open_tiles, key=lambda tile: -tile[4])[:arguments.top]:
        print(f"congestion_map: {tile[4]:6.1f}% at ({tile[0]:.2f}, {tile[1]:.2f}) to ({tile[2]:.2f}, {tile[3]:.2f}) um")


if __name__ == "__main__":
    main()
