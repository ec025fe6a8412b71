#!/usr/bin/env python3
"""Scan chains of a layout DEF in shift order, each flop with its clock leaf."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402

CHAIN_CELLS = ("BUF", "HB", "INV", "CKINV", "DLL")
LEAF_OUTPUTS = ("Y", "GCLK")


def fail(message):
    print(f"scan_chain_report: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", help="chain report to write")
    parser.add_argument("--header", default="", help="lines to put at the head of the report")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"missing file {args.def_file}")
    print(f"scan_chain_report: reading {args.def_file}")
    design = Def(args.def_file)
    pin_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def master(inst):
        return design.components.get(inst, {}).get("master", "")

    # Take each flop's leaf, the buffer or clock gate that drives its clock pin
    def leaf_of(flop):
        net = pin_net.get((flop, "CLK"))
        drivers = [inst for inst, pin in design.nets.get(net, []) if inst != "PIN" and pin in LEAF_OUTPUTS]
        return drivers[0] if len(drivers) == 1 else "none"

    # Follow a net to the next scan input or scan output, through buffers, hold cells and lock-up latches
    def follow(net):
        reached = []
        latches = []
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        reached.append("PIN:" + pin)
                elif pin == "SI" and master(inst).startswith("SDFH"):
                    reached.append(inst)
                elif pin in ("A", "D") and depth < 16 and master(inst).startswith(CHAIN_CELLS):
                    if master(inst).startswith("DLL"):
                        latches.append(inst)
                    pending.append((pin_net.get((inst, "Y" if pin == "A" else "Q")), depth + 1))
        return (reached[0] if len(reached) == 1 else None), latches

    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    if not flops:
        fail("no scan flops")
    chains = []
    seen = set()
    for chain in range(args.chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            fail(f"scan_in[{chain}] drives nothing")
        members = []
        while True:
            step, latches = follow(net)
            if step is None:
                fail(f"chain {chain} is broken after {len(members)} flops")
            if step.startswith("PIN:"):
                if step != f"PIN:scan_out[{chain}]":
                    fail(f"chain {chain} ends at {step[4:]}")
                break
            if step in seen or len(members) > len(flops):
                fail(f"chain {chain} runs through {step} twice")
            seen.add(step)
            members.append((step, leaf_of(step), latches))
            net = pin_net.get((step, "QN"))
        chains.append(members)
    if seen != flops:
        fail(f"{len(flops - seen)} scan flops are in no chain")

    # Count each chain's leaves and the runs that they make; a leaf taken in two runs breaks the order
    failures = 0
    lengths = [len(members) for members in chains]
    for chain, members in enumerate(chains):
        leaves = {leaf for _, leaf, _ in members}
        runs = sum(1 for i, m in enumerate(members) if i == 0 or m[1] != members[i - 1][1])
        latches = sum(len(m[2]) for m in members)
        state = "ok" if runs == len(leaves) and "none" not in leaves else "FAILED"
        failures += state != "ok"
        print(f"chain {chain:2d}: {len(members):5d} flops, {len(leaves):4d} leaves in {runs:4d} runs, "
              f"{latches} lock-up latches  {state}")
    spread = max(lengths) - min(lengths)
    print(f"scan_chain_report: {len(seen)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)} "
          f"(spread {spread})")

    if args.out:
        with open(args.out, "w") as out:
            if args.header:
                out.write(args.header.rstrip("\n") + "\n")
            out.write("# chain\tlength\tscan_in\tscan_out\n")
            for chain, members in enumerate(chains):
                out.write(f"# {chain}\t{len(members)}\tscan_in[{chain}]\tscan_out[{chain}]\n")
            out.write("chain\tposition\tflop\tleaf\tlock_up_latch\n")
            for chain, members in enumerate(chains):
                for position, (flop, leaf, latches) in enumerate(members):
                    out.write(f"{chain}\t{position}\t{flop}\t{leaf}\t{' '.join(latches) or '-'}\n")
        print(f"scan_chain_report: wrote {args.out}")

    if failures:
        print(f"scan_chain_report: FAIL: {failures} chains take a clock leaf in more than one run")
        return 1
    print("scan_chain_report: PASS, every chain takes each clock leaf in one run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
