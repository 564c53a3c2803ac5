"""Layer-by-layer comparison of two GDS files of one design, flattened from the top cell."""

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Layers of the wiring: a metal or via, drawn, pin, text or fill
WIRING_LAYER = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")
WIRING_PURPOSES = {"drawing", "pin", "text", "label", "filler", "nofill"}

FIELDS = ["layer", "name", "kind", "result", "xor_area_um2", "xor_polygons", "texts_differing", "compared_by"]


class CompareError(Exception):
    pass


def kit_layer_names(path):
    """Name of every layer/datatype in the kit's layer properties, such as Metal1.drawing for 8/0."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"no layer names in {path}")
    return names


def layer_kind(name):
    if name is None:
        return "base"
    layer, _, purpose = name.partition(".")
    return "wiring" if WIRING_LAYER.match(layer) and purpose in WIRING_PURPOSES else "base"


def allowed_layers(specs, layers, names):
    """Layers that may change: the wiring by default, else those named (Metal2, Metal2.drawing or 10/0)."""
    if not specs:
        return {key for key in layers if layer_kind(names.get(key)) == "wiring"}
    allowed = set()
    for spec in specs:
        matched = set()
        for key in layers | set(names):
            name = names.get(key, "")
            if spec in (name, name.partition(".")[0], f"{key[0]}/{key[1]}"):
                matched.add(key)
        if not matched:
            raise CompareError(f"--allow {spec} names no layer of the kit or of either file")
        allowed |= matched
    return allowed


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layers_with_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def layers_below(layout, cell_indexes):
    """Layers that any shape under these cells lies on."""
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not layout.cell(cell).bbox(index).empty() for cell in cell_indexes):
            found.add((info.layer, info.datatype))
    return found


def suspect_layers(layout_a, top_a, layout_b, top_b):
    """Layers on which some cell's own shapes, or some cell's instances, differ between the files.

    Where every cell of the two hierarchies has the same shapes on a layer and every cell places the
    same instances, the flattened layers are equal, so only these layers need the flat comparison."""
    diff = db.LayoutDiff()
    suspect = set()
    layer = [None]
    cells = {"a": set(), "b": set()}

    def shape_differs(*_):
        suspect.add(layer[0])

    def begin_layer(info, *_):
        layer[0] = (info.layer, info.datatype)

    def layer_in_one(info, *_):
        suspect.add((info.layer, info.datatype))

    diff.on_begin_layer = begin_layer
    diff.on_layer_in_a_only = layer_in_one
    diff.on_layer_in_b_only = layer_in_one
    for shape in ["polygon", "box", "path", "text", "edge", "edge_pair"]:
        setattr(diff, f"on_{shape}_in_a_only", shape_differs)
        setattr(diff, f"on_{shape}_in_b_only", shape_differs)
    diff.on_instance_in_a_only = lambda instance, *_: cells["a"].add(instance.cell_index)
    diff.on_instance_in_b_only = lambda instance, *_: cells["b"].add(instance.cell_index)
    diff.on_cell_in_a_only = lambda cell: cells["a"].add(cell.cell_index())
    diff.on_cell_in_b_only = lambda cell: cells["b"].add(cell.cell_index())

    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties \
        | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
    diff.compare(top_a, top_b, flags)
    suspect |= layers_below(layout_a, cells["a"]) | layers_below(layout_b, cells["b"])
    return suspect


def holds_texts(layout, top, index):
    if index is None:
        return False
    for cell in [top.cell_index()] + list(top.called_cells()):
        if next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None) is not None:
            return True
    return False


def text_spots(store, top, index):
    """Each text as a 2 x 2 dbu box that carries its string, so that a boolean with the same-properties
    constraint tells a moved or renamed text."""
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, 1)


def flat_compare(store, layout_a, top_a, index_a, layout_b, top_b, index_b):
    """Area and polygon count of the XOR of the flattened layers, and the text spots in one file only."""
    region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
    region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
    xor = region_a ^ region_b
    area = xor.area() * layout_a.dbu * layout_a.dbu

    texts = 0
    if holds_texts(layout_a, top_a, index_a) or holds_texts(layout_b, top_b, index_b):
        spots_a = text_spots(store, top_a, index_a) if index_a is not None else db.Region()
        spots_b = text_spots(store, top_b, index_b) if index_b is not None else db.Region()
        same = db.Region.SamePropertiesConstraint
        texts = spots_a.not_(spots_b, same).count() + spots_b.not_(spots_a, same).count()
    return area, xor.count(), texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS to compare with it")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--allow", action="append", metavar="LAYER",
                        help="layer that may change (Metal2, Metal2.drawing or 10/0); default every metal and via")
    parser.add_argument("--flat", action="store_true", help="XOR every layer, also those whose cells are equal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--csv", help="write the rows here too")
    args = parser.parse_args()

    started = time.time()
    try:
        names = kit_layer_names(Path(os.environ["PDK_ROOT"]) / KIT_LAYERS)
        layout_a, top_a = read_layout(args.before, args.top)
        layout_b, top_b = read_layout(args.after, args.top)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CompareError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        read = time.time() - started

        layers_a = layers_with_shapes(layout_a, top_a)
        layers_b = layers_with_shapes(layout_b, top_b)
        layers = set(layers_a) | set(layers_b)
        allowed = allowed_layers(args.allow, layers, names)
        suspect = layers if args.flat else suspect_layers(layout_a, top_a, layout_b, top_b) & layers

        store = db.DeepShapeStore()
        store.threads = args.threads
        rows = []
        for key in sorted(layers):
            name = names.get(key)
            row = {"layer": f"{key[0]}/{key[1]}", "name": name or "(not in the kit)", "kind": layer_kind(name),
                   "xor_area_um2": 0.0, "xor_polygons": 0, "texts_differing": 0, "compared_by": "cells"}
            if key in suspect:
                area, polygons, texts = flat_compare(store, layout_a, top_a, layers_a.get(key),
                                                     layout_b, top_b, layers_b.get(key))
                row.update(xor_area_um2=area, xor_polygons=polygons, texts_differing=texts, compared_by="flat xor")
            changed = row["xor_polygons"] or row["texts_differing"]
            if not changed:
                row["result"] = "same"
            elif key in allowed:
                row["result"] = "changed"
            else:
                row["result"] = "CHANGED, not allowed"
            rows.append(row)
    except (CompareError, OSError, RuntimeError, KeyError) as error:
        print(f"mask compare: FAIL: {error}", file=sys.stderr)
        return 2

    # Table
    print(f"{'layer':>7}  {'name':<22} {'kind':<7} {'result':<21} {'XOR um2':>12} {'polygons':>9} {'texts':>7}  compared by")
    for row in rows:
        print(f"{row['layer']:>7}  {row['name']:<22} {row['kind']:<7} {row['result']:<21} "
              f"{row['xor_area_um2']:>12.4f} {row['xor_polygons']:>9} {row['texts_differing']:>7}  {row['compared_by']}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS)
            writer.writeheader()
            writer.writerows(rows)

    changed = [row for row in rows if row["result"] != "same"]
    refused = [row for row in changed if row["result"] != "changed"]
    seconds = time.time() - started
    print(f"{len(layers)} layers, {len(suspect)} compared flat, {seconds:.1f} s ({read:.1f} s reading)")
    if refused:
        print("mask compare: FAIL: changed outside the allowed layers: "
              + ", ".join(f"{row['name']} ({row['layer']})" for row in refused))
        return 1
    if changed:
        print("mask compare: PASS: changed, all allowed: "
              + ", ".join(f"{row['name']} ({row['layer']})" for row in changed))
    else:
        print("mask compare: PASS: no layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
