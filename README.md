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

![Lane after placement](runs/lane_place.png)

The specification is in `doc/`: the interface (ports, registers, protocols),
the plan (processing, number formats, floorplan, power and clocking), the
verification note and the design review table.

## Targets and results

Figures come from commit STATUS_COMMIT unless a row names another run; `runs/`
keeps the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
STATUS_TABLE

## Status

STATUS_TEXT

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
