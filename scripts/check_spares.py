#!/usr/bin/env python3
"""Hold the spare cell clusters of a routed layout to their mix, place, clocks, scan chains and reach."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (Report, geometry, is_macro, is_physical, read_def, read_lef_masters,  # noqa: E402
                             read_settings, reachable, CHAIN_COUNT)

# Cells of a cluster by type; a cluster over the register file adds an AO22
# and two flops, so that it has two flops on each clock.
MIX = {"inv": 2, "nand2": 2, "nor2": 2, "and4": 1, "or4": 1, "ao21": 1, "ao22": 1, "aoi22": 1,
       "oai22": 1, "xor2": 1, "buf": 2, "flop": 2, "tielo": 1}
REGISTER_MIX = {"ao22": 2, "flop": 4}
REGISTER_REGION = "regs"
NAME = re.compile(r"spare_([^_]+)_([a-z0-9]+)_(\d+)$")
# DEF and database names of the two row orientations
ORIENT = {"N": "N", "R0": "N", "FS": "FS", "MX": "FS"}


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {row["cell"]: row for row in (dict(zip(header, line.split("\t"))) for line in lines[1:] if line)}


def read_rows(path):
    """Rows of a DEF: origin, orientation, site count and step, in um."""
    rows = []
    dbu = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = float(words[3])
        elif words[:1] == ["ROW"]:
            rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    return [(x / dbu, y / dbu, orient, columns, step / dbu) for x, y, orient, columns, step in rows]


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=1e-4):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def grown(rect, x, y):
    return (rect[0] - x, rect[1] - y, rect[2] + x, rect[3] + y)


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def trace_clock(design, masters, net):
    """Port behind a clock pin's net, through buffers and inverters only. A
    clock gate or any other cell on the way gives (None, its master)."""
    for _ in range(64):
        driver = None
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                return pin, None
            component = design["components"].get(owner)
            if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                driver = owner
        if driver is None:
            return None, "no driver"
        master = design["components"][driver]["master"]
        pins = {pin for pin, direction in masters[master]["pins"].items() if direction in ("INPUT", "OUTPUT")}
        if pins != {"A", "Y"}:
            return None, master
        net = design["pin_nets"].get((driver, "A"))
    return None, "too deep"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan (rows, macros, blockages)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF to check")
    parser.add_argument("--table", required=True, help="table of the spares as they were placed")
    parser.add_argument("--used", help="file of the spares that a change wired up, one name a line; "
                        "they are exempt from the tie rule and counted by cluster")
    parser.add_argument("--halo", type=float, default=2.0, help="row halo around each macro, um")
    parser.add_argument("--reach", type=float, help="largest distance from a logic cell to a cluster, um "
                        "(default: the grid pitch SPARE_PITCH)")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.config)
    reach = arguments.reach if arguments.reach else float(settings["SPARE_PITCH"])
    table = read_table(arguments.table)
    floorplan = read_def(arguments.floorplan)
    design = read_def(arguments.layout)
    rows = read_rows(arguments.floorplan)
    names = {component["master"] for component in design["components"].values()}
    names |= {component["master"] for component in floorplan["components"].values()}
    names |= {row["master"] for row in table.values()}
    masters = read_lef_masters(arguments.lef_dir, names)
    missing_masters = names - set(masters)
    report.check(not missing_masters, f"every master found in the LEF files ({len(missing_masters)} missing)")
    if missing_masters:
        print(f"{report.failures} failed")
        return 1

    pin_nets = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            loads[net].append((owner, pin))
    design["pin_nets"] = pin_nets
    components = design["components"]

    # Spares present with their original master and place
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    report.figure(f"{len(table)} spares in the table, {len(spares)} in the layout")
    absent = sorted(set(table) - set(spares))
    extra = sorted(set(spares) - set(table))
    changed = []
    for name, row in table.items():
        component = spares.get(name)
        if component is None:
            continue
        if (component["master"] != row["master"] or component.get("status") not in ("FIXED", "FIRM")
                or ORIENT.get(component.get("orient")) != ORIENT.get(row["orient"])
                or abs(component["x"] - float(row["x_um"])) > 1e-3 or abs(component["y"] - float(row["y_um"])) > 1e-3):
            changed.append(f"{name} ({row['master']} at {row['x_um']} {row['y_um']} is now "
                           f"{component['master']} {component.get('status')} {component.get('orient')} at {component.get('x')} {component.get('y')})")
    for line in (absent[:5] + extra[:5] + changed[:10]):
        report.figure(line if " " in line else f"missing or unexpected: {line}")
    report.check(not absent and not extra and not changed,
                 f"every spare kept with its master and fixed place ({len(absent)} missing, {len(extra)} unexpected, "
                 f"{len(changed)} changed)")

    # Clusters and their regions
    clusters = defaultdict(list)
    regions = {}
    for name, row in table.items():
        clusters[row["cluster"]].append(name)
        regions[row["cluster"]] = row["regions"].split(",")
    by_region = defaultdict(list)
    for cluster, groups in regions.items():
        for group in groups:
            by_region[group].append(cluster)
    spare_area = sum(masters[row["master"]]["size"][0] * masters[row["master"]]["size"][1] for row in table.values())
    logic = {name: component for name, component in components.items()
             if not name.startswith("spare_") and not is_physical(component["master"])
             and not is_macro(component, masters) and component.get("status") != "UNPLACED"}
    logic_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in logic.values())
    report.figure(f"{len(clusters)} clusters, {len(table)} cells, {spare_area:.1f} um2: "
                  f"{100 * len(table) / (len(table) + len(logic)):.2f}% of the cells and "
                  f"{100 * spare_area / (spare_area + logic_area):.2f}% of the cell area")
    for group in sorted(by_region):
        report.figure(f"region {group}: {len(by_region[group])} clusters ({' '.join(sorted(by_region[group]))})")

    # Mix, ties and clocks
    used = set()
    if arguments.used:
        used = {line.strip() for line in open(arguments.used) if line.strip()}
        unknown = sorted(name for name in used if name not in table)
        report.check(not unknown and used, f"spares that the change used are spares ({len(used)} listed, "
                     f"{len(unknown)} unknown{': ' + ' '.join(unknown[:5]) if unknown else ''})")
    used_by_cluster = Counter()
    mix_problems = []
    tie_problems = []
    clock_problems = []
    scan_enable_problems = []
    tie_loads = []
    flop_clock = {}
    for cluster, members in sorted(clusters.items()):
        wanted = dict(MIX)
        if REGISTER_REGION in regions[cluster]:
            wanted.update(REGISTER_MIX)
        found = Counter(NAME.match(name).group(2) for name in members if NAME.match(name))
        if found != Counter(wanted):
            mix_problems.append(f"{cluster}: {dict(found)} against {wanted}")
        tie = [name for name in members if NAME.match(name) and NAME.match(name).group(2) == "tielo"]
        tie_net = pin_nets.get((tie[0], "L")) if tie else None
        if tie_net is None:
            tie_problems.append(f"{cluster}: tie cell drives no net")
            continue
        tie_loads.append(len(loads[tie_net]) - 1)
        for name in members:
            if name not in components or name in tie:
                continue
            pins = masters[components[name]["master"]]["pins"]
            kind = NAME.match(name).group(2)
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            if name in used:
                used_by_cluster[cluster] += 1
            if kind == "flop":
                if pin_nets.get((name, "D")) != tie_net and name not in used:
                    tie_problems.append(f"{name}: D not on the tie net")
                port, blocker = trace_clock(design, masters, pin_nets.get((name, "CLK")))
                flop_clock[name] = port
                if port is None:
                    clock_problems.append(f"{name}: clock behind {blocker}")
                elif port != table[name]["clock"]:
                    clock_problems.append(f"{name}: on {port}, placed on {table[name]['clock']}")
                enable, blocker = trace_clock(design, masters, pin_nets.get((name, "SE")))
                if enable != "scan_en":
                    scan_enable_problems.append(f"{name}: SE from {enable or blocker}")
                continue
            if name in used:
                continue
            loose = [pin for pin in inputs if pin_nets.get((name, pin)) != tie_net]
            if loose:
                tie_problems.append(f"{name}: inputs {loose} not on the tie net")
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            driven = [pin for pin in outputs if len(loads.get(pin_nets.get((name, pin)), [])) > 1]
            if driven:
                tie_problems.append(f"{name}: output {driven} drives a load")
        if REGISTER_REGION in regions[cluster]:
            clocks = Counter(flop_clock.get(name) for name in members if NAME.match(name).group(2) == "flop")
            if clocks != Counter({"axi_clk": 2, "core_clk": 2}):
                clock_problems.append(f"{cluster}: register file cluster with flop clocks {dict(clocks)}")
    if arguments.used:
        report.figure("used by cluster: " + ", ".join(f"{cluster} {count}" for cluster, count in sorted(used_by_cluster.items())))
        for group in sorted(by_region):
            members_left = sum(len(clusters[cluster]) - used_by_cluster[cluster] for cluster in by_region[group])
            report.figure(f"left in region {group}: {members_left} spares")
    for line in mix_problems[:5] + tie_problems[:5] + clock_problems[:5] + scan_enable_problems[:5]:
        report.figure(line)
    report.check(not mix_problems, f"cluster mix ({len(mix_problems)} clusters off)")
    report.check(not tie_problems, f"gate inputs and flop data tied, gate outputs open ({len(tie_problems)} faults, "
                 f"tie fanout {min(tie_loads, default=0)} to {max(tie_loads, default=0)})")
    counts = Counter(flop_clock.values())
    report.check(not clock_problems and flop_clock and None not in counts,
                 f"spare flops on ungated clock leaves ({', '.join(f'{port} {count}' for port, count in sorted(counts.items(), key=str))}"
                 f"; {len(clock_problems)} faults)")
    report.check(not scan_enable_problems and flop_clock,
                 f"spare flops' scan enable on scan_en ({len(scan_enable_problems)} faults)")

    # Scan chains, traced from each scan_in port through SI and QN
    chain_of = {}
    ends = []
    for index in range(CHAIN_COUNT):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        end = None
        position = 0
        for _ in range(len(components)):
            reached = reachable(design, masters, loads, pin_nets, net)
            if len(reached) != 1:
                end = "a fork" if reached else "nothing"
                break
            owner, pin = reached[0]
            if owner == "PIN":
                end = pin
                break
            if owner in chain_of:
                end = "a loop"
                break
            chain_of[owner] = (index, position)
            position += 1
            net = pin_nets.get((owner, "QN"))
        ends.append(f"chain {index}: {position} flops, ends at {end}")
        if end != f"scan_out[{index}]":
            report.figure(ends[-1])
    spare_flops = sorted(name for name in table if NAME.match(name) and NAME.match(name).group(2) == "flop")
    off_chain = [name for name in spare_flops if name not in chain_of]
    for cluster, members in sorted(clusters.items()):
        flops = [name for name in sorted(members) if name in spare_flops]
        text = ", ".join(f"{name.rsplit('_', 2)[-2]}{name.rsplit('_', 1)[-1]} {flop_clock.get(name)} "
                         + (f"chain {chain_of[name][0]} stage {chain_of[name][1]}" if name in chain_of else "NO CHAIN")
                         for name in flops)
        report.figure(f"{cluster:6} {','.join(regions[cluster]):12} {text}")
    for name in off_chain:
        report.figure(f"{name} is on no scan chain")
    report.check(spare_flops and not off_chain,
                 f"every spare flop on a scan chain ({len(spare_flops) - len(off_chain)} of {len(spare_flops)})")

    # Places: keep-out, channels, halos, blockages, sites and overlaps
    core, keepout = geometry(floorplan, settings)
    macros = [cell_box(c, masters) for c in floorplan["components"].values() if is_macro(c, masters)]
    placement = [b for b in floorplan["blockages"] if b["kind"] == "placement"]
    channels = [tuple(b["rect"]) for b in placement if b["soft"]]
    hard = [tuple(b["rect"]) for b in placement if not b["soft"]]
    by_row = defaultdict(list)
    for name, component in components.items():
        if component.get("status") in (None, "UNPLACED") or is_macro(component, masters):
            continue
        by_row[round(component["y"], 3)].append((cell_box(component, masters), name))
    row_of = defaultdict(list)
    for x, y, orient, columns, step in rows:
        row_of[round(y, 3)].append((x, orient, columns, step))

    place_problems = defaultdict(list)
    for name, component in sorted(spares.items()):
        if component.get("status") in (None, "UNPLACED"):
            continue
        rect = cell_box(component, masters)
        if overlaps(rect, keepout):
            place_problems["keep-out"].append(name)
        if any(overlaps(rect, channel) for channel in channels):
            place_problems["channel"].append(name)
        if any(overlaps(rect, grown(macro, arguments.halo, arguments.halo)) for macro in macros):
            place_problems["macro or halo"].append(name)
        if any(overlaps(rect, blockage) for blockage in hard):
            place_problems["hard blockage"].append(name)
        legal = False
        for x, orient, columns, step in row_of.get(round(component["y"], 3), []):
            sites = (component["x"] - x) / step
            width_sites = (rect[2] - rect[0]) / step
            if (abs(sites - round(sites)) < 1e-3 and 0 <= round(sites) and round(sites + width_sites) <= columns
                    and ORIENT.get(component["orient"]) == ORIENT.get(orient)):
                legal = True
        if not legal:
            place_problems["off the sites"].append(name)
        for other, other_name in by_row[round(component["y"], 3)]:
            if other_name != name and overlaps(rect, other):
                place_problems["overlap"].append(f"{name} with {other_name}")
    for kind, names in place_problems.items():
        report.figure(f"{kind}: {len(names)}, such as {names[0]}")
    report.check(not place_problems["keep-out"], f"no spare in the keep-out ({len(place_problems['keep-out'])})")
    report.check(not place_problems["channel"], f"no spare in a macro channel ({len(place_problems['channel'])})")
    report.check(not place_problems["macro or halo"],
                 f"no spare over a macro or its {arguments.halo:g} um halo ({len(place_problems['macro or halo'])})")
    report.check(not place_problems["hard blockage"],
                 f"no spare over a placement blockage ({len(place_problems['hard blockage'])})")
    report.check(not place_problems["off the sites"] and not place_problems["overlap"],
                 f"spares on row sites in the row's orientation ({len(place_problems['off the sites'])} off), "
                 f"overlapping nothing ({len(place_problems['overlap'])} overlaps)")

    # Reach: every logic cell outside the channels to its nearest cluster
    centres = {}
    for cluster, members in clusters.items():
        boxes = [cell_box(components[name], masters) for name in members if name in components
                 and components[name].get("status") not in (None, "UNPLACED")]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    points = list(centres.values())
    open_distances = []
    channel_distances = []
    farthest = (0.0, None)
    for name, component in logic.items():
        box = cell_box(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance = min((math.hypot(centre[0] - x, centre[1] - y) for x, y in points), default=math.inf)
        if any(inside(centre, channel) for channel in channels):
            channel_distances.append(distance)
            continue
        open_distances.append(distance)
        if distance > farthest[0]:
            farthest = (distance, name, centre)
    if open_distances:
        report.figure(f"{len(open_distances)} logic cells outside the channels: nearest cluster within "
                      f"{percentile(open_distances, 0.5):.1f} um (median), {percentile(open_distances, 0.95):.1f} um (95%), "
                      f"{percentile(open_distances, 0.99):.1f} um (99%), {farthest[0]:.1f} um at most "
                      f"({farthest[1]} at {farthest[2][0]:.1f} {farthest[2][1]:.1f})")
        report.figure(f"{sum(1 for d in open_distances if d > reach)} over {reach:g} um")
    if channel_distances:
        report.figure(f"{len(channel_distances)} cells in the macro channels, which hold no spares: "
                      f"up to {max(channel_distances):.1f} um from a cluster")
    report.check(bool(open_distances) and farthest[0] <= reach,
                 f"every logic cell outside the channels within {reach:g} um of a cluster")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
