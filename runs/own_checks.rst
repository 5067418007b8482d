Own checks on the routed design
===============================

The project's own checks (``flow/checks.mk``) cover what the sign-off command
does not measure. ``make signoff`` runs them on the final databases: six at
release 1.0; eight at release 1.1, which added the stagger aim at every
corner and the floorplan check; nine from commit 9879839 on, with the strict
antenna deck (run record *Strict antenna deck*).

Release 1.1
-----------

The release run's ``make signoff`` (run record *Release 1.1*) ran eight
checks on the ECO'd top and the lane it had rebuilt from RTL on a clean
checkout of commit e567aec. The stagger check passes at the slow corner
(1.728 ns) and its aim at every corner fails at fast (1.271 ns); flat timing
(func setup +0.151 ns, skew 0.576 / 0.248 ns), the scan flush (55 chains),
the four-state reset check, TopMetal2 spacing and the floorplan check of
both levels pass; the scan ports at the pins fail (-2.773 / -1.232 ns), as
listed in ``signoff/pending``. The stagger, scan port and flat reports equal
the working build's but for the SPEF files' input checksums.

Release 1.0
-----------

The release run's ``make signoff`` (run record *Release 1.0*) ran all six
checks on the databases it had rebuilt from RTL on a clean checkout of
commit d684228. Their reports are identical to the fourth round's below but
for the input checksums of the SPEF files, whose only difference is the
``*DATE`` line: flat timing, the scan flush (55 chains), the four-state reset
check and TopMetal2 spacing pass; the shift separation (1.404 / 1.933 /
1.271 ns) and the scan ports at the pins (-2.773 / -1.232 ns) fail, as
listed in ``signoff/pending``.

Fourth closure round
--------------------

On the top layout of commit 9219fde's ECO (``make signoff-checks
FLAT_JOBS=2`` in the working build, after the layout's sign-off):

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
flat timing        pass    every mode at both corners: func slow setup +0.153 ns, hold
                           +0.057 ns slow and +0.001 ns fast; func skew 0.576 ns slow
                           (insertion 3.582 to 4.158 ns), 0.248 ns fast
shift separation   fail    slow 1.404 ns, typical 1.933 ns, fast 1.271 ns against 1.5
scan ports         fail    lockup latch hold -2.773 ns slow, -1.232 ns fast, with scan_in
                           launched at the pins
four-state reset   pass    no control output unknown after reset (RTL)
TopMetal2 spacing  pass    closest 5.000 um between a wide line and another shape
scan flush         pass    all 55 chains deliver their pattern (final netlists)
=================  ======  ==============================================================

The flat skew rose from 0.542 to 0.576 ns against the limit of 0.6 ns: the
latest clock pin is still a top lockup latch
(``g_lane_scan[0].g_chain[4].u_lockup.u_latch``), the earliest lane 2's
``u_coadder.add_weight[12]_reg``.

Third closure round, second pass
--------------------------------

On the top layout of commit 635a570's flow (``make signoff-checks`` in the
working build):

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
flat timing        pass    every mode at both corners: func slow setup +0.006 ns, hold
                           +0.068 ns slow and +0.001 ns fast; func skew 0.542 ns slow
                           (insertion 3.579 to 4.121 ns), 0.238 ns fast
shift separation   fail    slow 1.466 ns, typical 1.952 ns, fast 1.282 ns against 1.5
scan ports         fail    lockup latch hold -2.727 ns slow, -1.207 ns fast, with scan_in
                           launched at the pins
four-state reset   pass    no control output unknown after reset (RTL, Icarus)
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
scan flush         pass    all 55 chains deliver their pattern (final netlists, Icarus)
=================  ======  ==============================================================

Third closure round
-------------------

Results on the top layout of commit a47326b's flow and the lane of commit
3e04325, run by ``make signoff-checks`` in the working build. Flat timing
and the stagger check now read both levels' SPEF with sign-off's
capacitance scales, and the stagger check reads the lanes' own netlists and
parasitics and removes the shared chain's pessimism:

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
flat timing        pass    every mode at both corners: func slow setup +0.022 ns, hold
                           +0.075 ns slow and +0.007 ns fast; func skew 0.558 ns slow
                           (insertion 3.578 to 4.136 ns), 0.239 ns fast
shift separation   fail    slow 1.436 ns (top fall to lane 3 rise), typical 1.951 ns,
                           fast 1.283 ns (top rise to lane 0 rise), against 1.5
scan ports         fail    lockup latch hold -2.741 ns slow, -1.214 ns fast, with
                           scan_in launched at the pins
four-state reset   pass    no control output unknown after reset (RTL, Icarus)
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
scan flush         pass    all 55 chains deliver their pattern (final netlists, Icarus)
=================  ======  ==============================================================

The flat skew passes because the ECO brought the four lane clock pins within
0.051 ns of each other (2.299 to 2.350 ns at slow, from 2.156 to 2.328),
which lifted lane 0's earliest register from 3.432 to past 3.578 ns; the
earliest is now lane 2's ``u_coadder.add_weight[12]_reg`` and the latest
still a lockup latch (4.136 ns). Read with the scaled SPEF, commit 835e754's
layout had given 0.700 ns.

The scan port check keeps failing. Holding ``scan_in`` from the pins in the
ECO (209 delay cells ahead of the latches) was tried and taken out: at the
slow corner the delayed data reached the latches in their open phase and
lane scan_in setup in func fell to -2.321 ns (``runs/top_closure.rst``,
third round). That is the third way tried (flow delay with the pin
reference in the SDC, the SDC's mean reference, and the pin reference in
the flow alone). The latches take the top group's clock at its full
insertion, about 1.6 ns fast and 3.9 ns slow, which a tester that launches
at the pins must cover with delay; clocking them from the root of the tree
instead would take that insertion out of the hold and is left for a later
tree change.

Second closure round
--------------------

Results on commit 835e754's top layout and the lane of commit 3e04325, run
by ``make signoff-checks`` in the working build:

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
flat timing        fail    setup and hold met in every mode at both corners: func slow
                           setup +0.183 ns, hold +0.092 ns slow and +0.030 ns fast
                           (``u_loader.pin_beat[18]_reg/D``), shift hold +0.044 ns fast;
                           func skew 0.715 ns slow against 0.6 (insertion 3.315 to
                           4.030 ns), 0.310 ns fast (1.446 to 1.756 ns)
shift separation   fail    fast 1.043 ns (top rise to lane 0 rise), slow 2.517 ns,
                           typical 1.564 ns, on the routed top with its SPEF
scan ports         fail    lockup latch hold -2.598 ns slow, -1.177 ns fast, with scan_in
                           launched at the pins (as before)
four-state reset   pass    no control output unknown after reset (RTL, Icarus)
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
scan flush         pass    all 55 chains deliver their pattern (final netlists, Icarus)
=================  ======  ==============================================================

The hold misses of the closure pass are gone. The flat skew grew from
0.626 ns to 0.715 ns: its earliest pin is still lane 0's
``u_coadder.add_weight[12]_reg`` (3.315 ns), and its latest is now a lockup
latch at the head of a lane 0 chain (``g_lane_scan[0].g_chain[4].u_lockup.u_latch``,
4.030 ns), which the check counts as a register clock pin. The flow's final report,
which adds the routed lane's own tree figures to each lane pin's arrival,
reads the lanes' flops from 3.590 ns and 0.421 ns of skew; flat timing reads
lane 0's earliest flop 0.275 ns earlier than that. Flat setup here (+0.183 ns)
differs from sign-off's (-0.192 ns) because this check reads the flow's
parasitics and sign-off extracts its own.

Closure pass
------------

Results on the layouts of commit 06d5694 (both levels), run by
``make signoff-checks`` in the working build, whose top and lane DEF and
netlists are byte-identical to those that ``make signoff`` rebuilt on a clean
checkout:

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
flat timing        fail    setup met in every mode (+0.123 ns func slow); hold -0.038 ns
                           fast on five SCD endpoints in ``u_loader`` (func, capture,
                           shift); func skew 0.626 ns slow against 0.6, insertion 3.469 to
                           4.095 ns slow, 1.505 to 1.775 ns fast (skew 0.270 ns)
shift separation   fail    fast 1.085 ns (top rise to lane 0 rise), slow 2.568 ns,
                           typical 1.624 ns, on the routed top with its SPEF
scan ports         fail    lockup latch hold -2.614 ns slow, -1.176 ns fast, with scan_in
                           launched at the pins (see below)
four-state reset   pass    no control output unknown after reset (RTL, Icarus)
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
scan flush         pass    all 55 chains deliver their pattern (final netlists, Icarus)
=================  ======  ==============================================================

The flat hold misses are what the ECO's full reroute changed after its
repair, which left 0.04 ns of margin on extracted wires. The flat skew runs
from a register inside lane 0 (``u_coadder.add_weight[12]_reg``, 3.469 ns) to
a top register (``dist_v[45]_reg``, 4.095 ns): the top's leaves end later
than the middle of the lanes' window that the tree was balanced to. A second
ECO round did not fit this pass.

The scan port script keeps the earlier reference: the tester launches
``scan_in`` on ``clk`` at the block's pins. The SDC now counts every scan port
from its group's mean clock arrival, as the sign-off port rules require, so
the flow no longer puts about 265 delay cells ahead of the lockup latches,
and the script's hold at the latches fails by 2.6 ns. Both references are
listed in ``signoff/pending`` (``scan_port_pin_timing``) until the tester's
interface settles which one holds. With the latches bypassed the script
still shows lane 3 missing hold by 17.8 ns, so the latches remain needed
under either reference.

The SDC limits no slew on clock paths, so the clock-pin slew check that the
requirements ask for in that case does not apply. The sign-off command's
``clocks`` check holds clock-pin slew to 150 ps at the typical corner.

First full pass
---------------

Results on the routed lane and top of commit 1a5b62d:

Flat timing (``make check-flat``): both levels' final netlists, the top's
SPEF and each lane's SPEF under its instance, one session a mode and corner.

=========  ======  =====================  =====================
Mode       Corner  Setup WNS / TNS (ns)   Hold WNS / TNS (ns)
=========  ======  =====================  =====================
func       slow    -0.152 / -3.303        -0.111 / -0.466
func       fast    +0.852 / 0             -0.058 / -0.410
capture    slow    -0.095 / -0.095        -2.413 / -39.25
capture    fast    +0.852 / 0             -1.072 / -22.74
shift      slow    +6.781 / 0             -2.152 / -38.73
shift      fast    +8.573 / 0             -0.961 / -22.46
=========  ======  =====================  =====================

Flat insertion in func is 3.183 to 3.791 ns at the slow corner (target 5.1)
with 0.607 ns of skew (target 0.6, missed by 7 ps), and 0.265 ns of skew at
the fast corner; 8,235 top and 10,864 lane register clock pins are counted.
The worst setup path is the core reset's recovery into lane 1's reset tree
(one ``sg13g2_buf_1`` driving 0.287 pF), which the top's own run cannot see
because the lane's ``rst_n`` pin is no endpoint there. The flat skew is
larger than the top flow's 0.38 ns because the lanes' views carry the
``clk`` port's driving cell into the insertion that the top tree was
balanced to, as the flat early path inside lane 3 shows (1.1 ns against
1.5 ns in the lane's own run). The check was seen to fail on a missing SPEF
and on a lane SPEF with a tenth of its nets left out.

Scan flush (``make check-flush``): the full flat design in Icarus with the
kit's cell models and functional SRAMs, shifting a distinct 16-bit LFSR
sequence through each of the 55 chains at 40 ns, with ``scan_en`` changed
only after 40 ns of low ``clk``. Every chain delivered its pattern after its
length from the chain lists (363 and 362 in the top, 340 and 339 in the
lanes). The simulation gives every flop and latch 0.1 ns of clock-to-output
and each stagger inverter 0.05 ns (a 4 ns step), and models no other delay,
so it shows connectivity and the lockup latches' effect but not setup or
hold; with zero delays top chains 4 to 13 lose bits, as expected of a
staggered clock without delays. The check was seen to fail on netlists with
two chains' scan inputs swapped (top and lane).
