#!/usr/bin/env python3
"""Scan shift check: chains traced in a layout netlist, then judged from the simulator's shift run."""

import argparse
import os
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")
PATTERN_MARGIN = 256

# Seen failing on a netlist with one flop's scan input re-tied past its neighbour (tests/cases/break_scan_chain.py,
# make check-scan-case): the run, the judge and the trace each fail chain 5.


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def plain(name):
    """A name without Verilog or DEF escapes."""
    return name.replace("\\", "").strip()


class Netlist:
    """Cells, pins and nets of a flat structural netlist as the router writes it."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.alias = {}
        self.ports = {}
        self.parse(read_text(path), path)

    def parse(self, text, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        bodies = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if len(bodies) != 1:
            fail(f"{path} holds {len(bodies)} modules, not one flat module")
        statements = bodies[0].split(";")
        for statement in statements[1:]:
            tokens = self.TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                self.declare_ports(head, tokens[1:], statement)
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                self.read_assign(tokens, statement)
            else:
                self.read_instance(tokens, statement)

    def declare_ports(self, direction, tokens, statement):
        low = high = None
        if tokens and tokens[0] == "[":
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", "".join(tokens[:5]))
            if not match:
                fail(f"port range not parsed: {statement.strip()}")
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            tokens = tokens[5:]
        for name in (token for token in tokens if token != ","):
            if low is None:
                self.ports[plain(name)] = direction
            else:
                for bit in range(low, high + 1):
                    self.ports[f"{plain(name)}[{bit}]"] = direction

    @staticmethod
    def net_names(tokens, statement):
        """Nets of one connection: a name, a bit, a constant or a concatenation of them."""
        names = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                names.append("const:" + token)
                index += 1
                continue
            name = plain(token)
            if tokens[index + 1:index + 2] == ["["]:
                if index + 3 >= len(tokens) or tokens[index + 3] != "]" or not tokens[index + 2].isdigit():
                    fail(f"connection not parsed: {statement.strip()}")
                name = f"{name}[{tokens[index + 2]}]"
                index += 4
            else:
                index += 1
            names.append(name)
        return names

    def read_assign(self, tokens, statement):
        if "=" not in tokens:
            fail(f"assign not parsed: {statement.strip()}")
        split = tokens.index("=")
        left = self.net_names(tokens[1:split], statement)
        right = self.net_names(tokens[split + 1:], statement)
        if len(left) != 1 or len(right) != 1:
            fail(f"assign of more than one bit: {statement.strip()}")
        self.alias.setdefault(right[0], []).append(left[0])

    def read_instance(self, tokens, statement):
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"statement not parsed: {statement.strip()[:120]}")
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                fail(f"pin of {name} not parsed: {statement.strip()[:160]}")
            pin = tokens[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(tokens):
                    fail(f"pin {pin} of {name} not closed")
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = self.net_names(tokens[index + 3:end - 1], statement)
            index = end
        if name in self.cells:
            fail(f"instance {name} appears twice")
        self.cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                self.loads.setdefault(net, []).append((name, pin))

    def next_stop(self, net):
        """The scan inputs and scan output ports that a net reaches through buffers and inverters, with the
        number of inverters passed."""
        stops = []
        others = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for other in self.alias.get(net, []):
                frontier.append((other, inversions))
            if net.startswith("scan_out["):
                stops.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    frontier.extend((out, inversions) for out in pins.get("Y", []))
                elif INVERTER.match(master) and pin == "A":
                    frontier.extend((out, inversions + 1) for out in pins.get("Y", []))
                elif pin not in ("SI", "Y", "QN"):
                    others.add(master)
        return stops, others


def trace(netlist, chain):
    """Follow one chain from scan_in to scan_out: its flops in order and whether it inverts."""
    start = f"scan_in[{chain}]"
    if netlist.ports.get(start) != "input":
        fail(f"no input port {start}")
    flops = []
    inversions = 0
    net = start
    while True:
        stops, others = netlist.next_stop(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            where = flops[-1] if flops else start
            fail(f"chain {chain}: after {where} the scan path reaches {found}, not one scan input "
                 f"(other loads on its buffers: {' '.join(sorted(others)[:6]) or 'none'})")
        kind, name, passed = stops[0]
        inversions += passed
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {name}")
            return flops, inversions % 2 == 1
        if name in flops:
            fail(f"chain {chain} loops at {name}")
        flops.append(name)
        # The flop holds SI and shows its complement on QN
        inversions += 1
        outputs = netlist.cells[name][1].get("QN", [])
        if len(outputs) != 1:
            fail(f"chain {chain}: {name} has no QN net")
        net = outputs[0]


def read_places(path):
    die = None
    places = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["die"] and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[:1] == ["flop"] and len(fields) == 4:
            places[plain(fields[1])] = (float(fields[2]), float(fields[3]))
        else:
            fail(f"{path}:{number} not parsed: {line}")
    if die is None:
        fail(f"{path} gives no die")
    return die, places


def region_of(die, place):
    """The L's region by quadrant: corner below and left of the die's centre, east arm right, north arm above."""
    x, y = place
    half_x = (die[0] + die[2]) / 2
    half_y = (die[1] + die[3]) / 2
    if y >= half_y:
        return "notch" if x >= half_x else "north"
    return "east" if x >= half_x else "corner"


def read_listing(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"{path}:{number} not parsed: {line}")
        chains.setdefault(int(fields[0]), []).append(plain(fields[2]))
    return chains


def prepare(args):
    netlist = Netlist(args.netlist)
    die, places = read_places(args.places)
    listing = read_listing(args.listing) if args.listing else None
    print(f"scan_shift_sim: {len(netlist.cells)} cells in {args.netlist}")

    # Trace every chain and compare it with the flow's listing of the stitch
    rows = []
    in_chains = set()
    for chain in range(CHAINS):
        flops, inverts = trace(netlist, chain)
        if not flops:
            fail(f"chain {chain} holds no flop")
        regions = {}
        for name in flops:
            if name not in places:
                fail(f"chain {chain}: no place for {name}")
            region = region_of(die, places[name])
            regions[region] = regions.get(region, 0) + 1
        home = max(regions, key=regions.get)
        if listing is not None and listing.get(chain) != flops:
            listed = listing.get(chain, [])
            fail(f"chain {chain}: the netlist holds {len(flops)} flops, the stitch listing {len(listed)}, "
                 f"or in another order")
        in_chains.update(flops)
        rows.append((chain, len(flops), inverts, home, len(flops) - regions[home]))
        print(f"chain {chain:2d}: {len(flops):5d} flops, {'inverts' if inverts else 'keeps polarity'}, "
              f"{home}" + (f", {len(flops) - regions[home]} flops outside it" if len(regions) > 1 else ""))
        for name in flops:
            if region_of(die, places[name]) != home:
                x, y = places[name]
                print(f"    {name} at ({x:.1f}, {y:.1f}) in the {region_of(die, places[name])} quadrant")
    flops_total = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    if len(in_chains) != flops_total:
        fail(f"{flops_total - len(in_chains)} of {flops_total} scan flops are in no chain")

    # Write the table and the testbench's expectations
    with open(args.table, "w") as table:
        for row in rows:
            table.write("%d %d %d %s %d\n" % row)
    cycles = max(row[1] for row in rows) + PATTERN_MARGIN
    with open(args.header, "w") as header:
        header.write("// Written by scripts/scan_shift_sim.py from %s\n" % os.path.basename(args.netlist))
        header.write("localparam int SHIFT_CYCLES = %d;\n" % cycles)
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                     % (CHAINS, ", ".join(str(row[1]) for row in rows)))
        header.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n"
                     % (CHAINS, ", ".join(str(int(row[2])) for row in rows)))
    print(f"scan_shift_sim: {len(in_chains)} flops in {CHAINS} chains, {cycles} shift cycles")


def judge(args):
    rows = {}
    for line in read_text(args.table).splitlines():
        chain, length, inverts, home, outside = line.split()
        rows[int(chain)] = (int(length), inverts == "1", home, int(outside))
    results = {}
    finished = False
    for line in read_text(args.log).splitlines():
        match = re.match(r"^SCAN CHAIN (\d+) (PASS|FAIL) length (\d+) expected (\d+) (inverts|keeps|none)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        if line.startswith("SCAN SHIFT DONE"):
            finished = True
    if not finished:
        fail(f"the shift run did not finish, see {args.log}")

    # Report every chain from the run
    failed = []
    print(f"{'chain':>5} {'region':<7} {'outside':>7} {'flops':>6} {'arrived':>8} {'polarity':<10} result")
    for chain in range(CHAINS):
        if chain not in rows:
            fail(f"chain {chain} missing from {args.table}")
        if chain not in results:
            fail(f"chain {chain} missing from {args.log}")
        length, inverts, home, outside = rows[chain]
        verdict, arrived, expected, polarity = results[chain]
        if int(expected) != length:
            fail(f"chain {chain}: the run expected {expected} flops, the netlist holds {length}")
        if verdict != "PASS":
            failed.append(chain)
        print(f"{chain:5d} {home:<7} {outside:7d} {length:6d} {arrived:>8} {polarity:<10} {verdict}")
    if failed:
        fail(f"{len(failed)} chains did not shift their pattern through: {' '.join(map(str, failed))}")
    print("scan_shift_sim: PASS, every chain shifts its pattern through")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench's expectations")
    step.add_argument("--netlist", required=True)
    step.add_argument("--places", required=True, help="die and scan flop centres from scripts/write_netlist.tcl")
    step.add_argument("--listing", help="the stitch's chain listing, compared flop by flop")
    step.add_argument("--table", required=True)
    step.add_argument("--header", required=True)
    step = commands.add_parser("judge", help="read the shift run's log")
    step.add_argument("--table", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
