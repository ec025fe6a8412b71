#!/usr/bin/env python3
"""Hold slack table with every slack moved"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="endpoint and slack in ns, as scripts/hold_agreement.tcl writes it")
parser.add_argument("--ps", type=float, required=True, help="amount added to every slack")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Copy the table, adding the amount to each slack
moved = 0
with open(args.table) as source, open(args.out, "w") as target:
    for number, line in enumerate(source, 1):
        fields = line.rstrip("\n").split("\t")
        if number == 1 and fields == ["endpoint", "slack_ns"]:
            target.write(line)
            continue
        try:
            slack = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"shift_hold_slacks: line {number} of {args.table} not parsed")
        target.write(f"{fields[0]}\t{slack + args.ps / 1000.0:.6f}\n")
        moved += 1
print(f"shift_hold_slacks: {moved} slacks moved by {args.ps:+.1f} ps into {args.out}")
