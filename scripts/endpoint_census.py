#!/usr/bin/env python3
"""Worst paths and near-critical setup endpoints from a sign-off run's timing reports."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

BOUNDS_PS = (0, 50, 100, 150, 200)


# Unit of an endpoint: the top-level instance, and inside the projection
# pipeline the instance below it, with array indices dropped
def unit_of(pin):
    parts = pin.split("/")
    if len(parts) < 2:
        return "(ports)"
    top = re.sub(r"\[\d+\]", "", parts[0])
    if top == "u_proj" and len(parts) > 2:
        return "u_proj/" + re.sub(r"\[\d+\]", "", parts[1])
    return top


def register_of(pin):
    parts = pin.split("/")
    name = re.sub(r"\[\d+\]", "", parts[-2] if len(parts) > 1 else parts[0])
    return re.sub(r"\$.*", "", name)


def read_paths(path):
    text = Path(path).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if not (end and group and slack):
            raise SystemExit(f"endpoint_census: a path in {path} could not be read: {start}")
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.MULTILINE)
        paths.append({"start": start.split(" (")[0], "end": end.group(1), "group": group.group(1),
                      "slack_ps": float(slack.group(1)) * 1000, "arrival_ps": float(arrival.group(1)) * 1000})
    if not paths:
        raise SystemExit(f"endpoint_census: no path in {path}")
    return paths


def read_setup_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise SystemExit(f"endpoint_census: a slack line of {path} could not be read: {line.strip()}")
            endpoint = fields[5]
            slack = float(fields[4]) * 1000
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise SystemExit(f"endpoint_census: no setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, nargs="?", help="output folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--paths", type=int, default=3, help="worst paths listed per group")
    parser.add_argument("--slacks", type=Path, help="endpoint slacks written by the flow, in place of a run's")
    arguments = parser.parse_args()
    if arguments.slacks:
        print(f"Setup endpoints from {arguments.slacks}")
        census(read_setup_slacks(arguments.slacks))
        return 0
    if not arguments.run:
        parser.error("give a sign-off run's folder or --slacks")
    timing = arguments.run / "timing" / arguments.mode

    print(f"Setup at the slow corner ({timing / 'SS' / 'setup.rpt'})")
    for group in ("core_clk", "axi_clk"):
        paths = sorted((path for path in read_paths(timing / "SS" / "setup.rpt") if path["group"] == group),
                       key=lambda path: path["slack_ps"])
        if not paths:
            raise SystemExit(f"endpoint_census: no {group} path in the setup report")
        for path in paths[:arguments.paths]:
            print(f"  {group:8s} {path['slack_ps']:7.1f} ps  {path['start']} -> {path['end']}")

    print(f"Hold at the fast corner ({timing / 'FF' / 'hold.rpt'})")
    for path in sorted(read_paths(timing / "FF" / "hold.rpt"), key=lambda path: path["slack_ps"])[:arguments.paths * 2]:
        print(f"  {path['group']:8s} {path['slack_ps']:7.1f} ps  {path['start']} -> {path['end']}")

    census(read_setup_slacks(timing / "SS" / "sta.tsv"))
    return 0


def census(slacks):
    print(f"Setup endpoints at the slow corner: {len(slacks)}, worst {min(slacks.values()):.1f} ps")
    counts = {bound: Counter() for bound in BOUNDS_PS}
    registers = Counter()
    for endpoint, slack in slacks.items():
        for bound in BOUNDS_PS:
            if slack < bound:
                counts[bound][unit_of(endpoint)] += 1
        if slack < BOUNDS_PS[-1]:
            registers[unit_of(endpoint) + " " + register_of(endpoint)] += 1
    units = sorted(counts[BOUNDS_PS[-1]], key=lambda unit: -counts[BOUNDS_PS[-1]][unit])
    print("  " + f"{'unit':24s}" + "".join(f"{'<' + str(bound) + ' ps':>9s}" for bound in BOUNDS_PS))
    for unit in units:
        print("  " + f"{unit:24s}" + "".join(f"{counts[bound][unit]:9d}" for bound in BOUNDS_PS))
    print("  " + f"{'all':24s}" + "".join(f"{sum(counts[bound].values()):9d}" for bound in BOUNDS_PS))
    print(f"Registers with endpoints under {BOUNDS_PS[-1]} ps")
    for name, count in registers.most_common(12):
        print(f"  {count:5d}  {name}")


if __name__ == "__main__":
    sys.exit(main())
