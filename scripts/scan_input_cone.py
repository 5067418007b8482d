"""Fan-out of every scan input, the proof behind the setup exceptions on scan data outside shift."""

import re
import sys

import odb

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
DIODE = "sg13g2_antennanp"
LATCH = re.compile(r"^g_lane_scan\[(\d+)\]\.g_chain\[(\d+)\]\.u_lockup\.u_latch$")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def load_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit("SCAN INPUTS FAIL: cannot read %s" % path)
    return database.getChip().getBlock()


def traces_to(iterm, port):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not PASS_THROUGH.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def check_lane(block):
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    if not ports:
        fail("lane: no scan_in port")
    heads, latches = scan_input_loads(ports, "lane", False)
    print("lane: %d scan_in ports reach %d chain heads" % (len(ports), heads))
    return len(ports)


def scan_input_loads(ports, level, latches_allowed):
    """Follows each port through buffers, inverters and delay cells; every load must be a chain head's
    SCD pin whose SCE comes from scan_en, or, where latches_allowed, a lockup latch's D pin."""
    heads = 0
    latches = 0
    for bterm in ports:
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master == DIODE:
                    continue
                if PASS_THROUGH.match(master):
                    outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
                    pending.extend(it.getNet() for it in outputs)
                    continue
                if master in SCAN_FLOPS and pin == "SCD":
                    heads += 1
                    if not traces_to(inst.findITerm("SCE"), "scan_en"):
                        fail("%s: %s reaches %s, whose SCE does not come from scan_en"
                             % (level, bterm.getName(), inst.getName()))
                    continue
                if latches_allowed and pin == "D" and LATCH.match(inst.getName().replace("\\", "")):
                    latches += 1
                    continue
                fail("%s: %s reaches %s/%s (%s)" % (level, bterm.getName(), inst.getName(), pin, master))
    return heads, latches


def check_top(block, lane_ports):
    latches = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if not LATCH.match(name):
            continue
        latches += 1
        net = inst.findITerm("Q").getNet()
        loads = [it for it in net.getITerms()
                 if it.isInputSignal() and it.getInst().getMaster().getName() != DIODE] if net else []
        if net is not None and net.getBTerms():
            fail("top: %s drives a port" % name)
        if len(loads) != 1 or not loads[0].getInst().getMaster().isBlock() \
                or not loads[0].getMTerm().getName().startswith("scan_in"):
            fail("top: %s drives %s, not one lane scan_in pin"
                 % (name, ", ".join("%s/%s" % (it.getInst().getName(), it.getMTerm().getName()) for it in loads)
                    or "nothing"))
    if latches != 4 * lane_ports:
        fail("top: %d lockup latches, expected %d" % (latches, 4 * lane_ports))
    print("top: %d lockup latches" % latches)
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    heads, reached = scan_input_loads(ports, "top", True)
    if reached != latches:
        fail("top: scan_in ports reach %d lockup latches' D pins, expected %d" % (reached, latches))
    print("top: %d scan_in ports reach %d chain heads and %d lockup latches" % (len(ports), heads, reached))


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -no_splash scripts/scan_input_cone.py LANE.odb TOP.odb")
        return 2
    lane_ports = check_lane(load_block(sys.argv[1]))
    check_top(load_block(sys.argv[2]), lane_ports)
    if failures:
        print("SCAN INPUTS FAIL: %d faults" % len(failures))
        return 1
    print("SCAN INPUTS PASS: every scan_in reaches only chain heads' SCD and lockup latches' D, every lockup latch only a lane's scan_in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
