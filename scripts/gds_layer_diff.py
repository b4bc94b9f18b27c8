#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py : compares two GDS files layer by layer
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def stop(message):
    print(f"GDS LAYER DIFF ERROR: {message}")
    sys.exit(2)


def layer_names(path):
    names = {}
    if not path:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer properties {path}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"\s+", " ", name)
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells, so name one with --top")
        top = tops[0]
    return layout, top


# Properties (net names, instance names) are no part of the mask, so they
# are left out of every shape and instance that is compared.
def bare(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"polygon {shape.polygon}"


def shapes_by_cell(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return {}
    return {cell.name: Counter(bare(shape) for shape in cell.shapes(index).each())
            for cell in layout.each_cell() if not cell.shapes(index).is_empty()}


def instances_by_cell(layout):
    return {cell.name: sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                              for instance in cell.each_inst())
            for cell in layout.each_cell()}


def main():
    default_names = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer (exit 0 equal, 1 differs, 2 error).")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--names", default=default_names if os.path.isfile(default_names) else None,
                        help="KLayout layer properties that name the layers")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.names)
    first, first_top = read(args.first, args.top)
    second, second_top = read(args.second, args.top or first_top.name)
    if abs(first.dbu - second.dbu) > 1e-12:
        stop(f"database units differ: {first.dbu} and {second.dbu}")

    keys = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    if not keys:
        stop("neither file holds a layer")

    # Shapes are compared cell by cell. Where that finds a change, or the two
    # hierarchies differ, the layer is also XORed flat in deep mode for its
    # area, since a cell-level count cannot place a moved instance.
    same_tree = instances_by_cell(first) == instances_by_cell(second)
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    shapes_seen = 0
    for key in keys:
        mine, theirs = shapes_by_cell(first, key), shapes_by_cell(second, key)
        shapes_seen += sum(sum(shapes.values()) for shapes in mine.values()) + sum(sum(shapes.values()) for shapes in theirs.values())
        changed = sum(sum(((mine.get(name, Counter()) - theirs.get(name, Counter())) +
                           (theirs.get(name, Counter()) - mine.get(name, Counter()))).values())
                      for name in mine.keys() | theirs.keys())
        area = None
        if changed or not same_tree:
            regions = []
            for layout, top in ((first, first_top), (second, second_top)):
                index = layout.find_layer(*key)
                regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            area = (regions[0] ^ regions[1]).area() * first.dbu * first.dbu
        status = "equal" if changed == 0 and not area else "differs"
        rows.append((f"{key[0]}/{key[1]}", names.get(key) or "-", status, changed, area))
    if shapes_seen == 0:
        stop(f"{first_top.name} holds no shape in either file")
    if not same_tree:
        print("note: the cell hierarchies differ, so the shape counts compare cells of the same name")

    # Table and verdict
    print(f"{'layer':<8} {'name':<18} {'status':<8} {'shapes':>8} {'xor area um2':>13}")
    for layer, name, status, changed, area in rows:
        shown = "-" if area is None else f"{area:.6f}"
        print(f"{layer:<8} {name:<18} {status:<8} {changed:>8} {shown:>13}")
    differing = [row for row in rows if row[2] == "differs"]
    seconds = time.time() - started
    if differing:
        print(f"GDS LAYER DIFF FAIL: {len(differing)} of {len(rows)} layers differ "
              f"({', '.join(row[0] for row in differing)}), top cell {first_top.name}, {seconds:.0f} s")
        sys.exit(1)
    print(f"GDS LAYER DIFF PASS: all {len(rows)} layers equal, top cell {first_top.name}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
