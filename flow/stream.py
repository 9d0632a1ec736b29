import os
import sys

import klayout.db as db

env = os.environ
build = env["BUILD_DIR"]

# DEF WITH EMPTY CELLS
# Cells and macros come in empty, and their GDS fills them below. LEF paths are absolute, since KLayout counts
# relative ones from the DEF's folder.
technology = db.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options.dup()
lefdef = options.lefdef_config
lefdef.map_file = env["KLAYOUT_LAYER_MAP"]
lefdef.lef_files = env["TECH_LEF"].split() + env["STD_LEF"].split() + env["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.top_cell()
if top.name != env["TOP"]:
    sys.exit(f"the DEF's top cell is {top.name}, not {env['TOP']}")

# CELL GDS
# Reading each library's GDS into the same layout fills the equally named cells.
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for path in env["GDS_FILES"].split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.name in placeholders and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"{len(missing)} cells have no GDS, the first: {sorted(missing)[:5]}")

# Library cells that the design never places are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.name not in placeholders:
        layout.delete_cell_rec(cell.cell_index())

layout.write(f"{build}/6_final.gds")
print(f"wrote {build}/6_final.gds with {layout.cells()} cells")
