"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS or a DEF.

Where a TopMetal2 line wider than 5 um runs beside another TopMetal2 shape for more than 50 um,
the two must be at least 5 um apart.

    $PYTHON_EXE scripts/tm2_spacing.py LAYOUT [--top CELL] [--map LAYERMAP] [--report FILE]

A GDS (.gds, .gds.gz) is read with TopMetal2's drawing layer from the kit's layer map. Anything else
is read as DEF: every TopMetal2 shape of its special nets, nets and pins.
"""
import argparse
import os
import re
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 FAIL: {message}")
    sys.exit(1)


def gds_layer(map_path):
    if not os.path.isfile(map_path):
        fail(f"missing layer map {map_path}")
    for line in open(map_path):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 drawing layer in {map_path}")


def read_gds(path, top_name, map_path):
    layer, datatype = gds_layer(map_path)
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells()]
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{path} has {len(tops)} top cells, name one with --top")
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{path} has no layer {layer}/{datatype} (TopMetal2)")
    # The region is copied out, since one built on the iterator refers to the layout it came from.
    region = db.Region()
    region.insert(db.Region(top.begin_shapes_rec(index)))
    return region, layout.dbu, f"GDS layer {layer}/{datatype}, cell {top.name}"


def read_def(path):
    """TopMetal2 shapes of a DEF in database units, with the DEF's own units."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    region = db.Region()
    counts = {"wires": 0, "rects": 0, "pins": 0}

    # Routed wiring: "ROUTED|NEW TopMetal2 WIDTH [+ SHAPE X] ( x y ) ( x y )", ends extended by half the width.
    wire = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+TopMetal2\s+(\d+)((?:\s*\+\s*\w+\s+\w+)*)\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+\d+)?\s*\)")
    for section in ("SPECIALNETS", "NETS"):
        for body in re.findall(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M):
            for statement in body.split(";"):
                if "TopMetal2" not in statement:
                    continue
                found = 0
                for width, _, points in wire.findall(statement):
                    width = int(width)
                    coords = []
                    for x, y in point.findall(points):
                        last = coords[-1] if coords else (None, None)
                        coords.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    if len(coords) == 1:
                        continue  # a via point: its TopMetal2 pad lies on a strap
                    for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
                        path = db.Path([db.Point(x1, y1), db.Point(x2, y2)], width, width // 2, width // 2)
                        region.insert(path.polygon())
                        counts["wires"] += 1
                    found += 1
                for x1, y1, x2, y2 in re.findall(r"RECT\s+TopMetal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    region.insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
                    counts["rects"] += 1
                    found += 1
                if found == 0:
                    fail(f"unread TopMetal2 wiring in {section}: {' '.join(statement.split())[:160]}")

    # Pins: "+ LAYER TopMetal2 ( x1 y1 ) ( x2 y2 ) + FIXED|PLACED ( x y ) N"
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if pins:
        for statement in pins.group(1).split(";"):
            if "TopMetal2" not in statement:
                continue
            shapes = re.findall(r"LAYER\s+TopMetal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not shapes or not place:
                fail(f"unread TopMetal2 pin: {' '.join(statement.split())[:160]}")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            rotation = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                        "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
            if orient not in rotation:
                fail(f"pin orientation {orient} is not read")
            for x1, y1, x2, y2 in shapes:
                box = db.Box(int(x1), int(y1), int(x2), int(y2)).transformed(db.Trans(rotation[orient], 0, 0))
                region.insert(box.moved(x, y))
                counts["pins"] += 1
    dbu = 1.0 / int(units.group(1))
    return region, dbu, f"DEF, {counts['wires']} wire segments, {counts['rects']} rectangles, {counts['pins']} pin shapes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--top")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--report")
    options = parser.parse_args()

    if not os.path.isfile(options.layout):
        fail(f"missing layout {options.layout}")
    if re.search(r"\.gds(\.gz)?$", options.layout):
        region, dbu, source = read_gds(options.layout, options.top, options.map)
    else:
        region, dbu, source = read_def(options.layout)
    if region.is_empty():
        fail(f"no TopMetal2 shape in {options.layout}")

    def units(microns):
        return int(round(microns / dbu))

    # LINES WIDER THAN 5 UM
    # Shrinking by half the width and growing back keeps exactly the parts wider than 5 um.
    merged = region.merged()
    half = units(WIDE_UM / 2)
    wide = merged.sized(-half).sized(half)

    # SPACING
    # Facing edges closer than 5 um with more than 50 um of common projection, kept where one side
    # belongs to a wide line.
    pairs = merged.space_check(units(SPACE_UM), False, db.Metrics.Projection, None, units(RUN_UM) + 1, None)
    faults = []
    for pair in pairs.each():
        sides = db.Region()
        sides.insert(pair.first.bbox().enlarged(1, 1))
        sides.insert(pair.second.bbox().enlarged(1, 1))
        if wide.interacting(sides).is_empty():
            continue
        box = pair.bbox()
        faults.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    # Closest approach of a wide line to any other shape over a long run, for the record.
    near = merged.space_check(units(10 * SPACE_UM), False, db.Metrics.Projection, None, units(RUN_UM) + 1, None)
    closest = None
    for pair in near.each():
        sides = db.Region()
        sides.insert(pair.first.bbox().enlarged(1, 1))
        sides.insert(pair.second.bbox().enlarged(1, 1))
        if not wide.interacting(sides).is_empty():
            gap = pair.distance() * dbu
            closest = gap if closest is None else min(closest, gap)

    widths = sorted({round(polygon.bbox().height() * dbu, 3) if polygon.bbox().width() > polygon.bbox().height()
                     else round(polygon.bbox().width() * dbu, 3) for polygon in wide.each()})
    print(f"TM2 input {options.layout}: {source}")
    print(f"TM2 shapes {merged.count()} merged, {wide.count()} parts wider than {WIDE_UM} um (widths {widths[:8]} um)")
    if closest is None:
        print(f"TM2 closest: no wide line has a neighbour within {10 * SPACE_UM} um over {RUN_UM} um")
    else:
        print(f"TM2 closest: {closest:.3f} um between a wide line and another shape over {RUN_UM} um")
    lines = [f"TM2 violation: {gap:.3f} um apart over ({left:.1f} {bottom:.1f}) to ({right:.1f} {top:.1f})"
             for gap, left, bottom, right, top in faults]
    for line in lines[:20]:
        print(line)
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))
    if faults:
        print(f"TM2 FAIL: {len(faults)} places where a TopMetal2 line wider than {WIDE_UM} um runs over {RUN_UM} um "
              f"within {SPACE_UM} um of another shape (TM2.bR)")
        sys.exit(1)
    print(f"TM2 PASS: no TopMetal2 line wider than {WIDE_UM} um within {SPACE_UM} um of another shape over {RUN_UM} um")


main()
