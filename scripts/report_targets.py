#!/usr/bin/env python3
"""Hold-buffer and threshold-voltage shares of a placed or routed DEF."""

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
        vt_counts[vt.group(1)] = vt_counts.get(vt.group(1), 0) + 1
        if name.startswith(options.hold_prefix) or HOLD_DELAY_CELL.match(master):
            hold_cells += 1
            hold_area += sizes[master]
    if unknown:
        fail(f"cells with no LEF size or threshold flavour: {', '.join(sorted(unknown)[:10])}")
    if cells == 0:
        fail("no standard cells counted")

    # Compare with the targets
    figures = {
        "cells": cells,
        "cell_area_um2": round(cell_area, 2),
        "hold_buffers": hold_cells,
        "hold_buffer_area_um2": round(hold_area, 2),
        "hold_buffer_share_pct": round(100.0 * hold_area / cell_area, 3),
        "slvt_share_pct": round(100.0 * vt_counts.get("SL", 0) / cells, 3),
        "lvt_share_pct": round(100.0 * vt_counts.get("L", 0) / cells, 3),
        "rvt_share_pct": round(100.0 * vt_counts.get("R", 0) / cells, 3),
    }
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
