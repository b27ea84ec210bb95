#!/usr/bin/env python3
"""Hand-off views of one revision of pcu: pin edges, corners, parasitics."""

import argparse
import csv
import os
import re
import shutil
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

results = []


def report(passed, name, text):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")


# DEF: die, keep-out and macro positions

def read_def(path):
    die = None
    keepout = None
    macros = {}
    units = 1000.0
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"\s+- LAYER M1 RECT", line) and keepout is None:
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                keepout = [value / units for value in numbers]
            else:
                match = re.match(r"\s+- (\S+) (fakeram\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    macros.setdefault(match.group(2), []).append(
                        (int(match.group(3)) / units, int(match.group(4)) / units))
            if line.startswith("NETS "):
                break
    return die, keepout, macros


# LEF abstract

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
    return size, pins, obstructions


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def expected_edge(name):
    if name.startswith("fill_"):
        return "west"
    if name.startswith("splat_"):
        return "east"
    return "south"


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


EDGES = ("west", "east", "south", "north")


def pin_place(pin, width, height):
    """Edge of a pin and the centre of its shapes along that edge."""
    if not pin["shapes"]:
        return "without shapes", 0.0
    boxes = [box for layer, box in pin["shapes"]]
    outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
               max(box[2] for box in boxes), max(box[3] for box in boxes))
    edge = edge_of(outline, width, height)
    if edge in ("west", "east"):
        return edge, (outline[1] + outline[3]) / 2
    return edge, (outline[0] + outline[2]) / 2


def check_pin_order(signals, width, height, reference):
    """Signal pins on the reference abstract's edges, each edge in its order.
    The outlines may differ. Only pins on the same edge in both are ordered,
    so that a pin on the wrong edge is counted once."""
    (base_width, base_height), base_pins, _ = read_lef(reference)
    base_signals = {name: pin for name, pin in base_pins.items() if pin["use"] == "SIGNAL"}
    ours = {name: pin_place(pin, width, height) for name, pin in signals.items()}
    theirs = {name: pin_place(pin, base_width, base_height) for name, pin in base_signals.items()}
    moved = sorted(name for name, (edge, _) in theirs.items()
                   if edge not in EDGES or name not in ours or ours[name][0] != edge)
    extra = sorted(set(ours) - set(theirs))

    mismatches = []
    counts = []
    for edge in EDGES:
        names = [name for name in theirs if name not in moved and theirs[name][0] == edge]
        wanted = sorted(names, key=lambda name: (theirs[name][1], name))
        found = sorted(names, key=lambda name: (ours[name][1], name))
        places = [f"{edge} {place + 1}: {here} where the reference has {there}"
                  for place, (here, there) in enumerate(zip(found, wanted)) if here != there]
        mismatches += places
        counts.append(f"{edge} {len(places)}")
        print(f"      {edge:<6} {sum(1 for place in ours.values() if place[0] == edge):4} signal pins, "
              f"{len(names)} ordered against the reference")
    passed = bool(base_signals) and not moved and not extra and not mismatches
    report(passed, "lef/pin_order",
           f"{len(theirs)} signal pins on the edges and in the order of {reference} "
           f"({base_width} x {base_height} um there, {width} x {height} um here)" if passed else
           f"{len(moved)} on another edge or missing, {len(extra)} not in the reference, "
           f"{len(mismatches)} out of place ({', '.join(counts)})"
           + (f"; {'; '.join((mismatches + moved + extra)[:5])}" if mismatches or moved or extra else ""))


def check_lef(lef, def_path, same_pins, pin_order=None):
    (width, height), pins, obstructions = read_lef(lef)
    die, keepout, macros = read_def(def_path)
    report(abs(width - die[2]) < 1e-3 and abs(height - die[3]) < 1e-3, "lef/size",
           f"{width} x {height} um, die of the layout {die[2]} x {die[3]} um")

    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    row_bottom = min(y for x, y in macros.get("fakeram_256x128", [(0, 0)]))
    narrow_west = min(x for x, y in macros.get("fakeram7_256x32", [(0, 0)]))
    wrong = []
    layers = {}
    for name, pin in sorted(signals.items()):
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            layers.setdefault(expected_edge(name), set()).add(layer)
            if edge != expected_edge(name):
                wrong.append(f"{name} is {edge}")
            elif edge == "west" and box[3] > row_bottom:
                wrong.append(f"{name} is above the macro row's lower edge at {row_bottom} um")
            elif edge == "east" and box[3] > keepout[1]:
                wrong.append(f"{name} is beside the keep-out")
            elif edge == "south" and not name.startswith("scan_") and box[2] > narrow_west:
                wrong.append(f"{name} is east of the 256x32 macros at {narrow_west} um")
    edges = ", ".join(f"{edge} on {'/'.join(sorted(names))}" for edge, names in sorted(layers.items()))
    spans = {}
    for name, pin in signals.items():
        group = next((prefix + "*" for prefix in ("fill_", "splat_", "s_axi_", "scan_") if name.startswith(prefix)), name)
        for layer, box in pin["shapes"]:
            along = (box[1], box[3]) if edge_of(box, width, height) in ("west", "east") else (box[0], box[2])
            low, high = spans.get(group, (along[0], along[1]))
            spans[group] = (min(low, along[0]), max(high, along[1]))
    for group, (low, high) in sorted(spans.items()):
        print(f"      {group:<12} {low:8.3f} to {high:8.3f} um along its edge")
    report(not wrong, "lef/pin_edges",
           f"{len(signals)} signal pins, {edges}" + (f"; {len(wrong)} wrong: {', '.join(wrong[:5])}" if wrong else ""))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        ok = pin is not None and pin["use"] == use and {layer for layer, box in pin["shapes"]} == {"M9"}
        centers = sorted((box[0] + box[2]) / 2 for layer, box in pin["shapes"]) if pin else []
        pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
        report(ok, f"lef/supply/{name}",
               f"{len(centers)} M9 straps at x = {', '.join(f'{c:.2f}' for c in centers)} um, pitch {pitches} um")

    middle = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    covered = [layer for layer in (f"M{n}" for n in range(1, 8))
               if any(inside(middle, box) for box in obstructions.get(layer, []))]
    crossing = [layer for layer in ("M8", "M9")
                if any(inside(middle, box) for box in obstructions.get(layer, []))]
    report(not covered and len(crossing) == 2, "lef/keepout",
           f"keep-out {keepout} um open on M1 to M7"
           if not covered else f"keep-out still obstructed on {', '.join(covered)}")

    if same_pins:
        (base_width, base_height), base_pins, _ = read_lef(same_pins)
        moved = [name for name in set(pins) | set(base_pins)
                 if name not in pins or name not in base_pins or pins[name]["shapes"] != base_pins[name]["shapes"]]
        report(not moved and (width, height) == (base_width, base_height), "lef/same_pins",
               f"pins and outline equal to {same_pins}" if not moved else f"{len(moved)} pins differ: {sorted(moved)[:5]}")
    if pin_order:
        check_pin_order(signals, width, height, pin_order)
    return signals


# Netlist ports against the abstract

def check_netlist(netlist, signals):
    ports = set()
    with open(netlist) as file:
        in_top = False
        for line in file:
            if line.startswith("module pcu"):
                in_top = True
            elif in_top and line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line) if in_top else None
            if match:
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    ports.update(f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(match.group(4))
    missing = sorted(set(signals) - ports)
    extra = sorted(ports - set(signals) - {"VDD", "VSS"})
    report(ports and not missing and not extra, "netlist/ports",
           f"{len(ports)} ports of module pcu" + (f"; not in the netlist {missing[:5]}, not in the abstract {extra[:5]}"
                                                  if missing or extra else ", the abstract's signal pins"))


# Liberty views

def read_liberty(path):
    text = Path(path).read_text()
    header = {key: re.search(rf"{key}\s*:\s*([\d.]+)", text).group(1) for key in ("nom_voltage", "nom_temperature")}
    header["name"] = re.search(r"library\s*\((\S+)\)", text).group(1)
    arcs = {}
    constraints = {}
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        name = block.split(")", 1)[0].strip('"')
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        for timing in re.split(r"timing\(\)", block)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            values = [float(value) for table in re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)"
                                                          r"\([^)]*\)\s*\{\s*values\(([^;]*)\);", timing)
                      for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            if not kind or not values:
                continue
            if direction and direction.group(1) == "output" and kind.group(1) == "rising_edge":
                arcs[name] = min(values + [arcs.get(name, float("inf"))])
            elif kind.group(1) in ("hold_rising", "setup_rising"):
                constraints.setdefault(name, {})[kind.group(1)] = max(values)
    return header, arcs, constraints


def check_liberty(slow_path, fast_path):
    slow_header, slow_arcs, slow_constraints = read_liberty(slow_path)
    fast_header, fast_arcs, fast_constraints = read_liberty(fast_path)
    report(slow_header["name"] == "pcu_slow" and fast_header["name"] == "pcu_fast"
           and float(slow_header["nom_voltage"]) < float(fast_header["nom_voltage"]), "liberty/corners",
           f"slow {slow_header}, fast {fast_header}")
    common = sorted(set(slow_arcs) & set(fast_arcs))
    ratios = {name: fast_arcs[name] / slow_arcs[name] for name in common}
    close = [name for name, ratio in ratios.items() if ratio > 0.9]
    sample = "splat_data[0]" if "splat_data[0]" in ratios else (common[0] if common else "")
    report(len(common) == len(slow_arcs) == len(fast_arcs) and common and not close, "liberty/clock_to_output",
           f"{len(common)} outputs; least clock-to-output fast/slow median {statistics.median(ratios.values()):.2f}"
           f", highest {max(ratios.values()):.2f}; {sample} {slow_arcs.get(sample)} ps slow, {fast_arcs.get(sample)} ps fast"
           + (f"; {len(close)} within 10%: {close[:5]}" if close else "") if common else "no clocked output arcs")
    report(set(slow_constraints) == set(fast_constraints) and slow_constraints, "liberty/constraints",
           f"{len(slow_constraints)} inputs with setup or hold arcs at both corners")


# Parasitics

def read_spef(path):
    nets = 0
    total = 0.0
    design = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return design, nets, total


def check_spef(slow_path, fast_path):
    slow = read_spef(slow_path)
    fast = read_spef(fast_path)
    same = slow[0] == fast[0] == "pcu" and slow[1] == fast[1] and abs(slow[2] - fast[2]) <= 1e-6 * max(slow[2], 1)
    report(same and slow[1] > 0, "spef/same_layout",
           f"slow {slow[1]} nets {slow[2]:.2f} pF, fast {fast[1]} nets {fast[2]:.2f} pF; the platform has one set of "
           "extraction rules, so both corners carry the same values")


# GDS

def check_gds(gds, die):
    try:
        import klayout.db
    except ImportError:
        report(False, "gds/top", "the klayout module is missing, the GDS was not read")
        return
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    report(tops == ["pcu"] and box is not None and abs(box.right - die[2]) < 0.01 and abs(box.top - die[3]) < 0.01,
           "gds/top", f"top cells {tops}, extent {box}")


# Hand-off constraints
# They must read in a timer that has no access to sign-off's helper, so the
# text may hold no source, helper call or variable, and the file is read
# with the helper's folder hidden behind an empty mount.

HELPER_DIR = "/opt/signoff"
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")


def strip_braces(text):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", text)
        if stripped == text:
            return text
        text = stripped


def check_sdc_text(mode, path):
    problems = []
    command = ""
    number = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#") and not command:
            continue
        command += line + "\n"
        if command.count("{") != command.count("}") or command.count("[") != command.count("]"):
            continue
        bare = strip_braces(command)
        command = ""
        words = bare.split()
        if not words:
            continue
        if words[0] == "source":
            problems.append(f"line {number} sources {words[1] if len(words) > 1 else 'a file'}")
        elif words[0] == "set":
            problems.append(f"line {number} sets the variable {words[1] if len(words) > 1 else ''}")
        for word in HELPER_WORDS:
            if word in bare:
                problems.append(f"line {number} names {word}")
        if re.search(r"\$[A-Za-z_:]", bare):
            problems.append(f"line {number} reads a variable")
    if command.strip():
        problems.append("the file ends inside a command")
    report(not problems and number > 0, f"sdc/{mode}/text",
           f"{number} lines with no source, helper or variable" if not problems
           else f"{len(problems)} unresolved: {'; '.join(problems[:4])}")


def check_sdc_read(mode, path, netlist, liberty, sta):
    if not shutil.which("unshare") or not shutil.which(sta):
        report(False, f"sdc/{mode}/read", f"unshare or {sta} is missing, the constraints were not read")
        return
    with tempfile.TemporaryDirectory() as work:
        script = Path(work) / "read.tcl"
        lines = [f"read_liberty {{{lib}}}" for lib in liberty]
        lines += [f"read_verilog {{{Path(netlist).resolve()}}}", "link_design pcu",
                  "puts \"@@ constraints\"",
                  f"if {{[catch {{read_sdc {{{Path(path).resolve()}}}}} message]}} {{ puts \"@@ error $message\"; exit 1 }}",
                  "puts \"@@ clocks [llength [all_clocks]]\"", "exit 0"]
        script.write_text("\n".join(lines) + "\n")
        hidden = f"mount -t tmpfs none {HELPER_DIR} && test -z \"$(ls -A {HELPER_DIR})\" && "
        command = ["unshare", "-m", "--propagation", "private", "sh", "-c",
                   hidden + f"exec env -i PATH=\"$PATH\" {sta} -no_init -no_splash -exit {script}"]
        result = subprocess.run(command, capture_output=True, text=True, cwd=work,
                                env={"PATH": os.environ.get("PATH", "")})
    output = result.stdout + result.stderr
    after = output.split("@@ constraints", 1)[1] if "@@ constraints" in output else ""
    messages = [line for line in after.splitlines()
                if re.search(r"warning|error", line, re.IGNORECASE) or line.startswith("@@ error")]
    clocks = re.search(r"@@ clocks (\d+)", after)
    passed = result.returncode == 0 and "@@ constraints" in output and not messages and clocks and int(clocks.group(1)) == 2
    report(passed, f"sdc/{mode}/read",
           f"read by {sta} with {HELPER_DIR} hidden: 2 clocks, no warning or error" if passed
           else f"exit {result.returncode}; " + ("; ".join(messages[:3]) if messages else
                                                 ("the netlist did not link" if "@@ constraints" not in output
                                                  else "clocks missing")))


def read_ports(paths):
    margins = {}
    for path in paths:
        with open(path) as file:
            for row in csv.reader(file, delimiter="\t"):
                if not row or row[0].startswith("#"):
                    continue
                margins[tuple(row[:3])] = row[3:5]
    return margins


def check_sdc_ports(working_paths, handoff_paths, tolerance):
    working = read_ports(working_paths)
    handoff = read_ports(handoff_paths)
    gaps = []
    problems = []
    for key, values in sorted(working.items()):
        if key not in handoff:
            problems.append(f"{' '.join(key)} not timed")
            continue
        for side, ours, theirs in zip(("setup", "hold"), values, handoff[key]):
            if (ours == "-") != (theirs == "-"):
                problems.append(f"{' '.join(key)} {side} {ours} against {theirs}")
            elif ours != "-":
                gaps.append((abs(float(ours) - float(theirs)), " ".join(key) + " " + side))
    worst = max(gaps) if gaps else (0.0, "")
    bad = [name for gap, name in gaps if gap > tolerance]
    report(working and not problems and not bad, "sdc/port_margins",
           f"{len(gaps)} margins of {len(working)} port groups, without the credit for shared clock paths; the "
           f"hand-off constraints differ from the working ones by at most {worst[0]:.1f} ps ({worst[1]}), "
           f"limit {tolerance} ps"
           + (f"; {'; '.join((problems + bad)[:4])}" if problems or bad else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of one revision's views")
    parser.add_argument("--def", dest="def_path", required=True, help="the revision's final DEF")
    parser.add_argument("--same-pins", help="abstract whose pins and outline this one must keep")
    parser.add_argument("--pin-order", help="abstract whose signal pins this one keeps on each edge and in order")
    parser.add_argument("--sdc", nargs="+", action="extend", default=[], metavar="MODE=FILE",
                        help="constraints to read without the helper (default: the views' pcu_MODE.sdc)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--liberty", nargs="+", default=[], help="cell and macro Liberty for reading constraints")
    parser.add_argument("--sta", default="sta", help="timer that reads the constraints")
    parser.add_argument("--ports", nargs="+", default=[], help="port margins of the working constraints")
    parser.add_argument("--ports-handoff", nargs="+", default=[], help="port margins of the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between the two sets of port margins")
    parser.add_argument("--sdc-only", action="store_true", help="check only the constraints")
    parser.add_argument("--no-gds", action="store_true", help="leave the GDS unread")
    arguments = parser.parse_args()
    views = arguments.views

    sdc_files = dict(item.split("=", 1) for item in arguments.sdc) if arguments.sdc else \
        {mode: str(views / f"pcu_{mode}.sdc") for mode in arguments.modes}
    needed = ["pcu.v"] if arguments.sdc_only else \
        ["pcu.lef", "pcu.v", "pcu.gds", "pcu_slow.lib", "pcu_fast.lib", "pcu_slow.spef", "pcu_fast.spef"]
    paths = [views / name for name in needed] + [Path(path) for path in sdc_files.values()]
    missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
    report(not missing, "files", f"{len(paths)} files" + (f"; missing or empty: {missing}" if missing else ""))
    if missing:
        return 1

    for mode, path in sdc_files.items():
        check_sdc_text(mode, path)
        check_sdc_read(mode, path, views / "pcu.v", arguments.liberty, arguments.sta)
    if not arguments.liberty:
        report(False, "sdc/liberty", "no Liberty given, the constraints were not read")
    if not arguments.sdc_only:
        check_sdc_ports(arguments.ports, arguments.ports_handoff, arguments.tolerance)
    if arguments.sdc_only:
        failed = results.count(False)
        print(f"check_views: {'PASS' if not failed else 'FAIL'}: {len(results) - failed} of {len(results)} checks passed")
        return 1 if failed else 0

    signals = check_lef(views / "pcu.lef", arguments.def_path, arguments.same_pins, arguments.pin_order)
    check_netlist(views / "pcu.v", signals)
    check_liberty(views / "pcu_slow.lib", views / "pcu_fast.lib")
    check_spef(views / "pcu_slow.spef", views / "pcu_fast.spef")
    if not arguments.no_gds:
        check_gds(views / "pcu.gds", read_def(arguments.def_path)[0])

    failed = results.count(False)
    print(f"check_views: {'PASS' if not failed else 'FAIL'}: {len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
