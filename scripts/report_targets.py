#!/usr/bin/env python3
"""Hold-buffer and threshold-voltage shares of a placed or routed DEF.

The hold cells' area is also split by where each chain of hold cells sits: ahead of a bank input pin, behind an
input port, ahead of a scan flop's scan input, ahead of an output port, or elsewhere (register to register)."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
HOLD_DELAY_CELL = re.compile(r"^HB\d+xp67_ASAP7_75t_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SPARE_NAME = re.compile(r"^spare_c\d+_")


def fail(message):
    print(f"report_targets: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        fail("no MACRO sizes found in the LEF files")
    return sizes


def read_components(def_path):
    text = read_text(def_path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {def_path}")
    expected = int(section.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != expected:
        fail(f"{def_path} declares {expected} components but {len(components)} were parsed")
    return components


def read_connections(def_path):
    """Each net's connections, as (instance, pin) pairs, with PIN for a top-level port; routing is skipped."""
    text = read_text(def_path)
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {def_path}")
    expected = int(section.group(1))
    nets = []
    for block in re.split(r"\n\s*-\s+", "\n" + section.group(2))[1:]:
        head = block.split(" + ", 1)[0].split("\n+", 1)[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    if len(nets) != expected:
        fail(f"{def_path} declares {expected} nets but {len(nets)} were parsed")
    return nets


def split_hold_cells(nets, hold_names, masters):
    """Place each hold cell by the chain of hold cells that it belongs to: bank input, scan input, input port, output
    port or
    other, in that order. A chain runs from the net that drives its first cell (pin A) to the nets that its cells drive (pin Y)."""
    input_net = {}
    output_net = {}
    for index, connections in enumerate(nets):
        for instance, pin in connections:
            if instance in hold_names:
                if pin == "A":
                    input_net[instance] = index
                elif pin == "Y":
                    output_net[instance] = index
                else:
                    fail(f"hold cell {instance} has an unexpected pin {pin}")
    missing = [name for name in hold_names if name not in input_net or name not in output_net]
    if missing:
        fail(f"hold cells without both an input and an output net: {', '.join(sorted(missing)[:5])}")

    def downstream(start):
        """Sinks reached from a hold cell through further hold cells."""
        seen = set()
        stack = [start]
        sinks = []
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in nets[output_net[name]]:
                if instance in hold_names and pin == "A":
                    stack.append(instance)
                elif instance != name:
                    sinks.append((instance, pin))
        return sinks

    def source(start):
        """The connection that drives the first cell of the chain."""
        name = start
        for _ in range(len(hold_names) + 1):
            drivers = [(instance, pin) for instance, pin in nets[input_net[name]]
                       if instance in hold_names and pin == "Y"]
            if not drivers:
                return nets[input_net[name]]
            name = drivers[0][0]
        fail(f"hold cells in a loop at {start}")

    split = {"bank_inputs": [], "scan_inputs": [], "input_ports": [], "output_ports": [], "other": []}
    for name in hold_names:
        sinks = downstream(name)
        if any(masters.get(instance, "").startswith("fakeram") for instance, _ in sinks):
            split["bank_inputs"].append(name)
        elif any(pin == "SI" for _, pin in sinks):
            split["scan_inputs"].append(name)
        elif any(instance == "PIN" for instance, _ in source(name)):
            split["input_ports"].append(name)
        elif any(instance == "PIN" for instance, _ in sinks):
            split["output_ports"].append(name)
        else:
            split["other"].append(name)
    return split


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--hold-prefix", default="hold",
                        help="instance name prefix that the hold repair gives its buffers")
    parser.add_argument("--max-hold-share", type=float, default=7.0)
    parser.add_argument("--max-slvt-share", type=float, default=28.0)
    parser.add_argument("--json", help="write the figures here")
    options = parser.parse_args()

    # Read cell sizes and the placed components
    lef_paths = sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_*.lef")))
    sizes = read_macro_sizes(lef_paths)
    components = read_components(options.def_file)
    print(f"report_targets: {len(components)} components in {options.def_file}")

    # Classify standard cells
    cells = 0
    cell_area = 0.0
    hold_cells = 0
    hold_area = 0.0
    vt_counts = {}
    unknown = set()
    hold_names = set()
    spare_cells = 0
    spare_area = 0.0
    for name, master in components:
        if master.startswith("fakeram") or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            unknown.add(master)
            continue
        cells += 1
        cell_area += sizes[master]
        if SPARE_NAME.match(name):
            spare_cells += 1
            spare_area += sizes[master]
        vt_counts[vt.group(1)] = vt_counts.get(vt.group(1), 0) + 1
        if name.startswith(options.hold_prefix) or HOLD_DELAY_CELL.match(master):
            hold_cells += 1
            hold_area += sizes[master]
            hold_names.add(name)
    if unknown:
        fail(f"cells with no LEF size or threshold flavour: {', '.join(sorted(unknown)[:10])}")
    if cells == 0:
        fail("no standard cells counted")

    # Compare with the targets
    figures = {
        "cells": cells,
        "cell_area_um2": round(cell_area, 2),
        "spare_cells": spare_cells,
        "spare_area_um2": round(spare_area, 2),
        "cell_area_without_spares_um2": round(cell_area - spare_area, 2),
        "hold_buffers": hold_cells,
        "hold_buffer_area_um2": round(hold_area, 2),
        "hold_buffer_share_pct": round(100.0 * hold_area / cell_area, 3),
        "slvt_share_pct": round(100.0 * vt_counts.get("SL", 0) / cells, 3),
        "lvt_share_pct": round(100.0 * vt_counts.get("L", 0) / cells, 3),
        "rvt_share_pct": round(100.0 * vt_counts.get("R", 0) / cells, 3),
    }
    masters = dict(components)
    split = split_hold_cells(read_connections(options.def_file), hold_names, masters)
    for place, names in split.items():
        area = sum(sizes[masters[name]] for name in names)
        figures[f"hold_cells_{place}"] = len(names)
        figures[f"hold_area_{place}_um2"] = round(area, 2)
        figures[f"hold_share_{place}_pct"] = round(100.0 * area / cell_area, 3)
    if sum(len(names) for names in split.values()) != hold_cells:
        fail("the split of the hold cells does not add up to their count")
    for key, value in figures.items():
        print(f"report_targets: {key} = {value}")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    misses = []
    if figures["hold_buffer_share_pct"] >= options.max_hold_share:
        misses.append(f"hold-buffer share {figures['hold_buffer_share_pct']}% is not under {options.max_hold_share}%")
    if figures["slvt_share_pct"] > options.max_slvt_share:
        misses.append(f"SLVT share {figures['slvt_share_pct']}% is over {options.max_slvt_share}%")
    if misses:
        fail("; ".join(misses))
    print("report_targets: PASS")


if __name__ == "__main__":
    main()
