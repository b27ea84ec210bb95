#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
CHAIN_COUNT = 8
TOLERANCE = 0.05
# A pin's location is the centre of its shape, 42 nm inside the die edge.
PIN_EDGE_TOLERANCE = 0.1
EDGES = ("west", "east", "south", "north")


# Settings

def read_settings(path):
    """The exported variables of the flow's config.mk, as plain strings. An
    included file is read where its include line stands, so a variant's later
    settings replace the base's."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


# LEF

def read_lef_masters(lef_dir, names):
    """Size and pin directions of the masters that the DEF uses."""
    masters = {}
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        master = None
        pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in names else None
                if master:
                    masters[master] = {"size": (0.0, 0.0), "pins": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


# DEF

def statements(section):
    """The statements of a DEF section, one string each, joined over lines."""
    buffer = []
    for line in section:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_layers": set(),
              "signal_layers": set(), "rows": [], "straps": set()}
    sections = defaultdict(list)
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            # ROW name site x y orient DO columns BY lines STEP dx dy
            design["rows"].append([int(words[index]) for index in (3, 4, 7, 11)])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
            current = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current:
            sections[current].append(line)

    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    design["rows"] = [(x / dbu, y / dbu, columns, step / dbu) for x, y, columns, step in design["rows"]]

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}

    for text in statements(sections["PINS"]):
        name = unescape(text.split()[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        design["pins"][name] = {
            "layers": set(layers),
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "net": unescape(re.search(r"\+\s+NET\s+(\S+)", text).group(1))}

    for text in statements(sections["BLOCKAGES"]):
        numbers = [int(value) / dbu for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
        layer = re.search(r"LAYER\s+(\S+)", text)
        design["blockages"].append({
            "kind": "routing" if layer else "placement",
            "layer": layer.group(1) if layer else None,
            "soft": "SOFT" in text.split(),
            "rect": numbers[:4]})

    for text in statements(sections["SPECIALNETS"]):
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
        net = text.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M[89])\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", text):
            design["straps"].add((net, layer, width, " ".join(points.split())))

    for text in statements(sections["NETS"]):
        name = unescape(text.split()[1])
        head = text.split("+")[0]
        connections = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = connections
        design["signal_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    return design


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def figure(self, text):
        print("      " + text)


def numbers(text):
    return [float(value) for value in text.split()]


def grid(design):
    """Site width and row height of the DEF's rows."""
    steps = {round(step, 4) for _, _, _, step in design["rows"]}
    heights = sorted({round(y, 4) for _, y, _, _ in design["rows"]})
    pitches = {round(upper - lower, 4) for lower, upper in zip(heights, heights[1:])}
    return min(steps), min(pitches)


def geometry(design, settings):
    """Core and keep-out of the fixed outline. The keep-out is rounded up to
    whole sites and rows, as the floorplan draws it."""
    core = numbers(settings["CORE_AREA"])
    share_x, share_y = numbers(settings["KEEPOUT_SHARE"])
    site_width, row_height = grid(design)
    width = math.ceil(round((core[2] - core[0]) * share_x / site_width, 6)) * site_width
    height = math.ceil(round((core[3] - core[1]) * share_y / row_height, 6)) * row_height
    keepout = (core[2] - width, core[3] - height, core[2], core[3])
    return core, keepout


def rows_box(design):
    if not design["rows"]:
        return None
    return (min(x for x, _, _, _ in design["rows"]),
            min(y for _, y, _, _ in design["rows"]),
            max(x + columns * step for x, _, columns, step in design["rows"]),
            max(y for _, y, _, _ in design["rows"]) + grid(design)[1])


def same_box(first, second):
    return first is not None and all(abs(a - b) < 0.001 for a, b in zip(first, second))


def text_box(rect):
    return " ".join(f"{value:.3f}" for value in rect) if rect else "none"


def check_outline(report, design, settings, core, keepout, label, slot=None):
    """Die, core and keep-out of a DEF against the fixed outline."""
    die = numbers(settings["DIE_AREA"])
    report.check(same_box(design["die"], die),
                 f"{label}: die {text_box(design['die'])} um (fixed {text_box(die)})")
    if slot:
        check_slot(report, design["die"], slot, f"{label}: die")
    rows = rows_box(design)
    report.check(same_box(rows, core), f"{label}: core of the rows {text_box(rows)} um (fixed {text_box(core)})")
    obstructions = {blockage["layer"]: blockage["rect"] for blockage in design["blockages"]
                    if blockage["kind"] == "routing"}
    moved = sorted(layer for layer in SIGNAL_LAYERS if not same_box(obstructions.get(layer), keepout))
    report.check(not moved, f"{label}: keep-out {text_box(keepout)} um on M1 to M7 "
                 f"(elsewhere or missing: {', '.join(moved) or 'none'})")


def slot_limits(settings):
    """Least and largest die area of the slot, or None where the settings give none."""
    if "SLOT_AREA" not in settings:
        return None
    try:
        limits = numbers(settings["SLOT_AREA"])
    except ValueError:
        limits = []
    return limits if len(limits) == 2 and 0 < limits[0] < limits[1] else []


def check_slot(report, die, slot, label):
    die_area = area(die)
    report.check(slot[0] <= die_area <= slot[1],
                 f"{label} area {die_area:.1f} um2 in the slot ({slot[0]:.0f} to {slot[1]:.0f} um2)")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    """Area shared by two boxes; edges that touch within a nanometre share none."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0.001 and height > 0.001 else 0.0


def is_macro(component, masters):
    return component["master"].startswith("fakeram")


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(report, design, masters, core, keepout, label):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if is_macro(component, masters):
            macro_area += width * height
        elif not is_physical(component["master"]):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    free = 100 * (cell_area + macro_area) / free_area
    whole = 100 * (cell_area + macro_area) / core_area
    report.figure(f"{label}: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    report.figure(f"{label}: utilization {free:.1f}% outside the keep-out, {whole:.1f}% over the whole core")
    return free


def union_area(rects):
    """Area covered by a set of boxes, each counted once where they overlap."""
    edges = sorted({value for rect in rects for value in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        total += covered * (right - left)
    return total


def clipped(rects, window):
    inner = [(max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
             for rect in rects]
    return [rect for rect in inner if rect[2] - rect[0] > 0.001 and rect[3] - rect[1] > 0.001]


def check_row_fill(report, design, masters, label, ceiling=None):
    """Cells over the rows that logic can use: the DEF's rows less the parts
    under soft placement blockages (channel rows between facing macros) and
    hard ones (keep-out, narrow strips). The cells are those of the
    utilization, without taps, fillers and decaps, and count whether placed
    or not, so a buffer that the resizer put on a channel row still counts."""
    if not design["rows"]:
        report.check(False, f"{label}: rows found for the usable-row fill (none in the DEF)")
        return
    row_height = grid(design)[1]
    rows = [(x, y, x + columns * step, y + row_height) for x, y, columns, step in design["rows"]]
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["kind"] == "placement" and blockage["soft"]]
    hard = [blockage["rect"] for blockage in design["blockages"]
            if blockage["kind"] == "placement" and not blockage["soft"]]
    row_area = sum(area(row) for row in rows)
    soft_area = sum(union_area(clipped(soft, row)) for row in rows)
    hard_area = sum(union_area(clipped(hard, row)) for row in rows)
    usable = row_area - sum(union_area(clipped(soft + hard, row)) for row in rows)

    # Blocked parts of the rows, by row
    bottom = min(row[1] for row in rows)
    blocked_rows = defaultdict(list)
    for row in rows:
        blocked_rows[round((row[1] - bottom) / row_height)] += clipped(soft + hard, row)

    cell_area = 0.0
    blocked_cells = 0.0
    for component in design["components"].values():
        if is_macro(component, masters) or is_physical(component["master"]):
            continue
        width, height = masters[component["master"]]["size"]
        cell_area += width * height
        if component["status"] != "UNPLACED":
            rect = box(component, masters)
            for index in range(round((rect[1] - bottom) / row_height), round((rect[3] - bottom) / row_height)):
                blocked_cells += sum(overlap(rect, piece) for piece in blocked_rows.get(index, []))
    if usable <= 0:
        report.check(False, f"{label}: usable rows found for the fill ({usable:.1f} um2)")
        return
    fill = 100 * cell_area / usable
    report.figure(f"{label}: usable rows {usable:.1f} um2 of {row_area:.1f} um2 ({soft_area:.1f} under soft, "
                  f"{hard_area:.1f} under hard placement blockages)")
    report.figure(f"{label}: cells fill {fill:.1f}% of the usable rows ({blocked_cells:.1f} um2 of them on blocked rows)")
    if ceiling is not None:
        report.check(fill <= 100 * ceiling, f"{label}: usable-row fill {fill:.1f}% at most the global placement "
                     f"density {ceiling:.2f}")


def check_keepout(report, design, masters, keepout):
    inside = [name for name, component in design["components"].items()
              if component["status"] != "UNPLACED" and overlap(box(component, masters), keepout) > 0]
    report.check(not inside, f"no cell in the keep-out ({len(inside)} found{': ' + ', '.join(inside[:5]) if inside else ''})")

    blocked = {blockage["layer"] for blockage in design["blockages"]
               if blockage["kind"] == "routing" and overlap(blockage["rect"], keepout) >= 0.99 * area(keepout)}
    report.check(SIGNAL_LAYERS <= blocked, f"routing blockage over the keep-out on M1 to M7 "
                 f"(missing: {', '.join(sorted(SIGNAL_LAYERS - blocked)) or 'none'})")
    hard = any(blockage["kind"] == "placement" and not blockage["soft"]
               and overlap(blockage["rect"], keepout) >= 0.99 * area(keepout) for blockage in design["blockages"])
    report.check(hard, "hard placement blockage over the keep-out")


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def pin_edge(pin, die):
    die_x0, die_y0, die_x1, die_y1 = die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - die_x0) < PIN_EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - die_x1) < PIN_EDGE_TOLERANCE:
        return "east"
    if abs(pin["y"] - die_y0) < PIN_EDGE_TOLERANCE:
        return "south"
    if abs(pin["y"] - die_y1) < PIN_EDGE_TOLERANCE:
        return "north"
    return "off the edges"


def check_pins(report, design, die, keepout, macro_row_bottom):
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_edge(pin, die)
        if name.startswith("fill_"):
            ok = side == "west" and pin["y"] < macro_row_bottom
            where = "west, below the macro row"
        elif name.startswith("splat_"):
            ok = side == "east" and pin["y"] < keepout[1]
            where = "east, below the keep-out"
        else:
            ok = side == "south"
            where = "south"
        if not ok:
            wrong.append(f"{name} is {side} at ({pin['x']}, {pin['y']}), wanted {where}")
    for line in wrong[:10]:
        report.figure(line)
    report.check(not wrong, f"signal pins on their edges of the fixed die ({len(wrong)} misplaced)")

    layers = set()
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            layers |= pin["layers"]
    report.check(layers <= SIGNAL_LAYERS, f"signal pins on M1 to M7 ({', '.join(sorted(layers))})")
    supply = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply |= pin["layers"]
    report.check(supply == {"M9"}, f"supply pins on M9 ({', '.join(sorted(supply)) or 'none'})")


def check_pin_order(report, design, die, reference, label):
    """Every signal pin of the reference on the same edge of the fixed die,
    and each edge's pins in the reference's order. The reference's edges are
    those of its own die. The order runs from the south end of the west and
    east edges and from the west end of the others. Only pins on the same
    edge in both layouts are ordered, so that a pin on the wrong edge is
    counted once."""
    ours = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    theirs = {name: pin for name, pin in reference["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    moved = []
    sides = {}
    for name, pin in sorted(theirs.items()):
        wanted = pin_edge(pin, reference["die"])
        side = pin_edge(ours[name], die) if name in ours else "missing"
        if wanted not in EDGES:
            moved.append(f"{name} is {wanted} in the reference")
        elif side != wanted:
            moved.append(f"{name} is {side}, {wanted} in the reference")
        else:
            sides.setdefault(side, []).append(name)
    extra = sorted(set(ours) - set(theirs))
    for line in moved[:5] + [f"{name} is not in the reference" for name in extra[:5]]:
        report.figure(f"{label}: {line}")
    report.check(not moved and not extra and bool(theirs),
                 f"{label}: signal pins on the reference's edges ({len(theirs)} in it, "
                 f"{len(moved)} on another edge or missing, {len(extra)} not in it)")

    out_of_place = {}
    mismatches = []
    for side in EDGES:
        names = sides.get(side, [])
        along = (lambda pin: pin["y"]) if side in ("west", "east") else (lambda pin: pin["x"])
        wanted = sorted(names, key=lambda name: (along(theirs[name]), name))
        found = sorted(names, key=lambda name: (along(ours[name]), name))
        places = [(place, here, there) for place, (here, there) in enumerate(zip(found, wanted)) if here != there]
        out_of_place[side] = len(places)
        mismatches += [f"{side} edge, place {place + 1}: {here} (the reference has {there})"
                       for place, here, there in places]
        on_edge = sum(1 for pin in ours.values() if pin_edge(pin, die) == side)
        on_reference_edge = sum(1 for pin in theirs.values() if pin_edge(pin, reference["die"]) == side)
        report.figure(f"{label}: {side} edge {on_edge} signal pins ({on_reference_edge} in the reference), "
                      f"{len(names)} ordered, {len(places)} out of place")
    for line in mismatches[:5]:
        report.figure(f"{label}: {line}")
    counts = ", ".join(f"{side} {out_of_place[side]}" for side in EDGES)
    report.check(not mismatches, f"{label}: signal pins in the reference's order along each edge "
                 f"({len(mismatches)} out of place: {counts})")


def bank_macros(design, kind):
    found = []
    for name, component in design["components"].items():
        match = re.match(r"u_bank\[(\d+)\]", name)
        if match and re.search(rf"[./]{kind}/", name) and component["master"].startswith("fakeram"):
            found.append((int(match.group(1)), name, component))
    return sorted(found)


def check_macros(report, design, masters, settings, core, keepout):
    channel = float(settings["MACRO_CHANNEL"])
    north = bank_macros(design, "u_node") + bank_macros(design, "u_gauss_lo")
    south = bank_macros(design, "u_gauss_hi")
    report.check(len(north) == 8 and len(south) == 4,
                 f"twelve bank macros found ({len(north)} in the north row, {len(south)} in the south pairs)")
    if len(north) != 8 or len(south) != 4:
        return core[3]

    problems = []
    boxes = [box(component, masters) for _, _, component in north]
    for (bank, name, component), rect in zip(north, boxes):
        if abs(rect[3] - core[3]) > TOLERANCE:
            problems.append(f"{name} is not flush with the north edge")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{name} is {component['status']}")
    order = [rect[0] for rect in boxes]
    if order != sorted(order):
        problems.append("the north row is not node macros west of Gaussian macros, by bank")
    if abs(boxes[0][0] - core[0]) > TOLERANCE:
        problems.append("the north row is not flush with the west edge")
    for index, (_, name, component) in enumerate(north):
        wanted = "FN" if index % 2 == 0 else "N"
        if component["orient"] != wanted:
            problems.append(f"{name} stands {component['orient']}, wanted {wanted}")
        if index + 1 < len(north):
            gap = boxes[index + 1][0] - boxes[index][2]
            wanted_gap = channel if index % 2 == 0 else 0.0
            if abs(gap - wanted_gap) > TOLERANCE:
                problems.append(f"gap east of {name} is {gap:.3f} um, wanted {wanted_gap}")
    if boxes[-1][2] > keepout[0] + TOLERANCE:
        problems.append("the north row reaches into the keep-out")

    gauss_boxes = boxes[4:]
    for index, (_, name, component) in enumerate(south):
        rect = box(component, masters)
        wanted = "FN" if index % 2 == 0 else "N"
        if component["orient"] != wanted:
            problems.append(f"{name} stands {component['orient']}, wanted {wanted}")
        if abs(rect[1] - core[1]) > TOLERANCE:
            problems.append(f"{name} is not flush with the south edge")
        above = gauss_boxes[index]
        facing = abs(rect[2] - above[2]) if index % 2 == 0 else abs(rect[0] - above[0])
        if facing > TOLERANCE:
            problems.append(f"{name} does not face the channel of the Gaussian macros above it")
    for line in problems:
        report.figure(line)
    report.check(not problems, "macro positions and orientations")
    return min(rect[1] for rect in boxes)


def driver_input(design, masters, net):
    """The net behind the cell that drives this net, through buffers, inverters and clock gates."""
    for owner, pin in design["nets"].get(net, []):
        if owner == "PIN":
            return None, pin
        component = design["components"].get(owner)
        if component is None:
            continue
        pins = masters[component["master"]]["pins"]
        if pins.get(pin) != "OUTPUT":
            continue
        for candidate in ("CLK", "A"):
            if candidate in pins and pins[candidate] == "INPUT":
                return component_net(design, owner, candidate), None
        return None, None
    return None, None


def driver_of(design, masters, net):
    """The cell that drives a net, looking back through buffers and inverters."""
    for _ in range(64):
        driver = None
        for owner, pin in design["nets"].get(net, []):
            component = design["components"].get(owner)
            if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                driver = owner
        if driver is None or not is_repeater(masters, design["components"][driver]["master"]):
            return driver
        net = component_net(design, driver, "A")
    return None


def component_net(design, owner, pin):
    return design["pin_nets"].get((owner, pin))


def clock_port(design, masters, net):
    for _ in range(64):
        if net is None:
            return None
        net, port = driver_input(design, masters, net)
        if port:
            return port
    return None


def is_repeater(masters, master):
    pins = {pin for pin, direction in masters[master]["pins"].items() if direction in ("INPUT", "OUTPUT")}
    return pins == {"A", "Y"}


def reachable(design, masters, loads, pin_nets, net):
    """SI pins and scan_out ports that a net reaches, through buffers, inverters and delay cells."""
    found = []
    nets = [net]
    visited = set()
    while nets:
        net = nets.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin))
                continue
            if pin == "SI":
                found.append((owner, pin))
            elif pin == "A" and is_repeater(masters, design["components"][owner]["master"]):
                nets.append(pin_nets.get((owner, "Y")))
    return found


def check_chains(report, design, masters):
    pin_nets = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            loads[net].append((owner, pin))
    design["pin_nets"] = pin_nets

    scan_flops = [name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")]
    if not any((name, "SI") in pin_nets for name in scan_flops):
        report.figure(f"scan chains not stitched yet ({len(scan_flops)} scan flops)")
        return

    # First stages of the reset synchronizers: the flops of a synchronizer
    # instance (its name holds rst_sync) whose data come from no flop of it
    groups = defaultdict(set)
    for name, component in design["components"].items():
        if "rst_sync" in name and "QN" in masters[component["master"]]["pins"]:
            groups[name.rsplit("/", 1)[0]].add(name)
    first_stages = set()
    for flops in groups.values():
        for name in flops:
            source = driver_of(design, masters, pin_nets.get((name, "D")))
            if source not in flops:
                first_stages.add(name)

    chains = []
    seen = set()
    for index in range(CHAIN_COUNT):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        end = None
        for _ in range(len(scan_flops) + 2):
            reached = reachable(design, masters, loads, pin_nets, net)
            if len(reached) != 1:
                if len(reached) > 1:
                    end = "a fork"
                break
            owner, pin = reached[0]
            if owner == "PIN":
                end = pin
                break
            if owner in seen:
                break
            seen.add(owner)
            chain.append(owner)
            net = pin_nets.get((owner, "QN"))
        chains.append((index, chain, end))

    problems = []
    domains = {}
    for index, chain, end in chains:
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end or 'nothing'}, not scan_out[{index}]")
        clocks = {clock_port(design, masters, pin_nets.get((flop, "CLK"))) for flop in chain}
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
        domains[index] = next(iter(clocks)) if len(clocks) == 1 else None
        if chain and chain[-1] in first_stages:
            problems.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        report.figure(f"chain {index}: {len(chain)} flops on {domains[index]}, ends at {end}")
    missing = set(scan_flops) - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # Balance: even lengths inside each domain, and the best split of chains between domains
    by_domain = defaultdict(list)
    for index, chain, _ in chains:
        by_domain[domains[index]].append(len(chain))
    for domain, lengths in by_domain.items():
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {domain} differ by {max(lengths) - min(lengths)} flops")
    sizes = [sum(lengths) for lengths in by_domain.values()]
    if len(sizes) == 2:
        best = min(max(math.ceil(sizes[0] / first), math.ceil(sizes[1] / (CHAIN_COUNT - first)))
                   for first in range(1, CHAIN_COUNT))
    else:
        best = math.ceil(sum(sizes) / CHAIN_COUNT)
    longest = max(len(chain) for _, chain, _ in chains)
    if longest > best:
        problems.append(f"the longest chain has {longest} flops, where {best} would do")
    report.figure(f"longest chain {longest} flops, {sum(sizes)} scan flops, {len(first_stages)} synchronizer first stages")
    for line in problems:
        report.figure(line)
    report.check(len(chains) == CHAIN_COUNT and not problems, "scan chains: count, balance, one clock each, ends")


def peak_density(design, masters, core, bin_size=10.0):
    bins = defaultdict(float)
    for component in design["components"].values():
        if component["status"] == "UNPLACED" or is_macro(component, masters) or is_physical(component["master"]):
            continue
        rect = box(component, masters)
        column = int((rect[0] - core[0]) // bin_size)
        row = int((rect[1] - core[1]) // bin_size)
        bins[(column, row)] += area(rect)
    return max(bins.values()) / (bin_size * bin_size) if bins else 0.0


def unit_of(name):
    """Top-level unit of an instance, with the multiply-add units apart from the rest of the projection."""
    parts = re.split(r"[/.]", name.replace("\\", ""), maxsplit=2)
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_proj" and parts[1].startswith("g_fma"):
        return "u_proj/g_fma"
    return parts[0]


def density_by_unit(report, design, masters, core, label, bin_size=10.0):
    """Placed density map by unit: the fill of 10 um bins over their usable
    rows, as each unit's cells see it (weighted by cell area), and the fullest
    bin that holds any of its cells."""
    row_height = grid(design)[1]
    rows = [(x, y, x + columns * step, y + row_height) for x, y, columns, step in design["rows"]]
    blocked = [blockage["rect"] for blockage in design["blockages"] if blockage["kind"] == "placement"]
    capacity = defaultdict(float)
    for row in rows:
        free = [row]
        for piece in clipped(blocked, row):
            free = [part for rect in free for part in (
                (rect[0], rect[1], min(rect[2], piece[0]), rect[3]),
                (max(rect[0], piece[2]), rect[1], rect[2], rect[3])) if part[2] - part[0] > 0.001]
        for rect in free:
            column = int((rect[0] - core[0]) // bin_size)
            while core[0] + column * bin_size < rect[2]:
                window = (core[0] + column * bin_size, rect[1], core[0] + (column + 1) * bin_size, rect[3])
                capacity[(column, int((rect[1] - core[1]) // bin_size))] += overlap(rect, window)
                column += 1
    cells = defaultdict(float)
    placed = []
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED" or is_macro(component, masters) or is_physical(component["master"]):
            continue
        rect = box(component, masters)
        key = (int((rect[0] - core[0]) // bin_size), int((rect[1] - core[1]) // bin_size))
        cells[key] += area(rect)
        placed.append((unit_of(name), key, area(rect)))
    # Bins with less than a quarter of their area in usable rows (channel
    # mouths, macro edges) are left out of the fill, and their cells counted
    # apart.
    least = bin_size * bin_size / 4
    fill = {key: cells[key] / capacity[key] for key in cells if capacity.get(key, 0.0) >= least}
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for unit, key, cell in placed:
        units[unit][0] += cell
        if key in fill:
            units[unit][1] += cell * fill[key]
            units[unit][2] = max(units[unit][2], fill[key])
        else:
            units[unit][3] += cell
    report.figure(f"{label}: density by unit over the usable rows of {bin_size:.0f} um bins (cell area, mean fill "
                  f"where its cells sit, fullest bin, area in bins under a quarter usable)")
    for unit, (cell, weighted, peak, apart) in sorted(units.items(), key=lambda item: -item[1][0]):
        mean = weighted / (cell - apart) if cell > apart else 0.0
        report.figure(f"{label}:   {unit:<14} {cell:8.1f} um2 {100 * mean:5.1f}% {100 * peak:5.1f}% {apart:7.1f} um2")


def check_layers(report, design, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"signal routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(design["signal_layers"] <= SIGNAL_LAYERS,
                 f"signal wires on M1 to M7 ({', '.join(sorted(design['signal_layers'])) or 'not routed yet'})")
    report.check(SUPPLY_LAYERS <= design["supply_layers"],
                 f"supply straps on M8 and M9 ({', '.join(sorted(design['supply_layers']))})")


def check_same_as_base(report, placed, base, masters):
    """Macros, pins and outline of a later revision against the base layout."""
    report.check(same_box(placed["die"], base["die"]),
                 f"revision: die {text_box(placed['die'])} um as the base's ({text_box(base['die'])})")
    moved = []
    for name, component in base["components"].items():
        if not is_macro(component, masters):
            continue
        other = placed["components"].get(name)
        keys = ("master", "status", "x", "y", "orient")
        if other is None or any(other.get(key) != component.get(key) for key in keys):
            moved.append(name)
    extra = [name for name, component in placed["components"].items()
             if is_macro(component, masters) and name not in base["components"]]
    for name in (moved + extra)[:5]:
        report.figure(f"revision: macro {name} differs from the base")
    report.check(not moved and not extra, f"revision: every macro where the base has it "
                 f"({len(moved)} moved or missing, {len(extra)} added)")
    changed = sorted(name for name in set(base["pins"]) | set(placed["pins"])
                     if base["pins"].get(name, {}).get("x") is None
                     or any(base["pins"][name].get(key) != placed["pins"].get(name, {}).get(key)
                            for key in ("x", "y", "layers")))
    for name in changed[:5]:
        report.figure(f"revision: pin {name} differs from the base")
    report.check(not changed, f"revision: every pin as the base has it ({len(changed)} differ)")
    blockages = [sorted((blockage["kind"], str(blockage["layer"]), blockage["soft"], blockage["rect"])
                        for blockage in design["blockages"]) for design in (placed, base)]
    report.check(blockages[0] == blockages[1], f"revision: keep-out and other blockages as the base has them "
                 f"({len(blockages[0])} here, {len(blockages[1])} in the base)")
    report.check(placed["straps"] == base["straps"] and base["straps"],
                 f"revision: M8 and M9 supply straps as the base has them ({len(placed['straps'] ^ base['straps'])} "
                 f"of {len(base['straps'])} differ)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--base", help="final DEF of the base, which a later revision must keep")
    parser.add_argument("--pin-order", help="DEF whose signal pins this layout keeps on each edge and in order")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    report = Report()

    # A slot of die areas, where the settings give one, replaces the outline
    # rule of 46% starting utilization.
    slot = slot_limits(settings)
    ceiling = None
    if slot is None:
        rules = (("FREE_AREA_UTILIZATION", "46"), ("KEEPOUT_SHARE", "0.25 0.3333"))
    else:
        rules = (("KEEPOUT_SHARE", "0.25 0.3333"),)
        report.check(bool(slot), f"setting SLOT_AREA = {settings['SLOT_AREA']} (least and largest die area in um2)")
        try:
            ceiling = float(settings.get("PLACE_DENSITY", ""))
        except ValueError:
            pass
        report.check(ceiling is not None and 0 < ceiling <= 1,
                     f"setting PLACE_DENSITY = {settings.get('PLACE_DENSITY')} (ceiling of the usable-row fill)")
        if ceiling is None:
            ceiling = 0.0
    for key, wanted in rules:
        report.check(settings.get(key) == wanted, f"setting {key} = {settings.get(key)} (wanted {wanted})")
    outline = all(len(numbers(settings.get(key, ""))) == 4 for key in ("DIE_AREA", "CORE_AREA"))
    report.check(outline, f"fixed outline set (DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')})")
    if not outline or slot == []:
        print(f"{report.failures} failed")
        return 1

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    base = read_def(arguments.base) if arguments.base else None
    order = read_def(arguments.pin_order) if arguments.pin_order else None
    names = {component["master"] for design in (floorplan, placed, base, order) if design
             for component in design["components"].values()}
    masters = read_lef_masters(arguments.lef_dir, names)
    unknown = names - set(masters)
    report.check(not unknown, f"every master found in the LEF files ({len(unknown)} missing)")
    if unknown:
        return 1

    core, keepout = geometry(floorplan, settings)
    die = numbers(settings["DIE_AREA"])
    report.figure(f"fixed die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                  f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                  f"ratio {(core[2] - core[0]) / (core[3] - core[1]):.3f}")
    report.check(abs((core[2] - core[0]) / (core[3] - core[1]) - 1.6) < 0.05, "core of about 1.6:1")
    if slot:
        check_slot(report, die, slot, "fixed die")
    check_outline(report, floorplan, settings, core, keepout, "floorplan", slot)
    check_outline(report, placed, settings, core, keepout, "placed", slot)

    free = check_utilization(report, floorplan, masters, core, keepout, "floorplan")
    check_row_fill(report, floorplan, masters, "floorplan", ceiling)
    if slot is None:
        target = float(settings["FREE_AREA_UTILIZATION"])
        report.check(abs(free - target) < 1.0,
                     f"floorplan utilization outside the keep-out {free:.1f}% (target {target:.0f}%)")
    check_utilization(report, placed, masters, core, keepout, "placed")
    check_row_fill(report, placed, masters, "placed", ceiling)
    report.figure(f"placed: peak density {100 * peak_density(placed, masters, core):.0f}% in 10 um bins")
    density_by_unit(report, placed, masters, core, "placed")

    check_keepout(report, placed, masters, keepout)
    macro_row_bottom = check_macros(report, placed, masters, settings, core, keepout)
    check_pins(report, placed, die, keepout, macro_row_bottom)
    if order:
        report.figure(f"pin order of {arguments.pin_order}")
        check_pin_order(report, placed, die, order, "placed")
    check_chains(report, placed, masters)
    check_layers(report, placed, settings)
    if base:
        check_same_as_base(report, placed, base, masters)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
