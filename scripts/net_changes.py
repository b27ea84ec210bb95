#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design, by layer."""
import argparse
import collections
import re
import sys


def routed_nets(path):
    text = open(path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for block in section.group(1).split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        at = block.find("+ ROUTED")
        nets[name] = block[at:] if at >= 0 else ""
    return nets


def shapes(routing):
    """Wire segments and vias of a net's routing, each with its layer."""
    found = collections.Counter()
    layer = None
    for line in routing.splitlines():
        words = line.replace("+ ROUTED", "NEW").split()
        if not words or words[0] != "NEW":
            continue
        layer = words[1]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", line)
        via = re.search(r"\)\s+(\w+)\s*$", line)
        if via and not via.group(1).startswith("M"):
            level = re.search(r"(\d+)", layer).group(1)
            found[(f"V{level}", via.group(1), points[0])] += 1
        elif len(points) == 2:
            found[(layer, points[0], points[1])] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = routed_nets(args.before)
    after = routed_nets(args.after)
    changed = sorted(name for name in after if before.get(name) != after[name])
    by_layer = collections.Counter()
    for name in changed:
        old, new = shapes(before.get(name, "")), shapes(after[name])
        layers = sorted({key[0] for key in (old - new) + (new - old)})
        for layer in layers:
            by_layer[layer] += 1
        status = "new" if name not in before else "changed"
        print(f"{name:44s} {status:8s} {' '.join(layers)}")
    gone = sorted(set(before) - set(after))
    for name in gone:
        print(f"{name:44s} removed")
    print(f"nets: {len(changed)} with other wiring, {len(gone)} removed")
    print("nets with a difference on each layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))


if __name__ == "__main__":
    main()
