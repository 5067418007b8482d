import os
import re
import sys

from openroad import Design, Tech

BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
ACCUMULATOR = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PLAIN_FLOPS = ("sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_sdfbbp_1")
LATCHES = ("sg13g2_dlhq_1", "sg13g2_dlhr_1", "sg13g2_dlhrq_1", "sg13g2_dllr_1", "sg13g2_dllrq_1")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+$")
CHAIN_LIMIT = 400
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

LEVELS = {
    "lane": {
        "database": "build/rsmp_lane/place.odb",
        "settings": "flow/lane/settings.tcl",
        "utilization_pct": (50.0, 55.0),
        "macros": {BANK: 4, ACCUMULATOR: 1},
        "halo_um": 10.0,
        "pin_sides": [("*", "S")],
        "max_signal_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "chains": "LANE_CHAINS",
        "latches_allowed": False,
    },
    "top": {
        "database": "build/rsmp_top/place.odb",
        # The top flow has no settings file: its routing layers are set in these stage scripts, and its
        # supply pins are read from the database.
        "settings": None,
        "routing_scripts": ["flow/top/grt.tcl", "flow/top/eco.tcl"],
        "utilization_pct": None,
        "macros": {"rsmp_lane": 4},
        "halo_um": None,
        "pin_sides": [("pix_", "W"), ("tile_", "E"), ("*", "S")],
        "max_signal_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "chains": "TOP_CHAINS",
        "latches_allowed": True,
    },
}

failures = []
notes = []


def fail(message):
    failures.append(message)


def note(message):
    notes.append(message)


def package_value(name):
    with open("rtl/rsmp_pkg.sv") as source:
        found = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read())
    if not found:
        fail("rsmp_pkg has no %s" % name)
        return None
    return int(found.group(1))


def settings_value(design, path, name):
    if not os.path.exists(path):
        fail("flow settings %s are missing" % path)
        return None
    return design.evalTclString("source %s; set %s" % (path, name))


def routing_script_layer(paths):
    """The top signal layer that every set_routing_layers -signal in the stage scripts names."""
    found = set()
    for path in paths:
        if not os.path.exists(path):
            fail("stage script %s is missing" % path)
            continue
        names = re.findall(r"^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)", open(path).read(), re.M)
        if not names:
            fail("stage script %s sets no signal routing layers" % path)
        found.update(names)
    if len(found) > 1:
        fail("the stage scripts route signals up to different layers: %s" % ", ".join(sorted(found)))
        return None
    return found.pop() if found else None


def database_supply_layer(block):
    """The one layer that holds the supply pins of the database, or None after a failure."""
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
    if len(layers) != 1:
        fail("supply pins lie on %s, not on one layer" % (", ".join(sorted(layers)) or "no layer"))
        return None
    return layers.pop()


def load(design, path):
    if path.endswith(".odb"):
        design.readDb(path)
        return
    design.evalTclString(
        "source flow/common/platform.tcl; read_lef $tech_lef; read_lef $cell_lef; "
        "foreach lef [macro_lefs] { read_lef $lef }")
    design.readDef(path)


def area_um2(box, micron):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / micron / micron


def edge_of(box, outline):
    distances = {
        "W": box.xMin() - outline.xMin(),
        "E": outline.xMax() - box.xMax(),
        "S": box.yMin() - outline.yMin(),
        "N": outline.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), distances


def pin_box(inst):
    # Bounding box of the macro's signal pin shapes, in die coordinates.
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def facing(inst):
    # The side of the macro that its signal pins lie on.
    pins = pin_box(inst)
    box = inst.getBBox()
    gaps = {
        "W": pins[0] - box.xMin(),
        "E": box.xMax() - pins[2],
        "S": pins[1] - box.yMin(),
        "N": box.yMax() - pins[3],
    }
    return min(gaps, key=gaps.get)


def check_utilization(block, rules, micron):
    # Cells that the flow added (port buffers, ties, repair) carry SOURCE TIMING and are left out,
    # which gives the utilization at the start of placement.
    if rules["utilization_pct"] is None:
        return
    low, high = rules["utilization_pct"]
    start_area = 0.0
    placed_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / micron / micron
        placed_area += area
        if inst.getSourceType() != "TIMING":
            start_area += area
    row_area = sum(area_um2(row.getBBox(), micron) for row in block.getRows())
    if row_area == 0:
        fail("no rows")
        return
    start = 100.0 * start_area / row_area
    note("utilization at placement start %.2f%% (%.0f of %.0f um2), placed %.2f%%"
         % (start, start_area, row_area, 100.0 * placed_area / row_area))
    if not low <= start <= high:
        fail("utilization at placement start %.2f%% is outside %.0f-%.0f%%" % (start, low, high))


def check_macros(block, rules, micron, halo_um):
    core = block.getCoreArea()
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    halo = round((halo_um or 0.0) * micron)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    rows = [row.getBBox() for row in block.getRows()]
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = master.getName()
        found[name] = found.get(name, 0) + 1
        box = inst.getBBox()
        label = "%s (%s %s)" % (inst.getName(), name, inst.getOrient())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("%s is not fixed" % label)

        # Keep-out: a placement blockage over the macro and its halo, and no row inside it.
        if halo_um is None:
            keepout = None
        else:
            keepout = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                   min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        if keepout is not None:
            covered = any(b.xMin() <= keepout[0] and b.yMin() <= keepout[1] and b.xMax() >= keepout[2]
                          and b.yMax() >= keepout[3] for b in blockages)
            if not covered:
                fail("%s has no placement blockage over a %.0f um halo" % (label, halo_um))
            for row in rows:
                if (row.xMin() < keepout[2] and keepout[0] < row.xMax() and row.yMin() < keepout[3]
                        and keepout[1] < row.yMax()):
                    fail("%s has a row inside its %.0f um halo" % (label, halo_um))
                    break

        side = facing(inst)
        edge, _ = edge_of(box, core)
        if name == ACCUMULATOR:
            if edge != "N" or box.yMax() != core.yMax():
                fail("%s is not on the north edge of the core" % label)
            if side != "S":
                fail("%s has its pins facing %s, not south" % (label, side))
        elif name == BANK:
            west = (box.xMin() + box.xMax()) / 2 < centre_x
            wanted_edge, wanted_side = ("W", "E") if west else ("E", "W")
            if edge != wanted_edge:
                fail("%s is not on the %s edge of the core" % (label, wanted_edge))
            if side != wanted_side:
                fail("%s has its pins facing %s, not the centre (%s)" % (label, side, wanted_side))
        elif name == "rsmp_lane":
            if edge != "N":
                fail("%s is not on the north edge of the core" % label)
        note("%s: pins face %s, on the %s edge" % (label, side, edge))
    for name, count in rules["macros"].items():
        if found.get(name, 0) != count:
            fail("%d instances of %s, expected %d" % (found.get(name, 0), name, count))


def check_pins(block, rules, max_layer, supply_layer):
    die = block.getDieArea()
    top = LAYER_ORDER.index(max_layer)
    sides = {}
    supply_pins = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    supply_pins += layer == supply_layer
                    continue
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    fail("pin %s is on %s, above %s" % (name, layer, max_layer))
                edge, distances = edge_of(box, die)
                if distances[edge] != 0:
                    fail("pin %s is not on the die edge" % name)
                wanted = next(side for prefix, side in rules["pin_sides"] if prefix == "*" or name.startswith(prefix))
                if edge != wanted:
                    fail("pin %s is on the %s edge, not %s" % (name, edge, wanted))
                sides[edge] = sides.get(edge, 0) + 1
        if not supply and not bterm.getBPins():
            fail("pin %s is not placed" % name)
    note("signal pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))
    if supply_pins == 0:
        fail("no supply pin on %s" % supply_layer)


def traces_to(iterm, port):
    # Follows the net back through buffers and inverters to a port.
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not BUFFERS.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def check_scan(block, rules, excluded):
    scan = 0
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in PLAIN_FLOPS and inst.getName() in excluded:
            plain.append(inst.getName())
        elif master in PLAIN_FLOPS:
            fail("%s is a %s, not a scan flop" % (inst.getName(), master))
        elif master in LATCHES and not rules["latches_allowed"]:
            fail("%s is a latch (%s)" % (inst.getName(), master))
        elif master in SCAN_FLOPS:
            scan += 1
            if not traces_to(inst.findITerm("SCE"), "scan_en"):
                fail("%s takes SCE from elsewhere than scan_en" % inst.getName())
    for name in sorted(set(excluded) - set(plain)):
        fail("%s is kept out of the scan chains by the flow settings but is no plain flop here" % name)
    if plain:
        note("%d plain flops that the flow settings keep out of the chains: %s" % (len(plain), ", ".join(sorted(plain))))
    chains = package_value(rules["chains"])
    if chains:
        per_chain = -(-scan // chains)
        note("%d scan flops in %d chains, up to %d a chain" % (scan, chains, per_chain))
        if per_chain > CHAIN_LIMIT:
            fail("%d scan flops need more than %s = %d chains of at most %d"
                 % (scan, rules["chains"], chains, CHAIN_LIMIT))


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in LEVELS:
        print("usage: openroad -python -no_splash scripts/check_floorplan.py {%s} [DATABASE.odb|DEF]"
              % "|".join(LEVELS))
        return 2
    level = sys.argv[1]
    rules = LEVELS[level]
    path = sys.argv[2] if len(sys.argv) == 3 else rules["database"]
    if not os.path.exists(path):
        print("FAIL %s: %s does not exist" % (level, path))
        return 1

    tech = Tech()
    design = Design(tech)
    load(design, path)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    if rules["settings"] is not None:
        max_layer = settings_value(design, rules["settings"], "max_signal_layer")
        supply_layer = settings_value(design, rules["settings"], "supply_layer")
    else:
        max_layer = routing_script_layer(rules["routing_scripts"])
        supply_layer = database_supply_layer(block)
    if max_layer is not None and max_layer != rules["max_signal_layer"]:
        fail("the flow routes signals up to %s, not %s" % (max_layer, rules["max_signal_layer"]))
    if supply_layer is not None and supply_layer != rules["supply_layer"]:
        fail("the flow puts supply pins on %s, not %s" % (supply_layer, rules["supply_layer"]))

    check_utilization(block, rules, micron)
    check_macros(block, rules, micron, rules["halo_um"])
    check_pins(block, rules, rules["max_signal_layer"], rules["supply_layer"])
    excluded = []
    if rules["settings"] is not None:
        excluded = (settings_value(design, rules["settings"], "scan_excluded") or "").split()
    check_scan(block, rules, excluded)

    for line in notes:
        print("  " + line)
    for line in failures:
        print("FAIL " + line)
    print("%s %s: %d rule failures" % ("PASS" if not failures else "FAIL", level, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
