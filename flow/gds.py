# Stream of the final layout: the routed DEF with the kit's cell and memory layouts
# klayout -zz -r flow/gds.py -rd lyt=LYT -rd layer_map=MAP -rd lefs="..." -rd layouts="..."
#   -rd def_file=DEF -rd top=sonora -rd output=GDS

import sys

import pya

# The technology's LEF list counts from the DEF's folder, so the LEFs are
# named here by full path. Without them the signal vias are lost, with only
# a warning.
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map  # noqa: F821
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821

# Cells come from the kit's layouts, vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():  # noqa: F821
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)  # noqa: F821

# Every cell that the DEF places must have a layout. Some of the kit's
# memory subcells are empty by design, so only the placed cells are checked.
errors = 0
stream_top = stream.cell(top)  # noqa: F821
placed = {stream.cell(index).name for index in stream_top.each_child_cell()}
for name in sorted(placed):
    if not name.startswith("VIA_") and stream.cell(name).is_empty():
        print(f"[ERROR] cell {name} has no layout")
        errors += 1
for cell in stream.each_cell():
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

stream.write(output)  # noqa: F821
print(f"wrote {output}")  # noqa: F821
