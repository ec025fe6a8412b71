#!/usr/bin/env python3
"""Fails a layout stage on negative slack or router violations that signoff/pending does not list."""

import argparse
import sys

COVERS = {"setup_wns_ps": "alaotra_cf:slack", "hold_wns_ps": "alaotra_cf:slack",
          "router_violations": "alaotra_cf:routing"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="a stage summary written by flow/stage_summary.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    with open(args.summary) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    pending = []
    try:
        with open(args.pending) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        pass

    failed = 0
    for name, key in COVERS.items():
        if name not in figures:
            continue
        value = figures[name]
        bad = value > 0 if name == "router_violations" else value < 0
        listed = any(row.startswith(key) for row in pending)
        state = "ok" if not bad else ("pending" if listed else "FAILED")
        print(f"{state:8}{name} {value:g}" + (f" (listed under {key})" if bad and listed else ""))
        failed += bad and not listed
    if not figures:
        print("FAILED  the summary holds no figures")
        failed = 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
