#!/usr/bin/env python3
"""Port timing of the netlist against the timing model"""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

GROUPS = ["probe", "build", "rst_n", "bitmap", "scan"]


def fail(message):
    print(f"views_table: ERROR: {message}")
    sys.exit(2)


def group_of(port):
    for group in GROUPS:
        if port == group or port.startswith(group + "_"):
            return group
    fail(f"port {port} is in no group")


def read_constraints(path):
    """Period, uncertainties and the delay of each port pattern, from the comparison constraints."""
    text = open(path).read()
    period = float(re.search(r"create_clock .*-period (\S+)", text).group(1))
    setup = float(re.search(r"set_clock_uncertainty -setup (\S+)", text).group(1))
    hold = float(re.search(r"set_clock_uncertainty -hold (\S+)", text).group(1))
    delays = []
    for kind, bound, value, patterns in re.findall(
            r"set_(input|output)_delay -clock clk -(max|min) (\S+) \[get_ports \{?([^}\]]+)\}?\]", text):
        for pattern in patterns.split():
            delays.append((kind, bound, pattern, float(value)))
    if not delays:
        fail(f"no port delays in {path}")
    return period, setup, hold, delays


def delay_of(delays, kind, bound, port):
    base = port.split("[")[0]
    found = [value for direction, limit, pattern, value in delays
             if direction == kind and limit == bound and (fnmatch.fnmatch(port, pattern) or fnmatch.fnmatch(base, pattern))]
    if len(found) != 1:
        fail(f"{len(found)} {kind} {bound} delays match {port}")
    return found[0]


def figures(path, constraints):
    """Worst setup and hold requirement at the inputs and clock-to-output at the outputs, by group."""
    period, setup, hold, delays = constraints
    worst = {}
    untimed = {}
    ports = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            port = row["port"]
            group = group_of(port)
            values = {}
            for key in ("slack_max", "slack_min"):
                text = row[key]
                values[key] = math.inf if text.upper() == "INF" else float(text)
            if math.isinf(values["slack_max"]) or math.isinf(values["slack_min"]):
                untimed.setdefault(group, []).append(port)
                continue
            if row["direction"] == "input":
                entries = {
                    "setup requirement": period - setup - delay_of(delays, "input", "max", port) - values["slack_max"],
                    "hold requirement": delay_of(delays, "input", "min", port) - hold - values["slack_min"],
                }
            elif row["direction"] == "output":
                entries = {
                    "clock to output, max": period - setup - delay_of(delays, "output", "max", port)
                    - values["slack_max"],
                    "clock to output, min": values["slack_min"] + hold - delay_of(delays, "output", "min", port),
                }
            else:
                fail(f"port {port} has direction {row['direction']}")
            for quantity, value in entries.items():
                ports[(port, quantity)] = value
                key = (group, quantity)
                pick = min if quantity.endswith("min") else max
                worst[key] = value if key not in worst else pick(worst[key], value)
    if not worst:
        fail(f"no timed port in {path}")
    return worst, untimed, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the slack tables")
    parser.add_argument("--constraints", required=True, help="comparison constraints of the netlist run")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--models", nargs="+", default=["model"], help="kinds of the model runs to compare")
    parser.add_argument("--limit", type=float, default=5.0, help="difference in ps that is listed port by port")
    args = parser.parse_args()

    constraints = read_constraints(args.constraints)
    order = ["setup requirement", "hold requirement", "clock to output, max", "clock to output, min"]
    rows = []
    large = []
    for corner in args.corners:
        runs = {}
        for kind in ["netlist"] + args.models:
            path = os.path.join(args.dir, f"slack_{corner}_{kind}.tsv")
            if not os.path.isfile(path):
                fail(f"missing file {path}")
            runs[kind] = figures(path, constraints)
        netlist, netlist_untimed, netlist_ports = runs["netlist"]
        for kind in args.models:
            model, model_untimed, model_ports = runs[kind]
            if set(netlist) != set(model):
                fail(f"{corner} {kind}: the runs time different groups: {sorted(set(netlist) ^ set(model))}")
            for group in sorted(set(netlist_untimed) | set(model_untimed)):
                print(f"views_table: {corner} {kind} untimed: netlist {netlist_untimed.get(group, [])}, "
                      f"model {model_untimed.get(group, [])}")
            if set(netlist_ports) != set(model_ports):
                fail(f"{corner} {kind}: {sorted(set(netlist_ports) ^ set(model_ports))[:5]} timed in one run only")
            for key, value in netlist_ports.items():
                difference = model_ports[key] - value
                if abs(difference) > args.limit:
                    large.append((corner, kind, key[0], key[1], value, model_ports[key], difference))
        for group in GROUPS:
            for quantity in order:
                key = (group, quantity)
                if key in netlist:
                    rows.append((corner, group, quantity, netlist[key],
                                 [runs[kind][0][key] for kind in args.models]))

    # Print the group table in reStructuredText
    header = ["Corner", "Group", "Quantity (ps)", "Netlist+SPEF"]
    for kind in args.models:
        header += [{"model": "Model", "model_derated": "Model, derated"}.get(kind, kind), "Difference"]
    widths = [max(len(title), 12) for title in header]
    widths[0], widths[1], widths[2] = 6, 10, 20
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip())
    print(rule)
    worst = 0.0
    for corner, group, quantity, netlist_value, model_values in rows:
        cells = [corner, f"``{group}``", quantity, f"{netlist_value:.1f}"]
        for value in model_values:
            cells += [f"{value:.1f}", f"{value - netlist_value:+.1f}"]
            worst = max(worst, abs(value - netlist_value))
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    print(f"views_table: largest group difference {worst:.2f} ps")
    for kind in args.models:
        listed = [row for row in large if row[1] == kind]
        print(f"views_table: {kind}: port figures that differ by more than {args.limit} ps: {len(listed)}")
        for corner, _, port, quantity, netlist_value, model_value, difference in \
                sorted(listed, key=lambda row: -abs(row[6]))[:10]:
            print(f"views_table: {kind} {corner} {port} {quantity}: netlist {netlist_value:.1f} "
                  f"model {model_value:.1f} ({difference:+.1f})")


if __name__ == "__main__":
    main()
