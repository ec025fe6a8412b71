#!/usr/bin/env python3
"""GDS of the routed block: the final DEF streamed with the platform's layer map, cells from the kit's GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout, kept as empty cells")
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the technology, with absolute LEF paths
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.cell_gds]
    config.macro_resolution_mode = 2
    config.produce_obstructions = False

    # Leave out the notch's placement blockage, which the technology would stream as a box on a layer of its own
    config.produce_placement_blockages = False

    # Read the DEF; each cell comes from the kit's GDS
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Keep the black boxes empty, and fail on any other cell that has no layout
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name in args.black_box:
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {', '.join(sorted(empty)[:10])}")

    layout.write(args.gds)
    print(f"gds: wrote {args.gds} ({layout.cells()} cells)")


if __name__ == "__main__":
    main()
