#!/usr/bin/env python3
"""Power of the routed block by unit and by group, from sign-off's power step.

Reads the folder that sign-off's power check leaves (power/instances.tsv, the
power of each leaf instance; power/clocks.log, the instances of the
sequential and clock groups; report.json, the check's own group figures) and
writes two reStructuredText tables: one row for each unit (the first level of
the hierarchy; the four banks as one row; cells at the top split into the
clock tree and the rest) with columns for each group, and the check's own
group figures against the sums of the instance table.

Groups: each macro type, registers (the sequential group, macros aside),
clock tree (the clock group: cells whose outputs carry a clock), combinational
(the rest), each as internal plus switching power, and leakage of every cell
as a column of its own.

The script stops on a missing file, an unparsed line or a group figure
missing from the report, and when its sums of the registers, clock tree and
combinational groups differ from the check's own by more than 0.01 mW.

Usage: power_by_unit.py SIGNOFF_FOLDER --run NAME [--out FILE]
"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"power_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def read_groups(path):
    groups = {}
    pattern = re.compile(r"^GROUP (sequential|clock) (\S+)$")
    for line in path.read_text().splitlines():
        if not line.startswith("GROUP "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        group, name = match.groups()
        # An instance whose output carries a clock is clock tree, even if it
        # is also a register (a clock gate)
        if group == "clock" or name not in groups:
            groups[name] = group
    if not groups:
        fail(f"{path} names no instance of the sequential or clock group")
    return groups


def unit_of(name, group):
    if "/" in name:
        unit = name.split("/", 1)[0]
        return re.sub(r"^u_bank\[\d+\]\.u_bank$", "u_bank[0..3]", unit)
    return "top: clock tree" if group == "clock" else "top: ports and repair buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="the sign-off run that made the folder")
    parser.add_argument("--out")
    args = parser.parse_args()

    for part in ("power/instances.tsv", "power/clocks.log", "report.json"):
        if not (args.folder / part).is_file():
            fail(f"{args.folder / part} is missing")
    groups = read_groups(args.folder / "power/clocks.log")
    report = json.loads((args.folder / "report.json").read_text())
    try:
        power = report["checks"]["power"]
        figures = {name: power["figures"][name]["value"] for name in (
            "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "leakage_power_mw")}
        corner = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (KeyError, StopIteration) as error:
        fail(f"report.json has no power figure {error}")

    table = {}
    columns = set()
    sums = {}
    lines = (args.folder / "power/instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has another header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} unparsed: {line!r}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) * 1000 for value in fields[2:])
        except ValueError:
            fail(f"instances.tsv line {number} unparsed: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6:
            fail(f"instances.tsv line {number}: parts do not add up to the total")
        if cell.startswith("fakeram"):
            group = cell
        else:
            group = {"sequential": "registers", "clock": "clock tree"}.get(groups.get(name), "combinational")
        unit = unit_of(name, groups.get(name))
        row = table.setdefault(unit, {})
        row[group] = row.get(group, 0.0) + internal + switching
        row["leakage"] = row.get("leakage", 0.0) + leakage
        columns.add(group)
        kind = "macro" if cell.startswith("fakeram") else group
        sums[kind] = sums.get(kind, 0.0) + internal + switching + leakage

    for kind, figure in (("registers", "sequential_power_mw"), ("clock tree", "clock_power_mw"),
                         ("combinational", "combinational_power_mw")):
        if abs(sums.get(kind, 0.0) - figures[figure]) > 0.01:
            fail(f"{kind}: the instance table gives {sums.get(kind, 0.0):.3f} mW, the report {figures[figure]:.3f} mW")

    macro_columns = sorted(column for column in columns if column.startswith("fakeram"))
    order = macro_columns + ["registers", "clock tree", "combinational", "leakage"]
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    out = []
    out.append(f".. Generated by scripts/power_by_unit.py from sign-off run {args.run}'s power step; do not edit.")
    out.append("")
    out.append(f"Power by unit in mW, from the instance table of sign-off run {args.run}'s power step")
    out.append(f"({corner}). Macros, registers, clock tree and combinational cells are")
    out.append("internal plus switching power; leakage of all cells is a column of its own.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Unit")
    for column in order + ["total"]:
        out.append(f"     - {column}")
    totals = {column: 0.0 for column in order}
    for unit in units:
        out.append(f"   * - {unit}")
        for column in order:
            value = table[unit].get(column, 0.0)
            totals[column] += value
            out.append(f"     - {value:.2f}")
        out.append(f"     - {sum(table[unit].values()):.2f}")
    out.append("   * - instance table")
    for column in order:
        out.append(f"     - {totals[column]:.2f}")
    out.append(f"     - {sum(totals.values()):.2f}")
    out.append("")
    out.append(f"Groups in mW: the power check's own figures (run {args.run}) and the sums of its instance table,")
    out.append("leakage included in each group.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Group")
    out.append("     - check's figure")
    out.append("     - instance table")
    for label, figure, kind in (("macros", "macro_power_mw", "macro"), ("registers", "sequential_power_mw", "registers"),
                                ("clock tree", "clock_power_mw", "clock tree"),
                                ("combinational", "combinational_power_mw", "combinational")):
        out.append(f"   * - {label}")
        out.append(f"     - {figures[figure]:.2f}")
        out.append(f"     - {sums.get(kind, 0.0):.2f}")
    out.append("   * - total")
    out.append(f"     - {figures['power_mw']:.2f}")
    out.append(f"     - {sum(sums.values()):.2f}")
    out.append("   * - of which leakage")
    out.append(f"     - {figures['leakage_power_mw']:.2f}")
    out.append(f"     - {totals['leakage']:.2f}")
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
