Shift stagger
=============

The stagger separation script (``make check-stagger``) was run on the placed
top (``build/rsmp_top/place.odb``) with 48 inverter pairs a step, in shift
mode with 5% derates, one session a corner. The top group had no clock tree
yet, so the script took the top tree's insertion as the lanes' least
insertion with 0.3 ns of intra-group skew, and said so in its output.

==========  ==================  ==========  ============  ==============================
Corner      Step (48 pairs)     Per pair    Least gap     Lane 3 rise before top fall
==========  ==================  ==========  ============  ==============================
slow        5.065 ns            0.1055 ns   -1.435 ns     -1.563 ns
typical     3.192 ns            0.0665 ns   1.690 ns      6.399 ns
fast        2.165 ns            0.0451 ns   1.007 ns      10.764 ns
==========  ==================  ==========  ============  ==============================

::

    pair fast: least gap 1.007 ns between lane0 rise / lane1 rise (need 1.50)
    STAGGER FAIL corner fast_1p32V_m40C
    pairs passing every corner: none in 1 to 200
    STAGGER FAIL: separation missed at slow_1p08V_125C, fast_1p32V_m40C

Diagnosis:

* The placed inverter pair has a slow-to-fast ratio of 2.34, not the 2.12
  that a bare chain of cells gives in the Liberty tables. At 48 pairs the
  slow spread is 21.3 ns late-derated, so lane 3's rising edge comes after
  the top group's falling edge. At most 41 pairs fit the slow corner.
* At the fast corner the gaps suffer from the branches between each tap and
  its lane's clock pin, which are unequal before the tree (select and branch
  2.57, 1.40, 1.09 and 0.40 ns slow for lanes 0 to 3). The plan allows 0.1 ns
  between branches.

Fix: 40 pairs a step (``rsmp_pkg::STAGGER_STEP_PAIRS``), and the branches
balanced by the top's clock tree. The fast corner then has a margin of a few
tens of picoseconds, which the script must confirm after the tree; until
then the separation target stays open.

After the tree, 40 pairs
------------------------

With the top's tree built and the lane branches balanced within 0.014 ns
(``make check-stagger`` on the tree database):

==========  ============  ==============  ============================
Corner      Per pair      Least gap       Lane 3 rise before top fall
==========  ============  ==============  ============================
slow        0.1069 ns     1.639 ns        1.703 ns
typical                   1.634 ns
fast        0.0451 ns     1.034 ns        passes
==========  ============  ==============  ============================

The fast corner misses between the top group's rise and lane 0's rise: the
step is 1.809 ns (1.718 ns early-derated), but the top group's own rise
window in shift is 0.73 ns wide at the fast corner (1.4 ns slow), since the
ring domain's clock is not balanced with the core in shift. With the lane's
measured insertion in place of its Liberty view (0.3 ns later at the fast
corner), the slow lead drops to 0.915 ns and no pair count passes both
corners.

Three attempts have now missed the separation: separate delay lines (by
analysis, 1.17 ns before skew), one shared chain at 48 pairs (slow spread
21.3 ns) and at 40 pairs (fast gap 1.034 ns). The target stays open with that
best figure. The next step is to balance the ring domain into the top
group's tree in shift, which narrows the top group's window by about 0.5 ns.

After the ring domain balance, 40 pairs
---------------------------------------

The ring domain now joins the top group's tree in shift, 0.02 ns from the
top registers' mean at the slow corner. ``make check-stagger`` on the tree
database of commit b3a1b05 (``build/rsmp_top/cts.odb``):

==========  ============  =====================================  ============================
Corner      Per pair      Least gap                              Lane 3 rise before top fall
==========  ============  =====================================  ============================
slow        0.1069 ns     2.154 ns (top fall / lane 3 rise)      2.154 ns
typical     0.0670 ns     1.578 ns (top rise / lane 0 rise)      8.836 ns
fast        0.0452 ns     0.916 ns (top rise / lane 0 rise)      12.440 ns
==========  ============  =====================================  ============================

The fast corner still misses, and by more than before. The top group's
rise window is 1.484 to 2.005 ns at the fast corner, while lane 0's begins at
2.922 ns. The gaps between lanes are 1.29, 1.18 and 1.02 ns there, because
the script applies the 5% derates to the whole path, shared chain included,
so that each window widens by a tenth of its tap's delay. The script also
takes each lane's insertion from its Liberty view (0.355 to 0.410 ns at the
fast corner), while the routed lane measures 0.639 to 0.738 ns, and 1.507 to
1.736 ns against the view's 0.810 to 0.941 ns at the slow corner. With the
measured figures the fast gaps grow by about 0.3 ns and the slow lead falls
by about 0.7 ns, so no step passes both corners either way.

The separation target stays open with this figure. A fourth attempt needs a
delay element whose slow-to-fast ratio is well under the inverter pair's
2.34, such as wire-dominated segments, and is not part of this pass.

Second closure round
--------------------

``make check-stagger`` on the routed top of commit 835e754 with its SPEF
(the second closure round rebuilt the top from its tree stage on):

==========  ============  =====================================  ============================
Corner      Per pair      Least gap                              Lane 3 rise before top fall
==========  ============  =====================================  ============================
slow        0.1038 ns     2.517 ns (top rise / lane 0 rise)      2.599 ns
typical     0.0653 ns     1.564 ns (top rise / lane 0 rise)      9.070 ns
fast        0.0443 ns     1.043 ns (top rise / lane 0 rise)      12.564 ns
==========  ============  =====================================  ============================

The fast corner misses by 0.457 ns; the script finds no step of 1 to 200
pairs that passes every corner.

Third closure round: measurement
--------------------------------

The script used to take each lane's insertion from its Liberty view and to
derate every edge over its whole path from ``clk``. It now links both
levels' final netlists, reads the top's SPEF and the lane's SPEF under each
lane with sign-off's capacitance scale for the corner (1.12 slow, 1 typical,
0.88 fast), and takes each group's window from its own flops and latches.
Where two groups share the chain up to the earlier tap, that shared segment
is one physical delay for both, so the derate spread at the last shared pin
is given back, as common path pessimism removal does in STA. The verdict
uses that figure, and the fully derated gap is printed beside it. A fault
case (``tests/faults/share_stagger_tap.py``) moves lane 1's select onto lane
0's tap, and the check fails at every corner (fast -0.216 ns).

The lanes' own trees read 0.507 to 0.638 ns at fast, where their Liberty
views gave 0.355 to 0.410 ns, and 1.121 to 1.450 ns at slow. On the third
round's layout:

==========  ==============================  ==============================  ============================
Corner      Least gap, pessimism removed    Least gap, full derate          Lane 3 rise before top fall
==========  ==============================  ==============================  ============================
slow        1.436 ns (top fall / lane 3)    1.436 ns (top fall / lane 3)    1.436 ns
typical     1.951 ns (top rise / lane 0)    1.313 ns (lane 2 / lane 3)      8.704 ns
fast        1.283 ns (top rise / lane 0)    0.876 ns (lane 2 / lane 3)      12.523 ns
==========  ==============================  ==============================  ============================

The fast corner still misses, by 0.217 ns, and the slow corner now misses
too, by 0.064 ns, because the scaled capacitance makes the chain slower
there. The top group and lane 0 share only the ``clk`` port, so removing
pessimism gives nothing back on the fast pair. On commit 835e754's layout
the script gave fast 1.233 ns and slow 2.054 ns without the scale and
1.199 and 1.430 ns with it.

With the step the same for every lane, the script's search finds 46 to 100
pairs passing at fast, 33 to 66 at typical and 24 to 39 at slow, so no step
passes every corner, and moving delay
into the first segment (about ten more pairs ahead of lane 0) would widen
the fast gap while narrowing the slow lead below 1.5 ns. The top group's
own rise window is 0.333 ns at fast (1.344 to 1.677 ns), set by the gated
subtrees and their padding. The target stays open with the figures above,
after five attempts; what limits it is the inverter pair's slow-to-fast
ratio against a slow lead that the late derate over 17 ns of chain uses up.

On the second pass's layout (commit 635a570's flow) the same script gives
1.466 ns slow (top fall / lane 3), 1.952 ns typical and 1.282 ns fast (top
rise / lane 0), with pessimism removed.

Release 1.1: taps chosen by measurement
---------------------------------------

The requirements state the 1.5 ns at the slow corner, and release 1.0 missed
it there by 0.096 ns (top group's fall against lane 3's rise). That gap
depends only on where lane 3's select takes the chain, and the fast miss
only on the top-to-lane-0 step, so release 1.1 moves lane selects to
earlier nodes of the chain as placed: a change of wires only, made by the
stagger tap ECO on 1.0's final top (``flow/top/stagger_route.py``).

The stagger check now traces the chain node by node, reads the arrival
after every inverter pair at each corner, and searches a tap for each of
lanes 1 to 3 in the second half of its own step, with lane 0's tap, and so
the top-to-lane-0 step, fixed. A moved tap shifts its group's windows by
the difference of the two nodes' arrivals, with the branch after the select
taken as it is. A choice must reach the separation plus a margin at slow;
among those the least gaps at fast and then typical decide, then the least
fast and typical gaps of pairs with lanes 1 to 3, then the slow gap. The
check prints every pair of edges at every corner, with pessimism removed
and fully derated (``runs/stagger_release_1_1.txt`` keeps the search and
the ECO'd layout's edges).

On 1.0's layout, rebuilt by this build unchanged (``final.odb`` checksum
equal to the release's), the figures before the ECO are 1.404 ns slow,
1.933 ns typical and 1.271 ns fast, as released.

First choice, 0.2 ns margin
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Of 9,261 choices, 6,216 were predicted at 1.70 ns or more at slow. The
search chose 40, 40, 39 and 37 pairs into each lane's step (lane 2 at 119
pairs from the chain input, lane 3 at 157), predicted at 1.762 ns slow,
1.933 ns typical and 1.271 ns fast. On the ECO'd layout the check measured
1.569 ns slow: lane 3's tap arrived 0.220 ns earlier instead of about
0.32 ns, and its select and branch took 0.056 ns more, because the wire
from the new node to the select loads the chain and slows the select's
input. The search cannot see that wire, so this choice kept only 0.069 ns
of margin.

Second choice, 0.4 ns margin
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The margin became 0.4 ns: the 0.2 ns aimed at plus 0.2 ns for the wire.
Of 9,261 choices, 4,575 were predicted at 1.90 ns or more. The first eight
(pairs from the chain input; in brackets the least gap of pairs with lanes
1 to 3)::

    search: lane0  40 lane1  80 lane2 118 lane3 155 | slow 2.009 (2.009) typ 1.933 (1.939) fast 1.271 (1.287)
    search: lane0  40 lane1  79 lane2 117 lane3 155 | slow 2.009 (2.009) typ 1.933 (1.939) fast 1.271 (1.284)
    search: lane0  40 lane1  79 lane2 118 lane3 155 | slow 2.009 (2.009) typ 1.933 (1.939) fast 1.271 (1.284)
    search: lane0  40 lane1  79 lane2 117 lane3 154 | slow 2.130 (2.130) typ 1.933 (1.935) fast 1.271 (1.284)
    search: lane0  40 lane1  79 lane2 116 lane3 153 | slow 2.255 (2.255) typ 1.918 (1.918) fast 1.269 (1.269)
    search: lane0  40 lane1  79 lane2 116 lane3 154 | slow 2.130 (2.130) typ 1.918 (1.918) fast 1.269 (1.269)
    search: lane0  40 lane1  79 lane2 116 lane3 155 | slow 2.009 (2.009) typ 1.918 (1.918) fast 1.269 (1.269)
    search: lane0  40 lane1  80 lane2 117 lane3 154 | slow 2.130 (2.130) typ 1.907 (1.907) fast 1.262 (1.262)
    search: chosen taps 40, 40, 38, 35 pairs into each lane's step

The chosen taps leave lanes 0 and 1 where they were and move lane 2's
select back two pairs and lane 3's back five. On the ECO'd layout (working
build; ``make check-stagger`` with the ECO's copy of the RTL):

==========  ======================  ======================================  ======================  ==============
Corner      Predicted               Measured, pessimism removed             Measured, full derate   1.0
==========  ======================  ======================================  ======================  ==============
slow        2.009 ns                1.728 ns (top fall / lane 3 rise)       1.728 ns                1.404 ns
typical     1.933 ns                1.933 ns (top rise / lane 0 rise)       1.249 ns (lane 2 / 3)   1.933 ns
fast        1.271 ns                1.271 ns (top rise / lane 0 rise)       0.821 ns (lane 2 / 3)   1.271 ns
==========  ======================  ======================================  ======================  ==============

* The slow corner passes with 0.228 ns of margin. Lane 3's window ends
  0.321 ns earlier, where the search predicted 0.605 ns: its tap arrives
  0.395 ns earlier at the select (late rise) instead of about 0.53 ns, and
  its select and branch take 0.072 ns more, so the wire to the new tap cost
  0.281 ns against the prediction.
* Typical and fast keep 1.0's figures, which the top-to-lane-0 step sets.
  Of the pairs with lanes 1 to 3 the least at fast is 1.331 ns (lane 0's
  and lane 1's falls, unchanged) and lane 2 against lane 3 gives 1.337 ns
  (1.410 ns before; the search predicted 1.287 ns).
* Lane 3's rising edge now reaches its flops 19.146 to 21.421 ns after
  ``clk`` rises at the slow corner (19.438 to 21.742 ns before), lane 2's
  15.225 to 17.086 ns (15.371 to 17.247 ns).

Rising-edge windows at the flops on the ECO'd layout, in ns from the rising
edge at the ``clk`` pin (falling edges 20 ns later, plus the fall's own
spread):

=======  ================  ================  ================  ================  ================
Corner   Top               Lane 0            Lane 1            Lane 2            Lane 3
=======  ================  ================  ================  ================  ================
slow     3.283 to 4.115    7.314 to 8.343    11.313 to 12.761  15.225 to 17.086  19.146 to 21.421
typical  2.039 to 2.549    4.482 to 5.114    6.926 to 7.815    9.306 to 10.446   11.694 to 13.087
fast     1.348 to 1.688    2.960 to 3.375    4.582 to 5.167    6.149 to 6.900    7.721 to 8.638
=======  ================  ================  ================  ================  ================

The ECO's wires (``make top-stagger-zoom``, ``runs/top_stagger_eco.png``:
the ECO'd Metal1 to Metal3 and their vias in grey over 200 x 80 um at the
selects, added shapes red, removed blue) show why the prediction missed:
lane 3's node 35 pairs into its step lies about 130 um east of its select,
so the new tap brings a long Metal3 run onto the chain.

.. image:: top_stagger_eco.png

The ECO's own guards were seen to fail on bad input. ``make
top-stagger-guards`` runs the ECO on the working build's base top through
``tests/faults/disturb_eco_copy.py``, which puts one fault into the copy
that the ECO writes once the start's digests are taken; the ECO then routes
as usual and must stop and name the fault (four threads, about four minutes
a fault)::

    disturb_eco_copy: destroyed the wire of _00000_ in the written copy
    stagger ECO: 1 untouched nets differ from the start, first _00000_
    disturb_eco_copy: the ECO exited with status 1, naming the fault (untouched nets differ from the start)
    disturb_eco_copy: moved _34075_ by 10 um in the written copy
    stagger ECO: 1 cells added, removed, moved or resized, first _34075_
    disturb_eco_copy: the ECO exited with status 1, naming the fault (cells added, removed, moved or resized)
    ECO GUARDS PASS: the ECO stops on a destroyed untouched wire and on a moved cell

The guard against router violations on touched nets has not been seen to
fail: no bad input for it was made.

The check's verdict is now the requirement's: 1.5 ns at the slow corner,
``STAGGER PASS``. The plan's aim at every corner is reported as
``STAGGER AIM FAIL`` (``make check-stagger-aim``) and stays open in
``signoff/pending`` with the fast and typical figures. Wires alone cannot
lengthen the top-to-lane-0 step: the 0.229 ns missing at fast would take
about six more pairs ahead of lane 0, which would cost about 0.7 ns of the
slow lead where 0.228 ns is left.

Run with 1.0's RTL (every tap at the end of its step) on the ECO'd layout,
the check fails in its first corner session on the tap position, as it
must::

    STAGGER FAIL: the lane2 tap is after 118 pairs, where rtl/rsmp_top.sv gives 120
    STAGGER FAIL: no verdict from the slow_1p08V_125C session (exit status 1), see .../slow_1p08V_125C.log
