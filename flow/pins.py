#!/usr/bin/env python3
"""Pin placement of alaotra_cf on the L outline."""

import argparse
import json
import re
import sys

from floorplan import read_settings

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def read_ports(path):
    ports = []
    declaration = re.compile(r'^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);')
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if not match:
                if re.match(r'^\s*(assign|[A-Za-z_]\w*\s+\\?\S+\s*\()', line) and ports:
                    break
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(lsb) <= int(msb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        ports.append((f"{name}[{bit}]", direction))
    return ports


def bit_order(ports, names):
    """Ports of the named buses, each bus in bit order, buses in the given order."""
    chosen = []
    for name in names:
        bits = [port for port, _ in ports if port == name or port.startswith(name + "[")]
        if not bits:
            sys.exit(f"pins: no port {name}")
        bits.sort(key=lambda port: int(port.split("[")[1][:-1]) if "[" in port else 0)
        chosen.extend(bits)
    return chosen


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(pins, start, end, layer, pitch_tracks):
    """Spread groups of pins evenly from start to end, on tracks, with equal gaps between groups."""
    pitch = TRACKS[layer][1] * pitch_tracks
    count = sum(len(group) for group in pins)
    length = end - start
    needed = (count - 1) * pitch
    if needed > length:
        sys.exit(f"pins: {count} pins need {needed:.1f} um on {layer}, the edge has {length:.1f} um")
    gap = (length - needed) / max(len(pins) - 1, 1) if len(pins) > 1 else 0.0
    places = []
    position = start if len(pins) > 1 else start + (length - needed) / 2
    for group in pins:
        for pin in group:
            places.append((pin, on_track(position, layer)))
            position += pitch
        position += gap
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="JSON written by floorplan.py")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--order", help="write the pin order to this file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.floorplan) as handle:
        geometry = json.load(handle)
    ports = read_ports(args.netlist)
    keepout = float(settings["pin_corner_keepout"])
    pitch_tracks = int(settings["pin_pitch_tracks"])
    margin = geometry["die_margin"]
    corner_x, corner_y = geometry["concave_corner"]
    west_top = corner_y - margin

    # Streamer pins on the west edge of the corner quadrant, probe below build
    probe = bit_order(ports, ["probe_valid", "probe_ready", "probe_keep", "probe_last",
                              "probe_tag", "probe_data"])
    build = bit_order(ports, ["build_valid", "build_ready", "build_kind", "build_keep",
                              "build_last", "build_data"])
    reset = bit_order(ports, ["rst_n"])
    west_layer = settings["pin_layer_west"]
    west = spread([probe, reset, build], keepout, west_top - keepout, west_layer, pitch_tracks)

    # Bitmap pins at the west end of the north-facing edge below the notch
    bitmap = bit_order(ports, ["bitmap_valid", "bitmap_ready", "bitmap_status", "bitmap_last",
                               "bitmap_count", "bitmap_tag", "bitmap_data"])
    north_layer = settings["pin_layer_north"]
    north_pitch = TRACKS[north_layer][1] * pitch_tracks
    north_start = corner_x + keepout
    north = [(pin, on_track(north_start + index * north_pitch, north_layer))
             for index, pin in enumerate(bitmap)]

    # Clock on the east-facing notch edge just above the concave corner, midway between the corner and the
    # first M8 strap above it
    clock_layer = settings["pin_layer_clock"]
    clock = [("clk", on_track(corner_y - margin + geometry["m8_strap_step"] / 4, clock_layer))]

    # Scan pins along the south edge of the corner quadrant, chain by chain
    scan = bit_order(ports, ["scan_en"])
    scan_in = bit_order(ports, ["scan_in"])
    scan_out = bit_order(ports, ["scan_out"])
    chains = [[scan_in[index], scan_out[index]] for index in range(len(scan_in))]
    half = len(chains) // 2
    south_groups = [pin for chain in chains[:half] for pin in chain] + scan + \
        [pin for chain in chains[half:] for pin in chain]
    south_layer = settings["pin_layer_south"]
    south_end = corner_x - 2 * margin
    step = (south_end - 2 * keepout) / len(south_groups)
    south = [(pin, on_track(keepout + step * (index + 0.5), south_layer))
             for index, pin in enumerate(south_groups)]

    placed = {pin for pin, _ in west + north + clock + south}
    unplaced = [port for port, _ in ports if port not in placed]
    if unplaced:
        sys.exit(f"pins: no place for {', '.join(unplaced[:10])}")

    lines = ["# Generated by flow/pins.py", ""]
    for pin, y in west:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {west_layer} -location {{0 {y}}} "
                     f"-force_to_die_boundary")
    # Pins on the notch edges stand back from the edge, which the router treats as an obstruction with
    # its end-of-line keep-out
    length = float(settings["pin_length"])
    inset = float(settings["notch_pin_inset"])
    for pin, x in north:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {north_layer} "
                     f"-location {{{x} {round(corner_y - inset - length / 2, 4)}}} "
                     f"-pin_size {{{PIN_WIDTH[north_layer]} {length}}}")
    for pin, y in clock:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {clock_layer} "
                     f"-location {{{round(corner_x - inset - length / 2, 4)} {y}}} "
                     f"-pin_size {{{length} {PIN_WIDTH[clock_layer]}}}")
    for pin, x in south:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {south_layer} -location {{{x} 0}} "
                     f"-force_to_die_boundary")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: {len(west)} west, {len(north)} north, {len(clock)} clock, {len(south)} south")

    if args.order:
        with open(args.order, "w") as handle:
            handle.write("pin\tedge\tlayer\tx_um\ty_um\n")
            for pin, y in west:
                handle.write(f"{pin}\twest\t{west_layer}\t0\t{y}\n")
            for pin, x in north:
                handle.write(f"{pin}\tnorth_below_notch\t{north_layer}\t{x}\t{corner_y}\n")
            for pin, y in clock:
                handle.write(f"{pin}\tnotch_east\t{clock_layer}\t{corner_x}\t{y}\n")
            for pin, x in south:
                handle.write(f"{pin}\tsouth\t{south_layer}\t{x}\t0\n")


if __name__ == "__main__":
    main()
