#!/usr/bin/env python3
"""Clock tree of a placed or routed DEF, traced from the clock port."""

import argparse
import os
import re
import sys
import time

CLOCK_PORT = "clk"
PLATFORM_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
REGIONS = ["north", "east", "corner", "notch"]
REGION_NAMES = {"north": "north arm", "east": "east arm", "corner": "corner quadrant", "notch": "notch quadrant"}

# Cells that pass the clock on, by master name: (input pin, output pin, kind)
REPEATERS = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", "buffer"),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", "inverter"),
    (re.compile(r"^ICG"), "CLK", "GCLK", "gate"),
]

# Clock pins that end the tree
SINKS = [
    (re.compile(r"^(S?DFF|SDFH|SDFL|DFF|ASYNC_DFF)"), "CLK", "flop"),
    (re.compile(r"^fakeram"), "clk", "bank"),
]

ROTATED = {"E", "W", "FE", "FW"}
STARTED = time.monotonic()
PROGRESS = sys.stdout


def fail(message):
    print(f"clock_tree_report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"clock_tree_report: {message} ({time.monotonic() - STARTED:.1f} s)", file=PROGRESS, flush=True)


def read_lefs(paths):
    """Each macro's size and pin directions."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: macro {match.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        fail("no MACRO found in the LEF files")
    return macros


def statements(handle, first_line):
    """The section's statements, one string each, from its '-' to its ';'."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                fail(f"unterminated statement before '{stripped}'")
            return
        if not text and not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"end of file inside the section that begins with '{first_line.strip()}'")


def read_def(path):
    """Units, die box and polygon, component placements, the clock pin and every net's connections."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    sections = set()
    component_pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
    placement_pattern = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])

            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                if len(points) < 4:
                    fail(f"DIEAREA not parsed: {line.strip()}")
                design["die"] = points

            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                expected = int(line.split()[1])
                progress(f"reading {expected} components")
                for statement in statements(handle, line):
                    match = component_pattern.match(statement)
                    if not match:
                        fail(f"component not parsed: {statement[:120]}")
                    name, master, rest = match.groups()
                    place = placement_pattern.search(rest)
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    design["components"][name] = (master, location)
                if len(design["components"]) != expected:
                    fail(f"COMPONENTS declares {expected}, {len(design['components'])} were read")

            elif line.startswith("PINS "):
                sections.add("PINS")
                for statement in statements(handle, line):
                    match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                    if not match:
                        fail(f"pin not parsed: {statement[:120]}")
                    place = placement_pattern.search(statement)
                    location = (int(place.group(2)), int(place.group(3))) if place else None
                    design["pins"][match.group(1)] = (match.group(2), location)

            elif line.startswith("NETS "):
                sections.add("NETS")
                expected = int(line.split()[1])
                progress(f"reading {expected} nets")
                count = 0
                for statement in net_heads(handle, line):
                    name, _, rest = statement[2:].partition(" ")
                    design["nets"][name] = connection_pattern.findall(rest)
                    count += 1
                if count != expected:
                    fail(f"NETS declares {expected}, {count} were read")

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    if design["units"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if design["die"] is None:
        fail(f"{path} has no DIEAREA")
    return design


def net_heads(handle, first_line):
    """Each net's name and connections, without its routing."""
    head = None
    in_net = False
    for line in handle:
        stripped = line.strip()
        if not in_net:
            if stripped.startswith("END NETS"):
                return
            if not stripped:
                continue
            if not stripped.startswith("- "):
                fail(f"net statement not parsed: {stripped[:120]}")
            in_net = True
            head = [stripped]
        elif head is not None:
            head.append(stripped)
        if head is not None and (" +" in f" {stripped}" or stripped.endswith(";")):
            yield " ".join(head).split(" +")[0].removesuffix(";")
            head = None
        if stripped.endswith(";"):
            in_net = False
    fail(f"end of file inside the section that begins with '{first_line.strip()}'")


def concave_corners(points):
    """The reflex vertices of a rectilinear outline."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    corners = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if cross * area < 0:
            corners.append((x, y))
    return corners


class Tree:
    """The clock tree as traced from the port, with each cell's level, region and subtree."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.scale = 1.0 / design["units"]
        xs = [x for x, _ in design["die"]]
        ys = [y for _, y in design["die"]]
        self.half_width = (min(xs) + max(xs)) / 2.0 * self.scale
        self.half_height = (min(ys) + max(ys)) / 2.0 * self.scale
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if (instance, pin) in self.pin_net:
                    fail(f"{instance}/{pin} is on two nets, {self.pin_net[(instance, pin)]} and {net}")
                self.pin_net[(instance, pin)] = net
        self.cells = {}
        self.sinks = []

    def master(self, instance):
        if instance not in self.design["components"]:
            fail(f"instance {instance} is on a net but not among the components")
        return self.design["components"][instance][0]

    def centre(self, instance):
        master, location = self.design["components"][instance]
        if location is None:
            fail(f"instance {instance} ({master}) on the clock tree is not placed")
        if master not in self.macros:
            fail(f"no LEF macro for {master} ({instance})")
        width, height, _ = self.macros[master]
        x, y, orient = location
        if orient in ROTATED:
            width, height = height, width
        return x * self.scale + width / 2.0, y * self.scale + height / 2.0

    def region(self, point):
        x, y = point
        if y >= self.half_height:
            return "notch" if x >= self.half_width else "north"
        return "east" if x >= self.half_width else "corner"

    def classify(self, instance, pin):
        """What an instance pin on a clock net is: a repeater's input or a sink, or an error."""
        master = self.master(instance)
        if master not in self.macros:
            fail(f"no LEF macro for {master} ({instance})")
        direction = self.macros[master][2].get(pin)
        if direction is None:
            fail(f"{instance}/{pin}: {master} has no pin {pin} in its LEF")
        for pattern, input_pin, output_pin, kind in REPEATERS:
            if pattern.match(master):
                if pin != input_pin:
                    break
                return kind, output_pin
        for pattern, clock_pin, kind in SINKS:
            if pattern.match(master) and pin == clock_pin:
                return kind, None
        fail(f"clock net reaches {instance}/{pin} ({master}, {direction}), which is neither a known clock input "
             "of a buffer, inverter or clock gate nor a flop or bank clock pin")

    def trace(self, port):
        """Walk from the port's net down to every sink, breadth first."""
        if port not in self.design["pins"]:
            fail(f"no pin {port} in the DEF PINS section")
        net, location = self.design["pins"][port]
        if net not in self.design["nets"]:
            fail(f"pin {port} names net {net}, which is not in the NETS section")
        if ("PIN", port) not in self.design["nets"][net]:
            fail(f"net {net} does not list its own pin {port}")
        self.port_location = location
        self.port_net = net
        frontier = [(net, ("PIN", port), None, 0)]
        seen_nets = set()
        while frontier:
            next_frontier = []
            for net, driver, parent, level in frontier:
                if net in seen_nets:
                    fail(f"loop: net {net} is reached twice")
                seen_nets.add(net)
                loads = [connection for connection in self.design["nets"][net] if connection != driver]
                if not loads:
                    fail(f"clock net {net} drives nothing")
                for instance, pin in loads:
                    if instance == "PIN":
                        fail(f"clock net {net} reaches the port {pin}")
                    kind, output_pin = self.classify(instance, pin)
                    point = self.centre(instance)
                    entry = {"name": instance, "master": self.master(instance), "kind": kind, "point": point,
                             "region": self.region(point), "parent": parent,
                             "level": level + (1 if output_pin else 0)}
                    if output_pin is None:
                        self.sinks.append(entry)
                        if parent is not None:
                            self.cells[parent]["sinks"].append(entry)
                        continue
                    if instance in self.cells:
                        fail(f"loop: cell {instance} is reached twice")
                    output_net = self.pin_net.get((instance, output_pin))
                    if output_net is None:
                        fail(f"{instance}/{output_pin} ({entry['master']}) drives no net")
                    entry.update({"output_net": output_net, "children": [], "sinks": []})
                    self.cells[instance] = entry
                    if parent is not None:
                        self.cells[parent]["children"].append(instance)
                    next_frontier.append((output_net, (instance, output_pin), instance, entry["level"]))
            frontier = next_frontier
        if not self.sinks:
            fail(f"no sinks found below {port}")
        self.roots = [name for name, cell in self.cells.items() if cell["parent"] is None]

    def below(self, name):
        """Every cell and sink in a cell's subtree, the cell itself included."""
        cells = []
        sinks = []
        stack = [name]
        while stack:
            cell = self.cells[stack.pop()]
            cells.append(cell)
            sinks.extend(cell["sinks"])
            stack.extend(cell["children"])
        return cells, sinks


def um(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


def counted(items, key):
    counts = {}
    for item in items:
        counts[key(item)] = counts.get(key(item), 0) + 1
    return counts


def masters_text(cells):
    counts = counted(cells, lambda cell: cell["master"])
    if not counts:
        return "none"
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{count} {master}" for master, count in ranked)


def sinks_text(sinks):
    parts = []
    for region in REGIONS:
        here = [sink for sink in sinks if sink["region"] == region]
        if not here:
            continue
        flops = sum(1 for sink in here if sink["kind"] == "flop")
        banks = len(here) - flops
        text = f"{REGION_NAMES[region]} {plural(flops, 'flop')}"
        if banks:
            text += f" and {plural(banks, 'bank')}"
        parts.append(text)
    return ", ".join(parts)


def level_range(sinks):
    low = min(sink["level"] for sink in sinks)
    high = max(sink["level"] for sink in sinks)
    return f"level {low}" if low == high else f"levels {low} to {high}"


def plural(count, word, words=None):
    if words is None:
        words = word + "s"
    return f"{count} {word if count == 1 else words}"


def count_text(count):
    return str(count) if count else "none"


def sink_kinds_text(sinks):
    flops = sum(1 for sink in sinks if sink["kind"] == "flop")
    banks = len(sinks) - flops
    parts = [f"{flops} flop clock pins" if flops else "no flop clock pins"]
    parts.append(f"{banks} bank clock pins" if banks else "no bank clock pins")
    return ", ".join(parts)


def bank_buffer(cell):
    return not cell["children"] and cell["sinks"] and all(sink["kind"] == "bank" for sink in cell["sinks"])


def show_branch(tree, name, shown, say, depth):
    """A cell, its subtree's cells and its sinks by region, then its listed children one step further in."""
    cell = tree.cells[name]
    if depth > 1:
        subtree, sinks = tree.below(name)
        repeaters = sum(1 for item in subtree if item["kind"] != "gate")
        gates = len(subtree) - repeaters
        indent = "  " * (depth - 1)
        say(f"{indent}{cell['name']} {cell['master']} at {um(cell['point'])} in the {REGION_NAMES[cell['region']]}, "
            f"level {cell['level']}")
        say(f"{indent}  subtree {repeaters} buffers and {gates} clock gates" if gates else
            f"{indent}  subtree {repeaters} buffers and no clock gates")
        say(f"{indent}  sinks at {level_range(sinks)}: {sinks_text(sinks)}")
    for child in cell["children"]:
        if child in shown:
            show_branch(tree, child, shown, say, depth + 1)


def write_report(tree, lines, split_limit):
    say = lines.append
    cells = list(tree.cells.values())
    repeaters = [cell for cell in cells if cell["kind"] in ("buffer", "inverter")]
    gates = [cell for cell in cells if cell["kind"] == "gate"]

    # Root
    scale = tree.scale
    say(f"die box {tree.half_width * 2:.3f} x {tree.half_height * 2:.3f} um, regions split at "
        f"x = {tree.half_width:.3f} um and y = {tree.half_height:.3f} um by instance centre")
    corners = concave_corners(tree.design["die"])
    say("")
    say("root")
    port_text = f"port {CLOCK_PORT} (net {tree.port_net})"
    if tree.port_location is not None:
        point = (tree.port_location[0] * scale, tree.port_location[1] * scale)
        port_text += f" at {um(point)}"
        if len(corners) == 1:
            corner = (corners[0][0] * scale, corners[0][1] * scale)
            distance = abs(point[0] - corner[0]) + abs(point[1] - corner[1])
            port_text += f", {distance:.3f} um from the concave corner {um(corner)}"
    say(f"  {port_text}")
    for name in tree.roots:
        root = tree.cells[name]
        say(f"  drives {name} {root['master']} at {um(root['point'])} in the {REGION_NAMES[root['region']]}")
    say("  positions are instance centres in um")

    # Branches, from the root down while each level stays small
    say("")
    say(f"branches (each cell below the root with its subtree, down to the last level of at most {split_limit} cells)")
    level = [tree.cells[name] for name in tree.roots]
    shown = set()
    while True:
        children = [tree.cells[child] for cell in level for child in cell["children"]]
        if not children or len(children) > split_limit:
            break
        shown.update(cell["name"] for cell in children)
        level = children
    if not shown:
        say("  none listed: the root drives more cells than that at once")
    for name in tree.roots:
        show_branch(tree, name, shown, say, 1)

    # Regions
    say("")
    say("regions (cells and sinks by their own centre)")
    for region in REGIONS:
        here_cells = [cell for cell in cells if cell["region"] == region]
        here_sinks = [sink for sink in tree.sinks if sink["region"] == region]
        if not here_cells and not here_sinks:
            if region != "notch":
                say(f"  {REGION_NAMES[region]}: no clock cells and no sinks")
            continue
        here_repeaters = [cell for cell in here_cells if cell["kind"] != "gate"]
        here_gates = [cell for cell in here_cells if cell["kind"] == "gate"]
        bank_buffers = [cell for cell in here_repeaters if bank_buffer(cell)]
        say(f"  {REGION_NAMES[region]}")
        say(f"    buffers and inverters {count_text(len(here_repeaters))}: {masters_text(here_repeaters)}")
        if bank_buffers:
            say(f"      of which {plural(len(bank_buffers), 'drives', 'drive')} bank clock pins only: "
                f"{masters_text(bank_buffers)}")
        say(f"    clock gates {count_text(len(here_gates))}: {masters_text(here_gates)}")
        if here_sinks:
            say(f"    sinks {len(here_sinks)}: {sink_kinds_text(here_sinks)}")
            say(f"    sinks at {level_range(here_sinks)}")
        else:
            say("    sinks none")

    # Totals
    say("")
    say("totals")
    inverters = [cell for cell in repeaters if cell["kind"] == "inverter"]
    say(f"  buffers {count_text(len(repeaters) - len(inverters))}, inverters {count_text(len(inverters))}, "
        f"clock gates {count_text(len(gates))}")
    say(f"  maximum level {max(sink['level'] for sink in tree.sinks)} (buffers and gates from the port to a sink)")
    say(f"  sinks {len(tree.sinks)}: {sink_kinds_text(tree.sinks)}")


def main():
    global PROGRESS
    parser = argparse.ArgumentParser(description="Describe the clock tree of a DEF, traced from the clock port.")
    parser.add_argument("--def", dest="def_path", default="build/layout/5_final.def")
    parser.add_argument("--lef", nargs="+", help="LEF files with the cells and the bank macro")
    parser.add_argument("--out", help="report file; standard output if not given")
    parser.add_argument("--header", action="append", default=[], help="a first line of the report, in place of the script's own")
    parser.add_argument("--split-limit", type=int, default=8,
                        help="list the levels below the root while a level has at most this many cells")
    arguments = parser.parse_args()
    if not arguments.out:
        PROGRESS = sys.stderr

    lefs = arguments.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in PLATFORM_LEFS]
    macros = read_lefs(lefs)
    progress(f"read {len(macros)} macros from {len(lefs)} LEF files")

    design = read_def(arguments.def_path)
    tree = Tree(design, macros)
    tree.trace(CLOCK_PORT)
    progress(f"traced {len(tree.cells)} cells and {len(tree.sinks)} sinks from {CLOCK_PORT}")

    # Check that every gate, flop and bank clock pin in the design was reached
    reached = set(tree.cells) | {sink["name"] for sink in tree.sinks}
    for instance, (master, _) in design["components"].items():
        if master not in macros:
            fail(f"no LEF macro for {master} ({instance})")
        pins = macros[master][2]
        clock_pin = "CLK" if "CLK" in pins else "clk" if "clk" in pins else None
        if clock_pin and instance not in reached:
            net = tree.pin_net.get((instance, clock_pin))
            fail(f"{instance}/{clock_pin} ({master}) is not on the tree from {CLOCK_PORT} "
                 f"(its net is {net or 'none'})")

    lines = list(arguments.header) or [f"# written by scripts/clock_tree_report.py from {arguments.def_path}"]
    write_report(tree, lines, arguments.split_limit)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    else:
        sys.stdout.write(text)
        progress("done")


if __name__ == "__main__":
    main()
