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

Figures come from commits 3e04325 (lane) and 1a5b62d (top's layout), with the top's sign-off and own checks run on that layout; the last column names the record in
`runs/` or the check that made each one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns) at the slow corner | lane sign-off slack +0.228 ns over every mode and corner; top sign-off -0.510 ns (a clock-gate enable path; the flow read -0.095 ns) | lane_signoff; top_signoff |
| Hold, slow and fast corners | no violation | lane +0.049 ns; top -0.099 ns (func) on scan-chain paths, -2.50 ns on the ring domain in capture and shift | lane_signoff; top_signoff |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, within 0.6 ns | 3.18 to 3.79 ns, 0.607 ns skew at the slow corner, both levels flat (missed by 7 ps) | own_checks |
| Shift-group separation | 1.5 ns at the flops, every corner | 1.639 ns slow, 1.034 ns fast (missed) | stagger |
| Starting utilization, partitions | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak, lane 0.6%, top 1.0% | lane 0.141% (func, 38.5 mW), 0.053% (shift, 10.8 mW); top 0.157% at the twelve taps (func, 191 mW) | lane_signoff; top_signoff |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 363 | lane_signoff; top_back_end |
| Scan ports through lockup latches | setup and hold met | worst 0.209 ns hold, fast corner | top_back_end |
| Lane size | about 18,000 cells (limits: 36,000 planned) | 35,791 cells, 2,716 flops | first_synthesis |
| Top size | about 13,000 cells (limits: 26,000 planned) | 35,942 cells, 8,336 flops | first_synthesis |

## Status

Not signed off.

* Landed and passing: the specification, review table, bit-exact reference
  model and its cases, the full RTL of both levels, the top-level bench (ten
  runs) with the mutant bars, the accumulator proof, constraints by mode,
  both levels' flows, and the early sign-off of both levels.
* The lane is signed off at its level: `signoff run signoff/rsmp_lane.toml`
  gives SIGNOFF PASS with the functional workload (DRC, LVS, gate-level
  simulation, equivalence, coverage 99% of lines, mutants, power and IR
  among its 28 checks). The shift-power variant passes every check but
  `record`, since both variants are recorded under one name.
* The top is routed to GDS (0 router violations, 0 antenna nets), with its
  flow's extracted timing at -0.095 ns setup and -0.111 ns hold (scan
  paths). Its first full sign-off (`runs/top_signoff.rst`) passes 24 checks,
  DRC, LVS, gate-level simulation, equivalence, coverage, mutants, power
  (191 mW) and IR (0.157% at the twelve taps) among them, and fails slack
  (setup -0.51 ns, hold -2.50 ns on the ring domain in test modes), crossings (three top chains end on ring-domain flops), macros (the lane's
  LEF changed after the top was routed), electrical, clock slew and capture
  port skew, and sdc (scan ports timed at the pins); each is in
  `signoff/pending`.
* The project's own checks: flat timing of both levels fails (setup -0.152 ns,
  hold -0.111 ns in func, and the ring domain in test modes); the scan flush
  passes all 55 chains (`runs/own_checks.rst`).
* The shift-group separation misses at the fast corner after three attempts
  (`runs/stagger.rst`), and stays open with its best figure.
* RTL is not frozen yet. `signoff/pending` lists the open items; mutant
  survivors that a zero-delay bench cannot reach are in `runs/mutants.rst`.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks with mutants, the
accumulator proof, the lane's flow through placement with the floorplan
check, the early sign-off of both levels, and the floorplan check against a
broken copy that must fail (about 14 minutes on four threads). Other targets:
`make lane-handoff` (the lane to GDS and views), `make top-grt` (the top
through global route), `make checks` (shift-group separation, scan ports,
four-state reset check, TopMetal2 spacing), `python3 model/test_model.py` and
`python3 model/gen_cases.py` (model self-test and case files). The full
sign-off of a level is `signoff run signoff/rsmp_lane.toml` (add
`-D powermode=shift` for the shift power and IR run).

Tools, all installed on the build machine and none copied here: `signoff`
(the project's sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`).
