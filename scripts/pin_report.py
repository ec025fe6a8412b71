#!/usr/bin/env python3
"""Pin order of the routed block."""

import argparse
import re
import sys


def fail(message):
    print(f"pin_report: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins:
        fail(f"{path} lacks its units, die area or PINS section")
    scale = 1.0 / int(units.group(1))
    polygon = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(polygon) == 2:
        (x1, y1), (x2, y2) = polygon
        polygon = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    # Read each signal pin's layer and place; supply pins are special and left out
    entries = re.split(r"\n\s*-\s+", "\n" + pins.group(2))[1:]
    if len(entries) != int(pins.group(1)):
        fail(f"{path} declares {pins.group(1)} pins but {len(entries)} were parsed")
    signals = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", entry)
        if not direction or not layer or not placed:
            fail(f"pin {name} has no direction, shape or place")
        if placed.group(3) != "N":
            fail(f"pin {name} is placed in orientation {placed.group(3)}, which is not read")
        x, y = int(placed.group(1)), int(placed.group(2))
        box = [(x + int(layer.group(2))) * scale, (y + int(layer.group(3))) * scale,
               (x + int(layer.group(4))) * scale, (y + int(layer.group(5))) * scale]
        signals.append((name, direction.group(1), layer.group(1), box))
    if not signals:
        fail(f"no signal pins in {path}")
    return polygon, signals


def edge_names(polygon):
    """Name each edge of the outline by the way it faces, and give the direction in which its pins are counted."""
    points = polygon[:]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        # Counter-clockwise outline: the outside lies to the right of each edge
        if y1 == y2:
            facing = "south" if x2 > x1 else "north"
            outer = y1 in (min(ys), max(ys))
            edges.append({"facing": facing, "outer": outer, "axis": "x", "at": y1,
                          "low": min(x1, x2), "high": max(x1, x2)})
        elif x1 == x2:
            facing = "east" if y2 > y1 else "west"
            outer = x1 in (min(xs), max(xs))
            edges.append({"facing": facing, "outer": outer, "axis": "y", "at": x1,
                          "low": min(y1, y2), "high": max(y1, y2)})
        else:
            fail("the outline has an edge that is neither horizontal nor vertical")
    for edge in edges:
        edge["name"] = edge["facing"] if edge["outer"] else f"{edge['facing']}-facing notch edge"
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", action="append", default=[], help="a first line of the report")
    parser.add_argument("--max-inset", type=float, default=0.2, help="how far a pin may stand back from its edge, um")
    options = parser.parse_args()

    print(f"pin_report: reading {options.def_file}")
    polygon, signals = read_def(options.def_file)
    edges = edge_names(polygon)

    # Put each pin on the nearest edge, within the inset that the notch edges keep
    placed = {index: [] for index in range(len(edges))}
    for name, direction, layer, box in signals:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        found = []
        for index, edge in enumerate(edges):
            across_low, across_high = (box[1], box[3]) if edge["axis"] == "x" else (box[0], box[2])
            along = x if edge["axis"] == "x" else y
            gap = max(across_low - edge["at"], edge["at"] - across_high, 0.0)
            if gap <= options.max_inset and edge["low"] <= along <= edge["high"]:
                found.append((index, gap, along))
        if len(found) != 1:
            fail(f"pin {name} at ({x:.3f}, {y:.3f}) lies within {options.max_inset} um of {len(found)} edges")
        index, gap, along = found[0]
        placed[index].append((along, name, direction, layer, x, y, gap))

    # Count pins west to east on horizontal edges and south to north on vertical ones
    lines = list(options.header)
    lines.append("# pins on each edge of the outline, counted west to east along horizontal edges and south to north "
                 "along vertical ones; positions in um of the pin shape's centre, inset from the edge in um")
    lines.append("pin\tdirection\tedge\tlayer\tx_um\ty_um\tinset_um\torder")
    counts = []
    for index, edge in enumerate(edges):
        pins = sorted(placed[index])
        if pins:
            counts.append(f"{edge['name']} {len(pins)}")
        for order, (_, name, direction, layer, x, y, gap) in enumerate(pins, start=1):
            lines.append(f"{name}\t{direction.lower()}\t{edge['name']}\t{layer}\t{x:.3f}\t{y:.3f}\t{gap:.3f}\t{order}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_report: {len(signals)} signal pins, by edge: {', '.join(counts)}")
    print(f"pin_report: wrote {options.out}")


if __name__ == "__main__":
    main()
