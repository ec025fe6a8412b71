#!/usr/bin/env python3
"""Writes a copy of a layout netlist with one scan chain broken, a bad input for scripts/scan_shift_sim.py.

The scan input of the chain's middle flop is tied to the net that feeds the flop before it, so that one flop
drops out of the chain. The shift run must then fail that chain, and the trace must disagree with the stitch
listing.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_shift_sim import Netlist, trace  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement of a cell, found by its name as the netlist spells it."""
    spelled = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    match = re.search(r"\n\s*\S+\s+" + re.escape(spelled) + r"\s*\(", text)
    if not match:
        sys.exit(f"break_scan_chain: instance {name} not found")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops, _ = trace(Netlist(args.netlist), args.chain)
    middle = len(flops) // 2
    with open(args.netlist) as handle:
        text = handle.read()

    # Take the scan input connection of the flop before the middle one
    start, end = statement_span(text, flops[middle - 1])
    earlier = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    start, end = statement_span(text, flops[middle])
    later = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not earlier or not later:
        sys.exit("break_scan_chain: SI connection not found")

    # Tie the middle flop's scan input to it
    broken = text[:start + later.start(1)] + earlier.group(1) + text[start + later.end(1):]
    with open(args.out, "w") as handle:
        handle.write(broken)
    print(f"break_scan_chain: chain {args.chain}, {flops[middle]}/SI tied to {earlier.group(1).strip()}, "
          f"which feeds {flops[middle - 1]}")


if __name__ == "__main__":
    main()
