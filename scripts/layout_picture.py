#!/usr/bin/env python3
"""Layout picture of alaotra_cf from a DEF, drawn with KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import spare_report

# Layer, fill colour, frame colour, dither pattern
STYLES = {
    "floorplan": [
        ("OUTLINE", 0x000000, 0xffffff, 1),
        ("M4.OBS", 0x2c4a66, 0x9fd3ff, 0),
        ("PLACEMENT_BLK", 0x553344, 0x885566, 5),
        ("M5", 0x803030, 0x803030, 0),
        ("M8", 0x604890, 0x604890, 0),
        ("M9", 0xc0c040, 0xc0c040, 0),
        ("M4.PIN", 0x40ff40, 0x40ff40, 0),
        ("M5.PIN", 0x40ff40, 0x40ff40, 0),
        ("M6.PIN", 0x40ffff, 0x40ffff, 0),
    ],
    "placed": [
        ("OUTLINE", 0x000000, 0xffffff, 1),
        ("M1", 0x406080, 0x406080, 0),
        ("M4.OBS", 0x4a6f8a, 0x9fd3ff, 0),
        ("PLACEMENT_BLK", 0x553344, 0x885566, 5),
        ("M9", 0xc0c040, 0xc0c040, 0),
        ("M4.PIN", 0x40ff40, 0x40ff40, 0),
        ("M5.PIN", 0x40ff40, 0x40ff40, 0),
        ("M6.PIN", 0x40ffff, 0x40ffff, 0),
    ],
    "routed": [
        ("M4.OBS", 0xd8dde8, 0x556688, 0),
        ("M2", 0x4060c0, 0x4060c0, 0),
        ("M3", 0x40a060, 0x40a060, 0),
        ("M4", 0xc0a020, 0xc0a020, 0),
        ("M5", 0xc06030, 0xc06030, 0),
        ("M6", 0xa040a0, 0xa040a0, 0),
        ("M7", 0x30a0b0, 0x30a0b0, 0),
    ],
    "spares": [
        ("M4.OBS", 0x2c4a66, 0x9fd3ff, 0),
        ("PLACEMENT_BLK", 0x553344, 0x885566, 5),
    ],
}
SPARE_COLOUR = 0xff40ff
FLOP_COLOUR = 0x384048
CLUSTER_COLOUR = 0xffd040
USED_COLOUR = 0xffff00


def hsv(hue):
    """A bright colour of the given hue, as 0xRRGGBB."""
    sector, rest = divmod(hue % 360, 60)
    rising = int(255 * rest / 60)
    falling = 255 - rising
    red, green, blue = [(255, rising, 0), (falling, 255, 0), (0, 255, rising), (0, falling, 255), (rising, 0, 255),
                        (255, 0, falling)][sector]
    return (red << 16) | (green << 8) | blue


def outline(view, shape, colour, dither):
    """A marker over the view in one colour, hollow with dither pattern 1."""
    marker = lay.Marker(view)
    marker.set(shape)
    marker.color = colour
    marker.frame_color = colour
    marker.dither_pattern = dither
    return marker


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--style", choices=sorted(STYLES), default="floorplan")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversampling", type=int, default=1,
                        help="render this many pixels a side for each pixel, so that dense wiring shades instead of filling")
    parser.add_argument("--mark-prefix", help="mark every placed instance whose name starts with this")
    parser.add_argument("--chains", help="scan chain report (scripts/scan_chain_report.py); draw each chain in shift order")
    parser.add_argument("--mark-spares", action="store_true",
                        help="outline every spare cell; the spares style always does, with the flops and clusters")
    parser.add_argument("--mark-used", help="an ECO's bind table (flow/eco_bind.py); mark the spares that it uses")
    parser.add_argument("--cluster-radius", type=float, default=40.0,
                        help="radius in um of the circle drawn round each spare cluster in the spares style")
    args = parser.parse_args()

    # Load the DEF with the technology, cell and bank LEFs
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Show only the layers of the chosen style
    styles = {name: (fill, frame, dither) for name, fill, frame, dither in STYLES[args.style]}
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source.split(" ")[0]
        if name in styles:
            fill, frame, dither = styles[name]
            properties.visible = True
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            shown += 1
        else:
            properties.visible = False
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown == 0:
        sys.exit("layout_picture: none of the style's layers is in the layout")
    markers = []

    # Mark the signal pins, which are too small to see at this scale
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    marked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not (info.name or "").endswith(".PIN") or info.name.startswith("M9"):
            continue
        for shape in top.shapes(index).each():
            marker = lay.Marker(view)
            marker.set(shape.dbbox().enlarged(1.2, 1.2))
            marker.color = 0x40ff40
            marker.frame_color = 0x40ff40
            marker.dither_pattern = 0
            markers.append(marker)
            marked += 1

    # Mark the named instances, such as an ECO's, by their placed origin
    if args.mark_prefix:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = re.findall(r"^\s*- (%s\S*) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(args.mark_prefix),
                            text, re.M)
        if not places:
            sys.exit(f"layout_picture: no placed instance starts with {args.mark_prefix}")
        for name, x, y in places:
            marker = lay.Marker(view)
            marker.set(db.DBox(int(x) / units, int(y) / units, int(x) / units, int(y) / units).enlarged(1.5, 1.5))
            marker.color = 0xff3030
            marker.frame_color = 0xff3030
            marker.dither_pattern = 0
            markers.append(marker)
        print(f"layout_picture: {len(places)} instances marked")

    # Draw each scan chain through its flops' placed origins, a colour a chain
    if args.chains:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        origins = {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, x, y in
                   re.findall(r"^\s*- (\S+) SDFH\S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}
        chains = {}
        for line in open(args.chains):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "chain":
                continue
            chains.setdefault(int(fields[0]), []).append(origins[fields[2]])
        if not chains:
            sys.exit(f"layout_picture: no chain in {args.chains}")
        for chain, points in sorted(chains.items()):
            hue = chain * 360 // len(chains)
            marker = lay.Marker(view)
            marker.set(db.DPath([db.DPoint(x, y) for x, y in points], 0.15))
            colour = hsv(hue)
            marker.color = colour
            marker.frame_color = colour
            marker.dither_pattern = 0
            markers.append(marker)
        print(f"layout_picture: {len(chains)} scan chains drawn")

    # Outline the spare cells, and in the spares style draw the flops faintly and each cluster's reach
    if args.mark_spares or args.style == "spares":
        spare_report.PROGRAM[0] = "layout_picture"
        try:
            macros = spare_report.read_lefs(args.lef)
            design = spare_report.read_def(args.def_file)
            placed = spare_report.sort_components(design, macros)
        except spare_report.Unreadable as error:
            sys.exit(f"layout_picture: {error}")
        if not placed["spares"]:
            sys.exit(f"layout_picture: no spare cell in {args.def_file}")
        _, centroids = spare_report.cluster_centroids(placed["spares"])
        if args.style == "spares":
            # Draw the die outline from the top cell alone, since the cells' own outlines would fill the core
            for index in layout.layer_indexes():
                if layout.get_info(index).name == "OUTLINE":
                    for shape in top.shapes(index).each():
                        markers.append(outline(view, shape.dpolygon, 0xffffff, 1))
            for _, x, y in placed["flops"]:
                markers.append(outline(view, db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1), FLOP_COLOUR, 0))
            for x, y in centroids.values():
                reach = db.DBox(x - args.cluster_radius, y - args.cluster_radius,
                                x + args.cluster_radius, y + args.cluster_radius)
                markers.append(outline(view, db.DPolygon.ellipse(reach, 90), CLUSTER_COLOUR, 1))
                markers.append(outline(view, db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0), CLUSTER_COLOUR, 0))
        for spare in placed["spares"].values():
            markers.append(outline(view, db.DBox(*spare["box"]), SPARE_COLOUR, 1))
        print(f"layout_picture: {len(placed['spares'])} spare cells in {len(centroids)} clusters marked")

    # Mark the spares that an ECO uses, larger and in their own colour
    if args.mark_used:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        used = {line.split("\t")[0] for line in open(args.mark_used).read().splitlines()[1:]
                if line.startswith("spare_")}
        places = {name: (int(x) / units, int(y) / units) for name, x, y in
                  re.findall(r"^\s*- (spare_\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)
                  if name in used}
        if len(places) != len(used):
            sys.exit(f"layout_picture: {len(used) - len(places)} used spares of {args.mark_used} are not placed")
        for x, y in places.values():
            markers.append(outline(view, db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0), USED_COLOUR, 0))
        print(f"layout_picture: {len(places)} used spares marked")

    # Keep the picture's shape to the die's
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    frame = box.enlarged(box.width() * 0.01, box.height() * 0.01)
    view.zoom_box(frame)
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image_with_options(args.png, args.width, height, 0, args.oversampling, 0, frame, False)
    print(f"layout_picture: {args.png} ({args.width} x {height}, {shown} layers, {marked} pins marked)")


if __name__ == "__main__":
    main()
