#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cells that end a cone: registers, latches, clock gates and the banks
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_directions(lef_files):
    directions = defaultdict(dict)
    macro = None
    pin = None
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cone: the netlist has assign statements, which this script does not read")

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]\.$']+)\s*\)", pins):
            connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="write the fan-in cones of the changed registers for the ECO stage")
    parser.add_argument("--netlist", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    print(f"eco_cone: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Index every net's driver
    driver = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cone: no LEF pins for {master}")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                driver[net] = (name, pin)

    # Find the changed registers
    patterns = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"eco_cone: no register matches {pattern}")
    print(f"eco_cone: {len(registers)} changed registers")

    # Walk back from each register's data pin to registers, banks and ports
    cone = set()
    boundary = {}
    roots = {}
    pending = []
    for register in registers:
        master, connections = instances[register]
        if "D" not in connections:
            sys.exit(f"eco_cone: register {register} ({master}) has no data pin")
        roots[register] = connections["D"]
        pending.append(connections["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"eco_cone: the cone reads output port {net}")
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = driver[net]
        master, connections = instances[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    internal = sorted(net for net in seen if net not in boundary)
    print(f"eco_cone: {len(cone)} gates, {len(internal)} nets inside, {len(boundary)} nets from registers and ports")

    # Write the cone as Tcl lists for the layout stage
    with open(args.tcl, "w") as out:
        out.write(f"# written by flow/eco_cone.py from {args.netlist} and {args.registers}\n")
        out.write("set eco_registers {\n")
        for register in registers:
            out.write(f"  {{{{{register}}} {{{roots[register]}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, owner, pin = boundary[net]
            out.write(f"  {{{{{net}}} {kind} {{{owner}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net in internal:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(cone):
            master, connections = instances[name]
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()) if net in seen)
            out.write(f"  {{{{{args.prefix}{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"eco_cone: wrote {args.tcl}")


if __name__ == "__main__":
    main()
