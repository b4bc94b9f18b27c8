# =============================================================================
# gds_merge.py : final DEF and cell GDS merged into one GDS
# =============================================================================

# Run by KLayout with -rd def=, out=, tech=, lefs= and gds= (lists parted by
# spaces). Every standard cell and macro of the DEF takes its drawn layout
# from the GDS files, so a cell that none of them holds is an error.

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)

# Cells still without drawn shapes
empty = []
top = layout.top_cells()[0]
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.is_ghost_cell():
        empty.append(cell.name)
    elif cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(out)
print("GDS_MERGE: %d cells, top %s" % (layout.cells(), top.name))
