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

With --limits, the per-macro figures of the limits file's [power.macro_mw],
which the check adds to each macro instance, join the groups table, and the
check's macro group must equal the instance table's macros plus those
figures. With --macro-pins, the macro models' own power is split into clock
pin, other pins and leakage, the clock pin's from the workload's transition
rate at each macro's clock pin (activity/activity.tcl) and the energy per
transition in the macro's Liberty view (power/macro*.lib), and each macro's
chip-enable duty is listed.

The script stops on a missing file, an unparsed line or a group figure
missing from the report, and when its sums of the registers, clock tree and
combinational groups (and, with --limits, of the macros) differ from the
check's own by more than 0.01 mW.

Usage: power_by_unit.py SIGNOFF_FOLDER --run NAME [--limits FILE] [--macro-pins] [--out FILE]
"""

import argparse
import json
import re
import sys
import tomllib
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


def read_activity(path):
    """Transition rate (per second) and probability of one, by pin"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        # The table ends where the block that applies it to the pins begins
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        name, rate, high = match.groups()
        activity[name.replace("\\", "")] = (float(rate), float(high))
    return activity


def clock_pin_energy(folder):
    """Energy per clock-pin transition in pJ, by macro cell, from the power step's views"""
    energy = {}
    for path in sorted(folder.glob("power/macro*.lib")):
        text = path.read_text()
        name = re.search(r"^library\((\S+)\)", text)
        units = re.search(r'voltage_unit : "1V";', text) and re.search(r"capacitive_load_unit \(1,pf\);", text)
        pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
        if not (name and units and pin):
            fail(f"{path}: no library name, units of 1 V and 1 pF, or clk pin")
        values = [float(value) for value in re.findall(r'values \("([\d.]+), [\d.]+"\)', pin.group(1))]
        if len(values) != 2 or values[0] != values[1]:
            fail(f"{path}: clk pin power is not one figure for rise and fall")
        energy[name.group(1)] = values[0]
    if not energy:
        fail(f"{folder}/power has no macro view")
    return energy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="the sign-off run that made the folder")
    parser.add_argument("--limits", type=Path, help="limits file with the per-macro figures")
    parser.add_argument("--macro-pins", action="store_true", help="split the macro models' power by pin")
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
    macros = {}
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
        if cell.startswith("fakeram"):
            macros[name] = (cell, internal, switching, leakage)
        sums[kind] = sums.get(kind, 0.0) + internal + switching + leakage

    for kind, figure in (("registers", "sequential_power_mw"), ("clock tree", "clock_power_mw"),
                         ("combinational", "combinational_power_mw")):
        if abs(sums.get(kind, 0.0) - figures[figure]) > 0.01:
            fail(f"{kind}: the instance table gives {sums.get(kind, 0.0):.3f} mW, the report {figures[figure]:.3f} mW")

    added = {}
    if args.limits:
        try:
            per_macro = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"{args.limits}: no [power.macro_mw] ({error})")
        for cell, _, _, _ in macros.values():
            if cell not in per_macro:
                fail(f"{args.limits}: no figure for {cell}")
            added[cell] = added.get(cell, 0.0) + per_macro[cell]
        if abs(sums.get("macro", 0.0) + sum(added.values()) - figures["macro_power_mw"]) > 0.01:
            fail(f"macros: the instance table and the per-macro figures give "
                 f"{sums.get('macro', 0.0) + sum(added.values()):.3f} mW, the report {figures['macro_power_mw']:.3f} mW")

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
    if added:
        count = {cell: sum(1 for entry in macros.values() if entry[0] == cell) for cell in added}
        terms = " + ".join(f"{count[cell]} x {added[cell] / count[cell]:g}" for cell in sorted(added))
        out.append(f"   * - per-macro figures of the limits ({terms})")
        out.append("     - \\-")
        out.append(f"     - {sum(added.values()):.2f}")
    out.append("   * - total")
    out.append(f"     - {figures['power_mw']:.2f}")
    out.append(f"     - {sum(sums.values()) + sum(added.values()):.2f}")
    out.append("   * - of which leakage")
    out.append(f"     - {figures['leakage_power_mw']:.2f}")
    out.append(f"     - {totals['leakage']:.2f}")
    if args.macro_pins:
        out.extend(macro_pin_tables(args, macros))
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


def macro_pin_tables(args, macros):
    """The macro models' power by pin kind, and each macro's chip-enable duty"""
    path = args.folder / "activity/activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    activity = read_activity(path)
    energy = clock_pin_energy(args.folder)
    split = {}
    duties = []
    for name, (cell, internal, switching, leakage) in sorted(macros.items()):
        key = name.replace("/", ".")
        if f"{key}.clk" not in activity or f"{key}.ce_in" not in activity:
            fail(f"{path} has no activity of {name}'s clk or ce_in")
        if cell not in energy:
            fail(f"no Liberty view of {cell} in {args.folder / 'power'}")
        clock_pin = activity[f"{key}.clk"][0] * energy[cell] * 1e-12 * 1000
        other = internal + switching - clock_pin
        if other < -0.001:
            fail(f"{name}: clock-pin power {clock_pin:.4f} mW exceeds its internal and switching power")
        row = split.setdefault(cell, [0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += clock_pin
        row[2] += other
        row[3] += leakage
        duties.append((name, activity[f"{key}.ce_in"][1], activity[f"{key}.clk"][0]))
    out = ["", f"Macro models in mW (run {args.run}): clock pin from the transition rate at each macro's",
           "clock pin and its view's energy per transition, other pins the rest of its internal and",
           "switching power.", "", ".. list-table::", "   :header-rows: 1", "",
           "   * - Macro", "     - instances", "     - clock pin", "     - other pins", "     - leakage",
           "     - total"]
    for cell in sorted(split):
        count, clock_pin, other, leakage = split[cell]
        out += [f"   * - {cell}", f"     - {count}", f"     - {clock_pin:.2f}", f"     - {other:.2f}",
                f"     - {leakage:.2f}", f"     - {clock_pin + other + leakage:.2f}"]
    total = [sum(row[index] for row in split.values()) for index in range(4)]
    out += ["   * - all", f"     - {total[0]}", f"     - {total[1]:.2f}", f"     - {total[2]:.2f}",
            f"     - {total[3]:.2f}", f"     - {total[1] + total[2] + total[3]:.2f}"]
    out += ["", f"Chip-enable duty and clock-pin transitions of each macro on the workload (run {args.run}).",
            "", ".. list-table::", "   :header-rows: 1", "", "   * - Macro", "     - enable duty",
            "     - clock-pin transitions per us"]
    for name, duty, rate in duties:
        out += [f"   * - ``{name}``", f"     - {duty * 100:.2f}%", f"     - {rate / 1e6:.1f}"]
    return out


if __name__ == "__main__":
    main()
