# Vitebsk-RSMP

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. Four lanes each map their 32 x 16
output tile into a window of detector samples, filter the 6 x 6
neighbourhood with Lanczos-3 weights and add it, scaled by the frame weight,
into a tile accumulator. It is built for IHP SG13G2 at 115 MHz as one lane
partition (`rsmp_lane`, five SRAMs) placed four times under the top
(`rsmp_top`), with staggered-shift scan. The specification is in `doc/`.

![The routed block, 3,999 x 2,000 um: four lanes on the north edge, the band below](runs/top.png)

## Targets and results

The figures come from the release 1.1 run of commit e567aec on a clean
checkout (`runs/release_1_1.rst`). The last column names the record in
`runs/` or the check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns), slow corner | lane +0.228 ns, top +0.081 ns (sign-off, every mode and corner), flat +0.151 ns (+0.153 ns before the ECO) | release_1_1 |
| Hold, slow and fast | no violation | lane +0.049 ns, top +0.0015 ns fast and +0.057 ns slow, flat +0.001 ns fast | release_1_1 |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, skew within 0.6 ns | 3.582 to 4.158 ns and 0.576 ns skew slow, 0.248 ns skew fast | release_1_1 |
| Shift-group separation | 1.5 ns at the flops, slow corner (plan: every corner) | 1.728 ns slow (release 1.0: 1.404 ns), typical 1.933 ns and fast 1.271 ns as in 1.0 | release_1_1, stagger |
| Starting utilization | 52% | 52.0% (lane 969.6 x 1,568.7 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak (lane 0.6%, top 1.0%) | lane 0.141% (func, 38.5 mW) and 0.053% (shift, 10.8 mW), top 0.158% at the twelve taps (func, 196.1 mW) and 0.074% (shift, 74.7 mW), both levels added at 1.25 x 0.373% | release_1_1, ir |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340, top 23 x 362 to 363, every chain ending on a core flop, all 55 flushed on the final netlists | release_1_1, top_closure |
| Lane size | about 18,000 cells (plan: about 36,000) | 35,791 at first synthesis, 35,772 by sign-off's count | first_synthesis |
| Top size | about 13,000 cells (plan: about 36,000) | 35,942 at first synthesis, 35,878 by sign-off's count | first_synthesis |

## Status

Release 1.1 (release 1.0's layout with a metal-only stagger tap ECO) gave
SIGNOFF PASS for both levels in both power modes, and every own check but
two passed (`runs/release_1_0.rst`, `runs/release_1_1.rst`). The block is
not signed off, because three items stay open in `signoff/pending`:

* `stagger_separation_every_corner`: the slow corner meets 1.5 ns, but fast
  gives 1.271 ns between the top group's and lane 0's rises.
* `scan_port_pin_timing`: with `scan_in` launched at the pins, the lockup
  latches miss hold by 2.773 ns slow and 1.232 ns fast.
* `antenna_strict`: the strict antenna deck finds nine nets over a ratio of
  200, up to 222.2 at a lane window bank input.

Main holds release 1.2, a base-layer respin built once in the working build
and not yet from a clean checkout (`runs/respin_1_2.rst`): taps in the RTL,
antenna diodes by the flow's own margin, and hold delay on every `scan_in`
sized from the pins. In that build the lane signs off in both modes, and
the top passes every sign-off check but `record` (its figures differ from
1.1's), with setup +0.248 ns and hold +0.045 ns. Stagger reads 2.155 ns at slow and 1.272 ns fast. The
strict antenna deck finds one group at 211.7, by lane 3's `acc_valid` pin.
The scan port check from the pins passed on the routed top but failed after
its ECO, whose setup repair swapped the lockup latches' delay cells for
buffers; the flow now keeps them, unconfirmed until the next top build.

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

`FLOW_THREADS` pins the thread count (default 4). Release 1.1, whose top
is a metal-only ECO of release 1.0's layout, builds from its own commit:
`git checkout e567aec`, then `make signoff`.

## Tools

The project needs these installed tools, none copied here: `signoff` (the
sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`). A level counts as signed off only when `signoff` reports
SIGNOFF PASS.
