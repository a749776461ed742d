import re
import sys

import pya

# klayout -zz -r flow/stream.py -rd def_file=... -rd lefs="..." -rd gds_files="..." -rd layer_map=... -rd top=... -rd output=...
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# the DEF gives each cell an abstract from its LEF, which the kit's layout replaces
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# the SRAMs' bit-cell kit has cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

merged.write(output)
print(f"stream: {output} with {merged.cells()} cells")
