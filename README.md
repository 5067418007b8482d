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

Figures come from commit 3e04325 for the lane's layout (unchanged since) and
from the top layout that commit 9219fde's ECO built from the routed top
(fourth closure round, six threads), with its sign-off in both power modes,
and the project's own checks, all in the working build. The
flow at the latest commit builds that layout: its ECO, rerun from the
same routed top with six threads at commit 4b5441b, gave a final DEF
byte-identical to the signed-off one (`runs/top_closure.rst`). The last column names the record in `runs/` or the check
that made each one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns) at the slow corner | lane sign-off slack +0.228 ns over every mode and corner; top +0.081 ns (sign-off, every mode); flat +0.153 ns | lane_signoff; top_closure; own_checks |
| Hold, slow and fast corners | no violation | lane +0.049 ns; top +0.0015 ns fast, +0.057 ns slow (sign-off, every mode); flat +0.001 ns fast | lane_signoff; top_closure; own_checks |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, within 0.6 ns | 3.582 to 4.158 ns, 0.576 ns skew at the slow corner; 0.248 ns fast | own_checks |
| Shift-group separation | 1.5 ns at the flops, every corner | 1.404 ns slow, 1.933 ns typical, 1.271 ns fast (missed) | stagger; own_checks |
| Starting utilization, partitions | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak, lane 0.6%, top 1.0% | lane 0.141% (func, 38.5 mW), 0.053% (shift, 10.8 mW); top 0.158% at the twelve taps (func, 196.1 mW), 0.074% (shift, 74.7 mW); both levels added at 1.25 x, 0.373% | ir; top_closure |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 362 to 363, every chain ending on a core flop; all 55 flushed on the final netlists | top_closure; own_checks |
| Lane size | about 18,000 cells (plan: about 36,000) | 35,791 cells at first synthesis, 35,772 by sign-off's count | first_synthesis; plan |
| Top size | about 13,000 cells (plan: about 36,000) | 35,942 cells at first synthesis, 35,878 by sign-off's count (fourth round) | first_synthesis; plan |

## Status

Both levels are signed off in both power modes in the working build: the
lane on commit 3e04325's layout and the top on the fourth round's layout
(`signoff run signoff/rsmp_top.toml` and `-D powermode=shift` give SIGNOFF
PASS, 30 checks each). Not yet done: `make signoff` of that flow on a clean
checkout (release 1.0), and two own checks, listed in `signoff/pending`.
Closed: both levels routed to GDS, an uninterrupted `make signoff` on a
clean checkout of an earlier flow (commit b711e84), the RTL freeze, and the
hand-off scripts and notes (`make handoff`, `doc/integration.rst`,
`runs/ir.rst`).

* The lane is signed off at its level in both power modes:
  `signoff run signoff/rsmp_lane.toml` gives SIGNOFF PASS (28 checks, DRC,
  LVS, gate-level simulation, equivalence, coverage 99% of lines, mutants,
  power and IR among them), and so does `-D powermode=shift`
  (`rsmp_lane-func` and `rsmp_lane-shift` in `runs/signoff.csv`).
* The top went through four closure rounds (`runs/top_closure.rst`). The
  third made the flow extract as sign-off does, split clock leaves by
  location and brought the lane clock pins together; its layout missed only
  capacitance on two nets that the ECO had repaired without their wires.
  The fourth sizes every driver for its net's pin span at the routed
  capacitance per um, repairs setup to 0.35 ns ahead of the ECO's full
  reroute, and splits or reroutes nets that antenna diodes push over the
  flow's fanout count. On its layout the top's sign-off passes every check
  in each power mode: setup +0.081 ns and hold +0.0015 ns in every mode at
  every corner, capacitance 266.9 fF at worst, clock-pin slew 147.4 ps,
  antenna, DRC, LVS, levels, equivalence, gate-level simulation, coverage,
  mutants, power (196.1 / 74.7 mW) and IR (`rsmp_top-func` and
  `rsmp_top-shift` in `runs/signoff.csv`). Hold at +0.0015 ns is the
  thinnest figure.
* The project's own checks on the fourth round's layouts (`make
  signoff-checks`, `runs/own_checks.rst`): flat timing with insertion and
  skew (0.576 ns against 0.6), the scan flush (55 chains), the four-state
  reset check and TopMetal2 spacing pass. The scan port script, which
  launches `scan_in` at the pins, fails by 1.232 ns fast (three ways
  tried), and the shift-group separation misses at the fast and slow
  corners (1.271 and 1.404 ns against 1.5) after five attempts
  (`runs/stagger.rst`).
* RTL freeze: commit b13c02e (the stagger step of 40 inverter pairs). The
  closure rounds found no fault in the RTL; every miss they fixed lay in the
  constraints, the stitching, the tree, the repair or the extraction. A later
  RTL change needs a reason from a report, a review finding or a failing
  test.
* Mutant survivors that a zero-delay bench cannot reach are in
  `runs/mutants.rst`.

## Release 1.0

Not cut. The top and the lane are signed off in the working build, and the
flow at the latest commit rebuilds both layouts (a clean checkout of commit
2692689 built a top routed database byte-identical to the working build's
before the ECO). The release still needs the recorded `make signoff` and
`make handoff` on a clean checkout, which take about five hours with six
threads. A release run started on commit 2692689 was stopped when that
commit's ECO missed setup and hold.

The hand-off set is built by `make handoff` under `build/handoff/`: for the
top and the lane, the GDS, a LEF abstract, Liberty at slow, typical and
fast (a session each), the final netlist, SPEF at each corner and the SDC of
func, capture and shift; the lane's pin order; a manifest with checksums and
the commit; and a read-back of every view (`readback.txt`). The chip team's
notes are in `doc/integration.rst`, and the IR reports for each mode in
`runs/ir.rst`. The set was built and read back on the working build's
databases of the fourth round's layout (`runs/handoff.rst`), not yet from a
clean checkout; `runs/ir.rst` and `doc/integration.rst` give the third
round's figures, with the fourth round's changes listed in the notes.

## Sign-off

`make signoff` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each level in both power modes (each run times func,
capture and shift) and the six own checks, and writes a summary
(`build/signoff_summary.txt`; `RECORD=1` adds `--record`). The lane's two
runs and the own checks go side by side, then the top's two runs side by
side with nothing else on the machine (the top's DRC was killed twice while
the flow and other runs shared it). It last ran without a stop on
a clean checkout of commit b711e84 with six threads and an empty `HOME` in
238 minutes, with the runs side by side: the lane passed in both power
modes, the top (built by the closure pass's flow) failed slack, clocks,
electrical and record (`runs/signoff_summary.rst`). The second, third and
fourth closure rounds came after that run and changed only the top's tree,
ECO and final stages; their layouts were built and signed off in the
working build, resumed from the tree and ECO stages.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks with coverage and mutants, the
accumulator proof, the lane's flow through placement with the floorplan
check, the early sign-off of both levels, and the floorplan check against a
broken copy that must fail (about 20 minutes on four threads). Other targets:
`make lane-handoff` (the lane to GDS and views), `make top-grt` (the top
through global route), `make top-image` (the top to GDS and its picture),
`make signoff` (everything, as above), `make handoff` (the hand-off
views), `make top-correlation` and `make top-clock-slew` (the final top's
slack and clock-pin slew as sign-off reads them), `make checks` (the own checks, on the
placed top unless told otherwise), `python3 model/test_model.py` and
`python3 model/gen_cases.py` (model self-test and case files). The full
sign-off of a level is `signoff run signoff/rsmp_lane.toml` (add
`-D powermode=shift` for the shift power and IR run).

Tools, all installed on the build machine and none copied here: `signoff`
(the project's sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`).
