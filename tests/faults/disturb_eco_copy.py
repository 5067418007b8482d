"""Runs the stagger tap ECO (flow/top/stagger_route.py) with one fault put into the copy that it writes.

Run under openroad -python with the ECO's environment (STAGE_DIR, ECO_START, ECO_RTL, FLOW_THREADS) and
FAULT set to one of:

  wire  the wire of one untouched net is destroyed in the written copy
  cell  one cell of the written copy is moved by 10 um

The fault is put in when the ECO destroys its first touched wire in the scratch copy, after it has taken
the start's digests. The ECO must then stop with exit status 1 and name the fault: "untouched nets differ
from the start" for a wire, "cells added, removed, moved or resized" for a cell. This script exits 0 only
when the ECO failed that way, and 1 otherwise.
"""
import os
import runpy
import sys

import odb

fault = os.environ.get("FAULT")
expected = {"wire": "untouched nets differ from the start",
            "cell": "cells added, removed, moved or resized"}
if fault not in expected:
    print(f"disturb_eco_copy: FAULT must be one of {', '.join(expected)}, not {fault}")
    sys.exit(1)

read_databases = []
original_read_db = odb.read_db
original_destroy = odb.dbWire.destroy
done = []


def read_db(database, path):
    read_databases.append(database)
    return original_read_db(database, path)


def disturb():
    # The ECO reads its written copy with odb.read_db; the scratch copy comes through Design.readDb.
    if len(read_databases) != 1:
        print(f"disturb_eco_copy: expected one database read by odb.read_db, saw {len(read_databases)}")
        sys.exit(1)
    block = read_databases[0].getChip().getBlock()
    if fault == "wire":
        for net in block.getNets():
            name = net.getName()
            if net.getWire() is not None and not name.startswith("u_stagger_lane"):
                original_destroy(net.getWire())
                print(f"disturb_eco_copy: destroyed the wire of {name} in the written copy")
                return
    else:
        for inst in block.getInsts():
            if not inst.getName().startswith("u_stagger_lane") and inst.getMaster().getName().startswith("sg13g2_"):
                x, y = inst.getLocation()
                status = inst.getPlacementStatus()
                inst.setPlacementStatus("PLACED")
                inst.setLocation(x + 10 * block.getDbUnitsPerMicron(), y)
                inst.setPlacementStatus(status)
                print(f"disturb_eco_copy: moved {inst.getName()} by 10 um in the written copy")
                return
    print("disturb_eco_copy: found nothing to disturb")
    sys.exit(1)


def destroy(wire):
    if not done:
        done.append(True)
        disturb()
    return original_destroy(wire)


odb.read_db = read_db
odb.dbWire.destroy = destroy

class Tee:
    def __init__(self, stream):
        self.stream, self.text = stream, []

    def write(self, text):
        self.text.append(text)
        return self.stream.write(text)

    def flush(self):
        self.stream.flush()


tee = Tee(sys.stdout)
sys.stdout = tee
status = 0
try:
    runpy.run_path("flow/top/stagger_route.py", run_name="__main__")
except SystemExit as stop:
    status = stop.code
sys.stdout = tee.stream
if not done:
    print("disturb_eco_copy: the ECO destroyed no wire, so no fault was put in")
    sys.exit(1)
named = expected[fault] in "".join(tee.text)
print(f"disturb_eco_copy: the ECO exited with status {status}, "
      f"{'naming' if named else 'not naming'} the fault ({expected[fault]})")
sys.exit(0 if status == 1 and named else 1)
