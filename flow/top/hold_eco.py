# Hold ECO on the routed top's final database (ECO_START): a delay cell ahead of each endpoint named in
# HOLD_ECO_ENDPOINTS, placed in a run of fill cells next to the endpoint's driver. Each endpoint's net is
# split at the new cell, and only the two nets of each split are routed; every other wire stays as it
# was, and no other cell is added, removed, moved or resized. The fill cells that the new cell covers go;
# the final stage fills what is left of their run again. Writes eco.odb and eco_report.txt in STAGE_DIR,
# and fails on any router or antenna violation on a touched net.
#
# The endpoint is the one that the project's flat timing check fails (hold in capture at the fast corner
# from ring_in to u_ring.rx_bit_reg/D, -0.014 ns on release 1.3's layout): sign-off, which times the
# lanes by their views, reads +0.016 ns there, so the flow's hold repair, which times the same way, had
# no reason to touch it.
import hashlib
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
start = os.environ["ECO_START"]
threads = os.environ.get("FLOW_THREADS", "4")
endpoints = os.environ.get("HOLD_ECO_ENDPOINTS", "u_ring.rx_bit_reg/D").split()
delay_master_name = os.environ.get("HOLD_ECO_CELL", "sg13g2_dlygate4sd1_1")
FILL = re.compile(r"sg13g2_fill_\d+$")
SEARCH_ROWS = 3


def fail(message):
    print(f"hold ECO: {message}")
    sys.exit(1)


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



def pin_centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def fill_runs(block, rows):
    """Runs of abutting fill cells in each row, as (row index, x start, x end, [fill cells])."""
    by_row = {}
    for inst in block.getInsts():
        if not FILL.match(inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        if box.yMin() in rows:
            by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    runs = []
    for y, fills in by_row.items():
        fills.sort(key=lambda item: item[0])
        current = None
        for x0, x1, inst in fills:
            if current and current[2] == x0:
                current[2] = x1
                current[3].append(inst)
            else:
                if current:
                    runs.append(tuple(current))
                current = [y, x0, x1, [inst]]
        if current:
            runs.append(tuple(current))
    return runs


def plan(block, endpoint):
    """Where the delay cell for one endpoint goes: the run of fill cells, within SEARCH_ROWS rows of the
    endpoint, wide enough for it and nearest the middle of the driver's output and the endpoint pin."""
    inst_name, pin_name = endpoint.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"no instance {inst_name}")
    pin = inst.findITerm(pin_name)
    if pin is None or pin.getNet() is None:
        fail(f"no connected pin {endpoint}")
    net = pin.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"{endpoint}: net {net.getName()} has {len(drivers)} cell drivers")
    master = block.getDb().findMaster(delay_master_name)
    if master is None:
        fail(f"no master {delay_master_name}")
    width = master.getWidth()
    row_height = master.getHeight()
    ex, ey = pin_centre(pin)
    dx, dy = pin_centre(drivers[0])
    mx, my = (ex + dx) // 2, (ey + dy) // 2
    base = inst.getBBox().yMin()
    rows = {base + step * row_height for step in range(-SEARCH_ROWS, SEARCH_ROWS + 1)}
    best = None
    for y, x0, x1, fills in fill_runs(block, rows):
        if x1 - x0 < width:
            continue
        # Any site-aligned place inside the run; the fill cells' origins are on sites.
        for first in fills:
            fx = first.getBBox().xMin()
            if fx + width > x1:
                break
            distance = abs(fx + width // 2 - mx) + abs(y + row_height // 2 - my)
            key = (distance, y, fx)
            if best is None or key < best[0]:
                covered = [fill for fill in fills if fill.getBBox().xMax() > fx and fill.getBBox().xMin() < fx + width]
                best = (key, y, fx, first.getOrient(), [fill.getName() for fill in covered])
    if best is None:
        fail(f"{endpoint}: no run of fill cells {width / 1000:.2f} um wide within {SEARCH_ROWS} rows")
    _, y, x, orient, covered = best
    return {"endpoint": endpoint, "net": net.getName(), "driver": drivers[0].getInst().getName(),
            "x": x, "y": y, "orient": orient, "covered": covered, "distance_um": best[0][0] / 1000}


def apply(block, step, index):
    """Puts the delay cell of one planned step into a database, with the same names in either copy."""
    inst_name, pin_name = step["endpoint"].rsplit("/", 1)
    for name in step["covered"]:
        fill = block.findInst(name)
        if fill is None:
            fail(f"no fill cell {name}")
        odb.dbInst_destroy(fill)
    master = block.getDb().findMaster(delay_master_name)
    cell = odb.dbInst_create(block, master, f"hold_eco_{index}")
    if cell is None:
        fail(f"cannot create hold_eco_{index}")
    cell.setOrient(step["orient"])
    cell.setLocation(step["x"], step["y"])
    cell.setPlacementStatus("PLACED")
    net = block.findNet(step["net"])
    new_net = odb.dbNet_create(block, f"hold_eco_{index}_net")
    if new_net is None:
        fail(f"cannot create net hold_eco_{index}_net")
    pin = block.findInst(inst_name).findITerm(pin_name)
    pin.disconnect()
    pin.connect(new_net)
    inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in cell.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        fail(f"{delay_master_name} has {len(inputs)} inputs and {len(outputs)} outputs")
    inputs[0].connect(net)
    outputs[0].connect(new_net)
    for iterm in cell.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            supply = block.findNet("VDD" if kind == "POWER" else "VSS")
            if supply is None:
                fail("no VDD or VSS net")
            iterm.connect(supply)
    return [net.getName(), new_net.getName()]


# DATABASES
# The router works on a scratch copy. The layout that is written is a second copy of the start, which
# takes only the touched nets' new wires, so that every other wire stays exactly as it was.
#
# The scratch copy is made in a session of its own (HOLD_ECO_PHASE=access): the delay cells go in, the
# touched nets get new guides, and the router's access points are computed for every cell, since the
# delay cell is new. Computed in the routing session, they would take the router's view of the whole
# design with it: it then read every net as routable and began to route them all (2,173 violations in
# the untouched wiring), and with the untouched nets fixed first, writing the access points back failed
# (DRT-0300) on the pins of the fixed nets.
phase = os.environ.get("HOLD_ECO_PHASE", "route")
scratch_path = f"{stage_dir}/eco_access.odb"
tech = Tech()
design = Design(tech)


def read_scratch(path):
    design.readDb(path)
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1")
    return design.getBlock()


def plan_and_apply(block, steps):
    touched = {}
    for index, step in enumerate(steps):
        for name in apply(block, step, index):
            touched[name] = step["endpoint"]
    return touched


if phase == "access":
    scratch = read_scratch(start)
    design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
    design.evalTclString("set_global_routing_layer_adjustment Metal3 0.5")
    design.evalTclString("set_global_routing_layer_adjustment Metal4-TopMetal1 0.15")
    design.evalTclString("global_route -start_incremental")
    steps = [plan(scratch, endpoint) for endpoint in endpoints]
    touched = plan_and_apply(scratch, steps)
    for name in touched:
        wire = scratch.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    # The router writes a congestion report under a garbled name into the working folder.
    working_folder = os.getcwd()
    os.chdir(stage_dir)
    design.evalTclString("global_route -end_incremental")
    os.chdir(working_folder)
    design.evalTclString("pin_access")
    odb.write_db(scratch.getDb(), scratch_path)
    print(f"hold ECO: scratch copy with {len(touched)} touched nets written to {scratch_path}")
    sys.exit(0)

status = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__],
                        env=dict(os.environ, HOLD_ECO_PHASE="access")).returncode
if status != 0:
    fail(f"the scratch session failed (exit status {status})")
scratch = read_scratch(scratch_path)
result_db = odb.dbDatabase.create()
odb.read_db(result_db, start)
result = result_db.getChip().getBlock()
start_cells = cells(result)
start_wires = {net.getName(): wire_digest(net) for net in result.getNets()}

# DELAY CELLS
steps = [plan(result, endpoint) for endpoint in endpoints]
touched = plan_and_apply(result, steps)
expected_added = set()
expected_removed = set()
for index, step in enumerate(steps):
    if scratch.findInst(f"hold_eco_{index}") is None:
        fail(f"the scratch copy has no hold_eco_{index}")
    expected_added.add(f"hold_eco_{index}")
    expected_removed.update(step["covered"])
    print(f"hold ECO: {delay_master_name} hold_eco_{index} ahead of {step['endpoint']} at "
          f"({step['x'] / 1000:.2f}, {step['y'] / 1000:.2f}) um, {step['distance_um']:.2f} um from the middle of "
          f"{step['driver']} and the endpoint, over {', '.join(step['covered'])}")
for name in touched:
    if scratch.findNet(name) is None:
        fail(f"the scratch copy has no net {name}")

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
print(f"hold ECO: {frozen_nets} untouched nets fixed in the scratch copy, {frozen_shapes} shapes")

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
# The copies share their technology, so a wire's data carries over as it is; the new cell and net have
# the same names and pins in both.
for name in touched:
    source = scratch.findNet(name).getWire()
    target = result.findNet(name)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    if source is None:
        fail(f"{name} has no wire after the route")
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
    print(f"hold ECO: {name} routed, {source.length()} wire entries")

# CELLS
# The delay cells are the only new cells, the fill cells under them the only removed ones, and no other
# cell moved or changed.
end_cells = cells(result)
added = set(end_cells) - set(start_cells)
removed = set(start_cells) - set(end_cells)
changed = [name for name in start_cells if name in end_cells and start_cells[name] != end_cells[name]]
if added != expected_added or removed != expected_removed or changed:
    fail(f"cells added {sorted(added)}, removed {sorted(removed)}, changed {changed[:3]}; "
         f"expected added {sorted(expected_added)}, removed {sorted(expected_removed)}")

with open(f"{stage_dir}/eco_report.txt", "w") as report:
    for index, step in enumerate(steps):
        report.write(f"# hold_eco_{index} ({delay_master_name}) ahead of {step['endpoint']}, "
                     f"at ({step['x'] / 1000:.2f}, {step['y'] / 1000:.2f}) um, over {' '.join(step['covered'])}\n")
    report.write(f"eco_nets {len(touched)}\n")
    report.write(f"eco_cells_added {len(added)}\n")
    report.write(f"eco_fill_cells_removed {len(removed)}\n")
    report.write("eco_cells_changed 0\n")
    report.write(f"untouched_nets_fixed_in_scratch {frozen_nets}\n")
    report.write("untouched_nets_changed 0\n")
    report.write(f"router_violations {violations}\n")
    report.write(f"router_violations_on_touched_nets {len(touched_violations)}\n")
    report.write(f"antenna_rounds {rounds}\n")
    report.write(f"antenna_nets {antenna_nets}\n")
odb.write_db(result_db, f"{stage_dir}/eco.odb")
print(open(f"{stage_dir}/eco_report.txt").read())
