# ondatra_chest GDS merge

import os
import re
import sys

import pya

# Inputs from the command line (klayout -rd NAME=VALUE)
lyt_path = lyt
def_path = design_def
gds_paths = cell_gds.split()
allow_empty = re.compile(empty_cells)
out_path = output

# Read the routed DEF with the technology's layer map and LEF views
technology = pya.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"merge_gds: {top.name} read from {def_path}, {layout.cells()} cells")

# Empty the cells that have a layout of their own, so that it takes the place of their LEF view
drawn = set()
for gds_path in gds_paths:
    library = pya.Layout()
    library.read(gds_path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()

# Merge the cells' layouts by name
for gds_path in gds_paths:
    layout.read(gds_path)
    print(f"merge_gds: merged {os.path.basename(gds_path)}")

# Stop on a placed cell that no layout filled, but those allowed to stay empty
used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
print(f"merge_gds: left empty: {' '.join(empty) if empty else 'none'}")

# Write the top cell and every cell below it. Note that select_this_cell would write the top
# cell without its instances, so the GDS would lose every placed cell and via.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_path, save)
print(f"merge_gds: wrote {out_path}")
