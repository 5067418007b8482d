Release 1.2 respin, working build
=================================

Release 1.2 is a base-layer respin of both levels: the stagger taps that
release 1.1 made by a metal-only ECO are part of the RTL, the flow adds
antenna diodes by its own margin after routing, and every ``scan_in`` gets
hold delay sized from the block's pins. This record is the first build of
it, in the working build from commits e5bf6ab to the commit that adds this
record, with twelve threads (``FLOW_THREADS=12``) for every stage. It is not
a release run: release 1.2 is cut only from a clean checkout's ``make
signoff``; the release runs from clean checkouts are in the run record
*Release 1.2*; the second of them signed off and was cut as commit e470b56.

Changes
-------

* Taps in the RTL. ``rsmp_top`` sets ``STAGGER_TAP_PAIRS`` to 40, 40, 38 and
  35 pairs, release 1.1's taps, and lane 3's step ends at its tap, so the ten
  inverters that the ECO left unloaded are gone (310 chain inverters against
  320). The ECO stage, its patch, configuration, guard test and picture
  target are retired; ``git checkout e567aec`` builds release 1.1.
* The flow's pair-delay measurement spans lanes 1 and 2, whose steps stay
  whole whatever the taps, and the stagger search frees lane 0's tap too.
* Antennas: the margin step of ``flow/common/antenna_margin.tcl`` in the
  lane's route stage and the top's ECO stage (run record *Strict antenna
  deck*).
* Scan inputs: the top's tree stage puts ``sg13g2_dlygate4sd3_1`` cells in
  front of each ``scan_in``'s first latch or flop until hold, timed from
  ``clk`` at the pins, has 0.10 ns at the fast and slow corners. Outside
  shift the setup check through the lockup latches is false, proved by
  ``make check-scan-inputs``. The scan port check also times the top's own
  chains and the typical corner.
* The ECO's hold margin is 0.06 ns (0.05 ns in releases 1.0 and 1.1).

The plan's clocking is unchanged. A capture latch ahead of each lockup
latch was reviewed first and not taken (design review, row T1).

Lane
----

The lane was built again from synthesis. The route stage's margin step put
163 diodes on 162 nets in its first round and 2 in its second, after which
the repair at the limit added 16; the routed lane has 0 router violations and
0 antenna nets. A first build with the margin rounds after the repair at the
limit left bank 2's write enable at 460.94 (a margin diode that the router
joined above Metal2), which the order now used avoids.

The strict antenna deck on the lane's GDS alone (seven minutes)::

    items 0, gate shapes 0, groups of shapes with equal ratios 0
    ANTENNA STRICT PASS: no gate over its limit

against eight groups up to 222.2 on release 1.1's lane.

Sign-off, ``signoff run signoff/rsmp_lane.toml`` in both power modes::

    SIGNOFF PASS rsmp_lane-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rsmp_lane-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================================  ===================  ===================
Figure (``report.json``)            Release 1.1          Respin
==================================  ===================  ===================
setup slack, worst                  +0.228 ns            +0.114 ns
hold slack, worst                   +0.049 ns            +0.044 ns
hold slack, slow corner             +0.165 ns            +0.139 ns
clock-pin slew, typical             65.8 ps              65.7 ps
power, func / shift                 38.46 / 10.82 mW     38.47 / 10.83 mW
IR drop, func / shift               0.141% / 0.053%      0.141% / 0.053%
placed cells                        40,957               41,122
cell area                           538,423 um2          539,321 um2
wire length                         1.775 m              1.775 m
mutants, all / control draws        93.3% / 95%          96.7% / 95%
==================================  ===================  ===================

The lane's worst setup path is one multiplier path in the co-adder
(``pixel_weight[24]_reg`` to ``u_coadder.scale_weight_high[21]_reg``,
+0.114 ns); the next is +0.309 ns. The 165 margin diodes account for most
of the new placed cells.

Top
---

The top was built again from synthesis on the new lane views. The tree
stage put 355 scan input delay cells in three passes (338, 17, 0), and its
report after repair reads slow setup 0.000 ns, slow hold +0.041 ns and fast
hold +0.031 ns, with flat insertion 3.224 to 3.772 ns at slow after global
routing (skew 0.548 ns). Global and detailed routing ended with 0 antenna
nets and 0 router violations.

The first ECO run stopped after its full reroute: its fanout report reader
took the table's rule line for a pin when a row had an empty slack column.
The reader was fixed and the ECO ran again (commit d1587fc's flow). It
inserted 424 hold buffers at the 0.06 ns margin, changed 1,008 cells, routed
57,939 signal nets again, split one net for fanout, and its margin step put
16 diodes on 14 nets; it ended with 0 router violations and 0 antenna nets.
The final stage, on sign-off's extraction, reads:

===============================================  ======================  ======================
Figure (``final_report.txt``)                    Release 1.1 (base)      Respin
===============================================  ======================  ======================
setup slack, slow                                +0.081 ns               +0.248 ns
hold slack, slow / fast                          +0.057 / +0.0015 ns     +0.121 / +0.045 ns
flat insertion, slow (lane views)                3.582 to 4.158 ns       3.234 to 3.685 ns
clock-pin slew, slow, worst pin                  442 ps                  337 ps
electrical violators (the flow counts diodes)    --                      2 (fanout 9 of 8)
===============================================  ======================  ======================

The two fanout lines count antenna diodes as loads, which sign-off does
not.

Scan ports after the ECO: a miss
--------------------------------

On the final top the scan port check fails again: hold into the lockup
latches from the pins is -2.034 ns slow, -1.322 ns typical and -0.923 ns
fast (top chains: +0.291 ns fast). The lanes' delay cells are still there,
but the ECO's setup repair (margin 0.35 ns) had swapped every one of them
from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_1``: outside shift a latch's
data arrives while the latch is open, and the repair does not credit the
time a latch lends, so it took the delay for a slow path. The top chains'
delay cells, in front of flops, were left alone. Before the ECO the same
check passed at every corner (below).

The tree stage now marks the delay cells do-not-touch once they are
connected (``flow/top/cts.tcl``), so that later repairs leave them. That
change comes after this build; it needs the top built again from its tree
stage, which the release run will do, and it is unconfirmed until then.

Scan ports before the ECO
-------------------------

The final stage was run on a copy of ``route.odb`` (scratch folder, three
threads) to read the scan ports and the stagger ahead of the ECO.

Scan ports, timed from ``clk`` at the pins in shift (``make
check-scan-ports``), least slack in ns over each lane's eight chains:

======  ====  ========  =======  =========  ========  ==========  =========
Corner  Lane  In setup  In hold  Out setup  Out hold  Lane clk    Top chains
======  ====  ========  =======  =========  ========  ==========  =========
slow    0     6.704     1.611    20.986     17.402    6.074       setup 26.589
slow    1     6.672     1.493    24.730     13.057    10.320      hold 0.507
slow    2     6.919     1.638    28.719     8.912     14.432
slow    3     6.608     1.762    32.509     4.770     18.561
typ     0     7.899     0.980    20.481     18.377    3.830       setup 27.823
typ     1     7.890     0.890    22.818     15.658    6.496       hold 0.292
typ     2     8.042     0.985    25.340     13.048    9.088
typ     3     7.836     1.084    27.754     10.412    11.699
fast    0     8.520     0.658    20.261     18.868    2.593       setup 28.492
fast    1     8.525     0.569    21.830     17.037    4.400       hold 0.190
fast    2     8.623     0.650    23.544     15.267    6.159
fast    3     8.473     0.724    25.202     13.453    7.936
======  ====  ========  =======  =========  ========  ==========  =========

"In" is ``scan_in`` to the lockup latch, "out" the latch to the lane's
``scan_in`` pin against that lane's staggered edge, and the lane clock
column the lane's clock pin arrival in shift. Every corner passes (release
1.1: hold -2.773 ns slow and -1.232 ns fast into the latches). Lane 3's
latch-to-head hold, the path that a latch clocked from the tree's root
would have broken, keeps 4.770 ns at slow.

Stagger
-------

``make check-stagger`` with the RTL's taps, on the routed top before the ECO
and on the final top:

======  ==========================================  ===========  ===========  ===========
Corner  Pair with the least gap                     Before ECO   Final        Release 1.1
======  ==========================================  ===========  ===========  ===========
slow    top group's fall / lane 3's rise            2.095 ns     2.155 ns     1.728 ns
typ     top group's rise / lane 0's rise            1.961 ns     1.940 ns     1.933 ns
fast    top group's rise / lane 0's rise            1.290 ns     1.272 ns     1.271 ns
======  ==========================================  ===========  ===========  ===========

The search ran with every tap free in the second half of its step, lane 0's
included (148,176 choices). On the routed top it chose 40, 40, 38 and 35
pairs, the RTL's taps. On the final top it ranks 40, 39, 37 and 35 first,
with the same least gap at every corner (2.155, 1.940 and 1.272 ns) and
0.020 ns more on the pairs of lanes 1 to 3 at fast (1.315 against
1.295 ns); that difference is far inside the search's error on a new wire,
0.19 and 0.28 ns in release 1.1, so the RTL keeps its taps. No choice raises
the fast gap, which the 40 pairs ahead of lane 0 set. The requirement at slow
holds with 0.655 ns of margin; the aim at every corner stays open at
1.272 ns fast.

Own checks on the final databases
---------------------------------

Run as ``make signoff`` runs them (``make signoff-check-NAME``), from
``build/checks/NAME/report.txt``:

=================  ======  ====================================================================
Check              Result  Figures
=================  ======  ====================================================================
stagger            pass    2.155 ns at slow (release 1.1: 1.728 ns)
stagger aim        fail    1.272 ns fast, 1.940 ns typical (1.1: 1.271 and 1.933 ns)
strict antenna     fail    one group at 211.7 in the top's cell, by lane 3's acc_valid pin
                           (1.1: nine groups up to 222.2)
scan ports         fail    lockup latch hold from the pins -2.034 ns slow, -1.322 ns typical,
                           -0.923 ns fast, after the ECO resized their delay cells (above)
scan inputs        pass    8 lane scan_in ports reach only 8 chain heads' SCD; 32 lockup latches
                           each drive one lane pin; the broken copy is rejected
flat timing        pass    func slow: insertion 3.145 to 3.685 ns, skew 0.540 ns, setup +0.114 ns
                           (the lane's co-adder path), hold +0.121 ns; func fast: skew 0.238 ns,
                           hold +0.045 ns (1.1: 3.582 to 4.158 ns, 0.576 / 0.248 ns, +0.151 ns)
scan flush         pass    55 chains on the final netlists
four-state reset   pass    RTL
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
floorplan          pass    lane and top
=================  ======  ====================================================================

The strict antenna deck on the top's GDS with the lanes (``make
check-antenna-strict``, run beside the top's sign-off)::

    items 8, gate shapes 2, groups of shapes with equal ratios 1
    cell rsmp_top: 2 gate shapes, largest cumulative ratio 211.7 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2
    ANTENNA STRICT FAIL: 1 groups of gates over the limit, largest cumulative ratio 211.7

Nothing is reported inside the lane's cell any more, and the top's flop
input of release 1.1 is gone. The one group is new: its gates lie 8.4 um
inside lane 3's outline, next to the lane's ``acc_valid`` pin, and are
reported in the top's cell because the top's wiring on that net makes the
lane's copy unique. They are gates inside the lane that the lane's abstract
does not show, so neither the top's margin step nor its repair can see
them. 211.7 is within the 220 that the sign-off command's notes let stand,
but over the deck's limit of 200.

Top sign-off
------------

``signoff run signoff/rsmp_top.toml`` in both power modes, in the working
checkout, whose ``runs/signoff.csv`` holds release 1.1's figures::

    SIGNOFF FAIL rsmp_top-func (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL rsmp_top-shift (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``record`` compares the figures with the recorded ones, and a respin changes
them (cell area, power, wire length, and one exception more, the setup
exception through the lockup latches); the release run writes them with
``RECORD=1``, where ``record`` does not apply. Every other check passes in
both runs, DRC, LVS, antenna, equivalence, timing, IR and the electrical
limits included.

==================================  =======================  =======================
Figure (``report.json``)            Release 1.1 (ECO'd top)  Respin
==================================  =======================  =======================
setup slack, worst                  +0.081 ns                +0.248 ns
hold slack, worst (fast)            +0.0015 ns               +0.045 ns
hold slack, slow corner             +0.057 ns                +0.121 ns
clock-pin slew, typical             147.4 ps                 128.8 ps
clock latency / skew (sign-off)     --                       3.472 / 0.450 ns
power, func / shift                 196.1 / 74.7 mW          190.5 / 71.2 mW
IR drop, func / shift               0.158% / 0.074%          0.157% / 0.065%
placed cells                        54,536                   50,410
logic cells                         35,876                   35,866
cell area                           1,047,340 um2            986,803 um2
wire length                         3.436 m                  3.352 m
exceptions                          14                       15
mutants, all / control draws        90% / 95%                90% / 95%
DRC violations                      0                        0
==================================  =======================  =======================

The top's hold at fast, +0.045 ns, meets the aim of +0.02 ns. The lane's
worst setup fell from +0.228 to +0.114 ns.
