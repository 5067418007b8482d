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
from commit 835e754 for the top's layout, its sign-off and the project's own
checks. The flow at the latest commit builds that layout: the one later
flow change (406f829) was reverted in a0471e4. The last column names the
record in `runs/` or the check that made each one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns) at the slow corner | lane sign-off slack +0.228 ns over every mode and corner; top -0.192 ns on 10 endpoints in the normalizer (the flow's extraction reads +0.046 ns); flat +0.183 ns on the flow's parasitics | lane_signoff; top_closure; own_checks |
| Hold, slow and fast corners | no violation | lane +0.049 ns; top met in every mode at both corners; flat +0.030 ns fast | lane_signoff; top_closure; own_checks |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, within 0.6 ns | 3.315 to 4.030 ns, 0.715 ns skew at the slow corner (missed by 115 ps; the latest pin is a lockup latch); 0.310 ns fast | own_checks |
| Shift-group separation | 1.5 ns at the flops, every corner | 2.517 ns slow, 1.564 ns typical, 1.043 ns fast (missed) | stagger; own_checks |
| Starting utilization, partitions | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak, lane 0.6%, top 1.0% | lane 0.141% (func, 38.5 mW), 0.053% (shift, 10.8 mW); top 0.158% at the twelve taps (func, 196.1 mW), 0.156% (shift, 185.2 mW) | lane_signoff; top_closure |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 362 to 363, every chain ending on a core flop; all 55 flushed on the final netlists | top_closure; own_checks |
| Lane size | about 18,000 cells (limits: 36,000 planned) | 35,791 cells, 2,716 flops | first_synthesis |
| Top size | about 13,000 cells (limits: 26,000 planned) | 35,942 cells, 8,336 flops at synthesis | first_synthesis |

## Status

Not signed off. Closed: both levels routed to GDS, the full sign-off of both
levels in every mode and both power modes, the own checks, an uninterrupted
`make signoff` on a clean checkout, and the RTL freeze, with every miss
listed in `signoff/pending`. Open: the misses below.

* The lane is signed off at its level in both power modes:
  `signoff run signoff/rsmp_lane.toml` gives SIGNOFF PASS (28 checks, DRC,
  LVS, gate-level simulation, equivalence, coverage 99% of lines, mutants,
  power and IR among them), and so does `-D powermode=shift`
  (`rsmp_lane-func` and `rsmp_lane-shift` in `runs/signoff.csv`).
* The top went through two closure rounds (`runs/top_closure.rst`). The
  second made the ECO reroute on its stored guides, so that its repairs
  hold, and gave the tree's wide leaves stronger drivers. Routed with 0
  router violations and 0 antenna nets, the top's sign-off now passes hold
  in every mode, slew, fanout, port skew, sdc, crossings, macros, LVS,
  levels, equivalence, gate-level simulation, coverage, mutants, power and
  IR. Its DRC ended with the checker killed (exit -9) in both full runs
  while other runs shared the machine, and is open until a run of its own
  reports (the clean-checkout run's DRC passed on the closure pass's
  layout). It misses setup by
  0.192 ns on 10 endpoints (sign-off's extraction reads the path's long nets
  heavier than the flow's, which reads +0.046 ns), capacitance on 2 pins
  (335.4 fF against 300) and clock-pin slew at typical on 13 pins (185.2 ps
  against 150) (`signoff/pending`).
* The project's own checks on the final layouts (`runs/own_checks.rst`): the
  scan flush (55 chains), the four-state reset check and TopMetal2 spacing
  pass; flat timing meets setup and hold in every mode and misses func skew
  (0.715 ns against 0.6); the scan port script, which launches `scan_in` at
  the pins, fails by 2.6 ns since the SDC counts scan ports from the mean
  clock arrival.
* The shift-group separation misses at the fast corner after four attempts
  (`runs/stagger.rst`), and stays open with its best figure.
* RTL freeze: commit b13c02e (the stagger step of 40 inverter pairs). The
  closure rounds found no fault in the RTL; every miss they fixed lay in the
  constraints, the stitching, the tree or the repair. A later RTL change
  needs a reason from a report, a review finding or a failing test.
* Mutant survivors that a zero-delay bench cannot reach are in
  `runs/mutants.rst`.

## Sign-off

`make signoff` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each level in both power modes (each run times func,
capture and shift), four side by side, then the six own checks, and writes a
summary (`build/signoff_summary.txt`; `RECORD=1` adds `--record`). It ran
without a stop on a clean checkout of commit b711e84 with six threads and an
empty `HOME` in 238 minutes: the lane passed in both power modes, the top
(built by the closure pass's flow) failed slack, clocks, electrical and
record, and the own checks gave the results listed in
`runs/signoff_summary.rst`. The second closure round came after that run and
changed only the top's tree and ECO stages; its layout was built and signed
off in the working build, resumed from the tree stage, with lvs, levels,
power and IR run again with `--only` once the working build's own lane run
had replaced a lane report copied from the clean checkout
(`runs/top_closure.rst`).

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks with mutants, the
accumulator proof, the lane's flow through placement with the floorplan
check, the early sign-off of both levels, and the floorplan check against a
broken copy that must fail (about 14 minutes on four threads). Other targets:
`make lane-handoff` (the lane to GDS and views), `make top-grt` (the top
through global route), `make top-image` (the top to GDS and its picture),
`make signoff` (everything, as above), `make checks` (the own checks, on the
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
