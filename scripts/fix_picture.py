#!/usr/bin/env python3
# ============================================================================
# fix_picture.py : close-up of a change order's wires and spares
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Picture layers: name, layer, fill, frame, dither (0 solid, 1 hollow)
LAYERS = [
    ("cells",          (1000, 0), 0xdedede, 0xc4c4c4, 0),
    ("spares unused",  (1001, 0), 0xf0c8e4, 0xd0a0c0, 0),
    ("spares used",    (1002, 0), 0xd0209a, 0x900060, 0),
    ("registers",      (1003, 0), 0x9fb8d8, 0x6f88a8, 0),
    ("fix M2",         (1012, 0), 0x2a9d3a, 0x2a9d3a, 0),
    ("fix M3",         (1013, 0), 0x1f5fbf, 0x1f5fbf, 0),
    ("fix M4",         (1014, 0), 0xe07b00, 0xe07b00, 0),
    ("fix M5",         (1015, 0), 0xc02020, 0xc02020, 0),
]
FIX_LAYERS = {"M2": (1012, 0), "M3": (1013, 0), "M4": (1014, 0), "M5": (1015, 0)}
OUTLINE = "OUTLINE"


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE
    config.routing_suffix = ".NET"
    config.routing_datatype = 0
    config.produce_special_routing = False
    config.net_property_name = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="close-up of the nets and spares of a change order")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", required=True, help="change order's spares report")
    parser.add_argument("--prefix", required=True, help="name prefix of the change's nets")
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    with open(args.spares) as handle:
        used = {line.split("\t")[0] for line in handle.read().splitlines()[1:] if line}
    if not used:
        sys.exit("fix_picture: the spares report names no spare")
    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
    window = db.DBox(x1, y1, x2, y2)

    layout = read_def(args.def_file, args.lef)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo(OUTLINE))
    target = {spec: layout.layer(*spec) for _, spec, _, _, _ in LAYERS}
    area = window.to_itype(layout.dbu)

    # Cells in the window, spares and registers apart
    for instance in top.each_inst():
        cell = instance.cell
        if outline is not None and not cell.bbox_per_layer(outline).empty():
            box = cell.bbox_per_layer(outline).transformed(instance.trans)
        else:
            box = instance.bbox()
        if not box.overlaps(area):
            continue
        name = str(instance.property(1) or "")
        if name in used:
            spec = (1002, 0)
        elif name.startswith("spare_i"):
            spec = (1001, 0)
        elif cell.name.startswith(("SDF", "DFF")):
            spec = (1003, 0)
        elif cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            spec = (1000, 0)
        top.shapes(target[spec]).insert(box)

    # Wires of the change's own nets
    wires = 0
    for index in list(layout.layer_indexes()):
        names = layout.get_info(index).name.split(";")
        for layer_name, spec in FIX_LAYERS.items():
            if f"{layer_name}.NET" not in names:
                continue
            for shape in top.shapes(index).each():
                if str(shape.property(1) or "").startswith(args.prefix):
                    top.shapes(target[spec]).insert(shape)
                    wires += 1
    if wires == 0:
        sys.exit(f"fix_picture: no wire of a net named {args.prefix}*")

    keep = set(target.values())
    for index in list(layout.layer_indexes()):
        if index not in keep:
            layout.clear_layer(index)
    for child in list(top.each_child_cell()):
        layout.cell(child).clear()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    view.max_hier()
    for name, (layer, datatype), fill, frame, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    height = int(round(args.width * window.height() / window.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, window, False)
    print(f"fix_picture: {wires} wire shapes of {args.prefix}*, {len(used)} spares, {args.width} x {height} px")


if __name__ == "__main__":
    main()
