#!/usr/bin/env python3
"""Changed nets' new wiring spliced into the edited layout"""

import argparse
import re
import sys
from pathlib import Path


def net_blocks(lines):
    """Every entry of the NETS section, by its unescaped name, as (first line, last line) indices"""
    blocks = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return blocks, start, end


def main():
    parser = argparse.ArgumentParser(description="put the routed changed nets into the edited layout")
    parser.add_argument("--edited", required=True, help="layout with the ECO's connections and no wires on them")
    parser.add_argument("--routed", required=True, help="scratch layout where only the changed nets were routed")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    changed = [n.replace("\\", "") for n in Path(args.changed).read_text().split()]
    edited_blocks, _, _ = net_blocks(edited)
    routed_blocks, _, _ = net_blocks(routed)

    replacements = {}
    for name in changed:
        if name not in edited_blocks or name not in routed_blocks:
            sys.exit(f"eco_splice: net {name} is missing from one of the layouts")
        first, last = routed_blocks[name]
        replacements[edited_blocks[name][0]] = (edited_blocks[name][1], routed[first:last + 1])

    # Every other line of the edited layout stays as it is
    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, block = replacements[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    Path(args.out).write_text("".join(out))
    wired = sum(1 for first, block in replacements.values() if any("ROUTED" in line for line in block))
    print(f"eco_splice: {len(replacements)} changed nets taken from {args.routed}, {wired} of them with wires")


if __name__ == "__main__":
    main()
