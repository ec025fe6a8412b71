#!/usr/bin/env python3
# Output ports off a flat netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]

    for port in args.ports:
        # Drop the port from the module header
        name = re.escape(port)
        header, listed = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (name, name), "", header, count=1)

        # Drop its declarations and the assigns that drive it
        body, declared = re.subn(r"^\s*(output|wire)\s+(\[[^\]]*\]\s*)?%s\s*;\n" % name, "", body, flags=re.M)
        body, assigned = re.subn(r"^\s*assign\s+%s(\s*\[[^\]]*\])?\s*=[^;]*;\n" % name, "", body, flags=re.M)

        # Drop the buffers and inverters whose output drives the port alone
        pin_y = r"\.Y\(\s*%s(\s*\[\d+\])?\s*\)" % name
        pin_a = r"\.A\([^()]*\)"
        body, buffered = re.subn(r"^\s*(BUF|INV|HB)\w*\s+\S+\s*\(\s*(%s\s*,\s*%s|%s\s*,\s*%s)\s*\)\s*;\n"
                                 % (pin_a, pin_y, pin_y, pin_a), "", body, flags=re.M)
        assigned += buffered

        # Refuse a port that a cell still drives or reads
        left = len(re.findall(r"\b%s\b" % name, body))
        print(f"port {port}: {declared} declarations and {assigned} assigns removed, {left} uses left")
        if listed != 1 or declared < 1 or left:
            sys.exit(f"port {port} cannot be removed from {args.netlist}")

    with open(args.output, "w") as file:
        file.write(header + body)


if __name__ == "__main__":
    main()
