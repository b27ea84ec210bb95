#!/usr/bin/env python3
"""Horizontal track budget across vertical cuts through the band under the north macro row."""

import argparse
import hashlib
import math
import os
import re
import statistics
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

HORIZONTAL_LAYERS = ("M2", "M4", "M6")
REQUIRED_SECTIONS = ("DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                     "NETS")

# Cuts in the base, in um, west to east. Each sits on an M5 strap column, where the via
# stacks down to the rails take the M4 track beside every rail of one supply, so that the
# cut sees the smallest M4 capacity near it.
DEFAULT_CUTS = (
    ("fill", 10.26),
    ("reorder", 53.46),
    ("inputs_macro", 145.26),
    ("inputs_gap", 161.46),
    ("multiply_add", 199.26),
    ("row_end", 204.66),
    ("east", 231.66),
)

# Derivative core in um. Its keep-out takes a third of the core height, rounded up to rows.
COMPACT_CORE = (2.16, 2.16, 278.64, 174.96)
KEEPOUT_SHARE = 1.0 / 3.0

# Windows along a cut for the local peak, in um (one VDD and one VSS strap pitch on M6,
# and four of the global router's 0.57 um tiles)
WINDOWS = (10.8, 2.28)


class DefError(Exception):
    pass


def fail(message):
    print(f"track_budget: {message}", file=sys.stderr)
    sys.exit(2)


# LEF

def strip_lef(text):
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    return re.sub(r'"[^"]*"', "", text, flags=re.S)


def read_lef(lef_dir):
    layers = {}
    macros = {}
    vias = {}
    sites = {}
    paths = sorted(Path(lef_dir).glob("*.lef"))
    if not paths:
        fail(f"no LEF file in {lef_dir}")
    for path in paths:
        layer = macro = pin = via = site = None
        in_obs = in_port = in_table = False
        obs_layer = None
        for line in strip_lef(path.read_text()).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]

            # Routing layers
            if macro is None and via is None and layer is None and key == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {"width": None, "spacing": None, "table": []}
                continue
            if layer is not None:
                record = layers[layer]
                if key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif in_table:
                    if key == "WIDTH":
                        record["table"].append((float(words[1]), float(words[2])))
                    if ";" in words:
                        in_table = False
                elif key == "SPACINGTABLE":
                    in_table = True
                elif key == "WIDTH":
                    record["width"] = float(words[1])
                elif key == "SPACING" and record["spacing"] is None:
                    record["spacing"] = float(words[1])
                continue

            # Sites
            if macro is None and key == "SITE" and len(words) == 2:
                site = words[1]
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue

            # Fixed vias
            if macro is None and key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = defaultdict(list)
                obs_layer = None
                continue
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "LAYER":
                    obs_layer = words[1]
                elif key == "RECT" and obs_layer:
                    vias[via][obs_layer].append(tuple(float(v) for v in words[1:5]))
                continue

            # Macros
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "pins": {}, "obs": defaultdict(list)}
                continue
            if macro is None:
                continue
            record = macros[macro]
            if key == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif key == "SIZE":
                record["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None and not in_obs:
                record["class"] = words[1]
            elif key == "PIN":
                pin = words[1]
            elif pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif key == "PORT":
                    in_port = True
                elif key == "END":
                    in_port = False
                elif in_port and pin not in record["pins"]:
                    if key == "RECT":
                        x1, y1, x2, y2 = (float(v) for v in words[1:5])
                        record["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                    elif key == "POLYGON":
                        values = [float(v) for v in words[1:] if v != ";"]
                        xs, ys = values[0::2], values[1::2]
                        record["pins"][pin] = (sum(xs) / len(xs), sum(ys) / len(ys))
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    obs_layer = words[1]
                elif key == "RECT":
                    record["obs"][obs_layer].append(tuple(float(v) for v in words[1:5]))
    return layers, macros, vias, sites


def layer_spacing(rules, width):
    spacing = rules["spacing"] or 0.0
    for threshold, value in rules["table"]:
        if width > threshold:
            spacing = max(spacing, value)
    return spacing


# DEF reading

def statements(lines):
    """Token lists of the statements in a section, each ended by ';'."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise DefError(f"unterminated statement: {' '.join(tokens[:12])}")


def read_def_sections(path):
    """Split the DEF into its header statements and the lines of each section."""
    header = defaultdict(list)
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].append(line)
                continue
            key = words[0]
            if key in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                       "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                       "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                current = key
                sections[current] = []
            elif key in ("DIEAREA", "ROW", "TRACKS", "UNITS"):
                header[key].append(words)
    missing = [name for name in REQUIRED_SECTIONS if name not in header and name not in sections]
    if "UNITS" not in header:
        missing.insert(0, "UNITS")
    if missing:
        fail(f"{path} has no {', '.join(missing)} section; the budget needs every one of "
             f"{', '.join(REQUIRED_SECTIONS)}")
    return header, sections


def point(tokens, index, previous):
    """A '( x y [ext] )' point at tokens[index], with '*' taken from the previous point."""
    if tokens[index] != "(":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:end + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def read_tracks(header):
    tracks = defaultdict(set)
    for words in header["TRACKS"]:
        # TRACKS Y start DO count STEP step LAYER name ...
        if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
            raise DefError(f"unparsed TRACKS line: {' '.join(words)}")
        if words[1] != "Y":
            continue
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        for name in words[8:]:
            if name == ";":
                break
            tracks[name].update(start + k * step for k in range(count))
    for layer in HORIZONTAL_LAYERS:
        if not tracks[layer]:
            fail(f"the DEF has no horizontal tracks (TRACKS Y) on {layer}")
    return {layer: sorted(values) for layer, values in tracks.items()}


def read_core(header, sites, scale):
    """The core as the bounding box of the rows."""
    x1 = y1 = math.inf
    x2 = y2 = -math.inf
    for words in header["ROW"]:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[2] not in sites:
            raise DefError(f"unparsed ROW line: {' '.join(words)}")
        width, height = (round(v * scale) for v in sites[words[2]])
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        x1, y1 = min(x1, x), min(y1, y)
        x2 = max(x2, x + (count_x - 1) * step_x + width)
        y2 = max(y2, y + (count_y - 1) * step_y + height)
    return x1, y1, x2, y2, height


def read_def_vias(lines, lef_vias, scale):
    """Metal rectangles of every via, relative to its origin, in database units."""
    vias = {name: {layer: [tuple(round(v * scale) for v in rect) for rect in rects]
                   for layer, rects in shapes.items()}
            for name, shapes in lef_vias.items()}
    for tokens in statements(lines):
        name = tokens[1]
        shapes = defaultdict(list)
        fields = {}
        index = 2
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"unparsed via {name} at '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                (x1, y1), after = point(tokens, index + 3, (0, 0))
                (x2, y2), after = point(tokens, after, (0, 0))
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = after
                continue
            if keyword == "POLYGON":
                layer = tokens[index + 2]
                after = index + 3
                xs, ys = [], []
                while after < len(tokens) and tokens[after] == "(":
                    (x, y), after = point(tokens, after, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                    xs.append(x)
                    ys.append(y)
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                index = after
                continue
            arity = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(keyword)
            if arity is None:
                raise DefError(f"unparsed via {name} at '+ {keyword}'")
            fields[keyword] = tokens[index + 2:index + 2 + arity]
            index += 2 + arity
        if "VIARULE" in fields:
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ("1", "1")))
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            offset = [int(v) for v in fields.get("OFFSET", ("0",) * 4)]
            origin = [int(v) for v in fields.get("ORIGIN", ("0", "0"))]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"]
            for layer, (enc_x, enc_y), (off_x, off_y) in (
                    (bottom, (bottom_x, bottom_y), offset[0:2]), (top, (top_x, top_y), offset[2:4])):
                centre_x, centre_y = origin[0] + off_x, origin[1] + off_y
                shapes[layer].append((centre_x - half_x - enc_x, centre_y - half_y - enc_y,
                                      centre_x + half_x + enc_x, centre_y + half_y + enc_y))
        vias[name] = dict(shapes)
    return vias


def read_components(lines):
    components = {}
    for tokens in statements(lines):
        name, master = tokens[1], tokens[2]
        placed = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                index = tokens.index(keyword)
                (x, y), after = point(tokens, index + 1, (0, 0))
                placed = (x, y, tokens[after])
                break
        components[name] = (master, placed)
    return components


def read_pins(lines):
    pins = {}
    for tokens in statements(lines):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                (x, y), _ = point(tokens, tokens.index(keyword) + 1, (0, 0))
                pins[tokens[1]] = (x, y)
                break
    return pins


def read_blockages(lines):
    blockages = defaultdict(list)
    for tokens in statements(lines):
        if tokens[1] != "LAYER":
            continue
        layer = tokens[2]
        index = tokens.index("RECT") + 1
        (x1, y1), after = point(tokens, index, (0, 0))
        (x2, y2), _ = point(tokens, after, (0, 0))
        blockages[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return blockages


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def transform(placed, size, local):
    """A point of a placed master, from its origin to die coordinates, in database units."""
    x, y, orient = placed
    width, height = size
    px, py = local
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "E":
        return x + py, y + width - px
    if orient == "W":
        return x + height - py, y + px
    if orient == "FE":
        return x + py, y + px
    if orient == "FW":
        return x + height - py, y + width - px
    raise DefError(f"unknown orientation {orient}")


def transform_rect(placed, size, rect):
    xa, ya = transform(placed, size, rect[0:2])
    xb, yb = transform(placed, size, rect[2:4])
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


# Special nets

def wire_rect(start, end, width):
    half_x = width / 2 if start[0] == end[0] else 0
    half_y = width / 2 if start[1] == end[1] else 0
    return (min(start[0], end[0]) - half_x, min(start[1], end[1]) - half_y,
            max(start[0], end[0]) + half_x, max(start[1], end[1]) + half_y)


def special_shapes(lines, vias):
    """Rectangles of supply copper per layer, in database units."""
    shapes = defaultdict(list)
    for tokens in statements(lines):
        index = 0
        layer = None
        width = 0
        previous = None
        while index < len(tokens):
            token = tokens[index]
            start = None
            if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                start = index + 2
            elif token == "+" and tokens[index + 1] == "SHIELD":
                start = index + 3
            elif token == "NEW":
                start = index + 1
            if start is not None:
                layer = tokens[start]
                width = int(tokens[start + 1])
                previous = None
                index = start + 2
            elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE",
                                                        "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 3
            elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                rect_layer = tokens[index + 2]
                after = index + 3
                corners = []
                while after < len(tokens) and tokens[after] == "(":
                    corner, after = point(tokens, after, corners[-1] if corners else (0, 0))
                    corners.append(corner)
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                shapes[rect_layer].append((min(xs), min(ys), max(xs), max(ys)))
                index = after
            elif token == "(" and layer is not None:
                current, index = point(tokens, index, previous or (0, 0))
                if previous is not None:
                    shapes[layer].append(wire_rect(previous, current, width))
                previous = current
            elif token == "(":
                # The net's connections, before any routing
                index = tokens.index(")", index) + 1
            elif layer is not None and token in vias:
                if previous is None:
                    raise DefError(f"via {token} without a point in the special nets")
                repeat_x = repeat_y = 1
                step_x = step_y = 0
                after = index + 1
                if after < len(tokens) and tokens[after] == "DO":
                    repeat_x, repeat_y = int(tokens[after + 1]), int(tokens[after + 3])
                    step_x, step_y = int(tokens[after + 5]), int(tokens[after + 6])
                    after += 7
                for column in range(repeat_x):
                    for row in range(repeat_y):
                        origin_x = previous[0] + column * step_x
                        origin_y = previous[1] + row * step_y
                        for via_layer, rects in vias[token].items():
                            for x1, y1, x2, y2 in rects:
                                shapes[via_layer].append((origin_x + x1, origin_y + y1,
                                                          origin_x + x2, origin_y + y2))
                index = after
            elif token in ("-", ";") or index == 1:
                index += 1
            else:
                raise DefError(f"unparsed special net at '{' '.join(tokens[index:index + 8])}'")
    return shapes


# Signal nets

def signal_nets(lines, on_net):
    """Call on_net(name, connections, horizontal segments, rule) for every net. A
    segment is (layer, y, x1, x2) with x1 < x2."""
    for tokens in statements(lines):
        name = tokens[1]
        index = 2
        connections = []
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        use = "SIGNAL"
        rule = None
        segments = []
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"unparsed net {name} at '{' '.join(tokens[index:index + 8])}'")
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
            elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP",
                             "FREQUENCY"):
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = route(tokens, index + 2, name, segments)
            else:
                raise DefError(f"unparsed net {name} at '+ {keyword}'")
        if use in ("POWER", "GROUND"):
            continue
        on_net(name, connections, segments, rule)


def route(tokens, index, name, segments):
    """Read one routing statement; returns the index after it."""
    layer = tokens[index]
    index += 1
    previous = None
    via_seen = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if via_seen:
                raise DefError(f"net {name}: a wire continues after a via, which is not read")
            current, index = point(tokens, index, previous or (0, 0))
            if previous is not None and previous != current:
                if previous[1] == current[1]:
                    x1, x2 = sorted((previous[0], current[0]))
                    segments.append((layer, current[1], x1, x2))
                elif previous[0] != current[0]:
                    raise DefError(f"net {name}: a diagonal wire on {layer}")
            previous = current
        elif token == "NEW":
            layer = tokens[index + 1]
            previous = None
            via_seen = False
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index + 1) + 1
        elif token == "VIRTUAL":
            index = tokens.index(")", index + 1) + 1
            previous = None
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("+", ";"):
            return index
        else:
            via_seen = True
            index += 1
    return index


# Cuts

def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def tracks_in(tracks, low, high):
    return [y for y in tracks if low <= y < high]


def taken(tracks, rects, x, margin_of):
    """Tracks within reach of a rectangle that spans x, with the spacing that its width asks."""
    result = set()
    for x1, y1, x2, y2 in rects:
        if x1 <= x <= x2:
            margin = margin_of(min(x2 - x1, y2 - y1))
            result.update(y for y in tracks if y1 - margin < y < y2 + margin)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def",
                        help="the base's routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"),
                        help="folder of the platform's LEF files")
    parser.add_argument("--cut", action="append", metavar="NAME=X",
                        help="a vertical cut at X um (repeatable); the default list otherwise")
    parser.add_argument("--compact-core", nargs=4, type=float, default=COMPACT_CORE,
                        metavar=("X1", "Y1", "X2", "Y2"), help="the derivative's core in um")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    cuts = DEFAULT_CUTS
    if arguments.cut:
        cuts = []
        for item in arguments.cut:
            name, _, value = item.partition("=")
            try:
                cuts.append((name, float(value)))
            except ValueError:
                fail(f"bad cut '{item}', expected NAME=X")
    if not Path(arguments.def_path).is_file():
        fail(f"no DEF at {arguments.def_path}")

    try:
        report = budget(arguments, cuts)
    except DefError as error:
        fail(f"{arguments.def_path}: {error}")
    print(report["text"])
    if arguments.rst:
        Path(arguments.rst).write_text(report["rst"])
    return 0


def budget(arguments, cuts):
    layers, masters, lef_vias, sites = read_lef(arguments.lef_dir)
    for layer in HORIZONTAL_LAYERS:
        if layer not in layers or layers[layer]["width"] is None:
            fail(f"no width for {layer} in the LEF files of {arguments.lef_dir}")
    header, sections = read_def_sections(arguments.def_path)
    scale = int(header["UNITS"][0][3])
    tracks = read_tracks(header)
    *core, row_pitch = read_core(header, sites, scale)
    vias = read_def_vias(sections.get("VIAS", []), lef_vias, scale)
    components = read_components(sections["COMPONENTS"])
    io_pins = read_pins(sections["PINS"])
    blockages = read_blockages(sections["BLOCKAGES"])
    supply = special_shapes(sections["SPECIALNETS"], vias)
    if not any(supply[layer] for layer in HORIZONTAL_LAYERS):
        fail("the special nets hold no supply copper on M2, M4 or M6")

    def um(value):
        return value / scale

    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters not in the LEF files, for example {unknown[0]}")

    # Macros and the band
    macros = []
    for name, (master, placed) in components.items():
        if masters[master]["class"] == "BLOCK":
            if placed is None:
                fail(f"macro {name} is not placed")
            width, height = (round(v * scale) for v in masters[master]["size"])
            rect = transform_rect(placed, (width, height), (0, 0, width, height))
            macros.append((name, master, placed, rect))
    middle = (core[1] + core[3]) / 2
    north = [rect for _, _, _, rect in macros if rect[1] > middle]
    if not north:
        fail("no macro in the north half of the core")
    keepout = [rect for rect in blockages.get("M6", []) if rect[3] >= core[3] and rect[1] > middle]

    compact = [round(v * scale) for v in arguments.compact_core]
    row_height = core[3] - min(rect[1] for rect in north)
    compact_band = compact[3] - row_height - compact[1]
    keepout_rows = math.ceil(round((compact[3] - compact[1]) * KEEPOUT_SHARE / row_pitch, 6))
    compact_east = compact[3] - keepout_rows * row_pitch - compact[1]

    # A cut through a channel of the north row stops at the row's bottom edge too, so that
    # every cut under the row has the same band.
    row_bottom = min(rect[1] for rect in north)
    row_west = min(rect[0] for rect in north)
    row_east = max(rect[2] for rect in north)

    def band_of(x):
        if row_west <= x <= row_east:
            return core[1], row_bottom, "row", compact_band
        over = [rect for rect in keepout if rect[0] <= x <= rect[2]]
        if over:
            return core[1], min(rect[1] for rect in over), "keep-out", compact_east
        return core[1], core[3], "none", None

    margin_of = {layer: (lambda width, rules=layers[layer]: round((layer_spacing(rules, um(width)) +
                                                                 rules["width"] / 2) * scale))
                 for layer in HORIZONTAL_LAYERS}
    obstruction = defaultdict(list)
    for name, master, placed, rect in macros:
        size = tuple(round(v * scale) for v in masters[master]["size"])
        for layer, rects in masters[master]["obs"].items():
            for local in rects:
                obstruction[layer].append(transform_rect(placed, size, tuple(round(v * scale) for v in local)))
    for layer, rects in blockages.items():
        obstruction[layer].extend(rects)

    # Counts per cut
    results = []
    for label, x_um in cuts:
        x = round(x_um * scale)
        if not core[0] < x < core[2]:
            fail(f"cut {label} at {x_um} um lies outside the core")
        low, high, above, compact_height = band_of(x)
        entry = {"label": label, "x": x, "low": low, "high": high, "above": above,
                 "compact_height": compact_height, "layers": {}}
        for layer in HORIZONTAL_LAYERS:
            band_tracks = tracks_in(tracks[layer], low, high)
            blocked = taken(band_tracks, obstruction.get(layer, []), x, margin_of[layer])
            spans = [(max(r[1], low), min(r[3], high)) for r in obstruction.get(layer, [])
                     if r[0] <= x <= r[2] and r[3] > low and r[1] < high]
            obstructed_height = sum(b - a for a, b in merge(spans))
            powered = taken([y for y in band_tracks if y not in blocked], supply.get(layer, []), x,
                            margin_of[layer])
            free = [y for y in band_tracks if y not in blocked and y not in powered]
            entry["layers"][layer] = {"tracks": len(band_tracks), "macro": len(blocked),
                                      "supply": len(powered), "free_tracks": free,
                                      "band_tracks": band_tracks,
                                      "free": len(free),
                                      "obstructed_height": obstructed_height,
                                      "wires": 0, "used": set(), "nets": set(), "above": 0, "below": 0,
                                      "ndr": 0}
        entry["other_wires"] = 0
        entry["routed_nets"] = set()
        entry["demand"] = 0
        entry["demand_core"] = 0
        results.append(entry)

    # Nets
    positions_missing = []
    counted = {"nets": 0}

    def on_net(name, connections, segments, rule):
        counted["nets"] += 1
        points = []
        for component, pin in connections:
            if component == "PIN":
                if pin not in io_pins:
                    positions_missing.append(f"{name}: PIN {pin}")
                    continue
                points.append(io_pins[pin])
                continue
            if component == "*":
                continue
            master, placed = components.get(component, (None, None))
            if placed is None:
                positions_missing.append(f"{name}: {component}")
                continue
            record = masters[master]
            size = tuple(round(v * scale) for v in record["size"])
            local = record["pins"].get(pin)
            if local is None:
                positions_missing.append(f"{name}: {component} {pin} ({master})")
                continue
            points.append(transform(placed, size, (round(local[0] * scale), round(local[1] * scale))))
        for entry in results:
            x, low, high = entry["x"], entry["low"], entry["high"]
            west = east = west_band = east_band = False
            for px, py in points:
                inside = low <= py <= high
                if px < x:
                    west = True
                    west_band = west_band or inside
                elif px > x:
                    east = True
                    east_band = east_band or inside
            if west_band and east_band:
                entry["demand"] += 1
            if west and east:
                entry["demand_core"] += 1
            for layer, y, x1, x2 in segments:
                if not x1 < x < x2:
                    continue
                if layer in entry["layers"]:
                    record = entry["layers"][layer]
                    if low <= y <= high:
                        record["wires"] += 1
                        record["used"].add(y)
                        record["nets"].add(name)
                        entry["routed_nets"].add(name)
                        if rule:
                            record["ndr"] += 1
                    elif y > high:
                        record["above"] += 1
                    else:
                        record["below"] += 1
                elif low <= y <= high:
                    entry["other_wires"] += 1
                    entry["routed_nets"].add(name)

    signal_nets(sections["NETS"], on_net)
    if counted["nets"] == 0:
        fail("the NETS section holds no signal net")
    if positions_missing:
        fail(f"{len(positions_missing)} net pins without a position, for example {positions_missing[0]}")
    if not any(entry["layers"][layer]["wires"] for entry in results for layer in HORIZONTAL_LAYERS):
        fail("no routed wire crosses any cut; the DEF is not routed")

    units = unit_placement(components, masters, scale)
    return render(results, units, um, core, row_bottom, compact_band, compact_east, counted["nets"],
                  row_pitch, digest(arguments.def_path), arguments)


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def unit_placement(components, masters, scale):
    """Cell centres per unit, by the first level of instance names. The projection is split
    into its own units, and the banks' read data registers are kept apart."""
    groups = defaultdict(list)
    for name, (master, placed) in components.items():
        if placed is None or masters[master]["class"] == "BLOCK" or "/" not in name:
            continue
        parts = name.split("/")
        unit = parts[0]
        if unit == "u_proj":
            unit = f"u_proj/{parts[1]}" if len(parts) > 2 else "u_proj (own)"
        elif unit.startswith("u_bank"):
            register = re.match(r"([ng])rd_rdata", parts[1])
            if register is None:
                unit = "u_bank[*] other"
            elif register.group(1) == "n":
                unit = "u_bank[*] node read data"
            else:
                unit = "u_bank[*] Gaussian read data"
        unit = re.sub(r"\\\[\d+\\\]", "[*]", unit)
        width, height = masters[master]["size"]
        x, y, _ = placed
        groups[unit].append((x / scale + width / 2, y / scale + height / 2))
    rows = []
    for unit, centres in groups.items():
        xs = sorted(c[0] for c in centres)
        ys = sorted(c[1] for c in centres)
        rows.append((unit, len(centres), percentile(xs, 0.1), statistics.median(xs), percentile(xs, 0.9),
                     percentile(ys, 0.1), statistics.median(ys), percentile(ys, 0.9)))
    return sorted(rows, key=lambda row: row[3])


# Output

def peak_window(tracks, free, used, low, high, window, step):
    """The highest share of free tracks that signals take in any window of the band that
    is at least half free, and the window's lower edge."""
    best = (0.0, low)
    position = low
    while position + window <= high:
        capacity = bisect_left(free, position + window) - bisect_left(free, position)
        count = bisect_left(tracks, position + window) - bisect_left(tracks, position)
        if capacity and capacity * 2 >= count:
            taken_here = bisect_left(used, position + window) - bisect_left(used, position)
            best = max(best, (taken_here / capacity, position))
        position += step
    return best


def summarize(entry, row_pitch, scale):
    height = entry["high"] - entry["low"]
    rows = []
    totals = defaultdict(float)
    for layer in HORIZONTAL_LAYERS:
        record = entry["layers"][layer]
        used = sorted(record["used"])
        free_set = set(record["free_tracks"])
        if entry["compact_height"] is None:
            shrink = math.nan
        else:
            shrink = ((entry["compact_height"] - record["obstructed_height"]) /
                      (height - record["obstructed_height"]))
        row = {"layer": layer, "tracks": record["tracks"], "macro": record["macro"],
               "supply": record["supply"], "free": record["free"], "wires": record["wires"],
               "used": len(used), "nets": len(record["nets"]), "above": record["above"],
               "below": record["below"],
               "off_free": sum(1 for y in used if y not in free_set), "ndr": record["ndr"],
               "free_d": record["free"] * shrink, "peaks": []}
        row["base"] = row["used"] / row["free"] if row["free"] else math.inf
        row["derivative"] = row["used"] / row["free_d"] if row["free_d"] else math.inf
        for window in WINDOWS:
            peak, peak_at = peak_window(record["band_tracks"], record["free_tracks"], used, entry["low"],
                                        entry["high"], round(window * scale), row_pitch)
            row["peaks"].append((peak, peak_at, peak / shrink))
        rows.append(row)
        for key in ("tracks", "macro", "supply", "free", "used", "free_d", "above", "below"):
            totals[key] += row[key]
    totals["base"] = totals["used"] / totals["free"]
    totals["derivative"] = totals["used"] / totals["free_d"]
    totals["demand_base"] = entry["demand"] / totals["free"]
    totals["demand_derivative"] = entry["demand"] / totals["free_d"]
    return rows, totals


def render(results, units, um, core, row_bottom, compact_band, compact_east, net_count, row_pitch,
           digest, arguments):
    scale = round(1 / um(1))
    lines = [f"DEF {arguments.def_path} (SHA-256 {digest}): {net_count} signal nets",
             f"Base: core {um(core[0]):.3f} {um(core[1]):.3f} {um(core[2]):.3f} {um(core[3]):.3f} um, "
             f"band under the row {um(row_bottom - core[1]):.2f} um",
             f"Derivative: band under the row {um(compact_band):.2f} um, under the keep-out "
             f"{um(compact_east):.2f} um", ""]

    lines.append("Unit placement (cell centres, um): cells, x p10 / median / p90, y p10 / median / p90")
    for unit, count, x10, x50, x90, y10, y50, y90 in units:
        lines.append(f"  {unit:28s} {count:6d}  x {x10:6.1f} {x50:6.1f} {x90:6.1f}  "
                     f"y {y10:6.1f} {y50:6.1f} {y90:6.1f}")
    lines.append("")

    peak_titles = "".join(f" {'pk' + format(w, 'g'):>7s} {'at':>5s} {'scaled':>6s}" for w in WINDOWS)
    lines.append("Horizontal tracks across each cut, in the band (base) and scaled (derivative)")
    lines.append(f"{'cut':12s} {'x':>6s} {'layer':>5s} {'tracks':>6s} {'macro':>5s} {'supply':>6s} "
                 f"{'free':>5s} {'wires':>5s} {'used':>5s} {'nets':>5s} {'off':>3s} {'ndr':>3s} "
                 f"{'above':>5s} {'base':>5s} {'free_d':>6s} {'deriv':>5s}" + peak_titles)
    summaries = []
    for entry in results:
        rows, totals = summarize(entry, row_pitch, scale)
        summaries.append((entry, rows, totals))
        for row in rows:
            peaks = "".join(f" {peak:7.2f} {um(at):5.1f} {scaled:6.2f}" for peak, at, scaled in row["peaks"])
            lines.append(f"{entry['label']:12s} {um(entry['x']):6.2f} {row['layer']:>5s} {row['tracks']:6d} "
                         f"{row['macro']:5d} {row['supply']:6d} {row['free']:5d} {row['wires']:5d} "
                         f"{row['used']:5d} {row['nets']:5d} {row['off_free']:3d} {row['ndr']:3d} "
                         f"{row['above']:5d} {row['base']:5.2f} {row['free_d']:6.0f} "
                         f"{row['derivative']:5.2f}" + peaks)
        lines.append(f"{entry['label']:12s} {um(entry['x']):6.2f} {'sum':>5s} {totals['tracks']:6.0f} "
                     f"{totals['macro']:5.0f} {totals['supply']:6.0f} {totals['free']:5.0f} {'':5s} "
                     f"{totals['used']:5.0f} {'':5s} {'':3s} {'':3s} {totals['above']:5.0f} "
                     f"{totals['base']:5.2f} {totals['free_d']:6.0f} {totals['derivative']:5.2f}")
        compact_height = um(entry["compact_height"]) if entry["compact_height"] else math.nan
        lines.append(f"{'':12s} band {um(entry['low']):.2f}..{um(entry['high']):.2f} um under the "
                     f"{entry['above']}, derivative {compact_height:.2f} um; nets with pins on both sides "
                     f"in the band {entry['demand']} ({totals['demand_base']:.2f} of free M2+M4+M6, "
                     f"{totals['demand_derivative']:.2f} scaled), in the core {entry['demand_core']}; "
                     f"nets routed across in the band {len(entry['routed_nets'])}, "
                     f"wrong-way wires {entry['other_wires']}, wires in the die margin below the "
                     f"core {totals['below']:.0f}")
    lines.append("")
    lines.append("tracks: horizontal tracks in the band; macro: under macro obstructions or routing "
                 "blockages; supply: within spacing of supply copper; free: the rest; wires: signal "
                 "segments spanning the cut in the band; used: distinct tracks they take; off: used "
                 "tracks not counted free; ndr: wires of nets with a non-default rule; above: signal "
                 "segments spanning the cut above the band; base, deriv: used / free; free_d: free "
                 "tracks over the derivative's band with the obstruction kept at its size; pkW: "
                 "highest used / free in a W um window, at its lower edge, and scaled to the derivative")
    return {"text": "\n".join(lines), "rst": rst_tables(summaries, um)}


def rst_tables(summaries, um):
    out = []

    def table(title, columns, body):
        out.extend([f".. list-table:: {title}", "   :header-rows: 1", ""])
        for cells in [columns] + body:
            for index, cell in enumerate(cells):
                lead = "   * -" if index == 0 else "     -"
                out.append(f"{lead} {cell}" if cell else lead)
        out.append("")

    body = []
    for entry, rows, totals in summaries:
        name = f"{entry['label']} ({um(entry['x']):g})"
        for row in rows:
            body.append([name, row["layer"], f"{row['tracks']:,}", f"{row['macro']:,}",
                         f"{row['supply']:,}", f"{row['free']:,}", f"{row['used']:,}",
                         f"{row['above']:,}", f"{row['base']:.2f}", f"{row['free_d']:,.0f}",
                         f"{row['derivative']:.2f}"])
            name = ""
        body.append(["", "Sum", f"{totals['tracks']:,.0f}", f"{totals['macro']:,.0f}",
                     f"{totals['supply']:,.0f}", f"{totals['free']:,.0f}", f"{totals['used']:,.0f}",
                     f"{totals['above']:,.0f}", f"{totals['base']:.2f}", f"{totals['free_d']:,.0f}",
                     f"{totals['derivative']:.2f}"])
        body.append(["", "Nets across", "", "", "", "", f"{entry['demand']:,}", "",
                     f"{totals['demand_base']:.2f}", "", f"{totals['demand_derivative']:.2f}"])
    table("Horizontal tracks across the cuts, in the band",
          ["Cut (x, um)", "Layer", "Tracks", "Macros", "Supply", "Free", "Routed", "Above",
           "Base", "Derivative free", "Derivative"], body)

    body = []
    for entry, rows, totals in summaries:
        name = f"{entry['label']} ({um(entry['x']):g})"
        for row in rows:
            cells = [name, row["layer"]]
            for peak, at, scaled in row["peaks"]:
                cells += [f"{peak:.2f} at {um(at):.1f}", f"{scaled:.2f}"]
            body.append(cells)
            name = ""
    columns = ["Cut (x, um)", "Layer"]
    for window in WINDOWS:
        columns += [f"Base, {window:g} um (y, um)", f"Derivative, {window:g} um"]
    table("Highest share of free tracks taken in a window along the cut", columns, body)
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    sys.exit(main())
