#!/usr/bin/env python3
# Spare flops of a flat netlist renamed after the registers they hold

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bind", required=True, help="the ECO's bind table: spare, cell, function, ...")
    parser.add_argument("--synth", required=True, help="synthesised netlist that names the registers")
    args = parser.parse_args()

    # Register names as synthesis wrote them, by their RTL name
    synth_names = {}
    for name in re.findall(r"^\s*\w+\s+\\(\S+\$\S+)\s+\(", open(args.synth).read(), flags=re.M):
        synth_names[name.split("$")[0]] = name

    # Spare flops that hold a register, from the bind table
    renames = {}
    for line in open(args.bind).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) > 2 and fields[2].startswith("register ") and fields[1] != "-":
            register = fields[2].split()[1]
            if register not in synth_names:
                sys.exit(f"register {register} is not in {args.synth}")
            renames[fields[0]] = synth_names[register]

    text = open(args.netlist).read()
    for spare, name in renames.items():
        text, count = re.subn(r"(^\s*\w+\s+)\\?%s(\s+\()" % re.escape(spare), lambda m: f"{m.group(1)}\\{name} {m.group(2).lstrip()}", text, flags=re.M)
        print(f"instance {spare}: renamed {name} ({count})")
        if count != 1:
            sys.exit(f"instance {spare} is not in {args.netlist} once")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
