#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed and new registers, from the patched RTL's netlist.

Writes a Tcl file for eco/2_patch.tcl: the cells to copy into the routed database with their
connections, the nets where each cone starts (a register's output, a port or a macro pin), and
the register and clock gate inputs that each cone drives.
"""
import argparse
import fnmatch
import gzip
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [net_name(part) for part in inner.split(",")]
    return [net_name(expression)]


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            if pin.group(2).strip():
                connections[pin.group(1)] = split_bits(pin.group(2))
        cells[name] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--release", required=True, help="release 1.0's netlist, for the new registers")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--changed", nargs="+", required=True, help="changed registers, as name patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    inputs, cells = read_netlist(args.netlist)
    _, release_cells = read_netlist(args.release)

    # nets by their driver
    driver = {}
    for name, (master, connections) in cells.items():
        if master not in directions:
            fail(f"no Liberty cell {master} for {name}")
        for pin, bits in connections.items():
            base = pin
            if base not in directions[master]:
                fail(f"no direction for {master}/{pin}")
            if directions[master][base] != "output":
                continue
            for index, bit in enumerate(bits):
                if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", bit):
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                if bit in driver:
                    fail(f"net {bit} has two drivers")
                driver[bit] = (name, label)

    def sequential(master):
        return master.startswith(SEQUENTIAL) or master in args.macros

    registers = [name for name, (master, _) in cells.items() if master.startswith(("DFF", "SDF"))]
    gates = [name for name, (master, _) in cells.items() if master.startswith("ICG")]
    new_registers = sorted(name for name in registers if name not in release_cells)
    new_gates = sorted(name for name in gates if name not in release_cells)
    changed = sorted(name for name in registers if name in release_cells
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"no release register matches {pattern}")
    for name in release_cells:
        master = release_cells[name][0]
        if master.startswith(("DFF", "SDF", "ICG")) and name not in cells:
            fail(f"register {name} of release 1.0 is missing from the new netlist")

    # cones, walked back from each end to registers, ports, macros and constants
    copied = {}
    leaves = {}
    ends = []
    owner = {}

    def walk(net):
        if net in leaves or re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
            if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
                fail(f"constant {net} in a cone; synthesis ties constants to cells")
            return
        if net not in driver:
            if net in inputs:
                leaves[net] = ("port", net, "")
                owner.setdefault(net, current[0])
                return
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master, connections = cells[name]
        if sequential(master):
            kind = "macro" if master in args.macros else ("gate" if master.startswith("ICG") else "register")
            leaves[net] = (kind, name, pin)
            owner.setdefault(net, current[0])
            return
        if name in copied:
            return
        copied[name] = master
        owner.setdefault(name, current[0])
        for input_pin, bits in connections.items():
            if directions[master].get(input_pin) == "input":
                for bit in bits:
                    walk(bit)

    current = [None]
    for name in changed + new_registers:
        master, connections = cells[name]
        net = connections["D"][0]
        current[0] = name
        walk(net)
        ends.append((name, "D", net))
    for name in new_gates:
        master, connections = cells[name]
        net = connections["ENA"][0]
        current[0] = name
        walk(net)
        ends.append((name, "ENA", net))

    def quote(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/cones.py from {args.netlist}; do not edit\n")
        out.write("set eco_changed {\n")
        for name in changed:
            out.write(f"  {quote(name)}\n")
        out.write("}\nset eco_new_registers {\n")
        for name in new_registers:
            out.write(f"  {{{quote(name)} {cells[name][0]}}}\n")
        out.write("}\nset eco_new_gates {\n")
        for name in new_gates:
            out.write(f"  {{{quote(name)} {cells[name][0]}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(copied):
            master, connections = cells[name]
            pins = " ".join(f"{pin} {quote(bits[0])}" for pin, bits in sorted(connections.items()))
            out.write(f"  {{{quote(name)} {master} {quote(owner[name])} {{{pins}}}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net in sorted(leaves):
            kind, name, pin = leaves[net]
            out.write(f"  {{{quote(net)} {kind} {quote(name)} {quote(pin)} {quote(owner[net])}}}\n")
        out.write("}\nset eco_ends {\n")
        for name, pin, net in ends:
            out.write(f"  {{{quote(name)} {pin} {quote(net)}}}\n")
        out.write("}\n")
    print(f"cones: {len(changed)} changed registers, {len(new_registers)} new registers, "
          f"{len(new_gates)} new clock gates, {len(copied)} cells to copy, {len(leaves)} cone inputs")


if __name__ == "__main__":
    main()
