"""Streams the final DEF to GDS, with the cells' own layouts in place of their LEF views."""
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, output = sys.argv[1], sys.argv[2]
lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()
empty_pattern = os.environ.get("GDS_EMPTY_CELLS", "")

# LEF AND DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that a GDS library holds is replaced by that library's layout.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.called_cells()} & masters
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()} & placed
    found |= names
    layout.read(path, merge_options)

missing = sorted(placed - found)
empty = [name for name in missing if empty_pattern and re.fullmatch(empty_pattern, name)]
unknown = [name for name in missing if name not in empty]
if unknown:
    sys.exit(f"no layout for {len(unknown)} cells: {' '.join(unknown[:10])}")

# Macros without a layout stay as empty cells, black boxes for the checks.
for name in empty:
    layout.cell(name).clear()

# Cells that the libraries brought in but nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output)
print(f"wrote {output}: top {top.name}, {len(found)} cells from libraries, {len(empty)} empty")
