# Vitebsk-RSMP

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. Four identical lanes each map the 512
pixels of their 32 x 16 output tile into a window of detector samples, filter
the 6 x 6 neighbourhood with Lanczos-3 weights, scale by the frame weight and
add into a tile accumulator; on the last frame of a co-add the sums are divided,
flux by weight, and the tiles leave the block. It is built for IHP SG13G2 at
115 MHz: one lane partition (`rsmp_lane`, five SRAMs) hardened once and placed
four times under the top (`rsmp_top`), 20 SRAMs in all, with staggered-shift
scan.

![Lane after global routing](runs/lane.png)

The specification is in `doc/`: the interface (ports, registers, protocols),
the plan (processing, number formats, floorplan, power and clocking), the
verification note and the design review table.

## Targets and results

Figures come from commit 3f6a0d5 unless a row names another run; `runs/`
keeps the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional and capture | 115 MHz (8.695 ns), slow corner | lane placed +0.442 ns, top placed +0.005 ns (ideal clocks); lane after its tree and global route +0.117 ns | lane placement, top placement |
| Throughput, four output pixels | at most 7 cycles at TAPS 6 (goal `quad_cycles_six_taps` <= 7) | 7.000 cycles, 22-row and 32-row windows | bench `workload` |
| Lane size | about 18,000 cells (limits: 36,000 planned) | 35,791 cells, 2,716 flops | first synthesis |
| Top size | about 13,000 cells (limits: 26,000 planned) | 35,942 cells, 8,336 flops | first synthesis |
| Starting utilization, partitions | 52% | 52.0% (969.6 x 1,568.7 um) | lane placement |
| Block outline | 2:1, channels at most 40 um | 3,999 x 2,000 um, 39.8 um channels | top placement |
| Accumulator update bound | at most 6 cycles | 4 cycles, proved by k-induction (smtbmc z3) | `make formal` |
| Insertion delay, skew (func, flat) | at most 5.1 ns, 0.6 ns | lane tree alone 1.70 to 1.97 ns, skew 0.27 ns at slow; top tree not built | lane back end (open) |
| Shift-group separation | at least 1.5 ns at the flops | not measured yet | open |
| Static IR drop | 2% at 1.25 times peak (lane 0.6%, top 1.0%) | not measured yet | open |
| Hold, fast corner | no violation | lane +0.100 ns after its tree; top +0.038 ns at placement | lane back end, top placement |
| Scan chains | at most 400 flops | lane 8 chains, at most 340 flops planned; top 23 chains planned | lane placement |

## Status

Not signed off. What has landed: the specification and review table, the
bit-exact reference model and its cases, the full RTL of both levels, the
top-level bench (ten runs, all passing on RTL, mutant bars met), the
accumulator proof, constraints by mode for both levels, and the flow through
placement for the lane and the top on their designed floorplans, with the
early sign-off of both levels passing.

Open: the lane's and the top's clock trees, routing and GDS, the lane's
hand-off views, the full sign-off at both levels in every mode (power, IR,
DRC, LVS, gate-level simulation, equivalence, coverage), the shift-group
separation, the scan flush, and RTL freeze. `signoff/pending` lists the open
items that the sign-off command reports. Mutant survivors that a zero-delay
functional bench cannot reach are listed in `runs/mutants.rst`.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks with mutants, the lane's flow
through placement with its failure checks, the early sign-off of both
levels, and the floorplan rules (with a broken copy that must fail). Other
targets: `make lane` (lane through placement and the floorplan check),
`make top` (top through placement), `make lane-route`, and the reference
model's self-test `python3 model/test_model.py`. Case files are written by
`python3 model/gen_cases.py`.

Tools, all installed on the build machine and none copied here: `signoff`
(the project's sign-off command, configured in `signoff/`), Yosys with its
built-in SystemVerilog reader, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout, Python 3, GNU make, and the IHP SG13G2
PDK with OpenROAD-flow-scripts' platform files for it (`$PDK_ROOT`,
`$FLOW_HOME`).
