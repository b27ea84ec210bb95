#!/usr/bin/env python3
"""Give the spare flops of a metal-only change the names of the RTL registers
that they became, in a copy of the routed netlist for the equivalence proof.

The layout edit lists each spare flop that it took and the register of the
patched RTL that it became (one 'spare<TAB>register' line each). The proof
pairs registers by name, so each spare instance is renamed to its register's
name, written as the netlist writes the register's siblings: the register
'u_regs/irq_status[3]' takes the form of 'u_regs/irq_status[0]' and the other
bits of that vector that the netlist holds. The layout itself is not changed.

The script stops, and writes nothing, when the list is empty or unreadable,
when a spare is not an instance of the netlist exactly once, when a register
has no sibling to take its form from or its siblings disagree, or when the new
name is in the netlist already.

Usage: pair_registers.py --netlist IN.v --list registers.tsv --out OUT.v
"""

import argparse
import re
import sys


def fail(message):
    print(f"pair_registers: {message}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not all(fields):
                fail(f"{path} line {number} is not 'spare<TAB>register': {line!r}")
            pairs.append(tuple(fields))
    if not pairs:
        fail(f"{path} lists no spare flop")
    spares = [spare for spare, _ in pairs]
    registers = [register for _, register in pairs]
    for kind, names in (("spare", spares), ("register", registers)):
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            fail(f"{path} lists a {kind} more than once: {', '.join(repeated)}")
    return pairs


# An instance line of a flat netlist: the cell, the instance name (plain or
# escaped, an escaped name ending at white space) and the opening bracket
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s+\(|\s*\()")


def instance_names(lines):
    names = {}
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "wire", "inout", "assign"):
            name = match.group(3)
            plain = name[1:] if name.startswith("\\") else name
            names.setdefault(plain, []).append(index)
    return names


def sibling_form(register, names):
    """The netlist's name for REGISTER, from the other bits of its vector."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", register)
    if not match:
        fail(f"register {register} is not one bit of a vector, and has no sibling to take a name from")
    base, bit = match.groups()
    pattern = re.compile(re.escape(base) + r"\[(\d+)\](.*)")
    suffixes = set()
    for name in names:
        found = pattern.fullmatch(name)
        if found and found.group(1) != bit:
            suffixes.add(found.group(2))
    if not suffixes:
        fail(f"no other bit of {base} is a register of the netlist")
    if len(suffixes) > 1:
        fail(f"the other bits of {base} are named in {len(suffixes)} forms: {sorted(suffixes)}")
    return f"{register}{suffixes.pop()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pairs = read_list(args.list)
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    names = instance_names(lines)

    renames = []
    for spare, register in pairs:
        where = names.get(spare, [])
        if len(where) != 1:
            fail(f"spare {spare} is {len(where)} instances of the netlist, expected 1")
        target = sibling_form(register, names)
        if target in names:
            fail(f"{target} is in the netlist already")
        renames.append((spare, register, target, where[0]))

    for spare, register, target, index in renames:
        match = INSTANCE.match(lines[index])
        indent, cell, _, bracket = match.groups()
        lines[index] = f"{indent}{cell} \\{target} {bracket.lstrip()}" + lines[index][match.end():]
        print(f"paired {spare} with {register} as {target}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pair_registers: {len(renames)} spare flops renamed")


if __name__ == "__main__":
    main()
