# Stagger tap ECO of release 1.1, metal only, on release 1.0's final top database (ECO_START). The
# lane group selects whose taps the ECO's copy of the RTL (ECO_RTL) moves take their clock input from an
# earlier node of the same chain; the two nets of each move are routed again, and nothing else changes:
# no cell is added, removed, moved or resized, and every other wire stays as it was. Writes eco.odb and
# eco_report.txt in STAGE_DIR, and fails on any router or antenna violation on a touched net.
import hashlib
import os
import re
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
start = os.environ["ECO_START"]
rtl_dir = os.environ["ECO_RTL"]
threads = os.environ.get("FLOW_THREADS", "4")


def fail(message):
    print(f"stagger ECO: {message}")
    sys.exit(1)


# TAPS
# The base layout takes every select from the end of its step; the ECO's copy of the RTL names the taps.
step = re.search(r"STAGGER_STEP_PAIRS = (\d+);", open("rtl/rsmp_pkg.sv").read())
taps = re.search(r"STAGGER_TAP_PAIRS \[4\] = '\{(\d+), (\d+), (\d+), (\d+)\}", open(f"{rtl_dir}/rsmp_top.sv").read())
if not step or not taps:
    fail(f"no STAGGER_STEP_PAIRS in rtl/rsmp_pkg.sv or no STAGGER_TAP_PAIRS in {rtl_dir}/rsmp_top.sv")
moves = [(lane, int(step.group(1)), int(tap)) for lane, tap in enumerate(taps.groups()) if int(tap) != int(step.group(1))]
if not moves:
    fail(f"the taps in {rtl_dir}/rsmp_top.sv equal the base layout's, so there is nothing to move")


def chain_inverter(block, lane, pairs):
    name = f"u_stagger_lane{lane}.g_step\\[{2 * pairs - 1}\\].u_delay"
    inst = block.findInst(name)
    if inst is None:
        fail(f"no chain inverter {name}")
    return inst


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    fail(f"{inst.getName()} has no output net")


# The selects and the chain are dont_touch for the repairs; the flag is lifted for the move only.
def move_select(block, lane, old, new):
    select = block.findInst(f"u_stagger_lane{lane}.u_select.u_mux")
    if select is None:
        fail(f"no select u_stagger_lane{lane}.u_select.u_mux")
    pin = select.findITerm("A1")
    old_net = output_net(chain_inverter(block, lane, old))
    new_net = output_net(chain_inverter(block, lane, new))
    if pin.getNet().getName() != old_net.getName():
        fail(f"lane {lane} select input is on {pin.getNet().getName()}, not on the tap after {old} pairs")
    held = [item for item in (select, old_net, new_net) if item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(new_net)
    for item in held:
        item.setDoNotTouch(True)
    return old_net.getName(), new_net.getName()


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def wire_digest(net):
    wire = net.getWire()
    if wire is None:
        return None
    return hashlib.sha1(repr(raw_wire(net)).encode()).hexdigest()


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


# DATABASES
# The router works on a scratch copy. The layout that is written is a second copy of the start, which
# takes only the touched nets' new wires, so that every other wire stays exactly as it was.
tech = Tech()
design = Design(tech)
design.readDb(start)
scratch = design.getBlock()
result_db = odb.dbDatabase.create()
odb.read_db(result_db, start)
result = result_db.getChip().getBlock()
start_cells = cells(result)
start_wires = {net.getName(): wire_digest(net) for net in result.getNets()}

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1")
design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
design.evalTclString("set_global_routing_layer_adjustment Metal3 0.5")
design.evalTclString("set_global_routing_layer_adjustment Metal4-TopMetal1 0.15")
design.evalTclString("global_route -start_incremental")

# SELECT MOVES
touched = {}
for lane, old, new in moves:
    names = move_select(scratch, lane, old, new)
    if move_select(result, lane, old, new) != names:
        fail(f"lane {lane} nets differ between the two copies")
    touched[names[0]] = "old"
    touched[names[1]] = "new"
    print(f"stagger ECO: lane {lane} select moved from {names[0]} (after {old} pairs) to {names[1]} (after {new} pairs)")

for name in touched:
    wire = scratch.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

# The router writes a congestion report under a garbled name into the working folder.
working_folder = os.getcwd()
os.chdir(stage_dir)
design.evalTclString("global_route -end_incremental")
os.chdir(working_folder)

# FIXED WIRING
# A detailed route would rip up untouched nets wherever it reads a violation, and it reads about 1,960
# spacing violations in the untouched wiring (mostly on Metal1) where sign-off's rule checks and the
# kit's deck find none. In the scratch copy every other routed net is therefore turned into fixed
# special wiring of its own shapes, so the router sees it as an obstacle that it can neither move nor
# judge, and routes the touched nets alone around it. Path shapes take at least half their width as end
# extension, so an obstacle is never smaller than the wire it stands for.
WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14


def raw_rects(wire):
    entries = [(wire.getOpcode(index) & WOP_OPCODE_MASK, wire.getData(index)) for index in range(wire.length())]
    return [tuple(entries[index + offset][1] for offset in range(4))
            for index, (opcode, _) in enumerate(entries) if opcode == WOP_RECT]


def freeze(net):
    wire = net.getWire()
    rects = raw_rects(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    shapes = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
                extension = max(extension, width // 2)
            if point is not None and (x, y) != point[:2]:
                px, py, pext = point
                half = width // 2
                if py == y:
                    box = (min(px, x) - (pext if px < x else extension), y - half,
                           max(px, x) + (extension if px < x else pext), y + half)
                elif px == x:
                    box = (x - half, min(py, y) - (pext if py < y else extension),
                           x + half, max(py, y) + (extension if py < y else pext))
                else:
                    fail(f"{net.getName()} has a diagonal segment")
                odb.dbSBox_create(swire, layer, *box, "NONE")
                shapes += 1
            point = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            shapes += 1
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = (point[0], point[1], width // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = rects.pop(0)
            odb.dbSBox_create(swire, layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                              point[0] + max(dx1, dx2), point[1] + max(dy1, dy2), "NONE")
            shapes += 1
        opcode = decoder.next()
    if rects:
        fail(f"{net.getName()}: {len(rects)} patches left over")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return shapes


frozen_nets = 0
frozen_shapes = 0
for net in scratch.getNets():
    if net.getName() not in touched:
        net.clearGuides()
    if net.getName() in touched or net.isSpecial() or net.getWire() is None:
        continue
    frozen_shapes += freeze(net)
    frozen_nets += 1
print(f"stagger ECO: {frozen_nets} untouched nets fixed in the scratch copy, {frozen_shapes} shapes")

# SCRATCH ROUTE
route = f"detailed_route -output_drc {stage_dir}/eco_drc.rpt -verbose 1 -no_pin_access"
design.evalTclString(route)
rounds = 0
while int(design.evalTclString("check_antennas")) > 0 and rounds < 3:
    design.evalTclString("repair_antennas -jumper_only -ratio_margin 20")
    design.evalTclString(route)
    rounds += 1
antenna_nets = int(design.evalTclString(f"check_antennas -report_file {stage_dir}/eco_antennas.txt"))
violations = int(design.evalTclString("detailed_route_num_drvs"))
if antenna_nets:
    fail(f"{antenna_nets} touched nets still break the antenna rules after {rounds} rounds of jumpers")

# Violations on touched nets, from the router's report: each entry names its nets after "net:".
variants = {name: {name, name.replace("\\", "")} for name in touched}
touched_violations = []
entry = []
for line in open(f"{stage_dir}/eco_drc.rpt").read().splitlines() + ["violation type: end"]:
    if line.startswith("violation type:") and entry:
        text = " ".join(entry) + " "
        if any(f"net:{variant} " in text for forms in variants.values() for variant in forms):
            touched_violations.append(entry)
        entry = []
    entry.append(line.strip())
if touched_violations:
    fail(f"{len(touched_violations)} router violations on touched nets, first: {' '.join(touched_violations[0])}")

# UNTOUCHED WIRES
# Every net but the touched ones must stand in the written copy as it was loaded.
changed_wires = [name for name, digest in start_wires.items() if name not in touched and wire_digest(result.findNet(name)) != digest]
if changed_wires:
    fail(f"{len(changed_wires)} untouched nets differ from the start, first {changed_wires[0]}")

# TOUCHED WIRES
# The copies share their technology and instance terminals, so a wire's data carries over as it is.
for name in touched:
    source = scratch.findNet(name).getWire()
    target = result.findNet(name)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    if source is None:
        print(f"stagger ECO: {name} has no load left and no wire; its inverter stays in place, unloaded")
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.VIA:
            fail(f"{name} uses a via generated in the scratch copy, which the written copy lacks")
        opcode = decoder.next()
    wire = odb.dbWire.create(target)
    wire.append(source)
    if raw_wire(target) != raw_wire(scratch.findNet(name)):
        fail(f"the wire of {name} did not copy exactly")
    print(f"stagger ECO: {name} routed, {source.length()} wire entries")

# CELLS UNCHANGED
end_cells = cells(result)
changed = sorted(set(start_cells) ^ set(end_cells)) + [name for name in start_cells
                                                       if name in end_cells and start_cells[name] != end_cells[name]]
if changed:
    fail(f"{len(changed)} cells added, removed, moved or resized, first {changed[0]}")

with open(f"{stage_dir}/eco_report.txt", "w") as report:
    for lane, old, new in moves:
        report.write(f"# lane {lane} select: tap after {old} pairs of its step moved to {new}\n")
    report.write(f"eco_nets {len(touched)}\n")
    report.write("eco_cells_changed 0\n")
    report.write(f"untouched_nets_fixed_in_scratch {frozen_nets}\n")
    report.write("untouched_nets_changed 0\n")
    report.write(f"router_violations {violations}\n")
    report.write(f"router_violations_on_touched_nets {len(touched_violations)}\n")
    report.write(f"antenna_rounds {rounds}\n")
    report.write(f"antenna_nets {antenna_nets}\n")
odb.write_db(result_db, f"{stage_dir}/eco.odb")
print(open(f"{stage_dir}/eco_report.txt").read())
