#!/usr/bin/env python3
"""Spare cell sites"""

import argparse
import bisect
import math
import sys


def read_input(path):
    rows, blocks, flops, cells = [], [], [], []
    site = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "site":
                    site = (int(fields[1]), int(fields[2]))
                elif kind == "row":
                    rows.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
                elif kind == "block":
                    blocks.append(tuple(int(value) for value in fields[1:5]))
                elif kind == "flop":
                    flops.append((float(fields[1]), float(fields[2])))
                elif kind == "cell":
                    cells.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                sys.exit(f"spare sites: line {number} of {path} not parsed: {line.strip()}")
    if site is None or not rows or not flops or not cells:
        sys.exit(f"spare sites: {path} lacks the site, rows, flops or cells")
    return site, rows, blocks, flops, cells


class Row:
    """One placement row with its taken intervals, in database units"""

    def __init__(self, x1, y, x2, orient, site_width):
        self.x1, self.y, self.x2, self.orient, self.site_width = x1, y, x2, orient, site_width
        self.taken = []

    def take(self, start, end):
        bisect.insort(self.taken, (start, end))

    def nearest_gap(self, centre, width):
        """Leftmost site of the free span nearest to centre that fits width, or None"""
        spans, cursor = [], self.x1
        for start, end in self.taken:
            if start > cursor:
                spans.append((cursor, start))
            cursor = max(cursor, end)
        if cursor < self.x2:
            spans.append((cursor, self.x2))
        best = None
        for start, end in spans:
            first = self.x1 + math.ceil((start - self.x1) / self.site_width) * self.site_width
            last = self.x1 + math.floor((end - width - self.x1) / self.site_width) * self.site_width
            if last < first:
                continue
            wanted = self.x1 + round((centre - width / 2 - self.x1) / self.site_width) * self.site_width
            x = min(max(wanted, first), last)
            if best is None or abs(x + width / 2 - centre) < abs(best + width / 2 - centre):
                best = x
        return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um")
    parser.add_argument("--grid", type=float, required=True, help="pitch of candidate centres in um")
    args = parser.parse_args()

    (site_width, row_height), row_list, blocks, flops, cells = read_input(args.input)
    dbu = args.dbu
    rows = [Row(x1, y, x2, orient, site_width) for x1, y, x2, orient in row_list]
    print(f"spare sites: {len(flops)} flops, {len(rows)} rows, {len(blocks)} blocked boxes")

    # Mark what is fixed already: taps, banks with their halo, blockages
    rows_by_y = {}
    for row in rows:
        rows_by_y.setdefault(row.y, []).append(row)
    row_ys = sorted(rows_by_y)
    for x1, y1, x2, y2 in blocks:
        first = bisect.bisect_right(row_ys, y1 - row_height)
        for row_y in row_ys[first:bisect.bisect_left(row_ys, y2)]:
            for row in rows_by_y[row_y]:
                if x1 < row.x2 and x2 > row.x1:
                    row.take(max(x1, row.x1), min(x2, row.x2))

    # Take candidate centres on a grid, where a row runs and nothing fixed lies
    def free_at(x, y):
        index = bisect.bisect_right(row_ys, y) - 1
        if index < 0:
            return False
        for row in rows_by_y[row_ys[index]]:
            if row.y <= y < row.y + row_height and row.x1 <= x < row.x2:
                return not any(start <= x < end for start, end in row.taken)
        return False

    x_low = min(row.x1 for row in rows) / dbu
    x_high = max(row.x2 for row in rows) / dbu
    y_low = min(row.y for row in rows) / dbu
    y_high = max(row.y for row in rows) / dbu + row_height / dbu
    candidates = []
    y = y_low + args.grid / 2
    while y < y_high:
        x = x_low + args.grid / 2
        while x < x_high:
            if free_at(round(x * dbu), round(y * dbu)):
                candidates.append((x, y))
            x += args.grid
        y += args.grid
    print(f"spare sites: {len(candidates)} candidate centres at a {args.grid} um pitch")

    # Bin the flops, then list the flops that each candidate covers
    size = args.radius
    bins = {}
    for index, (x, y) in enumerate(flops):
        bins.setdefault((int(x // size), int(y // size)), []).append(index)
    covers = []
    radius_squared = args.radius ** 2
    for cx, cy in candidates:
        found = set()
        bx, by = int(cx // size), int(cy // size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in bins.get((bx + dx, by + dy), ()):
                    fx, fy = flops[index]
                    if (fx - cx) ** 2 + (fy - cy) ** 2 <= radius_squared:
                        found.add(index)
        covers.append(found)

    # Choose centres greedily, each covering the most flops not yet covered
    uncovered = set(range(len(flops)))
    centres = []
    while uncovered:
        best = max(range(len(candidates)), key=lambda index: len(covers[index] & uncovered))
        gained = covers[best] & uncovered
        if not gained:
            sys.exit(f"spare sites: {len(uncovered)} flops lie beyond {args.radius} um of every candidate")
        centres.append(candidates[best])
        uncovered -= gained
    centres.sort(key=lambda centre: (round(centre[1]), centre[0]))
    print(f"spare sites: {len(centres)} clusters cover every flop within {args.radius} um")

    # Place each cluster's cells on free sites nearest its centre, widest first
    ordered = sorted(cells, key=lambda cell: -cell[2])
    lines = []
    for number, (cx, cy) in enumerate(centres):
        centre_x, centre_y = round(cx * dbu), round(cy * dbu)
        lines.append(f"cluster {number} {cx:.3f} {cy:.3f}")
        for kind, master, width, count in ordered:
            for index in range(count):
                best = None
                for row in rows:
                    distance_y = abs(row.y + row_height / 2 - centre_y)
                    if distance_y > 12 * row_height:
                        continue
                    x = row.nearest_gap(centre_x, width)
                    if x is None:
                        continue
                    cost = abs(x + width / 2 - centre_x) + distance_y
                    if best is None or cost < best[0]:
                        best = (cost, row, x)
                if best is None:
                    sys.exit(f"spare sites: no free site for {kind} near cluster {number} at ({cx:.1f}, {cy:.1f})")
                _, row, x = best
                row.take(x, x + width)
                name = f"spare_c{number:02d}_{kind}_{index}"
                lines.append(f"cell {name} {master} {x} {row.y} {row.orient}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare sites: wrote {args.output}")


if __name__ == "__main__":
    main()
