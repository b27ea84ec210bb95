#!/usr/bin/env python3
"""Scan shift through every chain of a stitched pcu netlist, traced and simulated."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Keep the sibling modules from leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from xsim_reset import read_cell_models, write_wrappers, MODULE_HEAD  # noqa: E402

CHAIN_COUNT = 8
SHIFT_PERIOD_NS = 10
CLOCKS = ["core_clk", "axi_clk"]
RESETS = ["core_rst_n", "axi_rst_n"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUTPUT_INVERTS = {"QN": 1, "Q": 0}


class ChainError(Exception):
    pass


def fail(*messages):
    for message in messages:
        print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def base_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Ports and instances of a flat netlist, with every connection as a net name."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("//") and not token.startswith("/*")]
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules; a flat netlist is needed")

    position = modules[0] + 1
    top = base_name(tokens[position])
    while tokens[position] != ";":
        position += 1
    position += 1

    ports = {}
    instances = {}
    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bits = [None]
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = list(range(min(high, low), max(high, low) + 1))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = base_name(tokens[position])
                    if word != "wire":
                        ports[name] = (word, bits)
                position += 1
            position += 1
        elif word == "assign":
            raise ChainError(f"{path} has assign statements, which this reader does not follow")
        else:
            master = word
            name = base_name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise ChainError(f"unexpected text at instance {name} of {master}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    depth = 1
                    expression = []
                    while True:
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(base_name(token))
                        position += 1
                    pins[pin] = "".join(expression)
                position += 1
            if tokens[position + 1] != ";":
                raise ChainError(f"unexpected text after instance {name}")
            position += 2
            instances[name] = (master, pins)
    return top, ports, instances


def modelled_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)


def build_drivers(ports, instances, cells):
    drivers = {}
    for port, (direction, bits) in ports.items():
        if direction == "input":
            for bit in bits:
                drivers[port if bit is None else f"{port}[{bit}]"] = ("port", port if bit is None else f"{port}[{bit}]")
    for name, (master, pins) in instances.items():
        directions = dict(cells.get(modelled_name(master), []))
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return drivers


class Chain:
    def __init__(self, flops, inverting_flops, inverters):
        self.flops = flops
        self.inverting_flops = inverting_flops
        self.inverters = inverters

    @property
    def parity(self):
        return (self.inverting_flops + self.inverters) % 2


def trace_chain(index, drivers, instances):
    """Walk from scan_out[index] back to scan_in[index] through scan flops (SI to Q or
    QN), buffers and inverters. The flops come out in shift order, from scan_in on."""
    net = f"scan_out[{index}]"
    flops = []
    inverting_flops = 0
    inverters = 0
    seen = set()
    while True:
        if net not in drivers:
            raise ChainError(f"chain {index}: net {net} has no driver")
        owner, pin = drivers[net]
        if owner == "port":
            if pin != f"scan_in[{index}]":
                raise ChainError(f"chain {index}: reaches the input {pin}, not scan_in[{index}]")
            break
        if owner in seen:
            raise ChainError(f"chain {index}: loops at {owner}")
        seen.add(owner)
        master, pins = instances[owner]
        if SCAN_FLOP.match(master) and pin in SCAN_OUTPUT_INVERTS:
            flops.append(owner)
            inverting_flops += SCAN_OUTPUT_INVERTS[pin]
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A", "")
        else:
            raise ChainError(f"chain {index}: broken at {owner} ({master}, pin {pin}) after "
                             f"{len(flops)} flops from scan_out")
        if not net or "'" in net:
            raise ChainError(f"chain {index}: {owner} has its input tied or open")
    flops.reverse()
    return Chain(flops, inverting_flops, inverters)


def clock_source(net, drivers, instances, cache):
    start = net
    for _ in range(64):
        if net in cache:
            break
        if net not in drivers:
            cache[net] = None
            break
        owner, pin = drivers[net]
        if owner == "port":
            cache[net] = pin
            break
        master, pins = instances[owner]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            cache[net] = None
            break
    cache[start] = cache.get(net)
    return cache[start]


def shift_patterns(lengths, seed):
    """A flush stream (0011...) at least as long as the longest chain, then random bits,
    so that each chain compares its flush and one longest chain length of random bits."""
    longest = max(lengths)
    flush = 4 * -(-longest // 4)
    cycles = longest + flush + longest - 1
    flush_value = sum(1 << bit for bit in range(flush) if (bit >> 1) & 1)
    generator = random.Random(seed)
    patterns = []
    for _ in lengths:
        patterns.append(flush_value | generator.getrandbits(cycles - flush) << flush)
    return patterns, flush, cycles


def write_bench(path, top, ports, lengths, inverted, patterns, cycles):
    connections = []
    for port, (direction, bits) in ports.items():
        if port in CLOCKS:
            connections.append(f".{port}(clk)")
        elif port in RESETS:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
    pattern_text = ",\n        ".join(f"{cycles}'h{value:x}" for value in patterns)
    connection_text = ",\n        ".join(connections)
    half = SHIFT_PERIOD_NS / 2
    text = f"""// Generated by scan_shift.py: shift mode, both clocks in phase, resets inactive
`timescale 1ns/1ps

module pcu_scan_tb;

    localparam int CYCLES = {cycles};
    localparam int LENGTH [{CHAIN_COUNT}] = '{{{", ".join(str(length) for length in lengths)}}};
    localparam bit INVERT [{CHAIN_COUNT}] = '{{{", ".join(str(int(value)) for value in inverted)}}};
    localparam logic [CYCLES-1:0] PATTERN [{CHAIN_COUNT}] = '{{
        {pattern_text}}};

    logic clk = 1'b0;
    logic [{CHAIN_COUNT - 1}:0] scan_in = '0;
    logic [{CHAIN_COUNT - 1}:0] scan_out;
    int compared [{CHAIN_COUNT}];
    int wrong [{CHAIN_COUNT}];
    int unknown [{CHAIN_COUNT}];
    int first_wrong [{CHAIN_COUNT}];

    always #{half} clk = ~clk;

    {top} dut (
        {connection_text}
    );

    // scan_in changes and scan_out is sampled while the clock is low
    initial begin
        for (int k = 0; k < {CHAIN_COUNT}; k++) begin
            compared[k] = 0;
            wrong[k] = 0;
            unknown[k] = 0;
            first_wrong[k] = -1;
        end
        for (int t = 0; t <= CYCLES; t++) begin
            for (int k = 0; k < {CHAIN_COUNT}; k++) begin
                if (t >= LENGTH[k]) begin
                    compared[k]++;
                    if (scan_out[k] !== (PATTERN[k][t - LENGTH[k]] ^ INVERT[k])) begin
                        if (wrong[k] == 0)
                            first_wrong[k] = t - LENGTH[k];
                        wrong[k]++;
                        if ($isunknown(scan_out[k]))
                            unknown[k]++;
                    end
                end
                if (t < CYCLES)
                    scan_in[k] = PATTERN[k][t];
            end
            @(posedge clk);
            @(negedge clk);
        end
        for (int k = 0; k < {CHAIN_COUNT}; k++)
            $display("SCAN chain %0d length %0d compared %0d wrong %0d unknown %0d first %0d",
                     k, LENGTH[k], compared[k], wrong[k], unknown[k], first_wrong[k]);
        $display("SCAN done");
        $finish;
    end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist with stitched chains")
    parser.add_argument("--command", required=True,
                        help="simulator command line, with {top} and {files} for the bench's top and the file list")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    begin = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + args.cells + args.models:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # Trace
    cells = read_cell_models(args.cells)
    try:
        top, ports, instances = parse_netlist(args.netlist)
        for port in CLOCKS + RESETS + ["scan_en", "scan_in", "scan_out"]:
            if port not in ports:
                raise ChainError(f"the netlist has no port {port}")
        drivers = build_drivers(ports, instances, cells)
    except ChainError as error:
        fail(str(error))
    except (IndexError, ValueError) as error:
        fail(f"{args.netlist} could not be read ({error!r})")
    chains = []
    trace_errors = []
    for index in range(CHAIN_COUNT):
        try:
            chains.append(trace_chain(index, drivers, instances))
        except ChainError as error:
            trace_errors.append(str(error))
    print(f"scan_shift: {args.netlist}: {len(instances)} instances, traced in {time.time() - begin:.1f} s")
    if trace_errors:
        fail(*trace_errors)

    cache = {}
    on_chains = set()
    problems = []
    for index, chain in enumerate(chains):
        domains = {clock_source(instances[flop][1].get("CLK", ""), drivers, instances, cache) for flop in chain.flops}
        on_chains.update(chain.flops)
        length = len(chain.flops)
        domain_text = ", ".join(sorted(str(domain) for domain in domains))
        print(f"  chain {index}: {length} flops on {domain_text}, inversions {chain.inverting_flops} at flop "
              f"outputs and {chain.inverters} between flops, scan_out {'inverted' if chain.parity else 'true'}")
        if not length:
            problems.append(f"chain {index} holds no flop")
        if None in domains:
            problems.append(f"chain {index} has a flop whose clock leads to no port")
        if len(domains) > 1:
            problems.append(f"chain {index} mixes the clocks {domain_text}")

        # The simulation expects the polarity traced here. The specification has
        # scan_out inverted exactly when the length is odd, so an extra inversion in
        # one link passes the simulation and is caught only by this rule.
        if chain.parity != length % 2:
            problems.append(f"chain {index}: polarity: scan_out {'inverted' if chain.parity else 'true'} "
                            f"with {length} flops, {chain.inverting_flops} inverting flop outputs and "
                            f"{chain.inverters} inverters, against the specification's rule")
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    lengths = [len(chain.flops) for chain in chains]
    print(f"  {len(on_chains)} of {len(scan_flops)} scan flops on the chains, longest chain {max(lengths)}")
    off_chains = sorted(set(scan_flops) - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops off the chains, the first {off_chains[0]}")
    if not min(lengths):
        fail(*problems)

    # Bench and pattern
    patterns, flush, cycles = shift_patterns(lengths, args.seed)
    bench = out / "pcu_scan_tb.sv"
    write_bench(bench, top, ports, lengths, [chain.parity for chain in chains], patterns, cycles)

    model_modules = set()
    for model in args.models:
        model_modules.update(name for name, _ in MODULE_HEAD.findall(Path(model).read_text()))
    wrappers = out / "cell_variants.v"
    write_wrappers([args.netlist], cells, model_modules, wrappers)
    file_list = out / "files.f"
    file_list.write_text("\n".join(args.cells + [str(wrappers)] + args.models + [args.netlist, str(bench)]) + "\n")

    # Run
    command = [word.format(top="pcu_scan_tb", files=file_list) for word in shlex.split(args.command)]
    log = out / "scan_shift.log"
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    print(f"scan_shift: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns ({flush} flush bits, then random), "
          f"seed {args.seed}, simulated in {time.time() - start:.1f} s, log {log}")

    # Verdict
    results = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SCAN chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first (-?\d+)$",
                         line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if result.returncode != 0 or "SCAN done" not in result.stdout:
        print("\n".join(result.stdout.splitlines()[-20:]))
        problems.append(f"simulator exit {result.returncode}, "
                        f"end line {'found' if 'SCAN done' in result.stdout else 'missing'}")

    print(f"  {'chain':>5} {'length':>6} {'scan_out':>8} {'compared':>8} {'flush':>5} {'random':>6} "
          f"{'wrong':>5} {'unknown':>7} {'first wrong':>11}")
    for index in range(CHAIN_COUNT):
        if index not in results:
            problems.append(f"chain {index}: no result from the simulator")
            continue
        length, compared, wrong, unknown, first = results[index]
        expected = cycles - lengths[index] + 1
        first_text = "-" if first < 0 else f"{first} ({'flush' if first < flush else 'random'})"
        print(f"  {index:>5} {length:>6} {'inverted' if chains[index].parity else 'true':>8} {compared:>8} "
              f"{flush:>5} {compared - flush:>6} {wrong:>5} {unknown:>7} {first_text:>11}")
        if length != lengths[index]:
            problems.append(f"chain {index}: the bench ran length {length}, the trace found {lengths[index]}")
        if compared != expected or compared < max(lengths):
            problems.append(f"chain {index}: {compared} bits compared, {expected} expected and at least "
                            f"{max(lengths)} needed")
        if wrong:
            problems.append(f"chain {index}: {wrong} of {compared} bits wrong ({unknown} unknown), "
                            f"the first at bit {first_text}")

    if problems:
        fail(*problems)
    counts = [results[index][1] for index in range(CHAIN_COUNT)]
    print(f"scan_shift: PASS: {CHAIN_COUNT} chains return every bit over {cycles} shift cycles, "
          f"{min(counts)} to {max(counts)} bits compared each, in {time.time() - begin:.1f} s")


if __name__ == "__main__":
    main()
