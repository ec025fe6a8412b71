#!/usr/bin/env python3
"""Spare cells bound to the ECO's gates and registers"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_cut import Netlist, read_liberty  # noqa: E402

SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+)$")


def read_positions(def_path):
    positions = {}
    masters = {}
    in_components = False
    scale = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                masters[name] = match.group(2)
    return positions, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="bind each ECO gate and register to a free spare near its nets")
    parser.add_argument("--def", dest="def_path", required=True, help="released final layout")
    parser.add_argument("--netlist", required=True, help="released final netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cut", required=True, help="cut points from eco_cut.py")
    parser.add_argument("--cone", required=True, help="mapped cone from eco_map.py")
    parser.add_argument("--flop-type", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--tight", nargs="*", default=[], help="cone inputs whose nets have little slack")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    positions, masters = read_positions(args.def_path)
    release = Netlist(args.netlist)
    cut = json.loads(Path(args.cut).read_text())
    cone = Netlist(args.cone)

    # Drivers and loads of the release's nets, by instance
    pins_of_net = {}
    for name, (cell, pins) in release.instances.items():
        for pin, net in pins.items():
            pins_of_net.setdefault(net, []).append((name, pin))

    def driver_of(net):
        for name, pin in pins_of_net.get(net, []):
            model = library.get(release.instances[name][0])
            if model and pin in model["outputs"]:
                return name
        return None

    # Free spares by type, in the release layout
    free = {}
    for name in positions:
        if SPARE_NAME.match(name):
            free.setdefault(masters[name], []).append(name)

    # Nodes: every mapped gate and every new register
    nodes = {}
    for name, (cell, pins) in cone.instances.items():
        nodes[f"gate {name}"] = {"type": cell, "pins": dict(pins)}
    for register, entry in cut["registers"].items():
        if entry["new"]:
            nodes[f"register {register}"] = {"type": args.flop_type,
                                             "pins": {"D": entry["d_port"], "QN": entry["qn_port"]}}

    # Where each cone port already lies in the release: cut nets at their drivers, the changed register's D at it
    fixed_points = {}
    for port, entry in cut["cuts"].items():
        fixed_points[port] = [positions[driver_of(net)] for net in entry["candidates"] if driver_of(net) in positions]
    for register, entry in cut["registers"].items():
        if not entry["new"]:
            fixed_points[entry["d_port"]] = [positions[entry["release_instance"]]]

    # Aliases from the mapped netlist's assigns: a port that equals another net
    alias = {target: source for target, source in cone.assigns}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    for node in nodes.values():
        node["pins"] = {pin: resolve(net) for pin, net in node["pins"].items()}

    # Bind in passes: each node goes to the free spare of its type nearest the weighted centre of what it joins
    bound = {}
    for repeat in range(4):
        taken = set()
        for key in sorted(nodes, key=lambda k: (not any(n in args.tight for n in nodes[k]["pins"].values()), k)):
            node = nodes[key]
            points = []
            for pin, net in node["pins"].items():
                weight = 32 if net in args.tight else 8
                anchors = fixed_points.get(net, [])
                if net in cut["cuts"] and key in bound:
                    # From the second pass, a cut net counts at its copy nearest the spare already chosen
                    anchors = [min(anchors, key=lambda point: distance(point, positions[bound[key]]))]
                for point in anchors:
                    points += [point] * (weight if net in cut["cuts"] else 1)
                for other, other_node in nodes.items():
                    if other != key and other in bound and net in other_node["pins"].values():
                        points.append(positions[bound[other]])
            if not points:
                if repeat == 3:
                    sys.exit(f"eco_bind: {key} joins nothing with a place")
                continue
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            choices = [s for s in free.get(node["type"], []) if s not in taken]
            if not choices:
                sys.exit(f"eco_bind: no free spare of type {node['type']} for {key}")
            bound[key] = min(choices, key=lambda s: (distance(positions[s], centre), s))
            taken.add(bound[key])
        print(f"eco_bind: pass {repeat + 1}: " + ", ".join(f"{k.split()[1]}={v}" for k, v in sorted(bound.items())))

    # Pick each cut's release net nearest the spare that it feeds
    def nearest_candidate(port, spare):
        entry = cut["cuts"][port]
        return min(entry["candidates"],
                   key=lambda net: (distance(positions.get(driver_of(net), (1e9, 1e9)), positions[spare]), net))

    qn_nets = {}
    for key, spare in bound.items():
        if key.startswith("register "):
            qn_nets[nodes[key]["pins"]["QN"]] = release.instances[spare][1].get("QN")

    lines = ["# ECO edits, written by flow/eco_bind.py: spare pins moved from their tie nets to the function", ""]
    table = ["spare\tcell\tfunction\tx_um\ty_um\tpin\tnet\tfarthest_um"]
    new_nets = set()
    farthest_overall = 0.0
    for key in sorted(bound):
        spare = bound[key]
        node = nodes[key]
        farthest = 0.0
        for pin, port in sorted(node["pins"].items()):
            if port in cut["cuts"]:
                net = nearest_candidate(port, spare)
                joined = [positions[driver_of(net)]]
            elif port in qn_nets:
                net = qn_nets[port]
                joined = [positions[b] for k, b in bound.items() if port in nodes[k]["pins"].values() and k != key]
            elif port in fixed_points and not node["type"] == args.flop_type:
                net = f"eco_{port}"
                joined = fixed_points[port]
            else:
                net = f"eco_{port}"
                joined = [positions[b] for k, b in bound.items() if port in nodes[k]["pins"].values() and k != key]
                joined += fixed_points.get(port, [])
            if net.startswith("eco_"):
                new_nets.add(net)
            if pin == "QN":
                continue
            lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
            for point in joined:
                farthest = max(farthest, distance(point, positions[spare]))
            table.append(f"{spare}\t{node['type']}\t{key}\t{positions[spare][0]:.3f}\t{positions[spare][1]:.3f}\t"
                         f"{pin}\t{net}\t{farthest:.1f}")
        farthest_overall = max(farthest_overall, farthest)

    # The changed registers' D pins move to the new functions
    for register, entry in cut["registers"].items():
        if not entry["new"]:
            port = resolve(entry["d_port"])
            net = nearest_candidate(port, entry["release_instance"]) if port in cut["cuts"] else f"eco_{port}"
            lines.append(f"eco_connect {{{entry['release_instance']}}} D {{{net}}}")
            table.append(f"{entry['release_instance']}\t-\tregister {register}\t"
                         f"{positions[entry['release_instance']][0]:.3f}\t{positions[entry['release_instance']][1]:.3f}"
                         f"\tD\t{net}\t-")
    lines.insert(2, "set eco_new_nets {" + " ".join(sorted(new_nets)) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    print(f"eco_bind: {len(bound)} spares bound, {len(new_nets)} new nets, "
          f"farthest from a used spare to what it joins {farthest_overall:.1f} um")


if __name__ == "__main__":
    main()
