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


def check_outline(report, design, settings, core, keepout, label):
    """Die, core and keep-out of a DEF against the fixed outline."""
    die = numbers(settings["DIE_AREA"])
    report.check(same_box(design["die"], die),
                 f"{label}: die {text_box(design['die'])} um (fixed {text_box(die)})")
    rows = rows_box(design)
    report.check(same_box(rows, core), f"{label}: core of the rows {text_box(rows)} um (fixed {text_box(core)})")
    obstructions = {blockage["layer"]: blockage["rect"] for blockage in design["blockages"]
                    if blockage["kind"] == "routing"}
    moved = sorted(layer for layer in SIGNAL_LAYERS if not same_box(obstructions.get(layer), keepout))
    report.check(not moved, f"{label}: keep-out {text_box(keepout)} um on M1 to M7 "
                 f"(elsewhere or missing: {', '.join(moved) or 'none'})")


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


def check_utilization(report, design, masters, settings, core, keepout, label):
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
    target = float(settings["FREE_AREA_UTILIZATION"])
    report.figure(f"{label}: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    report.figure(f"{label}: utilization {free:.1f}% outside the keep-out, {whole:.1f}% over the whole core")
    return free, target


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


def check_pins(report, design, die, keepout, macro_row_bottom):
    die_x0, die_y0, die_x1, die_y1 = die

    def edge(pin):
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

    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = edge(pin)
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
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    report = Report()
    for key, wanted in (("FREE_AREA_UTILIZATION", "46"), ("KEEPOUT_SHARE", "0.25 0.3333")):
        report.check(settings.get(key) == wanted, f"setting {key} = {settings.get(key)} (wanted {wanted})")
    outline = all(len(numbers(settings.get(key, ""))) == 4 for key in ("DIE_AREA", "CORE_AREA"))
    report.check(outline, f"fixed outline set (DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')})")
    if not outline:
        print(f"{report.failures} failed")
        return 1

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    base = read_def(arguments.base) if arguments.base else None
    names = {component["master"] for design in (floorplan, placed, base) if design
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
    check_outline(report, floorplan, settings, core, keepout, "floorplan")
    check_outline(report, placed, settings, core, keepout, "placed")

    free, target = check_utilization(report, floorplan, masters, settings, core, keepout, "floorplan")
    report.check(abs(free - target) < 1.0, f"floorplan utilization outside the keep-out {free:.1f}% (target {target:.0f}%)")
    free, _ = check_utilization(report, placed, masters, settings, core, keepout, "placed")
    report.figure(f"placed: peak density {100 * peak_density(placed, masters, core):.0f}% in 10 um bins")

    check_keepout(report, placed, masters, keepout)
    macro_row_bottom = check_macros(report, placed, masters, settings, core, keepout)
    check_pins(report, placed, die, keepout, macro_row_bottom)
    check_chains(report, placed, masters)
    check_layers(report, placed, settings)
    if base:
        check_same_as_base(report, placed, base, masters)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
