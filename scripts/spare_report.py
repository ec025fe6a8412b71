#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF."""

import argparse
import math
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import read_settings  # noqa: E402

SPARE_PREFIX = "spare_c"
SPARE_NAME = re.compile(r"^spare_c(\d{2,3})_([a-z][a-z0-9]*)_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d{2,3})_tie_(\d+)$")
TIE_KINDS = ("tielo", "tiehi")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]|ASYNC_DFF)")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = ROTATED | {"N", "S", "FN", "FS"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")
HALO = re.compile(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BLOCKAGE = re.compile(r"^-\s+(LAYER|PLACEMENT)\b(.*?)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$")

STARTED = time.monotonic()
PROGRAM = ["spare_report"]


class Unreadable(Exception):
    pass


def progress(message):
    print(f"{PROGRAM[0]}: {message} ({time.monotonic() - STARTED:.1f} s)", flush=True)


def read_lefs(paths):
    """Each macro's size, class and signal pin directions."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                if not direction:
                    raise Unreadable(f"{path}: pin {pin.group(1)} of {match.group(1)} has no DIRECTION")
                pins[pin.group(1)] = direction.group(1)
            macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "block": block, "pins": pins}
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


def statements(handle, section):
    """The section's statements, one string each, from its '-' to its ';'."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text or stripped != f"END {section}":
                raise Unreadable(f"{section} ends at '{stripped}' inside a statement or with the wrong name")
            return
        if not text and not stripped:
            continue
        if not text and not stripped.startswith("- "):
            raise Unreadable(f"{section} line not parsed: {stripped[:120]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"end of file inside {section}")


def net_heads(handle):
    """Each net's name and connections, with its routing skipped."""
    head = None
    in_net = False
    for line in handle:
        stripped = line.strip()
        if not in_net:
            if stripped == "END NETS":
                return
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise Unreadable(f"net line not parsed: {stripped[:120]}")
            in_net = True
            head = [stripped[2:]]
        elif head is not None:
            head.append(stripped)
        if head is not None and (" +" in f" {stripped}" or stripped.endswith(";")):
            text = " ".join(head).split(" +")[0]
            text = text[:-1] if text.endswith(";") else text
            name, _, rest = text.strip().partition(" ")
            connections = CONNECTION.findall(rest)
            if CONNECTION.sub("", rest).strip():
                raise Unreadable(f"connections of net {name} not parsed: {rest[:120]}")
            yield name, connections
            head = None
        if stripped.endswith(";"):
            in_net = False
    raise Unreadable("end of file inside NETS")


def read_def(path):
    """Units, components, placement blockages, and the connections of every net that reaches a spare."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing DEF {path}")
    design = {"units": None, "components": {}, "blockages": [], "nets": {}, "pin_net": {}}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])

            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                expected = int(line.split()[1])
                progress(f"reading {expected} components")
                for statement in statements(handle, "COMPONENTS"):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise Unreadable(f"component not parsed: {statement[:120]}")
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    if place and place.group(4) not in ORIENTS:
                        raise Unreadable(f"component {name} has an unknown orientation {place.group(4)}")
                    if not place and not UNPLACED.search(rest):
                        raise Unreadable(f"component {name} has no placement status")
                    halo = HALO.search(rest)
                    design["components"][name] = (
                        master,
                        (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                        tuple(int(value) for value in halo.groups()) if halo else None)
                if len(design["components"]) != expected:
                    raise Unreadable(f"COMPONENTS declares {expected}, {len(design['components'])} were read")

            elif line.startswith("BLOCKAGES "):
                sections.add("BLOCKAGES")
                for statement in statements(handle, "BLOCKAGES"):
                    match = BLOCKAGE.match(statement)
                    if not match:
                        raise Unreadable(f"blockage not parsed: {statement[:120]}")
                    kind, options = match.group(1), match.group(2)
                    if kind == "PLACEMENT" and "SOFT" not in options and "PARTIAL" not in options:
                        design["blockages"].append(tuple(int(value) for value in match.groups()[2:]))

            elif line.startswith("NETS "):
                sections.add("NETS")
                expected = int(line.split()[1])
                progress(f"reading {expected} nets")
                count = 0
                for name, connections in net_heads(handle):
                    count += 1
                    if name.startswith(SPARE_PREFIX) or any(instance.startswith(SPARE_PREFIX)
                                                            for instance, _ in connections):
                        design["nets"][name] = connections
                        for instance, pin in connections:
                            if instance.startswith(SPARE_PREFIX):
                                if (instance, pin) in design["pin_net"]:
                                    raise Unreadable(f"{instance}/{pin} is on two nets")
                                design["pin_net"][(instance, pin)] = name
                if count != expected:
                    raise Unreadable(f"NETS declares {expected}, {count} were read")

    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise Unreadable(f"{path} has no {section} section")
    if not design["units"]:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    return design


def box_of(location, macro, scale):
    """The placed cell's box in um."""
    x, y, orient = location
    width, height = macro["width"], macro["height"]
    if orient in ROTATED:
        width, height = height, width
    return x * scale, y * scale, x * scale + width, y * scale + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def sort_components(design, macros):
    """Spares by name, flops of the logic with their centres, banks with their boxes, and the cell areas in um2."""
    scale = 1.0 / design["units"]
    missing = {master for master, _, _ in design["components"].values() if master not in macros}
    if missing:
        raise Unreadable(f"cells missing from the LEF files: {sample(missing)}")
    spares = {}
    flops = []
    banks = []
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, location, halo) in design["components"].items():
        macro = macros[master]
        if macro["block"]:
            if location is None:
                raise Unreadable(f"bank {name} is not placed")
            banks.append((name, box_of(location, macro, scale), halo))
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        area = macro["width"] * macro["height"]
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match:
                raise Unreadable(f"spare {name} does not follow spare_c<cluster>_<kind>_<index>")
            if location is None:
                raise Unreadable(f"spare {name} is not placed")
            box = box_of(location, macro, scale)
            spares[name] = {"master": master, "cluster": match.group(1), "kind": match.group(2), "box": box,
                            "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}
            spare_area += area
            continue
        cell_area += area
        if FLOP.match(master):
            if location is None:
                raise Unreadable(f"flop {name} is not placed")
            box = box_of(location, macro, scale)
            flops.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return {"spares": spares, "flops": flops, "banks": banks, "spare_area": spare_area, "cell_area": cell_area}


def read_used(path, spares, pin_net, outputs_of):
    """The spares that the ECO's bind table gives a function, with the function and the output net of each gate."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing bind table {path}")
    columns = ["spare", "cell", "function", "x_um", "y_um", "pin", "net", "farthest_um"]
    used = {}
    others = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Unreadable(f"{path} does not begin with the header {' '.join(columns)} (tab-separated)")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path} line {number} has {len(fields)} tab-separated fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        name, function = row["spare"], " ".join(row["function"].split())

        # Rows of release registers whose D moves are not spares
        if not SPARE_NAME.match(name):
            others.add(name)
            continue

        # Hold the table to the layout so that a table of another ECO is never read
        if name not in spares:
            raise Unreadable(f"{path} line {number}: {name} is not a spare of the layout")
        if row["cell"] != spares[name]["master"]:
            raise Unreadable(f"{path} line {number}: {name} is a {spares[name]['master']} in the layout, "
                             f"not a {row['cell']}")
        if pin_net.get((name, row["pin"])) != row["net"]:
            raise Unreadable(f"{path} line {number}: {name}/{row['pin']} is on "
                             f"{pin_net.get((name, row['pin']), 'no net')} in the layout, not on {row['net']}")
        entry = used.setdefault(name, {"function": function, "outputs": []})
        if entry["function"] != function:
            raise Unreadable(f"{path} line {number}: {name} has two functions, {entry['function']} and {function}")
        if function.startswith("gate ") and row["pin"] in outputs_of(row["cell"]):
            entry["outputs"].append(f"{row['pin']}={row['net']}")
    if not used:
        raise Unreadable(f"{path} names no spare")
    return used, others


def cluster_centroids(spares):
    """Each cluster's cells and the mean of their centres."""
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    centroids = {}
    for cluster, names in clusters.items():
        centroids[cluster] = (sum(spares[name]["centre"][0] for name in names) / len(names),
                              sum(spares[name]["centre"][1] for name in names) / len(names))
    return clusters, centroids


def report(args):
    settings_path = args.settings
    if not os.path.isfile(settings_path):
        raise Unreadable(f"missing settings {settings_path}")
    settings = read_settings(settings_path)
    try:
        halo_x = float(settings["macro_row_halo_x"])
        halo_y = float(settings["macro_row_halo_y"])
    except (KeyError, ValueError):
        raise Unreadable(f"{settings_path} has no macro_row_halo_x and macro_row_halo_y")

    # Read cell sizes and the layout
    macros = read_lefs(args.lef)
    progress(f"{len(macros)} cells in {len(args.lef)} LEF files")
    progress(f"reading {args.def_file}")
    design = read_def(args.def_file)
    scale = 1.0 / design["units"]
    components = design["components"]
    layout = sort_components(design, macros)
    spares, flops, banks = layout["spares"], layout["flops"], layout["banks"]
    spare_area, cell_area = layout["spare_area"], layout["cell_area"]
    if not spares:
        raise Unreadable(f"no spare cell (no component named {SPARE_PREFIX}*) in {args.def_file}")
    if not flops:
        raise Unreadable(f"no flop of the logic in {args.def_file}")
    if cell_area <= 0:
        raise Unreadable("no standard-cell area outside the spares")
    progress(f"{len(spares)} spares, {len(flops)} flops of the logic, {len(banks)} banks")

    # Take the spares that the ECO binds out of the free pool
    used = {}
    if args.used:
        used, others = read_used(args.used, spares, design["pin_net"],
                                 lambda master: {pin for pin, direction in macros[master]["pins"].items()
                                                 if direction == "OUTPUT"})
        progress(f"{counted(len(used), 'spare')} used in {args.used}"
                 + (f", {counted(len(others), 'release register')} of it left out" if others else ""))

    # List the clusters
    clusters, centroids = cluster_centroids(spares)
    print("spare_report: cluster  cells  flops  gates  ties  area_um2     x_um     y_um")
    for cluster in sorted(clusters, key=int):
        names = clusters[cluster]
        x, y = centroids[cluster]
        kinds = [spares[name]["kind"] for name in names]
        flop_count = sum(1 for name in names if FLOP.match(spares[name]["master"]))
        tie_count = sum(1 for kind in kinds if kind in TIE_KINDS)
        area = sum(macros[spares[name]["master"]]["width"] * macros[spares[name]["master"]]["height"]
                   for name in names)
        print(f"spare_report: c{cluster:<6} {len(names):6d} {flop_count:6d} {len(names) - flop_count - tie_count:6d} "
              f"{tie_count:5d} {area:9.2f} {x:8.2f} {y:8.2f}")
    kind_counts = {}
    for spare in spares.values():
        kind_counts[spare["kind"]] = kind_counts.get(spare["kind"], 0) + 1
    print("spare_report: kinds " + ", ".join(f"{kind} {count}" for kind, count in sorted(kind_counts.items())))
    if used:
        used_counts = {}
        for name in used:
            used_counts[spares[name]["cluster"]] = used_counts.get(spares[name]["cluster"], 0) + 1
        by_cluster = sorted(used_counts.items(), key=lambda item: int(item[0]))
        print("spare_report: used by cluster " + ", ".join(f"c{cluster} {count}" for cluster, count in by_cluster))
        print("spare_report: used " + sample([f"{name} ({used[name]['function']})" for name in used], len(used)))
    checks = []

    # Compare the spare area with the rest of the standard cells
    share = 100.0 * spare_area / cell_area
    print(f"spare_report: spare area {spare_area:.2f} um2 in {len(spares)} cells and {len(clusters)} clusters, "
          f"standard cells without spares {cell_area:.2f} um2")
    if used:
        # The used spares now carry logic, so they count with the standard cells
        used_area = sum(macros[spares[name]["master"]]["width"] * macros[spares[name]["master"]]["height"]
                        for name in used)
        free_area = spare_area - used_area
        logic_area = cell_area + used_area
        free_share = 100.0 * free_area / logic_area
        print(f"spare_report: free spare area {free_area:.2f} um2 in {len(spares) - len(used)} cells, "
              f"used spares {used_area:.2f} um2 in {len(used)} cells, "
              f"standard cells with the used spares {logic_area:.2f} um2")
        checks.append((None, "free spare share",
                       f"free spare share {free_share:.3f}% of the standard-cell area with the used spares counted "
                       f"as logic (no target on the ECO layout)", []))
    else:
        checks.append((args.min_share <= share <= args.max_share, "spare share",
                       f"spare share {share:.3f}% of the standard-cell area (limit {args.min_share}% to "
                       f"{args.max_share}%)", []))

    # Find each flop's nearest cluster
    points = sorted(centroids.items())
    if used:
        # Measure to the centroid of each cluster's free spares, and only where a gate or flop is still free
        free = {name: spare for name, spare in spares.items() if name not in used}
        free_clusters, free_centroids = cluster_centroids(free)
        points = sorted((cluster, centroid) for cluster, centroid in free_centroids.items()
                        if any(free[name]["kind"] not in TIE_KINDS for name in free_clusters[cluster]))
        if not points:
            raise Unreadable("no cluster has a free gate or flop left")
        used_flops = [(name, *spares[name]["centre"]) for name in sorted(used) if FLOP.match(spares[name]["master"])]
        flops = flops + used_flops
    distances = []
    for name, x, y in flops:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in points)
        distances.append((distance, name, x, y, cluster))
    distances.sort(reverse=True)
    beyond = sum(1 for entry in distances if entry[0] > args.max_distance)
    worst = distances[0]
    if used:
        reach = (None, "free spare reach",
                 f"free spare reach {worst[0]:.2f} um at worst, from each of {len(flops)} flops (the "
                 f"{counted(len(used_flops), 'used spare flop')} among them) to the centroid of the free spares of the "
                 f"nearest of {len(points)} clusters with a free gate or flop (no target on the ECO layout)")
    else:
        reach = (beyond == 0, "flop distance",
                 f"flop distance {worst[0]:.2f} um to the nearest cluster at worst, {beyond} of {len(flops)} flops "
                 f"beyond {args.max_distance} um")
    checks.append((*reach,
                   ["the ten flops farthest from a cluster:"]
                   + [f"{distance:7.2f} um  c{cluster}  ({x:.2f}, {y:.2f})  {name.replace(chr(92), '')}"
                      for distance, name, x, y, cluster in distances[:10]]))

    # Look for spares in a bank's keep-out or a placement blockage
    keepouts = []
    for name, box, halo in banks:
        left, bottom, right, top = halo_x, halo_y, halo_x, halo_y
        if halo:
            left, bottom, right, top = (max(setting, value * scale) for setting, value in
                                        zip((halo_x, halo_y, halo_x, halo_y), halo))
        keepouts.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    for index, rect in enumerate(design["blockages"]):
        keepouts.append((f"placement blockage {index}", tuple(value * scale for value in rect)))
    intruders = []
    for name, spare in spares.items():
        for owner, rect in keepouts:
            if overlaps(spare["box"], rect):
                intruders.append(f"{name} in {owner.replace(chr(92), '')}")
    checks.append((not intruders, "keep-out",
                   f"{counted(len(intruders), 'spare')} in a keep-out ({counted(len(banks), 'bank')} with a halo of at "
                   f"least {halo_x} x {halo_y} um, {counted(len(design['blockages']), 'placement blockage')})",
                   intruders[:10] + ([f"and {len(intruders) - 10} more"] if len(intruders) > 10 else [])))

    # Check the connections: inputs on the cluster's tie nets, outputs open
    pin_net = design["pin_net"]
    nets = design["nets"]
    faults = []

    def tie_cluster(net):
        match = TIE_NET.match(net or "")
        return match.group(1) if match else None

    def driven(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return True
            entry = components.get(instance)
            if entry and macros[entry[0]]["pins"].get(pin) == "OUTPUT":
                return True
        return False

    connected = {}
    for instance, pin in pin_net:
        connected.setdefault(instance, set()).add(pin)
    for name in sorted(spares):
        spare = spares[name]
        cluster = spare["cluster"]
        pins = macros[spare["master"]]["pins"]
        unknown = connected.get(name, set()) - set(pins)
        if unknown:
            raise Unreadable(f"{name} ({spare['master']}) has no pin {sample(unknown)} in the LEF files")
        if (spare["kind"] == "flop") != bool(FLOP.match(spare["master"])) or \
                (spare["kind"] in TIE_KINDS) != spare["master"].startswith(("TIELO", "TIEHI")):
            faults.append(f"{name} is a {spare['master']}, which its kind {spare['kind']} does not name")
        if name in used:
            continue
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((name, pin))
            alone = net is None or all(instance == name and other == pin for instance, other in nets[net])
            if spare["kind"] in TIE_KINDS:
                if direction == "OUTPUT" and not alone and tie_cluster(net) != cluster:
                    faults.append(f"{name}/{pin} drives {net}, not a tie net of cluster {cluster}")
            elif FLOP.match(spare["master"]):
                if pin == "D":
                    if tie_cluster(net) != cluster:
                        faults.append(f"{name}/D is on {net or 'no net'}, not a tie net of cluster {cluster}")
                elif pin in ("CLK", "SE"):
                    if alone or tie_cluster(net) is not None or not driven(net):
                        faults.append(f"{name}/{pin} is on {net or 'no net'}, which is not a driven net of the logic")
                elif tie_cluster(net) is not None:
                    faults.append(f"{name}/{pin} is on the tie net {net}")
            elif direction == "INPUT":
                if tie_cluster(net) != cluster:
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net of cluster {cluster}")
            elif not alone:
                faults.append(f"{name}/{pin} is on {net}, which has other connections")

    # Check that each tie net belongs to one cluster and is driven by one of its tie cells
    tie_nets = [net for net in nets if TIE_NET.match(net)]
    for net in sorted(tie_nets):
        cluster = tie_cluster(net)
        drivers = [instance for instance, pin in nets[net] if instance in spares
                   and spares[instance]["kind"] in TIE_KINDS and spares[instance]["cluster"] == cluster
                   and macros[spares[instance]["master"]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            faults.append(f"{net} has {len(drivers)} tie cells of cluster {cluster} driving it")
        strangers = [f"{instance}/{pin}" for instance, pin in nets[net]
                     if instance not in spares or spares[instance]["cluster"] != cluster]
        if strangers:
            faults.append(f"{net} reaches {sample(strangers, 3)}, outside cluster {cluster}")
    checks.append((not faults, "connections",
                   f"{counted(len(faults), 'connection fault')}: every spare gate input on a tie net of its cluster, "
                   f"every gate output open, spare flops' D tied and CLK and SE on driven nets "
                   f"({len(tie_nets)} tie nets"
                   + (f", {counted(len(used), 'used spare')} left out)" if used else ")"),
                   faults[:10] + ([f"and {len(faults) - 10} more"] if len(faults) > 10 else [])))

    # Report each check with its detail
    for ok, _, message, details in checks:
        print(f"spare_report: {'info   ' if ok is None else 'ok     ' if ok else 'MISSED '} {message}")
        for line in details:
            print(f"spare_report:         {line}")

    # Write the hand-off table
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write((args.header or f"# written by scripts/spare_report.py from {args.def_file}").rstrip("\n") + "\n")
            out.write("instance\tcell\tx_um\ty_um\tcluster\tinputs" + ("\tused\tfunction" if args.used else "")
                      + "\n")
            for name in sorted(spares, key=lambda name: (int(spares[name]["cluster"]), spares[name]["kind"],
                                                         int(name.rsplit("_", 1)[1]))):
                spare = spares[name]
                inputs = " ".join(f"{pin}={pin_net.get((name, pin), '-')}"
                                  for pin, direction in sorted(macros[spare["master"]]["pins"].items())
                                  if direction == "INPUT") or "-"
                row = f"{name}\t{spare['master']}\t{spare['centre'][0]:.3f}\t{spare['centre'][1]:.3f}\t" \
                      f"{spare['cluster']}\t{inputs}"
                if args.used and name in used:
                    row += "\tyes\t" + " ".join([used[name]["function"]] + used[name]["outputs"])
                elif args.used:
                    row += "\tno\t-"
                out.write(row + "\n")
        progress(f"wrote {args.tsv} ({len(spares)} spares)")

    misses = [label for ok, label, _, _ in checks if ok is False]
    summary = (f"{len(spares)} spares in {len(clusters)} clusters, share {share:.3f}%, "
               f"worst flop {worst[0]:.2f} um")
    if used:
        summary = (f"{len(spares)} spares in {len(clusters)} clusters, {len(used)} used, free share {free_share:.3f}%, "
                   f"free reach {worst[0]:.2f} um, both without a target")
    if misses:
        print(f"spare_report: FAIL: {', '.join(misses)} ({summary})")
        return 1
    print(f"spare_report: PASS ({summary})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings/floorplan.tcl"),
                        help="floorplan settings, for the banks' halo")
    parser.add_argument("--min-share", type=float, default=1.0, help="least spare area, percent of the cell area")
    parser.add_argument("--max-share", type=float, default=2.0, help="most spare area, percent of the cell area")
    parser.add_argument("--max-distance", type=float, default=40.0,
                        help="farthest that a flop may be from its nearest cluster's centroid, in um")
    parser.add_argument("--tsv", help="hand-off table of the spares to write")
    parser.add_argument("--header", help="comment line to put at the head of the table")
    parser.add_argument("--used", metavar="FILE",
                        help="ECO bind table; its spares leave the free pool, whose share and reach are printed "
                             "without a target")
    args = parser.parse_args()
    try:
        return report(args)
    except Unreadable as error:
        print(f"spare_report: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
