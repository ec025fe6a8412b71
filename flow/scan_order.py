#!/usr/bin/env python3
"""Scan chain order on the built clock tree."""

import argparse
import math
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"scan_order: {path}:{number} not parsed: {line.rstrip()}")
            name, x, y, region, branch, leaf = fields
            flops.append({"name": name, "x": float(x), "y": float(y), "region": region,
                          "branch": branch, "leaf": leaf})
    return flops


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def order_leaf(members, start):
    # Walk the leaf's flops nearest first from where the chain enters it
    left = list(members)
    order = []
    point = start
    while left:
        best = min(range(len(left)), key=lambda i: (distance(point, (left[i]["x"], left[i]["y"])), left[i]["name"]))
        flop = left.pop(best)
        order.append(flop)
        point = (flop["x"], flop["y"])
    return order


def order_region(flops, start):
    # Group the flops by clock leaf, keeping each branch of the tree together
    leaves = {}
    for flop in flops:
        leaves.setdefault((flop["branch"], flop["leaf"]), []).append(flop)
    centres = {key: (sum(f["x"] for f in members) / len(members), sum(f["y"] for f in members) / len(members))
               for key, members in leaves.items()}

    # Visit the nearest leaf not yet visited, in the same branch while that branch has one left
    sequence = []
    point = start
    branch = None
    left = set(leaves)
    while left:
        candidates = [key for key in left if key[0] == branch] or list(left)
        key = min(candidates, key=lambda k: (distance(point, centres[k]), k))
        left.remove(key)
        branch = key[0]
        ordered = order_leaf(leaves[key], point)
        sequence.extend(ordered)
        point = (ordered[-1]["x"], ordered[-1]["y"])
    return sequence


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="flop, x, y, region, branch and leaf, a line each")
    parser.add_argument("--chains", required=True,
                        help="chain, region and scan input x, y, a line each, in chain order")
    parser.add_argument("--out", required=True, help="chain, region and flop, a line each in shift order")
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            chain, region, x, y = line.split()
            chains.append((int(chain), region, float(x), float(y)))

    by_region = {}
    for flop in flops:
        by_region.setdefault(flop["region"], []).append(flop)
    regions = []
    for chain, region, x, y in chains:
        if region not in regions:
            regions.append(region)
    if set(by_region) - set(regions):
        sys.exit(f"scan_order: flops in regions without a chain: {sorted(set(by_region) - set(regions))}")

    # Order each region from its first chain's scan input, then cut it into chains of equal length
    with open(args.out, "w") as out:
        for region in regions:
            own = [c for c in chains if c[1] == region]
            sequence = order_region(by_region.get(region, []), (own[0][2], own[0][3]))
            count = len(own)
            total = len(sequence)
            for part, (chain, _, _, _) in enumerate(own):
                piece = sequence[part * total // count:(part + 1) * total // count]
                leaves = len({(f["branch"], f["leaf"]) for f in piece})
                runs = sum(1 for i, f in enumerate(piece) if i == 0 or f["leaf"] != piece[i - 1]["leaf"])
                crossings = sum(1 for i in range(1, len(piece)) if piece[i]["branch"] != piece[i - 1]["branch"])
                for flop in piece:
                    out.write(f"{chain} {region} {flop['name']}\n")
                wire = sum(distance((piece[i]["x"], piece[i]["y"]), (piece[i - 1]["x"], piece[i - 1]["y"]))
                           for i in range(1, len(piece)))
                print(f"scan order: chain {chain} in {region}, {len(piece)} flops, {leaves} leaves in {runs} runs, "
                      f"{crossings} branch crossings, {wire:.0f} um between flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
