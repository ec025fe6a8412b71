#!/usr/bin/env python3
"""Block GDS merged with the banks' layout"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

VT_SUFFIXES = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}


def fail(message):
    print(f"views_gds: ERROR: {message}")
    sys.exit(2)


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not found:
        fail(f"no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [tuple(int(value) for value in pair.split())
                          for pair in re.findall(r"\(\s*([-\d]+\s+[-\d]+)\s*\)", line)]
                return [(x / units, y / units) for x, y in points]
    fail(f"no DIEAREA in {path}")


def kind_of(name, top, bank):
    if name == top:
        return "top"
    if name == bank:
        return "bank"
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return f"kit {vt}"
    if name.endswith("_ASAP7_75t_SRAM"):
        return "kit SRAM-Vt"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--merged", required=True, help="where to write the merged GDS, if a bank layout is found")
    args = parser.parse_args()

    for path in (args.gds, args.lef, args.def_file):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Look for a layout of the bank anywhere in the platform
    print(f"views_gds: looking for {args.bank} in the GDS files under {args.platform}")
    bank_sources = []
    platform_gds = sorted(glob.glob(os.path.join(args.platform, "**", "*.gds*"), recursive=True))
    for path in platform_gds:
        library = db.Layout()
        library.read(path)
        cell = library.cell(args.bank)
        if cell is not None and not cell.is_empty():
            bank_sources.append(path)
    print(f"views_gds: {len(platform_gds)} GDS files in the platform: "
          f"{', '.join(os.path.basename(path) for path in platform_gds)}")
    print(f"views_gds: files with a non-empty {args.bank}: {len(bank_sources)}")

    # Read the block, then each bank layout into the same cells by name
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected [{args.top}]")
    for path in bank_sources:
        layout.read(path)
    if bank_sources:
        layout.write(args.merged)
        print(f"views_gds: wrote {args.merged}")
    else:
        print(f"views_gds: no bank layout, so the merge holds the kit's cells and {args.bank} stays empty")
    top = layout.cell(args.top)

    # Count the cells and their instances in the top by kind
    cells = collections.Counter()
    empty = collections.defaultdict(list)
    for cell in layout.each_cell():
        kind = kind_of(cell.name, args.top, args.bank)
        cells[kind] += 1
        if cell.is_empty():
            empty[kind].append(cell.name)
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[kind_of(instance.cell.name, args.top, args.bank)] += instance.size()
    print(f"views_gds: dbu {layout.dbu} um, {layout.cells()} cells, {layout.layers()} layers")
    print(f"views_gds: {'kind':<12} {'cells':>6} {'instances':>10} {'empty':>6}")
    for kind in sorted(cells):
        print(f"views_gds: {kind:<12} {cells[kind]:>6} {instances[kind]:>10} {len(empty[kind]):>6}")
    for kind in sorted(empty):
        if empty[kind]:
            print(f"views_gds: empty {kind}: {', '.join(sorted(empty[kind])[:10])}")
    others = sorted(cell.name for cell in layout.each_cell() if kind_of(cell.name, args.top, args.bank) == "other")
    if others:
        print(f"views_gds: other cells: {', '.join(others[:10])}{' ...' if len(others) > 10 else ''}")

    # List the top cell's own shapes, which are not part of any cell's layout
    for layer_index in layout.layer_indexes():
        own = top.shapes(layer_index)
        if own.size():
            info = layout.get_info(layer_index)
            print(f"views_gds: top cell's own shapes on {info.layer}/{info.datatype}: {own.size()}")

    # Compare the bounding box with the abstract and the DEF
    box = top.dbbox()
    width, height = lef_size(args.lef, args.top)
    die = def_die(args.def_file)
    die_width = max(x for x, _ in die) - min(x for x, _ in die)
    die_height = max(y for _, y in die) - min(y for _, y in die)
    print(f"views_gds: bounding box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f}")
    print(f"views_gds: LEF SIZE {width:.3f} x {height:.3f}")
    print(f"views_gds: DEF DIEAREA {' '.join(f'({x:g} {y:g})' for x, y in die)}, "
          f"extent {die_width:.3f} x {die_height:.3f}")
    print(f"views_gds: box less LEF: left {box.left:.3f} bottom {box.bottom:.3f} "
          f"right {box.right - width:.3f} top {box.top - height:.3f} um")

    # Find shapes that reach into the notch, taken as the bounding box less the die polygon
    die_region = db.Region(db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in die]))
    outside = db.Region(top.bbox()) - die_region
    print(f"views_gds: area inside the bounding box but outside the die: {outside.area() * layout.dbu ** 2:.1f} um2")
    reaching = collections.Counter()
    for layer_index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec(layer_index))
        overlap = shapes & outside
        if not overlap.is_empty():
            info = layout.get_info(layer_index)
            reaching[f"{info.layer}/{info.datatype}"] = overlap.area() * layout.dbu ** 2
    if reaching:
        for layer, area in sorted(reaching.items()):
            print(f"views_gds: shapes outside the die on {layer}: {area:.3f} um2")
    else:
        print("views_gds: no shape outside the die polygon (notch empty)")
    print("views_gds: done")


if __name__ == "__main__":
    main()
