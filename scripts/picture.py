#!/usr/bin/env python3
# ============================================================================
# picture.py : small layout picture of one level
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Picture layers
# ============================================================================

# Derived layers, drawn in this order: name, layer, fill, frame, dither
# pattern (0 solid, 1 hollow, 2 dotted)
LAYERS = [
    ("tap and fill", (1003, 0), 0xe6e6e6, 0xe6e6e6, 0),
    ("decap",       (1004, 0), 0xd4e8cc, 0xd4e8cc, 0),
    ("spare",       (1005, 0), 0xd0209a, 0x900060, 0),
    ("logic RVT",   (1000, 0), 0xb0b0b0, 0x909090, 0),
    ("logic LVT",   (1001, 0), 0x7fa7d9, 0x5f87b9, 0),
    ("logic SLVT",  (1002, 0), 0xe8915a, 0xc8713a, 0),
    ("tile",        (1010, 0), 0x9cc79c, 0x3c7c3c, 0),
    ("memory",      (1011, 0), 0xd9b44a, 0x8a6a10, 0),
    ("strap M5",    (1030, 0), 0xc03030, 0xc03030, 0),
    ("mesh M8",     (1031, 0), 0xc08080, 0xc08080, 1),
    ("mesh M9",     (1032, 0), 0x8080c0, 0x8080c0, 1),
]

THRESHOLD = {"R": (1000, 0), "L": (1001, 0), "SL": (1002, 0)}
OUTLINE = "OUTLINE"


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    config.routing_suffix = ".NET"
    config.routing_datatype = 0
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name, purposes):
    """Layers that the LEF/DEF reader named after a routing layer and purpose."""
    wanted = {f"{name}.{purpose}" for purpose in purposes}
    return [index for index in layout.layer_indexes()
            if wanted & set(layout.get_info(index).name.split(";"))]


# ============================================================================
# Picture layout
# ============================================================================

def build(layout, tile_master, memories):
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo(OUTLINE))
    target = {spec: layout.layer(*spec) for _, spec, _, _, _ in LAYERS}

    # Instances as filled boxes, standard cells by threshold
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if outline is not None and not cell.bbox_per_layer(outline).empty():
            box = cell.bbox_per_layer(outline).transformed(instance.trans)
        else:
            box = instance.bbox()
        if name == tile_master:
            spec = (1010, 0)
        elif name in memories:
            spec = (1011, 0)
        elif name.startswith("DECAP"):
            spec = (1004, 0)
        elif str(instance.property(1) or "").startswith("spare_i"):
            spec = (1005, 0)
        elif name.startswith(("TAPCELL", "FILLER")):
            spec = (1003, 0)
        else:
            threshold = name.rsplit("_", 1)[-1]
            spec = THRESHOLD.get(threshold, (1000, 0))
        top.shapes(target[spec]).insert(box)

    # Supply straps
    for layer_name, spec, purposes in (("M5", (1030, 0), ("SPNET",)),
                                       ("M8", (1031, 0), ("SPNET",)),
                                       ("M9", (1032, 0), ("SPNET",))):
        for index in find_layer(layout, layer_name, purposes):
            top.shapes(target[spec]).insert(top.shapes(index))

    # Only the picture layers stay
    keep = set(target.values())
    for index in list(layout.layer_indexes()):
        if index not in keep:
            layout.clear_layer(index)
    for child in list(top.each_child_cell()):
        layout.cell(child).clear()
    return top


# ============================================================================
# Drawing
# ============================================================================

def draw(layout, top, out, width, shown):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    view.max_hier()
    for name, (layer, datatype), fill, frame, dither in LAYERS:
        if name not in shown:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    box = top.dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile", default="render_tile")
    parser.add_argument("--memory", action="append", default=[])
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef)
    top = build(layout, args.tile, set(args.memory))

    # The tile shows its cells by threshold and its M5 straps. The top shows
    # the tiles, memories and strip logic under the outline of the M8 and M9
    # mesh. Its wires across the tiles would hide the rest and are left out.
    if args.level == "tile":
        shown = {"tap and fill", "decap", "logic RVT", "logic LVT", "logic SLVT", "spare", "strap M5"}
    else:
        shown = {"tap and fill", "decap", "logic RVT", "logic LVT", "logic SLVT", "spare", "tile",
                 "memory", "mesh M8", "mesh M9"}
    height = draw(layout, top, args.out, args.width, shown)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
