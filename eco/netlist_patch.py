#!/usr/bin/env python3
"""Write the fan-in of the changed registers of a synthesized netlist as a Tcl patch for the routed database."""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, vector, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if vector:
                high, low = map(int, vector[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        instances[net_name(name)] = (master, connections)
    return ports, instances


def stem(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register names, * allowed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            sys.exit(f"netlist patch: no LEF for {master}")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(stem(name), pattern)
                                                           for pattern in args.registers))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(stem(name), pattern) for name in registers):
            sys.exit(f"netlist patch: no register matches {pattern}")

    # fan-in of each data and clock pin, up to registers and ports
    cells = {}
    leaves = {}

    def walk(net):
        if net in leaves:
            return
        if ports.get(net) == "input":
            leaves[net] = ("port", net, "")
            return
        if net not in drivers:
            sys.exit(f"netlist patch: net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", stem(name), pin)
            return
        if name in cells:
            return
        cells[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                walk(input_net)

    changed = []
    for name in registers:
        master, connections = instances[name]
        for pin in ("D", "CLK"):
            walk(connections[pin])
        changed.append((stem(name), master, connections["D"], connections["CLK"]))

    def local(net):
        return f"{args.prefix}net_{net.strip('_')}" if net not in leaves else net

    with open(args.out, "w") as out:
        out.write(f"# written by eco/netlist_patch.py from {args.netlist}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{{{net}}} {kind} {{{name}}} {pin or '-'}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{pin} {{{local(net)}}}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{args.prefix}{name.strip('_')} {master} {{{pins}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name, master, data, clock in changed:
            out.write(f"  {{{{{name}}} {master} {{D {{{local(data)}}} CLK {{{local(clock)}}}}}}}\n")
        out.write("}\n")
    print(f"netlist patch: {len(changed)} registers, {len(cells)} cells, {len(leaves)} leaves")
    for net, (kind, name, pin) in sorted(leaves.items()):
        print(f"  leaf {kind:8s} {name} {pin}")


if __name__ == "__main__":
    main()
