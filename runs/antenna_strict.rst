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
