#!/usr/bin/env python3
"""Floorplan and scan targets of alaotra_cf, checked on a placed DEF and the flow's settings."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import read_settings, lef_sizes, netlist_masters  # noqa: E402

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PIN_EAST_ORIENTS = {"MY", "R180"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
M4_OFFSET = 0.012
M4_PITCH = 0.048
BANK_PIN_CENTRE = 0.060
TOLERANCE = 0.002


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        scale = 1.0 / units

        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
        points = [(int(x) * scale, int(y) * scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.die = points

        row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+"
                         r"STEP\s+(\d+)\s+(\d+)", re.M)
        for x, y, _, count_x, count_y, step_x, _ in row.findall(text):
            x0 = int(x) * scale
            self.rows.append((x0, int(y) * scale, x0 + int(count_x) * int(step_x) * scale))

        section = self.section(text, "COMPONENTS")
        component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        for name, master, rest in component.findall(section):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                self.components[self.unescape(name)] = {
                    "master": master, "status": place.group(1),
                    "x": int(place.group(2)) * scale, "y": int(place.group(3)) * scale,
                    "orient": ORIENT_NAMES.get(place.group(4), place.group(4))}
            else:
                self.components[self.unescape(name)] = {"master": master, "status": "UNPLACED"}

        section = self.section(text, "PINS")
        for block in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              block)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if layer and place:
                x = int(place.group(2)) * scale
                y = int(place.group(3)) * scale
                self.pins.setdefault(self.unescape(name), []).append({
                    "layer": layer.group(1),
                    "box": (x + int(layer.group(2)) * scale, y + int(layer.group(3)) * scale,
                            x + int(layer.group(4)) * scale, y + int(layer.group(5)) * scale)})

        section = self.section(text, "BLOCKAGES")
        for kind, rect in re.findall(r"-\s+(PLACEMENT|LAYER\s+\S+)[^;]*?RECT\s+(\([^;]*?\)\s*\([^;]*?\))", section):
            numbers = [int(value) * scale for value in re.findall(r"-?\d+", rect)]
            if kind == "PLACEMENT":
                self.placement_blockages.append(tuple(numbers))
            else:
                self.layer_blockages.setdefault(kind.split()[1], []).append(tuple(numbers))

        section = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section))

        section = self.section(text, "NETS")
        for block in re.split(r";\s*\n", section):
            match = re.match(r"\s*-\s+(\S+)", block)
            if not match:
                continue
            head = block.split("+")[0]
            self.nets[self.unescape(match.group(1))] = [
                (self.unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", block))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("ok      " if ok else "FAILED  ") + message)
        if not ok:
            self.failures += 1
        return ok

    def note(self, message):
        print("        " + message)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and \
        outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE


def inside(box, point):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and \
        box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def limits_top_layer(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\[routing\][^\[]*?top_layer\s*=\s*\"(\w+)\"", text, re.S)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/layout/2_place.def"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/synth/alaotra_cf.v"),
                        help="synthesised netlist, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/alaotra_cf.limits.toml"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7"))
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan chain targets")
    args = parser.parse_args()

    report = Report()
    for path in (args.def_file, args.limits, args.settings):
        if not os.path.exists(path):
            print(f"FAILED  cannot run: {path} is missing")
            return 1
    settings = read_settings(os.path.join(args.settings, "floorplan.tcl"))
    settings.update(read_settings(os.path.join(args.settings, "place.tcl")))
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(args.platform, "lef", settings["sram_master"] + ".lef"))
    sizes = lef_sizes(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = Def(args.def_file)

    # Outline: a 2:1 rectangle less its northeast quadrant
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    margin = float(settings["die_margin"])
    if not report.check(len(design.die) == 6 and len(xs) == 3 and len(ys) == 3,
                        f"outline is an L of six corners ({len(design.die)} corners)"):
        return 1
    die_width, die_height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    report.check((notch_x, notch_y) in design.die and (die_width, die_height) not in design.die,
                 f"the missing quadrant is the northeast one, concave corner at ({notch_x}, {notch_y})")
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    quadrant_width = notch_x - 2 * margin
    quadrant_height = notch_y - 2 * margin
    report.check(abs(core_width / core_height - 2.0) < 0.02,
                 f"core is {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")
    report.check(abs(quadrant_width / core_width - 0.5) < 0.005 and abs(quadrant_height / core_height - 0.5) < 0.005,
                 f"quadrants are {quadrant_width:.2f} x {quadrant_height:.2f} um")
    notch = (notch_x, notch_y, die_width, die_height)
    split_x = notch_x - margin
    split_y = notch_y - margin
    regions = {
        "corner": (0.0, 0.0, split_x, split_y),
        "east": (split_x, 0.0, die_width, split_y),
        "north": (0.0, split_y, split_x, die_height)}
    l_area = core_width * core_height - (core_width - quadrant_width) * (core_height - quadrant_height)

    # Banks: count, arm, orientation, pins on tracks and pin edges facing a channel
    master = settings["sram_master"]
    macro_width, macro_height = sizes[master]
    banks = {}
    unnumbered = []
    for name, component in design.components.items():
        if component["master"] == master:
            match = re.search(settings["bank_name_pattern"].replace("\\\\?", ""), name)
            if match:
                banks[int(match.group(1))] = dict(component, name=name)
            else:
                unnumbered.append(name)
    report.check(not unnumbered, "every bank's number is read from its instance name"
                 + (f" (not: {unnumbered[:3]})" if unnumbered else ""))
    report.check(sorted(banks) == list(range(int(settings["sram_count"]))),
                 f"{len(banks)} banks numbered 0 to {int(settings['sram_count']) - 1}")
    boxes = {bank: (b["x"], b["y"], b["x"] + macro_width, b["y"] + macro_height) for bank, b in banks.items()}
    arm_size = int(settings["banks_per_arm"])
    min_channel = float(settings["min_channel_width"])
    bad_arm, bad_orient, off_track, bad_channel, unfixed = [], [], [], [], []
    for bank, component in sorted(banks.items()):
        box = boxes[bank]
        arm = "east" if bank < arm_size else "north"
        if not covers(regions[arm], box):
            bad_arm.append(bank)
        if component["status"] not in ("FIXED", "FIRM"):
            unfixed.append(bank)
        orient = component["orient"]
        if orient not in ("R0", "MX", "MY", "R180"):
            bad_orient.append(bank)
            continue
        centre = BANK_PIN_CENTRE if orient in ("R0", "MY") else macro_height - BANK_PIN_CENTRE
        steps = (component["y"] + centre - M4_OFFSET) / M4_PITCH
        if abs(steps - round(steps)) > 0.01:
            off_track.append(bank)

        # The pin edge must face a channel whose other side is a bank facing back
        pin_east = orient in PIN_EAST_ORIENTS
        edge = box[2] if pin_east else box[0]
        facing = None
        for other, other_box in boxes.items():
            if other == bank or other_box[1] >= box[3] - 1 or other_box[3] <= box[1] + 1:
                continue
            gap = other_box[0] - edge if pin_east else edge - other_box[2]
            if gap >= -TOLERANCE and (facing is None or gap < facing[1]):
                facing = (other, gap)
        if facing is None or facing[1] < min_channel or \
                (banks[facing[0]]["orient"] in PIN_EAST_ORIENTS) == pin_east:
            bad_channel.append(bank)
    report.check(not bad_arm, f"banks 0-{arm_size - 1} in the east arm and the rest in the north arm"
                 + (f" (not: {bad_arm})" if bad_arm else ""))
    report.check(not unfixed, "banks are fixed" + (f" (not: {unfixed})" if unfixed else ""))
    report.check(not bad_orient, "bank orientations are R0, MX, MY or R180"
                 + (f" (not: {bad_orient})" if bad_orient else ""))
    report.check(not off_track, "bank pins lie on M4 tracks" + (f" (not: {off_track})" if off_track else ""))
    report.check(not bad_channel, f"every bank's pin edge faces a channel of at least {min_channel} um "
                 "shared with a mirrored bank" + (f" (not: {bad_channel})" if bad_channel else ""))

    # Keep-outs: the notch and the banks' row halos
    halo_x = float(settings["macro_row_halo_x"])
    halo_y = float(settings["macro_row_halo_y"])
    in_notch, in_halo, unplaced = [], [], []
    cell_area = 0.0
    for name, component in design.components.items():
        if component["master"] == master:
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            cell_area += width * height
        if overlaps(box, notch):
            in_notch.append(name)
        for bank_box in boxes.values():
            if overlaps(box, (bank_box[0] - halo_x, bank_box[1] - halo_y, bank_box[2] + halo_x, bank_box[3] + halo_y)):
                in_halo.append(name)
                break
    report.check(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")
    report.check(not in_notch, f"no cell in the notch ({len(in_notch)} found)")
    report.check(not in_halo, f"no cell within {halo_x} x {halo_y} um of a bank ({len(in_halo)} found)")
    report.check(not [row for row in design.rows if overlaps((row[0], row[1], row[2], row[1] + 0.27), notch)],
                 "no row in the notch")
    short_rows = [row for row in design.rows if row[2] - row[0] < min_channel - TOLERANCE]
    report.check(not short_rows, f"no row piece shorter than {min_channel} um, which would get no tap "
                 f"({len(short_rows)} found)")
    report.check(any(covers(blockage, notch) for blockage in design.placement_blockages),
                 "a placement blockage covers the notch")
    clearance = float(settings["notch_clearance"])
    inner_notch = (notch_x + clearance, notch_y + clearance, die_width, die_height)
    missing = [layer for layer in ROUTING_LAYERS
               if not any(covers(box, inner_notch) for box in design.layer_blockages.get(layer, []))]
    report.check(not missing, "routing blockages cover the notch on every metal layer"
                 + (f" (missing: {' '.join(missing)})" if missing else ""))

    # Utilization over the L
    macro_area = len(banks) * macro_width * macro_height
    placed = (cell_area + macro_area) / l_area
    report.note(f"placed utilization over the L {100 * placed:.1f}% "
                f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of banks, L {l_area:.0f} um2)")
    target = float(settings["start_utilization"])
    if os.path.exists(args.netlist):
        counts = netlist_masters(args.netlist)
        synth_area = sum(sizes[name][0] * sizes[name][1] * count
                         for name, count in counts.items() if name != master and name in sizes)
        start = (synth_area + macro_area) / l_area
        report.check(abs(start - target) <= 0.01,
                     f"starting utilization {100 * start:.1f}% from the netlist, target {100 * target:.0f}%")
    else:
        report.check(False, f"starting utilization: no netlist at {args.netlist}")
    report.check(placed <= float(settings["max_placed_utilization"]),
                 f"placed utilization at most {100 * float(settings['max_placed_utilization']):.0f}%")

    # Pins on their edges
    def pin_boxes(prefixes):
        return {name: shapes for name, shapes in design.pins.items()
                if name not in ("VDD", "VSS") and name.startswith(prefixes)}

    def on_edge(shapes, test):
        return all(test(shape["box"]) for shape in shapes)

    corner_top = notch_y - margin
    streamer = pin_boxes(("probe_", "build_", "rst_n"))
    wrong = [name for name, shapes in streamer.items()
             if not on_edge(shapes, lambda b: b[0] <= TOLERANCE and b[3] <= corner_top)]
    report.check(streamer and not wrong, f"{len(streamer)} streamer and reset pins on the west edge of the corner"
                 + (f" (not: {wrong[:5]})" if wrong else ""))
    bitmap = pin_boxes(("bitmap_",))
    west_end = notch_x + 0.25 * (die_width - notch_x)
    inset = float(settings["notch_pin_inset"])
    wrong = [name for name, shapes in bitmap.items()
             if not on_edge(shapes, lambda b: notch_y - inset - TOLERANCE <= b[3] <= notch_y + TOLERANCE
                            and notch_x <= b[0] <= west_end)]
    report.check(bitmap and not wrong, f"{len(bitmap)} bitmap pins at the west end of the edge below the notch"
                 + (f" (not: {wrong[:5]})" if wrong else ""))
    clock = design.pins.get("clk", [])
    report.check(clock and on_edge(clock, lambda b: abs(b[0] - notch_x) + abs(b[1] - notch_y) <= 5.0
                                   or abs(b[2] - notch_x) + abs(b[1] - notch_y) <= 5.0),
                 "clk within 5 um of the concave corner")
    scan = pin_boxes(("scan_",))
    wrong = [name for name, shapes in scan.items()
             if not on_edge(shapes, lambda b: b[1] <= TOLERANCE and b[2] <= notch_x - margin)]
    report.check(scan and not wrong, f"{len(scan)} scan pins on the south edge of the corner"
                 + (f" (not: {wrong[:5]})" if wrong else ""))
    in_notch_pins = [name for name, shapes in design.pins.items()
                     if any(overlaps(shape["box"], notch) for shape in shapes)]
    report.check(not in_notch_pins, f"no pin in the notch ({len(in_notch_pins)} found)")

    # Routing layers
    top = limits_top_layer(args.limits)
    report.check(top == settings["max_signal_layer"],
                 f"the flow routes signals up to {settings['max_signal_layer']}, the limit is {top}")
    above = sorted(layer for layer in design.signal_layers
                   if ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(settings["max_signal_layer"]))
    report.check(not above, "no signal wire above the top signal layer" + (f" ({above})" if above else ""))
    supply_pins = {shape["layer"] for name in ("VDD", "VSS") for shape in design.pins.get(name, [])}
    report.check(supply_pins == {"M9"}, f"supply pins on M9 ({' '.join(sorted(supply_pins)) or 'none'})")
    if design.special_layers:
        report.check({"M1", "M2", "M5", "M8", "M9"} <= design.special_layers,
                     f"grid on M1, M2, M5, M8 and M9 ({' '.join(sorted(design.special_layers))})")
    else:
        report.check(False, "grid: the DEF has no supply wires")

    # Scan chains: every flop in one chain, each chain within one region
    if args.no_scan:
        report.note("scan chains not checked (--no-scan)")
    else:
        check_scan(design, settings, regions, sizes, report)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


def check_scan(design, settings, regions, sizes, report):
    plain = [name for name, c in design.components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    report.check(not plain, f"no register without scan ({len(plain)} found)")
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    if not report.check(flops, f"{len(flops)} scan flops"):
        return

    # Index nets by the pins they join
    pin_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def follow(net):
        """The scan inputs and scan output ports that a net reaches, through buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        reached.append("PIN:" + pin)
                elif pin == "SI":
                    reached.append(inst)
                elif pin == "A" and depth < 16 and \
                        design.components.get(inst, {}).get("master", "").startswith(("BUF", "HB", "INV", "CKINV")):
                    pending.append((pin_net.get((inst, "Y")), depth + 1))
        return reached[0] if len(reached) == 1 else None

    chains = int(settings["scan_chains"])
    seen = set()
    bad = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            step = follow(net)
            if step is None or step.startswith("PIN:"):
                end = step
                break
            members.append(step)
            net = pin_net.get((step, "QN"))
        homes = set()
        for member in members:
            component = design.components[member]
            width, height = sizes.get(component["master"], (0.0, 0.0))
            centre = (component["x"] + width / 2, component["y"] + height / 2)
            homes.add(next((name for name, box in regions.items() if inside(box, centre)), "outside"))
        ok = end == f"PIN:scan_out[{chain}]" and len(homes) == 1 and "outside" not in homes
        if not ok:
            bad.append(chain)
        seen.update(members)
        report.note(f"chain {chain}: {len(members)} flops in {' '.join(sorted(homes)) or 'no region'}, "
                    f"ends at {end}")
    report.check(not bad, f"{chains} chains from scan_in to scan_out, each within one region"
                 + (f" (not: {bad})" if bad else ""))
    report.check(seen == flops, f"every scan flop in a chain ({len(flops - seen)} left out)")


if __name__ == "__main__":
    sys.exit(main())
