#!/usr/bin/env python3
"""L-shaped floorplan of alaotra_cf: outline, bank arrays, channels and spines."""

import argparse
import glob
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# M4 tracks, which the bank's pins must lie on, and the first pin's centre above the bank's origin
M4_OFFSET = 0.012
M4_PITCH = 0.048
PIN_CENTRE = 0.060


def read_settings(path):
    settings = {}
    pattern = re.compile(r'^\s*set\s+(\w+)\s+(\{[^}]*\}|"[^"]*"|\S+)')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}"')
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(')
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(value / step) * step


def pin_track_y(y, orient, macro_height, upward):
    """Move a bank's y to the nearest place, up or down, that puts its pins on M4 tracks."""
    centre = PIN_CENTRE if orient in ("R0", "MY") else macro_height - PIN_CENTRE
    steps = (y + centre - M4_OFFSET) / M4_PITCH
    steps = math.ceil(round(steps, 6)) if upward else math.floor(round(steps, 6))
    return round(M4_OFFSET + steps * M4_PITCH - centre, 4)


def derive(settings, cell_area, macro_size):
    macro_width, macro_height = macro_size
    sram_count = int(settings["sram_count"])
    columns = int(settings["bank_columns"])
    halo_x = float(settings["macro_row_halo_x"])
    halo_y = float(settings["macro_row_halo_y"])
    macro_area = sram_count * macro_width * macro_height

    # Size the L from the starting utilization
    utilization = float(settings["start_utilization"])
    if settings.get("core_width"):
        width_from_area = float(settings["core_width"])
    else:
        width_from_area = math.sqrt((cell_area + macro_area) / utilization / 0.375)

    # Keep channel rows wide enough to get taps once the halos are cut and the rows keep to whole sites
    min_channel = float(settings["min_channel_width"]) + 2 * halo_x + 2 * SITE_WIDTH
    min_spine = float(settings["min_spine_height"]) + 2 * halo_y
    pair_step = columns * SITE_WIDTH
    quadrant_width = snap_up(width_from_area / 2, pair_step)
    min_quadrant_width = snap_up(columns * (2 * macro_width + min_channel), pair_step)
    quadrant_width = max(quadrant_width, min_quadrant_width)
    quadrant_height = snap(width_from_area / 4, ROW_HEIGHT)
    min_quadrant_height = snap_up(2 * macro_height + min_spine, ROW_HEIGHT)
    quadrant_height = max(quadrant_height, min_quadrant_height)

    width = 2 * quadrant_width
    height = 2 * quadrant_height
    pitch = quadrant_width / columns
    channel = pitch - 2 * macro_width
    spine = quadrant_height - 2 * macro_height
    margin = float(settings["die_margin"])

    # Place the banks as mirrored pairs around each channel
    banks = {}
    channels = []
    spines = []
    # Keep the east arm's upper row a corner spacing below the north arm's lower row at the concave corner
    north_lower = pin_track_y(quadrant_height + margin, "MX", macro_height, True)
    clearance = float(settings["macro_corner_clearance"])
    east_upper_limit = north_lower - clearance - macro_height

    for arm in (0, 1):
        base_y = 0.0 if arm == 0 else quadrant_height
        rows_y = (base_y, base_y + quadrant_height - macro_height)
        spines.append([
            quadrant_width if arm == 0 else 0.0, base_y + macro_height,
            width if arm == 0 else quadrant_width, base_y + macro_height + spine])
        for column in range(columns):
            if arm == 0:
                left = quadrant_width + column * pitch
            else:
                left = quadrant_width - (column + 1) * pitch
            for row, row_y in enumerate(rows_y):
                channels.append([
                    left + macro_width, row_y,
                    left + macro_width + channel, row_y + macro_height])
                for side in (0, 1):
                    slot = 4 * column + 2 * row + side
                    bank = arm * int(settings["banks_per_arm"]) + slot
                    x = left if side == 0 else left + macro_width + channel
                    # Turn the lower row over, so that both rows' read data pins face the spine and their
                    # few control pins the arm's outer edges
                    if row == 0:
                        orient = "R180" if side == 0 else "MX"
                    else:
                        orient = "MY" if side == 0 else "R0"
                    y = row_y + margin
                    if arm == 0 and row == 1:
                        y = min(y, east_upper_limit)
                    y = pin_track_y(y, orient, macro_height, row == 0)
                    banks[bank] = {
                        "arm": arm, "column": column, "row": row, "side": side,
                        "x": round(x + margin, 4), "y": y,
                        "orient": orient,
                        "pin_edge": "east" if side == 0 else "west"}

    def shift(box):
        return [round(box[0] + margin, 4), round(box[1] + margin, 4),
                round(box[2] + margin, 4), round(box[3] + margin, 4)]

    core = [(0, 0), (width, 0), (width, quadrant_height), (quadrant_width, quadrant_height),
            (quadrant_width, height), (0, height)]
    core = [(round(x + margin, 4), round(y + margin, 4)) for x, y in core]
    die = [(0, 0), (width + 2 * margin, 0),
           (width + 2 * margin, quadrant_height + 2 * margin),
           (quadrant_width + 2 * margin, quadrant_height + 2 * margin),
           (quadrant_width + 2 * margin, height + 2 * margin), (0, height + 2 * margin)]
    die = [(round(x, 4), round(y, 4)) for x, y in die]
    # Put the M8 straps midway between the edges next to the notch, so that the straps and their
    # stacked vias keep clear of the pins there
    strap_step = float(settings["m8_pitch"]) / 2
    m8_offset = round((quadrant_height - strap_step / 2) % strap_step, 4)

    l_area = 0.75 * width * height
    return {
        "core_width": round(width, 4), "core_height": round(height, 4),
        "quadrant_width": round(quadrant_width, 4), "quadrant_height": round(quadrant_height, 4),
        "die_margin": margin, "pair_pitch": round(pitch, 4),
        "m8_offset": m8_offset, "m8_strap_step": strap_step,
        "channel_width": round(channel, 4), "spine_height": round(spine, 4),
        "width_from_area": round(width_from_area, 3),
        "cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2),
        "l_area": round(l_area, 2),
        "start_utilization": round((cell_area + macro_area) / l_area, 4),
        "die": die, "core": core,
        "notch": [round(quadrant_width + 2 * margin, 4), round(quadrant_height + 2 * margin, 4),
                  round(width + 2 * margin, 4), round(height + 2 * margin, 4)],
        "concave_corner": [round(quadrant_width + 2 * margin, 4),
                           round(quadrant_height + 2 * margin, 4)],
        "regions": {
            "corner": shift([0, 0, quadrant_width, quadrant_height]),
            "east": shift([quadrant_width, 0, width, quadrant_height]),
            "north": shift([0, quadrant_height, quadrant_width, height])},
        "channels": [shift(box) for box in channels],
        "spines": [shift(box) for box in spines],
        "macro": {"master": settings["sram_master"], "width": macro_width, "height": macro_height},
        "banks": {str(bank): banks[bank] for bank in sorted(banks)},
    }


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(geometry, path):
    lines = ["# Generated by flow/floorplan.py", ""]
    lines.append("set die_polygon " + tcl_list([c for point in geometry["die"] for c in point]))
    lines.append("set core_polygon " + tcl_list([c for point in geometry["core"] for c in point]))
    lines.append("set notch_box " + tcl_list(geometry["notch"]))
    lines.append("set concave_corner " + tcl_list(geometry["concave_corner"]))
    lines.append(f"set m8_offset {geometry['m8_offset']}")
    for name, box in geometry["regions"].items():
        lines.append(f"set region_box({name}) " + tcl_list(box))
    lines.append("set channel_boxes " + tcl_list(tcl_list(box) for box in geometry["channels"]))
    lines.append("set spine_boxes " + tcl_list(tcl_list(box) for box in geometry["spines"]))
    lines.append("set bank_places [dict create]")
    for bank, place in geometry["banks"].items():
        lines.append(f"dict set bank_places {bank} "
                     + tcl_list([place["x"], place["y"], place["orient"]]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdn-settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--cell-area", type=float, help="use this standard-cell area in um2")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings.update(read_settings(args.pdn_settings))
    lefs = [name for pattern in args.lef for name in sorted(glob.glob(pattern))]
    sizes = lef_sizes(lefs)
    counts = netlist_masters(args.netlist)
    master = settings["sram_master"]

    # Count the netlist's cells
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:10])}")
    if counts.get(master, 0) != int(settings["sram_count"]):
        sys.exit(f"floorplan: {counts.get(master, 0)} instances of {master}, "
                 f"expected {settings['sram_count']}")
    cell_area = sum(sizes[name][0] * sizes[name][1] * count
                    for name, count in counts.items() if name != master)
    cells = sum(count for name, count in counts.items() if name != master)
    if args.cell_area:
        print(f"floorplan: netlist cell area {cell_area:.1f} um2 replaced by {args.cell_area}")
        cell_area = args.cell_area

    geometry = derive(settings, cell_area, sizes[master])
    geometry["cells"] = cells
    print(f"floorplan: {cells} cells, {cell_area:.1f} um2, {counts[master]} x {master}")
    print(f"floorplan: W from area {geometry['width_from_area']} um, core "
          f"{geometry['core_width']} x {geometry['core_height']} um, "
          f"channel {geometry['channel_width']} um, spine {geometry['spine_height']} um, "
          f"utilization over the L {100 * geometry['start_utilization']:.1f}%")

    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(geometry, handle, indent=1)
    write_tcl(geometry, args.tcl)


if __name__ == "__main__":
    main()
