#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def masters_of_def(text):
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    masters = [match.group(2) for match in
               (DEF_COMPONENT.match(line) for line in text[start.end():end.start()].splitlines()) if match]
    if len(masters) != int(start.group(1)):
        raise ValueError(f"COMPONENTS says {start.group(1)}, {len(masters)} read")
    return masters


def masters_of_netlist(text):
    return [master for master, _ in NETLIST_INSTANCE.findall(text)
            if master not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
        masters = masters_of_def(text) if text.lstrip().startswith(("VERSION", "#")) or path.suffix == ".def" \
            else masters_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL: {path}: {error}")
        return 1

    # Physical-only cells (taps, fillers, decaps) are left out of the count.
    counts = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL: {path}: no standard cell found")
        return 1

    print(f"vt_share: {path}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"  {name:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"  total {total:7d} standard cells; left out: {physical} physical-only cells, "
          f"{sum(others.values())} others ({', '.join(sorted(others)[:6]) or 'none'}"
          f"{', ...' if len(others) > 6 else ''})")

    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"vt_share: FAIL: SLVT share {share:.1f}% above {args.limit:g}%")
        return 1
    print(f"vt_share: PASS: SLVT share {share:.1f}% (limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
