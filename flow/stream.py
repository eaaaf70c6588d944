import os
import sys

import klayout.db as db

# Usage: python flow/stream.py DEF GDS TECH_LYT LEF... -- CELL_GDS...
args = sys.argv[1:]
split = args.index("--")
def_file, gds_file, lyt_file = args[:3]
lef_files = [os.path.abspath(path) for path in args[3:split]]
cell_gds = [os.path.abspath(path) for path in args[split + 1:]]

# The technology's LEF paths would count from the DEF's folder, so every LEF is named here. The cells
# come out of the DEF with their LEF pins only; each is then emptied and filled from the kit's GDS.
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The two SRAMs' files hold sub-cells of the same names with different contents, so a plain read
# would merge them. Each library's cells are copied in as their own trees instead, and a name that
# is taken already gets a new one.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in placed:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)

# Cells that the design does not place go.
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.cell(index).prune_cell()

# PINS
# Pins come out on the pin datatype only. A copy on the drawing datatype keeps the wires that end at
# a pin joined to it in the checks and at the next level up.
pin_datatype = 16
drawing_datatype = 20
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or info.layer < 67 or info.layer > 72:
        continue
    target = layout.layer(info.layer, drawing_datatype)
    top.shapes(target).insert(top.shapes(index))

# Every cell that the top places needs a drawn layout, not only pins.
drawing = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 20]
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not any(not cell.begin_shapes_rec(layer).at_end() for layer in drawing):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, top {top.name}")
