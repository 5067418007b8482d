import os

import pya

# Run by: klayout -b -rd gds_file=GDS -rd design=TOP_CELL -rd out_file=TXT -r readback_gds.py
layout = pya.Layout()
layout.read(gds_file)  # noqa: F821

top_cells = layout.top_cells()
names = [cell.name for cell in top_cells]
if names != [design]:  # noqa: F821
    raise RuntimeError("%s: top cells %s, expected %s alone" % (gds_file, names, design))  # noqa: F821

box = top_cells[0].dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    raise RuntimeError("%s: top cell %s is empty" % (gds_file, design))  # noqa: F821

layers = sum(1 for _ in layout.layer_indexes())
line = "gds %s: top cell %s, bounding box (%.3f %.3f) to (%.3f %.3f) um, %.3f x %.3f um, %d cells, %d layers" % (
    os.path.basename(gds_file), design, box.left, box.bottom, box.right, box.top,  # noqa: F821
    box.width(), box.height(), layout.cells(), layers)
with open(out_file, "w") as report:  # noqa: F821
    report.write(line + "\n")
print(line)
