#!/usr/bin/env python3
"""Bad inputs for the scan shift check: a copy of a stitched netlist with one chain cut
(a flop's SI moved to its D net) or with one flop out of shift (its SE tied low)."""

import argparse
import re
import sys
from pathlib import Path

# Keep the sibling modules from leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import build_drivers, parse_netlist, trace_chain  # noqa: E402
from xsim_reset import read_cell_models  # noqa: E402


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--fault", choices=["cut", "stuck"], required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top, ports, instances = parse_netlist(args.netlist)
    drivers = build_drivers(ports, instances, read_cell_models(args.cells))
    flops, _ = trace_chain(args.chain, drivers, instances)
    flop = flops[len(flops) // 2]
    master, pins = instances[flop]

    text = Path(args.netlist).read_text()
    head = re.compile(re.escape(master) + r"\s+" + re.escape(escaped(flop).rstrip()) + r"\s*\(")
    found = head.search(text)
    if not found:
        sys.exit(f"doctor_netlist: instance {flop} not found in the text")
    end = text.index(";", found.end())
    statement = text[found.start():end]

    if args.fault == "cut":
        pin, net = "SI", pins["D"]
    else:
        ties = [pins_of_tie["L"] for name, (tie_master, pins_of_tie) in instances.items()
                if tie_master.startswith("TIELO") and pins_of_tie.get("L")]
        if not ties:
            sys.exit("doctor_netlist: no tie-low cell to take a net from")
        pin, net = "SE", ties[0]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", lambda match: f".{pin}({escaped(net)})",
                             statement)
    if count != 1:
        sys.exit(f"doctor_netlist: pin {pin} of {flop} found {count} times")

    Path(args.out).write_text(text[:found.start()] + changed + text[end:])
    print(f"doctor_netlist: chain {args.chain}, flop {len(flops) // 2 + 1} of {len(flops)} ({flop}): "
          f"{pin} now on {net}; wrote {args.out}")


if __name__ == "__main__":
    main()
