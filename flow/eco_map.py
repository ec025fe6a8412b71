#!/usr/bin/env python3
"""ECO cone mapped onto the spare cells' types"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="map the ECO cone with only the spare cells' types")
    parser.add_argument("--cone", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the spares' libraries at the slow corner")
    parser.add_argument("--types", nargs="+", required=True, help="logic cell types of the spare mix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write a library of the spare types alone, so that the mapper can use nothing else
    header = None
    bodies = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n  cell \((\w+)\) \{", text)]
        if header is None:
            header = text[:starts[0].start()]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else text.rstrip().rfind("}")
            if match.group(1) in args.types:
                bodies[match.group(1)] = text[match.start():end]
    missing = set(args.types) - set(bodies)
    if missing:
        sys.exit(f"eco_map: types not found in the libraries: {sorted(missing)}")
    library = Path(args.out).with_name("spare_types.lib")
    library.write_text(header + "".join(bodies[t] for t in args.types) + "\n}\n")
    print(f"eco_map: {len(bodies)} spare types in {library}")

    # Map the cone for area, as the spares have one size each
    script = (f"read_verilog {args.cone}; synth -top eco_cone -flatten; abc -liberty {library}; opt_clean; "
              f"stat -liberty {library}; write_verilog -noattr {args.out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (Path(args.out).with_suffix(".log")).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"eco_map: mapping failed:\n{result.stderr[-2000:]}")

    cells = re.findall(r"^\s*(\w+_ASAP7_75t_R)\s+\S+\s*\(", Path(args.out).read_text(), re.M)
    foreign = sorted(set(cells) - set(args.types))
    if foreign:
        sys.exit(f"eco_map: the mapped cone uses types outside the spare mix: {foreign}")
    for cell_type in sorted(set(cells)):
        print(f"eco_map: {cells.count(cell_type):3d} {cell_type}")
    print(f"eco_map: {len(cells)} gates in {args.out}")


if __name__ == "__main__":
    main()
