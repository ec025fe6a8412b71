#!/usr/bin/env python3
"""Mask layers changed between two GDS files"""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STARTED = time.monotonic()


class Unreadable(Exception):
    pass


def progress(message):
    print(f"mask_changes: {message} ({time.monotonic() - STARTED:.1f} s)", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_names(properties, technology):
    """Names of the PDK's layers by (layer, datatype), from the layer properties and the technology's layer map."""
    names = {}
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise Unreadable(f"missing layer map {path}")
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name = entry.findtext("name") or ""
            source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
            label = re.match(r"^\d+\s*/\s*\d+\s+(.+?)\s*$", name)
            if source and label:
                text = re.sub(r"\s+drawing$", "", label.group(1))
                names[(int(source.group(1)), int(source.group(2)))] = text
        for layer_map in ElementTree.parse(technology).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    except ElementTree.ParseError as error:
        raise Unreadable(f"layer map not parsed: {error}")
    if not names:
        raise Unreadable(f"no layer names in {properties} or {technology}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} not read: {error}")
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            raise Unreadable(f"{path} has no cell {top_name}")
        return layout, cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), "
                         f"name one with --top")
    return layout, tops[0]


def has_shapes(cell, index):
    return index is not None and not cell.begin_shapes_rec(index).at_end()


def flat_texts(layout, cell, index, scale):
    """Every text of the layer, flattened, as (string, x, y) in the first file's database units."""
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    transform = db.ICplxTrans(scale)
    while not iterator.at_end():
        text = iterator.shape().text.transformed(transform * iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def xor_layer(first, second, index_first, index_second, scale, tile, threads):
    """The merged XOR of the layer's flat polygons, computed in tiles on several threads."""
    processor = db.TilingProcessor()
    empty = db.Region()
    if index_first is None:
        processor.input("a", empty)
    else:
        processor.input("a", first[1].begin_shapes_rec(index_first))
    if index_second is None:
        processor.input("b", empty)
    else:
        processor.input("b", second[1].begin_shapes_rec(index_second), db.ICplxTrans(scale))
    difference = db.Region()
    processor.output("o", difference)
    processor.dbu = first[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("layer XOR")
    return difference


def compare(args):
    names = layer_names(args.layer_properties, args.technology)

    # Read both files
    files = []
    for path in (args.first, args.second):
        progress(f"reading {path}")
        if not os.path.isfile(path):
            raise Unreadable(f"missing GDS {path}")
        digest = sha256(path)
        layout, cell = read_layout(path, args.top)
        progress(f"{path}: top cell {cell.name}, {layout.cells()} cells, database unit {layout.dbu} um")
        files.append((layout, cell, digest))
    first, second = files
    if first[1].name != second[1].name:
        raise Unreadable(f"the top cells differ: {first[1].name} and {second[1].name}")
    scale = second[0].dbu / first[0].dbu

    # Pair the layers of both files by layer and datatype
    layers = {}
    for position, (layout, _, _) in enumerate(files):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[position] = index
    if not layers:
        raise Unreadable("neither file has a layer")

    # Compare each layer's polygons and texts
    rows = []
    for key in sorted(layers):
        index_first, index_second = layers[key]
        in_first = has_shapes(first[1], index_first)
        in_second = has_shapes(second[1], index_second)
        if not in_first and not in_second:
            continue
        started = time.monotonic()
        difference = xor_layer(first, second, index_first, index_second, scale, args.tile, args.threads)
        area = difference.area() * first[0].dbu ** 2
        texts_first = flat_texts(first[0], first[1], index_first, 1.0)
        texts_second = flat_texts(second[0], second[1], index_second, scale)
        texts_changed = sum(((texts_first - texts_second) + (texts_second - texts_first)).values())
        changed = not difference.is_empty() or texts_changed > 0
        box = "-"
        if not difference.is_empty():
            bbox = difference.bbox().to_dtype(first[0].dbu)
            box = f"{bbox.left:.3f},{bbox.bottom:.3f},{bbox.right:.3f},{bbox.top:.3f}"
        name = names.get(key, "-")
        rows.append((f"{key[0]}/{key[1]}", name, "yes" if in_first else "no", "yes" if in_second else "no",
                     "yes" if changed else "no", f"{area:.6f}", str(texts_changed), box))
        progress(f"{key[0]}/{key[1]} {name}: {'changed' if changed else 'same'}, XOR {area:.6f} um2, "
                 f"{texts_changed} texts differ, {time.monotonic() - started:.1f} s")

    # Write the table
    with open(args.tsv, "w") as out:
        out.write("# mask changes written by scripts/mask_changes.py\n")
        out.write(f"# first: {args.first} sha256 {first[2]}\n")
        out.write(f"# second: {args.second} sha256 {second[2]}\n")
        out.write(f"# top cell: {first[1].name}, flattened; polygons compared by XOR of the merged layer, "
                  f"texts by string and position\n")
        out.write("layer\tname\tin_first\tin_second\tchanged\txor_area_um2\ttexts_differing\txor_bbox_um\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    progress(f"wrote {args.tsv} ({len(rows)} layers)")

    changed = [f"{row[0]} {row[1]}" for row in rows if row[4] == "yes"]
    summary = f"{len(rows)} layers compared, {len(changed)} changed" + (f": {', '.join(changed)}" if changed else "")
    if args.expect_same and changed:
        print(f"mask_changes: FAIL: the files differ ({summary})")
        return 1
    print(f"mask_changes: {'PASS' if args.expect_same else 'done'} ({summary})")
    return 0


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the earlier layout")
    parser.add_argument("second", help="GDS of the later layout")
    parser.add_argument("--tsv", required=True, help="table of the layers to write")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"),
                        help="KLayout layer properties with the PDK's layer names")
    parser.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"),
                        help="KLayout technology whose layer map names the rest")
    parser.add_argument("--tile", type=float, default=40.0, help="XOR tile size in um")
    parser.add_argument("--threads", type=int, default=2, help="threads of the XOR")
    parser.add_argument("--expect-same", action="store_true", help="exit 1 when a layer differs")
    args = parser.parse_args()
    try:
        return compare(args)
    except (Unreadable, RuntimeError, OSError) as error:
        print(f"mask_changes: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
