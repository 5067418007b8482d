"""Copy a DEF with one more TopMetal2 strap 3 um beside its first horizontal wide strap, and write
the two straps alone as a GDS, for the TopMetal2 spacing check.

    python3 tests/faults/tm2_close_straps.py PLACE.DEF OUT.DEF OUT.GDS LAYERMAP
"""
import re
import sys

source, target, gds_path, map_path = sys.argv[1:5]
text = open(source).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
stripe = re.compile(r"(ROUTED|NEW)\s+TopMetal2\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(\*|-?\d+)\s*\)")
for match in stripe.finditer(text):
    width = int(match.group(2))
    x1, y, x2 = int(match.group(3)), int(match.group(4)), int(match.group(5))
    if match.group(6) in ("*", str(y)) and width > 5 * units:
        break
else:
    sys.exit("tm2_close_straps: no horizontal TopMetal2 stripe wider than 5 um")

# The new strap is as wide as the old one, and its edge sits 3 um from the old one's.
offset = width + 3 * units
extra = f" NEW TopMetal2 {width} + SHAPE STRIPE ( {x1} {y + offset} ) ( {x2} * )"
open(target, "w").write(text[:match.end()] + extra + text[match.end():])
print(f"strap of {width / units} um at y {(y + offset) / units} um, 3 um from the one at y {y / units} um")

import klayout.db as db

layer = None
for line in open(map_path):
    fields = line.split()
    if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        layer = (int(fields[2]), int(fields[3]))
if layer is None:
    sys.exit("tm2_close_straps: no TopMetal2 layer in the map")
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("tm2_close_straps")
index = layout.layer(*layer)
top.shapes(index).insert(db.Box(0, 0, 200 * units, 10 * units))
top.shapes(index).insert(db.Box(0, 13 * units, 200 * units, 23 * units))
layout.write(gds_path)
