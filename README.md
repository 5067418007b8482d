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
from commit 06d5694 for the top's layout, its sign-off and the project's own
checks; the last column names the record in `runs/` or the check that made
each one. `make signoff` rebuilt both levels on a clean checkout to layouts
byte-identical to those (see Sign-off below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns) at the slow corner | lane sign-off slack +0.228 ns over every mode and corner; top -0.067 ns on one path; flat +0.123 ns | lane_signoff; top_closure; own_checks |
| Hold, slow and fast corners | no violation | lane +0.049 ns; top -0.033 ns at the fast corner on four scan-chain endpoints; flat -0.038 ns fast on five scan-chain endpoints | lane_signoff; top_closure; own_checks |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, within 0.6 ns | 3.469 to 4.095 ns, 0.626 ns skew at the slow corner (missed by 26 ps); 0.270 ns fast | own_checks |
| Shift-group separation | 1.5 ns at the flops, every corner | 2.568 ns slow, 1.624 ns typical, 1.085 ns fast (missed) | stagger; own_checks |
| Starting utilization, partitions | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak, lane 0.6%, top 1.0% | lane 0.141% (func, 38.5 mW), 0.053% (shift, 10.8 mW); top 0.158% at the twelve taps (func, 196.1 mW), 0.156% (shift, 185.1 mW) | lane_signoff; top_closure |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 362 to 363, every chain ending on a core flop; all 55 flushed on the final netlists | top_closure; own_checks |
| Lane size | about 18,000 cells (limits: 36,000 planned) | 35,791 cells, 2,716 flops | first_synthesis |
| Top size | about 13,000 cells (limits: 26,000 planned) | 35,942 cells, 8,336 flops at synthesis | first_synthesis |

## Status

Not signed off. Closed: both levels routed to GDS, the full sign-off of both
levels in every mode and both power modes, the own checks, `make signoff`
and the RTL freeze, with every miss listed in `signoff/pending`. Open: the
misses below, and a `make signoff` run on one commit without a resume.

* The lane is signed off at its level in both power modes:
  `signoff run signoff/rsmp_lane.toml` gives SIGNOFF PASS (28 checks, DRC,
  LVS, gate-level simulation, equivalence, coverage 99% of lines, mutants,
  power and IR among them), and so does `-D powermode=shift`
  (`rsmp_lane-func` and `rsmp_lane-shift` in `runs/signoff.csv`).
* The top was rebuilt in a closure pass (`runs/top_closure.rst`): scan and
  ring test ports timed from the mean clock arrival, chains that end on core
  flops, the ring domain balanced in test modes, capture hold repair, gated
  roots split, gating checks in the flow, the lane's reset release budgeted,
  and an ECO stage on extracted wires before fill. It is routed to GDS with
  0 router violations and 0 antenna nets. Its sign-off on this layout passes
  sdc, crossings, macros, port skew and every other check but the ones
  below. It misses setup by 0.067 ns on one path and hold by 0.033 ns on four
  scan-chain endpoints after the ECO's full reroute, slew and capacitance on
  eight long nets each, and clock-pin slew at typical on 84 gated registers
  (`runs/top_closure.rst`, `signoff/pending`). Both power modes' runs pass
  24 checks, DRC, LVS, gate-level simulation, equivalence, coverage, mutants,
  power and IR among them (`runs/signoff_summary.rst`).
* The project's own checks on the final layouts (`runs/own_checks.rst`): the
  scan flush (55 chains), the four-state reset check and TopMetal2 spacing
  pass; flat timing misses hold by 0.038 ns at the fast corner and skew by
  26 ps; the scan port script, which launches `scan_in` at the pins, fails by
  2.6 ns now that the SDC counts scan ports from the mean clock arrival.
* The shift-group separation misses at the fast corner after four attempts
  (`runs/stagger.rst`), and stays open with its best figure.
* RTL freeze: commit b13c02e (the stagger step of 40 inverter pairs). The
  closure pass found no fault in the RTL; every miss it fixed lay in the
  constraints, the stitching, the tree or the repair. A later RTL change needs
  a reason from a report, a review finding or a failing test.
* Mutant survivors that a zero-delay bench cannot reach are in
  `runs/mutants.rst`.

## Sign-off

`make signoff` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each level in both power modes (each run times func,
capture and shift), four side by side, then the six own checks, and writes a
summary (`build/signoff_summary.txt`; `RECORD=1` adds `--record`). It was
started on a clean checkout of commit 680a074 with six threads: the lane
reached its GDS and views in 23 minutes and the top its detailed route. Three
fixes to the top's last stages followed (commits de210f7 and 50b02bf for the
ECO stage's routing, 06d5694 for a net name that made the netlist illegal
Verilog), and the same build tree, pulled to each, resumed from the first
stage whose inputs had changed. The layouts it built are byte-identical to
the working build's. Its record is `runs/signoff_summary.rst`.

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
