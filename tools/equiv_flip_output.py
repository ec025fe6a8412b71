#!/usr/bin/env python3
# Inverted output port in a copy of a flat netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("port")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the inverter or buffer that drives the port
    pattern = re.compile(r"^(\s*)(INV|BUF)(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(%s\)[^;]*;)" % re.escape(args.port),
                         re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"no single inverter or buffer drives {args.port} in {args.netlist}")
    match = found[0]

    # Swap it for its opposite of the same drive
    opposite = {"INV": "BUF", "BUF": "INV"}[match.group(2)]
    cell = opposite + re.sub(r"^x[0-9a-z]+(?=_ASAP7)", "x2", match.group(3))
    print(f"port {args.port}: {match.group(2)}{match.group(3)} replaced by {cell}")
    text = text[:match.start(2)] + cell + text[match.end(3):]

    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
