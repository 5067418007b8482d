"""Writes a copy of a lane database in which scan_in[0] also drives a flop's D pin."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scan_net = block.findBTerm("scan_in[0]").getNet()
for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_sdfrbp_1":
        data = inst.findITerm("D")
        data.disconnect()
        data.connect(scan_net)
        print("break_scan_input: %s/D now on %s" % (inst.getName(), scan_net.getName()))
        break
odb.write_db(database, sys.argv[2])
