# Vitebsk-RSMP

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. Four lanes each map their 32 x 16
output tile into a window of detector samples, filter the 6 x 6
neighbourhood with Lanczos-3 weights and add it, scaled by the frame weight,
into a tile accumulator. It is built for IHP SG13G2 at 115 MHz as one lane
partition (`rsmp_lane`, five SRAMs) placed four times under the top
(`rsmp_top`), with staggered-shift scan. The specification is in `doc/`.

![The routed block, 3,999 x 2,000 um: four lanes on the north edge, the band below](runs/release_1_2_top.png)

## Targets and results

The figures come from the release 1.2 run, a clean checkout of commit
8abf496 with twelve threads, whose recorded figures are commit e470b56
(`runs/release_1_2.rst`); the last column names the record in `runs/` or
the check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns), slow corner | lane +0.114 ns, top +0.289 ns (sign-off, every mode and corner), flat +0.114 ns | release_1_2 |
| Hold, slow and fast | no violation | lane +0.044 ns, top +0.042 ns fast and +0.119 ns slow, flat +0.018 ns (capture, fast) | release_1_2 |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, skew within 0.6 ns | 3.181 to 3.730 ns, skew 0.549 ns slow and 0.252 ns fast | release_1_2 |
| Shift-group separation | 1.5 ns at the flops, slow corner (plan: every corner) | 2.060 ns slow; typical 1.910 ns and fast 1.256 ns | release_1_2, stagger |
| Starting utilization | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak (lane 0.6%, top 1.0%) | lane 0.141% (func, 38.5 mW) and 0.053% (shift, 10.8 mW); top 0.157% (func, 190.5 mW) and 0.065% (shift, 71.2 mW) | release_1_2, ir |
| Scan chains | at most 400 flops, none across groups | lane 8 x 339 to 340, top 23 x 362 to 363, all 55 flushed on the final netlists | release_1_2 |
| Lane size | about 18,000 cells (plan: about 36,000) | 35,772 logic cells, 41,122 placed | release_1_2 |
| Top size | about 13,000 cells (plan: about 36,000) | 35,866 logic cells, 51,150 placed | release_1_2 |

## Status

Release 1.2 (commit e470b56, `runs/release_1_2.rst`) is the release, a
base-layer respin of both levels with the stagger taps in the RTL. Its
clean-checkout run gave SIGNOFF PASS for both levels in both power modes,
and every own check passed but the plan's stagger aim: the scan inputs
timed from the pins (hold into the lockup latches at least 0.662 ns fast)
and the strict antenna deck (no gate over 200) pass, both open in release
1.1. The top's hand-off manifest names e470b56, clean.

Open in `signoff/pending`: `stagger_separation_every_corner`, the plan's
aim of 1.5 ns at every corner; fast reads 1.256 ns, and no tap choice
reaches 1.5 ns there.

## Build and test

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the function checks, the accumulator proof, the lane's flow through
placement and the early sign-off of both levels (about 20 minutes).

* `make signoff` rebuilds both levels to GDS, runs `signoff` on each in
  both power modes and runs the own checks. `RECORD=1` writes the figures to
  `runs/signoff.csv`.
* `make handoff` writes the views of both levels under `build/handoff/`.
* `make checks` runs the own checks (`make check-stagger` and the like).

`FLOW_THREADS` pins the thread count (default 4); the release 1.2 run
took 4 h 23 min for `make signoff` at twelve threads. Release 1.1, whose top
is a metal-only ECO of release 1.0's layout, builds from its own commit:
`git checkout e567aec`, then `make signoff`. Release histories:
`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`.

## Tools

The project needs these installed tools, none copied here: `signoff` (the
sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`). A level counts as signed off only when `signoff` reports
SIGNOFF PASS.
