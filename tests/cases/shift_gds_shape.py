#!/usr/bin/env python3
"""GDS with one extra shape on a base layer"""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"shift_gds_shape: ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True, help="GDS to write, under build/")
    parser.add_argument("--layer", default="11/0", help="layer/datatype of the extra shape (11/0 is Active)")
    parser.add_argument("--size", type=float, default=0.1, help="side of the square shape in um")
    args = parser.parse_args()

    layer, _, datatype = args.layer.partition("/")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    index = layout.layer(int(layer), int(datatype or 0))
    print(f"shift_gds_shape: read {args.gds}, top cell {top.name}")

    # Find an empty spot near the middle so that the whole square shows in the XOR
    extent = top.dbbox()
    side = args.size
    step = 4 * side
    centre_x, centre_y = extent.center().x, extent.center().y
    spot = None
    for ring in range(200):
        for offset_x in range(-ring, ring + 1):
            for offset_y in (-ring, ring) if abs(offset_x) != ring else range(-ring, ring + 1):
                box = db.DBox(centre_x + offset_x * step, centre_y + offset_y * step,
                              centre_x + offset_x * step + side, centre_y + offset_y * step + side)
                if top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)).at_end():
                    spot = box
                    break
            if spot:
                break
        if spot:
            break
    if spot is None:
        fail(f"no empty {side} um square on {args.layer} near the middle of {top.name}")

    # Add the square to the top cell and write the copy
    top.shapes(index).insert(spot)
    layout.write(args.out)
    print(f"shift_gds_shape: added a {side} x {side} um square on {args.layer} at "
          f"({spot.left:.3f}, {spot.bottom:.3f}), {side * side:.6f} um2")
    print(f"shift_gds_shape: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
