#!/usr/bin/env python3
"""Bad inputs for the scan shift check: a copy of a stitched netlist with one fault on a chain."""

import argparse
import re
import sys
from pathlib import Path

# Keep the sibling modules from leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import build_drivers, parse_netlist, trace_chain  # noqa: E402
from xsim_reset import read_cell_models  # noqa: E402

PIN_TEXT = r"((?:\\\S+\s|[^()])*)"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def find_statement(text, instances, flop):
    master = instances[flop][0]
    head = re.compile(re.escape(master) + r"\s+" + re.escape(escaped(flop).rstrip()) + r"\s*\(")
    found = head.search(text)
    if not found:
        sys.exit(f"doctor_netlist: instance {flop} not found in the text")
    return found.start(), text.index(";", found.end())


def pin_text(statement, pin, flop):
    found = re.search(r"\." + pin + r"\(" + PIN_TEXT + r"\)", statement)
    if not found:
        sys.exit(f"doctor_netlist: pin {pin} of {flop} not found")
    return found.group(1).strip()


def set_pin(text, instances, flop, pin, net_text):
    start, end = find_statement(text, instances, flop)
    statement = text[start:end]
    # An escaped name ends at white space, so it keeps one before the bracket
    closing = " " if net_text.startswith("\\") else ""
    changed, count = re.subn(r"\." + pin + r"\(" + PIN_TEXT + r"\)",
                             lambda match: f".{pin}({net_text}{closing})", statement)
    if count != 1:
        sys.exit(f"doctor_netlist: pin {pin} of {flop} found {count} times")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--fault", choices=["cut", "stuck", "invert", "skip"], required=True,
                        help="cut: SI on the flop's D net; stuck: SE tied low; invert: an extra inverter "
                             "before SI; skip: the next flop's SI on this flop's SI net")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top, ports, instances = parse_netlist(args.netlist)
    drivers = build_drivers(ports, instances, read_cell_models(args.cells))
    flops = trace_chain(args.chain, drivers, instances).flops
    position = len(flops) // 2
    text = Path(args.netlist).read_text()

    # Skip needs a flop whose QN drives the next SI directly, so that the chain
    # keeps its polarity and only the off-chain flop gives the fault away.
    if args.fault == "skip":
        while position + 1 < len(flops):
            following = instances[flops[position + 1]][1].get("SI", "")
            if drivers.get(following) == (flops[position], "QN"):
                break
            position += 1
        else:
            sys.exit(f"doctor_netlist: no direct link on chain {args.chain} after its middle")
    flop = flops[position]
    start, end = find_statement(text, instances, flop)
    statement = text[start:end]

    if args.fault == "cut":
        target, pin, net_text = flop, "SI", pin_text(statement, "D", flop)
        text = set_pin(text, instances, target, pin, net_text)
    elif args.fault == "stuck":
        ties = [name for name, (master, pins) in instances.items()
                if master.startswith("TIELO") and pins.get("L")]
        if not ties:
            sys.exit("doctor_netlist: no tie-low cell to take a net from")
        tie_start, tie_end = find_statement(text, instances, ties[0])
        target, pin, net_text = flop, "SE", pin_text(text[tie_start:tie_end], "L", ties[0])
        text = set_pin(text, instances, target, pin, net_text)
    elif args.fault == "invert":
        source = pin_text(statement, "SI", flop)
        target, pin, net_text = flop, "SI", "scan_fault_net"
        text = set_pin(text, instances, target, pin, net_text)
        header_end = text.index(";", re.search(r"^module\b", text, re.M).start()) + 1
        closing = text.rindex("endmodule")
        text = (text[:header_end] + "\n wire scan_fault_net;" + text[header_end:closing]
                + f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({source} ),\n    .Y(scan_fault_net));\n"
                + text[closing:])
    else:
        target, pin, net_text = flops[position + 1], "SI", pin_text(statement, "SI", flop)
        text = set_pin(text, instances, target, pin, net_text)

    Path(args.out).write_text(text)
    print(f"doctor_netlist: {args.fault} on chain {args.chain}, flop {position + 1} of {len(flops)} ({flop}): "
          f"{pin} of {target} now on {net_text}; wrote {args.out}")


if __name__ == "__main__":
    main()
