# Vitebsk-RSMP

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. Four lanes each map their 32 x 16
output tile into a window of detector samples, filter the 6 x 6
neighbourhood with Lanczos-3 weights and add it, scaled by the frame weight,
into a tile accumulator. It is built for IHP SG13G2 at 115 MHz as one lane
partition (`rsmp_lane`, five SRAMs) placed four times under the top
(`rsmp_top`), with staggered-shift scan. The specification is in `doc/`.

![The routed block, 3,999 x 2,000 um: four lanes on the north edge, the band below](runs/release_1_3_top.png)

## Targets and results

The figures come from the release 1.3 run: a clean checkout of commit
70aed7b built with twelve threads, the top's hold ECO of commit e87ec74 on
its routed top, and sign-off with the top's SDC of commit e0d36a3. The
recorded figures are commit a8f30ec (`runs/release_1_3.rst`); the last
column names the record in `runs/` or the check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func and capture | 115 MHz (8.695 ns), slow corner | lane +0.080 ns, top +0.104 ns (sign-off, every mode and corner), flat +0.080 ns | release_1_3 |
| Hold, slow and fast | no violation | lane +0.031 ns fast and +0.092 ns slow, top +0.020 ns fast and +0.170 ns slow, flat +0.020 ns (fast) | release_1_3 |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 | 7.000 cycles at 22-row and 32-row windows | bench `workload` |
| Insertion and skew, func, flat | at most 5.1 ns, skew within 0.6 ns | 3.519 to 4.117 ns, skew 0.598 ns slow and 0.254 ns fast | release_1_3 |
| Shift-group separation | 1.5 ns at the flops, slow corner, at 19.75 to 20.25 ns high (plan: every corner) | 1.650 ns slow (19.75 ns high), 1.822 ns (20.25 ns high); typical 1.923 ns and fast 1.257 ns | release_1_3, stagger |
| Starting utilization | 52% | 52.0% (lane 969.6 x 1,546.02 um) | lane_placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top_placement |
| Accumulator update | at most 6 cycles | 4 cycles, proved by k-induction on z3 | `make formal` |
| Static IR drop | 2% at 1.25 x peak (lane 0.6%, top 1.0%) | lane 0.148% (func, 38.2 mW) and 0.052% (shift, 10.7 mW); top 0.155% (func, 190.0 mW) and 0.066% (shift, 71.8 mW) | release_1_3, ir |
| Scan chains | at most 400 flops, none across groups | lane 8 x 340 to 341, top 23 x 362 to 363, all 55 flushed on the final netlists | release_1_3 |
| Lane size | about 18,000 cells (plan: about 36,000) | 34,374 logic cells, 39,796 placed | release_1_3 |
| Top size | about 13,000 cells (plan: about 36,000) | 35,612 logic cells, 52,071 placed | release_1_3 |

## Status

Release 1.3 (commit a8f30ec, `runs/release_1_3.rst`) is the release, a
new layout of both levels from RTL. The ring node refuses a write from the
moment the core reset asserts; the accumulator's inputs change only at
clock edges when it asserts, so a write-back under way completes at its own
address or does not take place; the shift clock's high time at the pin is
stated (19.75 to 20.25 ns) and timed at both ends; and the co-adder's reset
synchronizer is a wrapper (`rsmp_sync_reset`) like every other.

The layout was built at 70aed7b. Its top first failed sign-off by one
capture path (setup -0.028 ns at a chain head's scan data pin), which
commit e0d36a3 makes false in capture alone, and the flat timing check
failed one hold path (-0.014 ns in capture at fast, `ring_in` to
`u_ring.rx_bit_reg/D`). The released top is a scripted ECO of the routed
top (`make top-hold`, commit e87ec74): one delay cell ahead of that
register in place of fill, and two nets routed; sign-off's `frozen` check
finds nothing else changed. `signoff` gives SIGNOFF PASS for the lane and
the ECO'd top in both power modes, and every own check passes but the
plan's stagger aim, open in `signoff/pending`: fast reads 1.257 ns against
1.5 ns at every corner, and no tap choice reaches 1.5 ns there; the
requirement's slow corner passes with 1.650 ns.

The top's flow reads its SDC in func only, where e0d36a3's constraints
equal 70aed7b's, but the content stamps see the changed file, so `make
signoff` at a8f30ec rebuilds the top before its ECO; that rebuild was not
run. The hand-off manifest (`make handoff` on the release databases) names
a8f30ec, clean.

## Build and test

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the function checks, the accumulator proof, the lane's flow through
placement and the early sign-off of both levels (about 25 minutes).

* `make signoff` rebuilds both levels to GDS, adds the top's hold ECO
  (`make top-hold`), runs `signoff` on the lane and the ECO'd top in both
  power modes and runs the own checks. `RECORD=1` writes the figures to
  `runs/signoff.csv`.
* `make handoff` writes the views of both levels under `build/handoff/`.
* `make checks` runs the own checks (`make check-stagger` and the like).

`FLOW_THREADS` pins the thread count (default 4); the release 1.3 run took
4 h 26 min from an empty build folder to the top's first sign-off at twelve
threads. Earlier releases
build from their own commits with `git checkout COMMIT`, then
`make signoff`: release 1.2 from e470b56, release 1.1 (a metal-only ECO of
release 1.0's layout) from e567aec. Release histories:
`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`,
`runs/release_1_3.rst`.

## Tools

The project needs these installed tools, none copied here: `signoff` (the
sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`). A level counts as signed off only when `signoff` reports
SIGNOFF PASS.
