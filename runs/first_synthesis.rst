First synthesis
===============

Both levels were synthesized with the project's Yosys scripts
(``flow/lane/synth.tcl``, ``flow/top/synth.tcl``) at the slow corner, flops
mapped to ``sg13g2_dfrbp_1`` and ABC's buffers removed. Counts leave out
buffers and tie cells, as the size check does.

Lane
----

=========  ================  ======  ==========================================
``TAPS``   Cells             Flops   Note
=========  ================  ======  ==========================================
6          35,791            2,716   commit with ``LANE_CHAINS`` = 8
3          29,563            2,680   same RTL, package copy with ``TAPS`` = 3
=========  ================  ======  ==========================================

Both are far from the 18,000 cells that the requirements estimate for a lane,
and close to the specification's limits' planned 36,000. The count is set by
the 2,700 flops, each a 69 um2 scan flop, and by 13 multipliers (six
horizontal taps, two vertical, and the co-adder's frame-weight products);
the taps decide only 6,200 cells (17%). ``TAPS`` = 3 would halve the block's
rate to four pixels per 14 cycles and double the bench's 256-frame run past
its 40 s budget, so ``TAPS`` stays 6, the value nearest the planned
36,000. The flops were first planned at 6 chains; 2,716 flops with 10%
headroom need 8 chains of at most 400 (the floorplan check's first failure).

Top
---

The first top netlist had about 74,000 cells and 11,315 flops against a bar
of 39,000 (1.5 times the planned 26,000), and a placement with it would not
fit the band. The mapper alone had 4,118 flops, most of them 50-bit stepping
registers double-buffered for four lanes, and the normalizer a 13-stage
divider pipeline at one result a cycle where 4 in 7 is needed.

=====================================  ================  ================
Module                                 Cells before      Cells after
=====================================  ================  ================
mapper                                 36,596            15,518
normalizer and divider                 13,823            8,783
tile loader                            9,031             4,915
frame control                          7,097             3,194
registers                              2,887             2,079
ring node                              649               649
slices, band stages, clocking          2,807             810
=====================================  ================  ================

Changes: the mapper's row buffers hold the converted start values at
widths bounded from the fields' ranges (a far-row rule keeps the stepper
within 2^15 pixels) and pass round a ring of four positions, so no lane
select or enable muxes remain; the divider became eight iterative units of
two quotient bits a cycle, admitted in turn (8 results per 13 cycles); band
slices carry one transfer every two cycles, which is all a lane needs; wide
register groups are clock-gated instead of using enable muxes. Every module
stayed bit-exact on its unit bench and on the top bench.

The whole top then synthesized to 35,944 cells and 8,336 flops (4 lane
instances and the 384 stagger inverters included), under the 39,000 bar.
23 top chains hold the flops with 10% headroom.
