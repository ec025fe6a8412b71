#!/usr/bin/env python3
"""Writes clock_skewed.def, a bad input for scripts/clock_report.tcl.

A small placed design with one bank, its command and read registers, four flops on the clock port and a fifth behind a string of twelve
buffers, so that the skew is far beyond its target. The report must fail on it.
"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
BUFFERS = 12
CELL = "_ASAP7_75t_R"


def um(value):
    return int(round(value * 1000))


def main():
    components = [("u_bank", "fakeram_256x64", 60.0, 5.0)]
    nets = {"clk": [("PIN", "clk")], "din": [("PIN", "din")], "dout": [("PIN", "dout")]}

    # Chain the buffers that delay the late flop's clock
    previous = "clk"
    for index in range(BUFFERS):
        name = f"u_delay_{index}"
        components.append((name, "BUFx2" + CELL, 5.0 + 3.0 * index, 40.0))
        nets[previous].append((name, "A"))
        previous = f"clk_delay_{index}"
        nets[previous] = [(name, "Y")]

    # Connect the flops in a line from din to dout
    flops = [("u_in", "clk"), ("u_mid", "clk"), ("u_late", previous), ("u_pre", "clk"), ("u_out", "clk")]
    data = "din"
    for index, (name, clock) in enumerate(flops):
        components.append((name, "DFFHQNx1" + CELL, 5.0 + 8.0 * index, 10.0))
        nets[clock].append((name, "CLK"))
        nets[data].append((name, "D"))
        data = "dout" if index == len(flops) - 1 else f"q_{name}"
        nets.setdefault(data, []).append((name, "QN"))
    nets["clk"].append(("u_bank", "clk"))

    # Give the bank a command register and a read register
    nets["q_u_in"].append(("u_bank", "ce_in"))
    components.append(("u_read", "DFFHQNx1" + CELL, 45.0, 10.0))
    nets["clk"].append(("u_read", "CLK"))
    nets["bank_read"] = [("u_bank", "rd_out[0]"), ("u_read", "D")]
    nets["q_u_read"] = [("u_read", "QN")]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_skewed ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {um(100)} {um(60)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for pin, direction, x in (("clk", "INPUT", 50.0), ("din", "INPUT", 2.0), ("dout", "OUTPUT", 98.0)):
        lines += [f"    - {pin} + NET {pin} + DIRECTION {direction} + USE {'CLOCK' if pin == 'clk' else 'SIGNAL'}",
                  f"      + LAYER M4 ( -12 0 ) ( 12 84 ) + PLACED ( {um(x)} 0 ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN", ""]

    with open(os.path.join(HERE, "clock_skewed.def"), "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
