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

# Empty every cell that the LEFs drew, keeping the DEF's vias, so that the layouts below replace them.
# Each becomes a ghost cell, which the first file that draws it fills.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True


# Compare cells by geometry, since the DEF's vias are polygons and the same vias read from a GDS are boxes
def outline(shape):
    if shape.is_text():
        return str(shape.text)
    if shape.polygon is not None:
        return str(shape.polygon)
    return shape.to_s()


def drawing(cell):
    source = cell.layout()
    shapes = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        shapes += [(info.layer, info.datatype, outline(shape), str(shape.properties()))
                   for shape in cell.shapes(index).each()]
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances.append((source.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                          array.na, array.nb, str(instance.properties())))
    return sorted(shapes), sorted(instances)


# Merge the layouts of the cells and of the hardened blocks. A block's GDS carries its own copy of every
# kit cell and via that it uses, and the reader's default adds a copy to a cell of the same name, so that
# such a cell would hold its layout twice. A cell that is drawn already is kept instead, and the file's
# references go to it, after a check that the file draws it the same.
skip_drawn = pya.LoadLayoutOptions()
skip_drawn.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        print(f"gds: {path} has a database unit of {source.dbu} um, the DEF {layout.dbu} um")
        sys.exit(1)

    # Compare the cells that the file shares with what is drawn
    shared = 0
    for cell in source.each_cell():
        drawn = layout.cell(cell.name)
        if drawn is None or drawn.is_ghost_cell() or cell.is_ghost_cell():
            continue
        if drawing(cell) != drawing(drawn):
            print(f"gds: {path} draws {cell.name} unlike the layout that is merged already")
            sys.exit(1)
        shared += 1

    layout.read(path, skip_drawn)
    print(f"gds: merged {path}, {shared} cells of it drawn already and kept once")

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
