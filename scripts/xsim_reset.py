#!/usr/bin/env python3
"""Four-state reset check: no control output of pcu is unknown after both resets."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CONTROLS = ["fill_ready", "splat_valid", "s_axi_awready", "s_axi_wready",
            "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"]
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(\w+)\b")
MODULE_HEAD = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def fail(message):
    print(f"xsim_reset: FAIL: {message}")
    sys.exit(1)


def read_cell_models(files):
    """Port lists and directions of the kit's cell models, by module name."""
    cells = {}
    for path in files:
        text = Path(path).read_text(errors="replace")
        heads = list(MODULE_HEAD.finditer(text))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.end():end]
            ports = [port.strip() for port in head.group(2).split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            if any(port not in directions for port in ports):
                fail(f"no direction for every port of {head.group(1)} in {path}")
            cells[head.group(1)] = [(port, directions[port]) for port in ports]
    return cells


def write_wrappers(sources, cells, model_modules, path):
    """The kit models its cells at one threshold voltage only (suffix R). Every
    other variant that the sources use gets a module of its own name around the
    modelled one, so the models are read where they lie."""
    used = set()
    for source in sources:
        for match in CELL_NAME.finditer(Path(source).read_text(errors="replace")):
            used.add((match.group(1), match.group(2)))

    lines = []
    missing = []
    for base, suffix in sorted(used):
        name = f"{base}_ASAP7_75t_{suffix}"
        if name in cells or name in model_modules:
            continue
        modelled = f"{base}_ASAP7_75t_R"
        if modelled not in cells:
            missing.append(name)
            continue
        ports = cells[modelled]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"    {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"    {modelled} cell_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:20])}")
    Path(path).write_text("\n".join(lines))
    return len([line for line in lines if line.startswith("module")])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True,
                        help="simulator command line, with {top} and {files} for the bench's top and the file list")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--top", default="pcu_xsim_tb")
    parser.add_argument("--design", help="design.json, whose file list is the RTL")
    parser.add_argument("--root", default=".", help="folder that design.json's paths start from")
    parser.add_argument("--netlist", help="a netlist, run in place of the RTL")
    parser.add_argument("--cells", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Design sources
    if args.netlist:
        sources = [args.netlist]
        label = args.netlist
    elif args.design:
        design = json.loads(Path(args.design).read_text())
        sources = [str(Path(args.root) / name) for name in design["files"]]
        label = f"RTL of {args.design} under {args.root}"
    else:
        fail("give --design or --netlist")
    for source in sources + args.cells + args.models + [args.bench]:
        if not Path(source).is_file():
            fail(f"missing file {source}")

    # Cell models and wrappers
    cells = read_cell_models(args.cells)
    model_modules = set()
    for model in args.models:
        model_modules.update(name for name, _ in MODULE_HEAD.findall(Path(model).read_text()))
    wrappers = out / "cell_variants.v"
    wrapper_count = write_wrappers(sources, cells, model_modules, wrappers)

    file_list = out / "files.f"
    file_list.write_text("\n".join(args.cells + [str(wrappers)] + args.models + sources + [args.bench]) + "\n")

    # Run
    command = [word.format(top=args.top, files=file_list) for word in shlex.split(args.command)]
    log = out / "xsim.log"
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = expired.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")
    seconds = time.time() - start
    log.write_text(" ".join(command) + "\n" + output)

    print(f"xsim_reset: {label}")
    print(f"xsim_reset: {wrapper_count} cell variants wrapped, run in {seconds:.1f} s, log {log}")
    lines = [line for line in output.splitlines() if line.startswith("XSIM")]
    for line in lines:
        print("  " + line)

    # Verdict
    if status is None:
        fail(f"time-out after {args.timeout} s")
    known = {name for name in CONTROLS if any(re.match(rf"XSIM known\s+{name}\s", line) for line in lines)}
    unknown = {name for name in CONTROLS if any(re.match(rf"XSIM UNKNOWN\s+{name}\s", line) for line in lines)}
    unseen = [name for name in CONTROLS if name not in known | unknown]
    data = [re.search(r"splat_data (\d+), s_axi_rdata (\d+)", line) for line in lines]
    data = [match for match in data if match]

    if status != 0 and not unknown:
        print("\n".join(output.splitlines()[-20:]))
        fail(f"simulator exit {status} without a verdict")
    if unknown:
        fail(f"unknown after reset: {' '.join(name for name in CONTROLS if name in unknown)}")
    if unseen:
        fail(f"no result for {' '.join(unseen)}")
    if not data:
        fail("no line on the data outputs")
    # A run that shows no unknown bit anywhere was not four-state, and proves nothing.
    if int(data[0].group(1)) + int(data[0].group(2)) == 0:
        fail("no unknown value on the data outputs after reset: the run may not be four-state")
    if not any(line.startswith("XSIM PASS") for line in lines) or status != 0:
        fail(f"no pass line, simulator exit {status}")
    print(f"xsim_reset: PASS: {len(CONTROLS)} control outputs known")


if __name__ == "__main__":
    main()
