#!/usr/bin/env python3
"""Fails a layout stage on any fault in its summary that signoff/pending does not list."""

import argparse
import math
import sys

DESIGN = "alaotra_cf"

# Each figure of the summary, the sign-off check whose pending row covers it, and whether a value is a fault
FIGURES = [
    ("setup_wns_ps", "slack", lambda value: value < 0),
    ("setup_tns_ps", "slack", lambda value: value < 0),
    ("hold_wns_ps", "slack", lambda value: value < 0),
    ("hold_tns_ps", "slack", lambda value: value < 0),
    ("router_violations", "routing", lambda value: value != 0),
    ("wiring_faults", "routing", lambda value: value != 0),
    ("macro_placement_faults", "macros", lambda value: value != 0),
    ("cell_placement_faults", "placement", lambda value: value != 0),
    ("unconnected_supply_pins", "grid", lambda value: value != 0),
    ("unmatched_constraint_warnings", "sdc", lambda value: value != 0),
    ("unconstrained_endpoints", "constrained", lambda value: value != 0),
]


def read_summary(path):
    """Returns the figures of a summary and the problems found in reading it."""
    figures = {}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return figures, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            name, value = fields
            value = float(value)
        except ValueError:
            problems.append(f"{path} line {number} is not a figure: {line!r}")
            continue
        if not math.isfinite(value) or name in figures:
            problems.append(f"{path} line {number} gives {name} as {value:g}, or a second time")
            continue
        figures[name] = value
    return figures, problems


def read_pending(path):
    """Returns the keys of the pending list; a missing list has none."""
    try:
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        return []


def listed(check, pending):
    """Tells whether a row names the check, alone or with an item."""
    key = f"{DESIGN}:{check}"
    return any(row == key or row.startswith(key + ":") for row in pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="a stage summary written by flow/stage_summary.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    print(f"stage gate on {args.summary}")
    figures, problems = read_summary(args.summary)
    pending = read_pending(args.pending)
    failed = 0
    for problem in problems:
        print(f"FAILED  {problem}")
        failed += 1

    for name, check, is_fault in FIGURES:
        key = f"{DESIGN}:{check}"
        if name not in figures:
            print(f"FAILED  {name} is missing")
            failed += 1
            continue
        value = figures[name]
        if not is_fault(value):
            print(f"ok      {name} {value:g}")
        elif listed(check, pending):
            print(f"pending {name} {value:g} (listed under {key})")
        else:
            print(f"FAILED  {name} {value:g} (no row under {key})")
            failed += 1

    for name in sorted(set(figures) - {name for name, _, _ in FIGURES}):
        print(f"FAILED  {name} is not a figure that the gate knows")
        failed += 1

    print("stage gate " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
