Static IR drop by power mode
============================

The top is fed at its twelve TopMetal2 taps, three a rail on each of the
north and south edges at 1/6, 1/2 and 5/6 of the width. Each lane is fed
only at the north and south ends of its TopMetal1 straps (35 VDD and 36 VSS
straps, so 70 and 72 feed points). Sign-off's ``ir`` check solves the static
drop of each rail at the slow corner (1.08 V) with the kit's resistances,
ideal supplies at those points, and each instance's current from the
``power`` check of the same run.

The specification allows 2% per rail at 1.25 times each peak workload. Static
drop is linear in current, so this is 1.6% at the workload's own power, which
the plan (Power) splits into 0.6% for the lane and 1.0% for the top. These
are the specification's limits for the two levels (``ir_drop_pct``).

Workloads
---------

Both modes use a window of a bench run on the final netlist.

=====  ==============================  ========================  ========  ==============================================
Mode   Bench run                       Window                    clk       Activity
=====  ==============================  ========================  ========  ==============================================
func   ``+test=workload``              92,360 to 185,860 ns      8.696 ns  the 22-row co-add at full rate: four lanes
                                       (93.5 us of 290,112 ns)             resample while the next frame refills the
                                                                           windows and the readout runs
shift  ``+test=shift +period_ns=40``   217,697 to 265,697 ns     40 ns     1,200 shift cycles, pattern 0011 on every
                                       (48.0 us of 503,777 ns)             ``scan_in``, so each flop toggles in half of
                                                                           the cycles
=====  ==============================  ========================  ========  ==============================================

Layout measured
---------------

The figures below are from the release 1.0 run (run record *Release 1.0*):
the ``power`` and ``ir`` checks of its four sign-off runs
(``build/signoff/rsmp_lane-func``, ``rsmp_lane-shift``, ``rsmp_top-func``
and ``rsmp_top-shift``), on the lane of commit 3e04325's layout and the top
of the fourth closure round, both rebuilt from RTL in that run.

=====  ===============================  ====================================
Level  Database                         ``final.def`` md5
=====  ===============================  ====================================
top    ``build/rsmp_top/final.odb``     ``930cde2c192b4abcaa5a0938f7b9cb7f``
lane   ``build/rsmp_lane/final.odb``    ``353705efddb0af6eb20ddf1de78831a4``
=====  ===============================  ====================================

Results
-------

Each run is a full ``signoff run signoff/LEVEL.toml -D powermode=MODE -j 6
--record``, and both checks passed in every run. The lane's coordinates are
in its own frame, the top's in the top's.

===========================  ========================  ===============================================  ===============================================  =====
Run                          Power                     VDD, worst drop                                  VSS, worst rise                                  Share
===========================  ========================  ===============================================  ===============================================  =====
``rsmp_lane-func``           38.46 mW                  0.136% (1.47 mV),                                0.141% (1.52 mV),                                0.6%
                             (SRAMs 13.63)             ``clkbuf_leaf_34_clk_regs`` (307.2, 513.6)       ``u_hfilter.select_weight[4]_reg``
                                                                                                        (273.9, 510.6)
``rsmp_lane-shift``          10.82 mW                  0.050% (0.538 mV),                               0.053% (0.572 mV),                               0.6%
                             (SRAMs 0.26)              ``clkbuf_leaf_29_clk_regs`` (280.3, 514.5)       ``place9706`` (222.7, 510.1)
``rsmp_top-func``            196.11 mW                 0.146% (1.57 mV), ``clkload254``                 0.158% (1.70 mV), node of ``u_lane1``            1.0%
                             (own 42.25,               (2772.9, 143.2), band, between the centre        (1496.2, 1215.3)
                             lanes 4 x 38.46)          and east south taps
``rsmp_top-shift``           74.67 mW                  0.063% (0.682 mV),                               0.074% (0.795 mV),                               1.0%
                             (own 31.37,               ``clk_leaf_pad_198917957`` (357.1, 332.1),       ``clk_leaf_pad_226518233`` (265.8, 328.5),
                             lanes 4 x 10.82)          band below lane 0                                band below lane 0
===========================  ========================  ===============================================  ===============================================  =====

The top's solver reports each lane as one node at the lane's centre. In
func the lanes carry most of the current, so the top's VSS rise is worst at
lane 1's node. In shift the lanes draw about a quarter of that and the worst
points move to the west end of the band. The top's own power in the
brackets is the total less the four lanes.

Sum of the levels
-----------------

For each rail and mode, the top's worst drop anywhere is added to the lane's
worst drop, each from its own run in that mode, and multiplied by 1.25, which
is exact for a static drop at 1.25 times the current. The sum is an upper
bound on the drop at any lane cell: that drop is the lane's own drop with
ideal strap ends plus a weighted mean of the top's drop at those ends, and
the top's drop there is at most its worst. It also counts the lanes'
TopMetal1 straps twice, because they are the lanes' supply pins and the
top's grid takes them in.

=====  ====  =======  =======  =======  ======================  =============
Mode   Rail  Top      Lane     Sum      Sum x 1.25              Limit
=====  ====  =======  =======  =======  ======================  =============
func   VDD   0.146%   0.136%   0.282%   0.353% (3.81 mV)        2% (21.6 mV)
func   VSS   0.158%   0.141%   0.298%   0.373% (4.03 mV)        2% (21.6 mV)
shift  VDD   0.063%   0.050%   0.113%   0.141% (1.52 mV)        2% (21.6 mV)
shift  VSS   0.074%   0.053%   0.127%   0.158% (1.71 mV)        2% (21.6 mV)
=====  ====  =======  =======  =======  ======================  =============

Both modes keep over five times margin. Func is the larger peak on both
rails.

Lane power in the top's shift run
---------------------------------

The top counts each lane with the power of the lane report that its
``[[macro]]`` names. That path was fixed at the lane's functional report, so
the top's shift run counted four lanes at their func power. It now follows
the power mode (``build/signoff/rsmp_lane-$powermode/report.json``), and the
shift run reads the lane's shift report. Both runs were on the same top
database, the third closure round's. From the new run::

    PASS  power        4 of 4 items passed, 129 s
            note: each rsmp_lane counts with the 10.82 mW of its own run
    PASS  ir           2 of 2 items passed, 261 s

======================  ===========================================  ===========================================
Top, shift              Before                                       After
======================  ===========================================  ===========================================
run                     ``build/signoff/rsmp_top-shift-power``       ``build/h_ir/top-shift``
lane report             ``build/signoff/rsmp_lane-func``, 38.46 mW   ``build/signoff/rsmp_lane-shift``, 10.82 mW
power                   185.17 mW                                    74.61 mW
VDD                     0.136% (1.47 mV), node of ``u_lane2``        0.063% (0.681 mV)
VSS                     0.156% (1.69 mV), node of ``u_lane1``        0.074% (0.797 mV)
======================  ===========================================  ===========================================

Note that the top's shift run now needs the lane's shift report, so the
sign-off target runs both lane runs before either top run.

Drop maps
---------

The two pictures are generated files. ``scripts/ir_map.py`` draws them from
the per-pin voltages that the ``ir`` check leaves in the run folder
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``), with the die and the lane
outlines from ``build/rsmp_top/final.def`` and the lane's LEF and the taps
from ``[power]`` in ``signoff/rsmp_top.toml``::

    python3 scripts/ir_map.py build/signoff/rsmp_top-func runs/ir_top_func.png
    python3 scripts/ir_map.py build/signoff/rsmp_top-shift runs/ir_top_shift.png

The upper panel is the VDD drop and the lower one the VSS rise, north up, at
5 um a pixel. Each 10 um square shows the worst pin in it, on one scale from
0 (dark violet) to 2 mV (red) in both pictures, shown by the bar at the
bottom. White squares are the taps. Dark grey has no pin. The top's solver
reports each lane as one node, which is drawn as a square at the lane's
centre, so the lanes' own drop is not in these pictures.

.. image:: ir_top_func.png

.. image:: ir_top_shift.png

Not covered
-----------

* Only static drop over each window's mean power was analysed. The peak
  current of a shift edge, which the staggered groups limit, is not.
* Current density was not checked (``ir/NET.current.csv`` holds it).
