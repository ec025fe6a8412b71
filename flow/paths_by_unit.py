#!/usr/bin/env python3
"""Late paths grouped by the units they run between, from the timer's JSON path report."""

import argparse
import collections
import json
import re
import sys


def unit(pin):
    """Top-level instance of a pin's cell, or 'port' for a port."""
    if "/" not in pin:
        return "port"
    cell = pin.rsplit("/", 1)[0].replace("\\", "")
    name = re.split(r"[./]", cell)[0]
    return re.sub(r"\[\d+\]$", "[*]", name) if name.startswith(("u_", "g_")) else "(top)"


def path_length(check):
    """Manhattan length in um along the data path's pins."""
    points = [(step["x"], step["y"]) for step in check.get("source_path", []) if "x" in step]
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) * 1e6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format json output")
    parser.add_argument("--worst", type=int, default=15, help="list this many worst paths")
    args = parser.parse_args()

    with open(args.report) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        print("paths_by_unit: the report holds no paths")
        return 1

    # Group by start and end unit
    groups = collections.defaultdict(list)
    for check in checks:
        groups[(unit(check["startpoint"]), unit(check["endpoint"]))].append(check)
    print(f"{'from':24} {'to':24} {'ends':>6} {'failing':>8} {'worst_ps':>9} {'length_um':>10}")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(c["slack"] for c in item[1])):
        worst = min(members, key=lambda c: c["slack"])
        failing = sum(1 for c in members if c["slack"] < 0)
        print(f"{start:24} {end:24} {len(members):6d} {failing:8d} {worst['slack'] * 1e12:9.1f} "
              f"{path_length(worst):10.0f}")

    # List the worst paths with their cell and wire shares
    print()
    print(f"{'slack_ps':>9} {'arrival_ps':>10} {'cells':>6} {'length_um':>10}  startpoint -> endpoint")
    for check in sorted(checks, key=lambda c: c["slack"])[:args.worst]:
        cells = len({step["instance"] for step in check.get("source_path", [])})
        print(f"{check['slack'] * 1e12:9.1f} {check['data_arrival_time'] * 1e12:10.1f} {cells:6d} "
              f"{path_length(check):10.0f}  {check['startpoint']} -> {check['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
