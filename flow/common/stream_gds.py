import os
import re
import sys

import pya

# Run by: klayout -zz -rd design=NAME -rd def_file=DEF -rd out_file=GDS -rd lyt=LYT -rd map_file=MAP
#   -rd lef_files="..." -rd gds_files="..." -r stream_gds.py
lef_paths = [os.path.abspath(path) for path in lef_files.split()]  # noqa: F821
gds_paths = [os.path.abspath(path) for path in gds_files.split()]  # noqa: F821

# The kit's technology file names its LEFs relative to the DEF's folder. They are given here as
# absolute paths instead, so that the DEF may be streamed from any folder without losing its vias.
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.abspath(map_file)  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_paths:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# The SRAMs' bit-cell kit holds empty placeholder cells, which are allowed.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print("ERROR orphan cell %s" % cell.name)
        errors += 1

streamed.write(out_file)  # noqa: F821
print("wrote %s, %d cells, %d errors" % (out_file, streamed.cells(), errors))  # noqa: F821
sys.exit(1 if errors else 0)
