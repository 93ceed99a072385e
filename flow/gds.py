# GDS of one level

import os
import re
import sys

import pya

design_def = os.environ["DEF"]
output = os.environ["GDS"]
lefs = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split()
empty_cells = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# Read the DEF with the technology's layer map. The LEFs are named here with full paths, because the
# technology file's own list counts from the DEF's folder and loses the vias elsewhere.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"gds: read {design_def}, top cell {top.name}")

# Empty every cell that the LEFs drew, keeping the DEF's vias, so that the layouts below replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the layouts of the cells and of the hardened blocks
for path in cell_gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Stop on a cell without a layout, unless it is a macro that ships none
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not empty_cells.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Write the design's own top cell and what it calls
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(output)
print(f"gds: wrote {output}")
