# =============================================================================
# gds_merge.py : final DEF and cell GDS merged into one GDS
# =============================================================================

# Run by KLayout with -rd def=, out=, tech=, lefs=, gds= and empty= (lists
# parted by spaces). Every standard cell and macro of the DEF takes its drawn
# layout from the GDS files. A master named in empty has no GDS in the
# platform and stays an empty cell, which sign-off reads as a black box. Any
# other cell without layout is an error.

import os

import pya

# The reader takes relative LEF and GDS paths from the DEF's folder, so
# every path is made absolute from the project's root.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
options.lefdef_config.read_lef_with_def = False

# Never draw a macro from its LEF, so that a missing GDS shows up here
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)

# Cells still without drawn shapes
allowed = set(globals().get("empty", "").split())
empty = []
kept = []
top = layout.top_cells()[0]
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if cell.name in allowed:
            kept.append(cell.name)
        else:
            empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

# Ghost cells are not written, so the black boxes become empty cells
for name in kept:
    layout.cell(name).ghost_cell = False

# Every structure, those taken from a macro's GDS included, gets zero dates
# in place of the write time, so that the same DEF gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("GDS_MERGE: %d cells, top %s, empty %s" % (layout.cells(), top.name, " ".join(sorted(kept)) or "none"))
