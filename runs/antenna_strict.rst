Strict antenna deck
===================

Sign-off's antenna check passes both levels. The sign-off command's closing
notes (*ihp-sg13g2*) warn that it does not see every antenna at a
partition's edge, and that the kit's deck passes most of them too, because
it takes a net as protected by any diffusion that joins it, also where only
a higher metal makes that join. They give a stricter copy of the deck, in
which a diode protects only a net that carries one of more than 0.16 um2,
and note that ratios up to 220 against the limit of 200 may stand.

``make check-antenna-strict`` makes that copy from the kit's deck
(``scripts/antenna_strict.py deck``, which fails if any of its four
substitutions finds nothing), runs it in KLayout on the top's GDS with the
lanes in it, and judges the report (``scripts/antenna_strict.py report``):
every item is a gate over its rule's limit, and the verdict passes only on
an empty report. The deck works hierarchically, so a gate inside the lane
is reported once, in the lane's cell. ``make signoff`` runs it among the
own checks from the commit that added it on; the release 1.1 run, on the
commit before, did not.

Working build of release 1.1
----------------------------

On the ECO'd top's GDS of the working build (``build/rsmp_top_stagger/final.gds``,
MD5 3469c8308ffce144f7fc8f1a245ad9f4), two threads, 47 minutes and 3.9 GB::

    items 76, gate shapes 18, groups of shapes with equal ratios 9
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 200.5 (limit 200), rules Ant.b_Metal3 ... Ant.b_TopMetal2, first polygon: (192.43,762.285;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 203.0 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (188.265,539.645;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 203.6 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (787.15,611.105;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 203.8 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (188.265,1146.875;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 205.9 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (154.665,1068.765;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 206.6 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (778.75,528.405;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 207.7 (limit 200), rules Ant.b_Metal3 ... Ant.b_TopMetal2, first polygon: (150.43,613.655;...)
    cell rsmp_lane: 2 gate shapes, largest cumulative ratio 222.2 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (816.585,604.985;...)
    cell rsmp_top: 2 gate shapes, largest cumulative ratio 200.1 (limit 200), rules Ant.b_Metal4 ... Ant.b_TopMetal2, first polygon: (1326.41,408.96;...)
    ANTENNA STRICT FAIL: 9 groups of gates over the limit, largest cumulative ratio 222.2

(rule lists and polygons shortened here; ``build/checks/antenna_strict/report.txt``
has them in full.)

Where they are, from the gates' places in the lane's and the top's final
databases:

* The eight lane groups lie inside window banks 0, 1 and 2
  (``u_window.u_bankN.u_macro``), a few to 45 um from the banks' data, mask,
  address and control input pins; they are most likely the banks' input
  gates on nets that the lane routes. The report does not name the net; the nearest
  pins are, for instance, ``A_DIN[20]`` / ``A_BIST_DIN[20]`` of bank 2 for
  the group at 206.6 and the address pins of bank 2 for the one at 222.2.
* The top's group is a gate of ``u_loader.g_landing[1].entry[114]_reg``
  (200.1).
* The same deck on the bank's own GDS from the kit
  (``RM_IHPSG13_1P_512x32_c2_bm_bist``) reports nothing, so it passes a
  clean layout.
* None of the nine nets is one of the four that the stagger tap ECO
  rerouted, so release 1.0's layout has them too.

Seven of the nine lie within the 220 that the notes let stand; the lane's
222.2 does not. Mending the lane's nets takes a diode or a reroute inside
the lane, a base-layer change, and release 1.1 changes only the top's
metal. The item stays open in ``signoff/pending`` (``antenna_strict``) for
the next lane layout. The report reader was also seen to fail on a file that is no
report (``ANTENNA STRICT FAIL: cannot read ...``), and to pass the bank's
empty report.

Diagnosis
---------

The lane's flow repairs antennas after global routing and again after
detailed routing, each round only on nets that OpenROAD's own check
(``check_antennas``) reports over the limit. We ran that check with
``-verbose`` on release 1.1's routed lane and read the largest unprotected
cumulative ratio of each gate pin (a ratio whose required value is the plain
200, so no diffusion joins the gate's piece of the net at that layer):

==============================================  =============  ==============
Gate pin (lane, release 1.1)                    OpenROAD       Strict deck
==============================================  =============  ==============
``u_window.u_bank2.u_macro/A_BIST_DIN[20]``     196.87         206.6
``u_window.u_bank1.u_macro/A_DIN[20]``          193.60         203.8
``u_window.u_bank0.u_macro/A_BIST_DIN[12]``     193.32         203.0
``u_window.u_bank0.u_macro/A_BIST_BM[27]``      195.08         200.5
``u_coadder.scale_select[13]_reg/D``            196.88         not reported
``u_loader.g_landing[1].entry[114]_reg/D``      199.15 (top)   200.1 (top)
==============================================  =============  ==============

So OpenROAD sees the same nets close to the limit but under it, and its
repair has nothing to do. On standard-cell gates the two agree within about
1%. At the banks' inputs the deck reads 3 to 6% more on the nets that can be
matched by place, and more on the groups 41 to 45 um inside the banks, whose
nets the report does not name (the nearest lane nets read at most 182.45 in
OpenROAD, the bank 2 read enable). The banks' abstract gives each input one
gate area (0.20085 um2, which equals the two gate shapes the deck reports)
and the partial metal of its pin only, so the wiring inside the bank between
pin and gate is not fully counted.

The flow's margin did not help either. ``repair_antennas -ratio_margin``
with margins of 0, 20 and 40 on release 1.1's routed lane, after an
incremental global route, found 0 violations and added no diode: the margin
does not make a routed net below the limit a violation.

Fix
---

The flow now has its own margin step after detailed routing
(``flow/common/antenna_margin.tcl``): it reads the verbose check, and every
gate whose unprotected cumulative ratio exceeds a threshold gets an
``sg13g2_antennanp`` beside it, placed with every other cell locked (beside
an SRAM pin, just outside the macro's halo), after which the diodes' nets are
routed again. Two rounds at most. The thresholds are 180 for standard-cell
gates, 10% under the limit, and 100 for SRAM inputs, half the limit, for the
bank wiring that the abstract leaves out. The lane's route stage and the
top's ECO stage run it (the top has no SRAM, and the lanes' abstract gives
their inputs no gate area).

After the fix
-------------

In the release 1.2 respin's working build (run record *Release 1.2 respin,
working build*):

* The lane's route stage put 165 margin diodes (163 and 2 in its two
  rounds). The strict deck on the lane's GDS alone reads ``items 0 ...
  ANTENNA STRICT PASS`` against eight groups up to 222.2 before. A first
  build that ran the margin rounds after the repair at the limit left bank
  2's write enable at 476.6 in the deck (460.94 in OpenROAD), where the
  router had joined the margin diode above Metal2; the rounds at the limit
  now come last.
* The top's ECO stage put 16 margin diodes on 14 nets. On the top's GDS
  with the lanes the deck reports one group, at 211.7, in the top's cell
  8.4 um inside lane 3's outline by its ``acc_valid`` pin: gates inside the
  lane on a net that the top's wiring completes, which the lane's abstract
  does not show to the top's checks. The top's flop input of release 1.1
  (200.1) is gone.
* Sign-off's antenna check passes both levels.

So the cause at the window banks was mended in the flow, and the working
build left the lane's own pins at the top.

The lane's output pins
----------------------

``acc_valid`` is a lane output that the lane also reads (its offer
register and its flush logic, ``rtl/rsmp_lane.sv``). Its net runs from the lane's flop
through gates inside the lane to the pin on Metal4 and on through the top's
wiring. The top's global route stage put diodes beside each lane input pin
and beside each top gate that a lane drives, but none beside an output pin,
so the net's gates inside the lane had a diode only where the top's wiring
reaches its loads. Since commit e522092 that stage puts a diode beside every
lane pin, outputs included, 6 um below the pin (1,464 lane antenna cells
against 856), so that such a net has a diode next to the pin and not only
at the far end of the top's wiring. The layers that join each diode were
not inspected; the deck's verdict below is the evidence.

Release 1.2 run
---------------

In the first release 1.2 run (run record *Release 1.2*, commit e522092), the
strict deck on the top's GDS with the lanes, ``make check-antenna-strict``
inside ``make signoff`` (28 minutes beside the lane's sign-off runs)::

    items 0, gate shapes 0, groups of shapes with equal ratios 0
    ANTENNA STRICT PASS: no gate over its limit

The lane's route stage put the same 165 margin diodes as in the working
build (its ``final.def`` has the same MD5), the top's ECO stage put 18 on
its nets, and sign-off's antenna check passes both levels in both power
modes. The item is closed.

The second release 1.2 run (commit 8abf496, released as e470b56) gave the
same two lines, with the same lane layout, 18 margin diodes from the top's
ECO stage again, and sign-off's antenna check passing both levels in both
power modes.
