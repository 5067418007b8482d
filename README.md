# Vitebsk-RSMP

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. Four identical lanes each map the 512
pixels of their 32 x 16 output tile into a window of detector samples, filter
the 6 x 6 neighbourhood with Lanczos-3 weights, scale by the frame weight and
add into a tile accumulator; on the last frame of a co-add the sums are
divided, flux by weight, and the tiles leave the block. It is built for IHP
SG13G2 at 115 MHz: one lane partition (`rsmp_lane`, five SRAMs) hardened once
and placed four times under the top (`rsmp_top`), 20 SRAMs in all, with
staggered-shift scan.

![The routed block, 3,999 x 2,000 um: four lanes on the north edge, the band below](runs/top.png)

The routed lane alone is in `runs/lane.png`.

The specification is in `doc/`: the interface (ports, registers, protocols),
the plan (processing, number formats, floorplan, power and clocking), the
verification note and the design review table.

## Targets and results

Figures come from the release 1.1 run (`runs/release_1_1.rst`): `make
signoff` and `make handoff` on a clean checkout of commit e567aec with six
threads, which rebuilt both levels from RTL (release 1.0's layouts, byte for
byte), made the stagger tap ECO on the top, signed off the lane and the
ECO'd top in both power modes and ran the project's own checks. The last
column names the record in `runs/` or the check that made each one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns) at the slow corner | lane sign-off slack +0.228 ns over every mode and corner; top +0.081 ns (sign-off, every mode); flat +0.151 ns (+0.153 ns before the ECO) | release_1_1 |
| Hold, slow and fast corners | no violation | lane +0.049 ns; top +0.0015 ns fast, +0.057 ns slow (sign-off, every mode); flat +0.001 ns fast | release_1_1 |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, within 0.6 ns | 3.582 to 4.158 ns, 0.576 ns skew at the slow corner; 0.248 ns fast | release_1_1 |
| Shift-group separation | 1.5 ns at the flops at the slow corner (the plan aims at every corner) | 1.728 ns slow (met; release 1.0: 1.404 ns); typical 1.933 ns and fast 1.271 ns, as in 1.0, so the plan's aim stays open | release_1_1; stagger |
| Starting utilization, partitions | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak, lane 0.6%, top 1.0% | lane 0.141% (func, 38.5 mW), 0.053% (shift, 10.8 mW); top 0.158% at the twelve taps (func, 196.1 mW), 0.074% (shift, 74.7 mW); both levels added at 1.25 x, 0.373% | release_1_1; ir |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 362 to 363, every chain ending on a core flop; all 55 flushed on the final netlists | release_1_1; top_closure |
| Lane size | about 18,000 cells (plan: about 36,000) | 35,791 cells at first synthesis, 35,772 by sign-off's count | first_synthesis; plan |
| Top size | about 13,000 cells (plan: about 36,000) | 35,942 cells at first synthesis, 35,878 by sign-off's count | first_synthesis; plan |

## Status

Release 1.1 is cut at commit e567aec, and the block is signed off: one
uninterrupted `make signoff` on a clean checkout gave
SIGNOFF PASS for `rsmp_lane` and for the ECO'd `rsmp_top` in both power
modes (`func`, `shift`), each run timing func, capture and shift at three
corners, and the shift-group separation now meets the requirement's 1.5 ns
at the slow corner. Later commits add records and documents, a test of
the ECO's guards (`make top-stagger-guards`) and the strict antenna deck as
an own check; none changes a build input. Three items stay open in
`signoff/pending` with their figures: the plan's aim of 1.5 ns separation
at every corner (fast 1.271 ns), the scan port timing at the pins, and the
strict antenna deck's nine nets over 200 (up to 222.2, eight of them in
the lane, which sign-off's antenna check passes).

* The lane is release 1.0's, byte for byte: 30 checks pass in each power
  mode (DRC, LVS, gate-level simulation, equivalence, coverage 99.0% of
  lines, mutants, power and IR among them); setup +0.228 ns, hold
  +0.049 ns.
* The top is release 1.0's layout with the stagger tap ECO: lane 2's and
  lane 3's clock selects take the shared chain two and five inverter pairs
  earlier, by wires only (`runs/stagger.rst`). Sign-off's `frozen` check
  against 1.0's routed top passes: ports, netlist, placement, base layers,
  pins, pin order, outline and every layer above Metal3 are kept, and the
  two select inputs are the only excepted changes. 31 checks pass in each
  power mode: setup +0.081 ns and hold +0.0015 ns in every mode at every
  corner, equivalence against the RTL with the ECO's taps, antenna, DRC,
  LVS, levels, gate-level simulation, coverage, mutants, power (196.1 /
  74.7 mW) and IR. Hold at +0.0015 ns is the thinnest figure, as in 1.0.
* Own checks in the release run: the stagger separation at the slow corner
  (1.728 ns), flat timing with insertion and skew (0.576 ns against 0.6),
  the scan flush (55 chains), the four-state reset check, TopMetal2 spacing
  and the floorplan of both levels pass. The stagger aim at every corner
  fails at fast (1.271 ns, the top group against lane 0, a step the ECO
  keeps), and the scan port script, which launches `scan_in` at the pins,
  fails by 2.773 ns slow and 1.232 ns fast (three ways tried). Sign-off's
  own port rules, which time each scan port from its group's mean clock
  arrival, pass.
* The top's closure went through four rounds (`runs/top_closure.rst`); the
  third made the flow extract as sign-off does, split clock leaves by
  location and brought the lane clock pins together, the fourth sized each
  driver for its net's pin span, repaired setup to 0.35 ns ahead of the
  ECO's full reroute, and split or rerouted nets that antenna diodes push
  over the flow's fanout count.
* RTL freeze: commit b13c02e (the stagger step of 40 inverter pairs).
  `rtl/` keeps 1.0's taps; release 1.1's tap change is the patch
  `eco/stagger_taps.patch`, which make applies to a copy for the ECO and
  its equivalence check. A later RTL change needs a reason from a report,
  a review finding or a failing test, and a base-layer change applies the
  patch to `rtl/`.
* Mutant survivors that a zero-delay bench cannot reach are in
  `runs/mutants.rst`; the lane bench's reset-on-done case catches lane
  mutant 96, which survived in 1.0.

## Release 1.0

Commit d684228. The release run (`runs/release_1_0.rst`) started at 08:34
UTC on a clean clone with an empty `HOME`, six threads and nothing else on
the machine; `make signoff` ended after 3 h 55 min and `make handoff` after
another 5 min.

| Item | Result |
|---|---|
| `rsmp_lane`, func / shift | SIGNOFF PASS / SIGNOFF PASS (29 checks each) |
| `rsmp_top`, func / shift | SIGNOFF PASS / SIGNOFF PASS (30 checks each) |
| Setup, hold (top, every mode and corner) | +0.081 ns, +0.0015 ns |
| Setup, hold (lane) | +0.228 ns, +0.049 ns |
| Power, IR (top, func / shift) | 196.1 / 74.7 mW, 0.158% / 0.074% against 1.0% |
| Flat timing, skew | pass, 0.576 ns slow, 0.248 ns fast |
| Scan flush, four-state reset, TopMetal2 spacing | pass |
| Floorplan check, lane and top (run after the release on its placed databases) | pass; the top's part needed a fix to the check, which at d684228 looked for a settings file that the top flow does not have |
| Shift-group separation | pending: 1.404 ns slow, 1.271 ns fast against 1.5 ns; no step of the shared inverter chain passes every corner (pair ratio 2.34 slow to fast, late derate along the chain) |
| Scan ports at the pins | pending: latch hold -2.773 ns slow, -1.232 ns fast with `scan_in` launched at the pins; the lockup latches take the top group's clock at its full insertion |

The hand-off set is built by `make handoff` under `build/handoff/`: for the
top and the lane, the GDS, a LEF abstract, Liberty at slow, typical and fast
(a session each), the final netlist, SPEF at each corner and the SDC of
func, capture and shift; the lane's pin order; a manifest with checksums and
the commit; and a read-back of every view (`readback.txt`). The release run
built all 26 files and read each back (`runs/handoff.rst`). Its manifest
marks the checkout dirty by one path: an untracked congestion report that
the ECO's router wrote into the checkout's root; the ECO now runs that
route in the stage folder, and a rerun of it from the release's routed top
gave the same ECO database and final DEF byte for byte
(`runs/release_1_0.rst`). The chip team's notes, with the release's figures, are in
`doc/integration.rst`, and the IR reports for each mode in `runs/ir.rst`.

## Release 1.1

Commit e567aec. The release run (`runs/release_1_1.rst`) started at 04:27
UTC on a clean clone with an empty `HOME` and six threads; `make signoff`
ended after 6 h 10 min and `make handoff` after another 6 min (lighter
jobs shared the machine during the base build).
Release 1.1 is a metal-only ECO on release 1.0's layout that moves two
shift-group clock selects to earlier nodes of the stagger chain, so that the
groups' edges meet the requirement's 1.5 ns at the slow corner.

| Item | Result |
|---|---|
| `rsmp_lane`, func / shift | SIGNOFF PASS / SIGNOFF PASS (28 checks each; `lock` not applicable in the clone, passed in the working checkout) |
| `rsmp_top` with the stagger tap ECO (`signoff/rsmp_top_eco.toml`), func / shift | SIGNOFF PASS / SIGNOFF PASS (30 checks each) |
| `frozen` against 1.0's routed top | pass: ports, netlist, placement, base layers, pins, pin order, outline and every layer from Via3 up kept; the two moved select inputs excepted |
| Setup, hold (top, every mode and corner) | +0.081 ns, +0.0015 ns (1.0: the same) |
| Setup, hold (lane) | +0.228 ns, +0.049 ns (1.0: the same) |
| Power, IR (top, func / shift) | 196.1 / 74.7 mW, 0.158% / 0.074% against 1.0% |
| Flat timing, skew | pass; func setup +0.151 ns (1.0: +0.153), skew 0.576 ns slow, 0.248 ns fast, hold unchanged |
| Shift-group separation, slow corner | pass: 1.728 ns (1.0: 1.404 ns) |
| Shift-group separation, every corner (plan's aim) | pending: fast 1.271 ns, typical 1.933 ns, as in 1.0 (the top-to-lane-0 step, which the ECO keeps) |
| Scan flush, four-state reset, TopMetal2 spacing, floorplan | pass |
| Scan ports at the pins | pending: latch hold -2.773 ns slow, -1.232 ns fast, as in 1.0 |
| Strict antenna deck (after the release, on the working build) | pending: nine nets over 200, up to 222.2 at a lane window bank input (`runs/antenna_strict.rst`) |

* 1.0's base stages are as they were: the lane's layout and the top's
  base layout are byte-identical to 1.0's (lane `final.def` MD5 353705ef, top `final.odb` MD5 d576b211, as recorded for 1.0). `rtl/` and the
  base flow keep 1.0's taps; the ECO's RTL change is
  `eco/stagger_taps.patch`, which make applies to a copy
  (`build/rsmp_top_stagger/rtl`) that describes the 1.1 taps, and from
  which the ECO takes its taps and sign-off its equivalence reference. A
  later base-layer change applies the patch to `rtl/`.
* The stagger check's search on 1.0's layout chose taps of 40, 40, 38 and
  35 inverter pairs into the lanes' steps (`runs/stagger.rst`). The ECO
  (`flow/top/stagger_route.py`) moves lane 2's and lane 3's select inputs,
  routes the four touched nets alone on Metal2 and Metal3 with every other
  net held as fixed wiring, and copies only their wires into the written
  database: no cell added, removed, moved or resized, 0 router and antenna
  violations. The inverters after lane 3's new tap stay, unloaded. The
  ECO's guards were seen to stop it on a destroyed untouched wire and on a
  moved cell (`make top-stagger-guards`).
* Functional timing is not bit for bit unchanged: insertion, skew and hold
  are, but flat func setup reads +0.151 ns against +0.153 ns, because the
  new wires change the extracted coupling of about 180 nets that cross or
  pass them; no listed func path moved by more than 0.002 ns
  (`runs/eco_release_1_1_working.txt`).
* The hand-off set is built from the ECO'd top: 26 files, each read back;
  the manifest reads `commit e567aec... (clean)`, and the checkout was
  clean after the run, `runs/signoff.csv` unchanged.
* The lane bench has a new case, a core reset on lane 0's done pulse in
  capture mode, which catches lane mutant 96 (`runs/mutants.rst`).

## Sign-off

`make signoff` rebuilds both levels from RTL to GDS and views (the top as
release 1.0's base layout, then the stagger tap ECO on it), runs the
sign-off command on the lane and on the ECO'd top (`signoff/rsmp_top_eco.toml`,
with its `[frozen]` table against the base layout) in both power modes (each
run times func, capture and shift) and the own checks (stagger at the slow
corner, the stagger aim at every corner, scan ports, four-state reset,
TopMetal2 spacing, flat timing, scan flush, floorplan and, from commit
9879839 on, the strict antenna deck), and writes a summary
(`build/signoff_summary.txt`; `RECORD=1` adds `--record`). At commit d684228
it signed off the base layout with `signoff/rsmp_top.toml` and ran six own
checks; at commit e567aec, the release 1.1 run, eight. The lane's two runs
and the own checks go side by side, then the top's two runs side by side
with nothing else on the machine (the top's DRC was killed twice while the
flow and other runs shared it). Its last run is the release 1.1 run above:
6 h 10 min with six threads on a clean checkout of commit e567aec,
status 2 for the own checks that miss. The strict antenna deck adds about
47 minutes beside the lane's runs. Earlier runs: release 1.0
(`runs/release_1_0.rst`, 3 h 55 min) and, before the closure rounds, commit
b711e84 (`runs/signoff_summary.rst`).

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks with coverage and mutants, the
accumulator proof, the lane's flow through placement with the floorplan
check, the early sign-off of both levels, and the floorplan check against a
broken copy that must fail (about 20 minutes on four threads). Other targets:
`make lane-handoff` (the lane to GDS and views), `make top-grt` (the top
through global route), `make top-image` (the top to GDS and its picture),
`make top-stagger` and `make top-stagger-gds` (the release 1.1 stagger tap
ECO on the base top, its database and GDS, under `build/rsmp_top_stagger/`),
`make top-stagger-zoom` (the picture of the ECO's wires,
`runs/top_stagger_eco.png`), `make top-stagger-guards` (the ECO run with a
fault put into its written copy, which must stop it),
`make check-antenna-strict` (the strict antenna deck on the ECO'd top's GDS),
`make signoff` (everything, as above), `make handoff` (the hand-off
views, from the ECO'd top), `make top-correlation` and `make top-clock-slew` (the final top's
slack and clock-pin slew as sign-off reads them), `make lane-check` and `make top-check` (the floorplan check on
the placed level), `make checks` (the own checks, on the
placed top unless told otherwise), `python3 model/test_model.py` and
`python3 model/gen_cases.py` (model self-test and case files). The full
sign-off of a level is `signoff run signoff/rsmp_lane.toml` (add
`-D powermode=shift` for the shift power and IR run).

Tools, all installed on the build machine and none copied here: `signoff`
(the project's sign-off command, configured in `signoff/`), GNU patch, Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`).
