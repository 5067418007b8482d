Release 1.2
===========

Release 1.2 is the base-layer respin of both levels described in the run
record *Release 1.2 respin, working build*: the stagger taps in the RTL,
antenna diodes by the flow's own margin, and hold delay on every
``scan_in`` sized from the block's pins. It is cut only from a commit whose
clean-checkout ``make signoff`` gives SIGNOFF PASS for both levels in both
power modes, with the stagger check at slow and the strict antenna deck
passing.

**Status: cut at commit e470b56.** The second release run, a clean
checkout of commit 8abf496, gave SIGNOFF PASS for the lane and the top in
both power modes, the stagger check at slow, the strict antenna deck and
the scan port check from the pins; of the own checks only the plan's
stagger aim at every corner fails, as in release 1.1. Commit e470b56 is
8abf496 with the figures that run recorded in ``runs/signoff.csv``, and its
hand-off manifest reads clean. The first run (commit e522092) failed the
top's sign-off on one net's slew; commit 8abf496 mends the cause in the
flow, as described under the first run.

First run
---------

The repository at commit e522092 was cloned into a new folder, ``build/``
was pointed at an empty folder under ``/var/cache``, and the two targets ran
with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set::

    make signoff FLOW_THREADS=12 RECORD=1
    make handoff FLOW_THREADS=12

Twelve threads are pinned for every flow stage and each sign-off run
(``-j 12``). Nothing else heavy shared the machine: a few single-thread
OpenSTA sessions on the finished databases read the paths below.

==============================================  =========  ===========
Step (end of its log)                           End (UTC)  From start
==============================================  =========  ===========
start                                           23:16:35   0:00
lane GDS                                        23:43:27   0:27
lane views (LEF, Liberty a corner a session)    23:44:09   0:28
top synthesis                                   23:44:45   0:28
top placement                                   23:49:31   0:33
top tree                                        23:59:57   0:43
top global route                                00:04:46   0:48
top detailed route                              00:26:29   1:10
top ECO (routed again)                          01:26:19   2:10
top final stage, GDS and picture                01:29:09   2:13
lane sign-off, func and shift                   01:50:02   2:33
strict antenna deck (last own check)            02:16:18   3:00
``make signoff`` exits (status 2)               02:59:32   3:43
``make handoff`` exits (status 0)               03:04:51   3:48
==============================================  =========  ===========

The lane's ``final.def`` has the MD5 of the working build's lane
(42bcb85c013cd274c18645e27e90c594), and so do its three Liberty views: the
lane flow repeats exactly at twelve threads.

Verdicts
^^^^^^^^

``build/signoff_summary.txt``::

    step           status  result
    lane_func      pass    SIGNOFF PASS
    lane_shift     pass    SIGNOFF PASS
    top_func       FAIL    SIGNOFF FAIL: electrical
    top_shift      FAIL    SIGNOFF FAIL: electrical
    stagger        pass    STAGGER PASS: slow_1p08V_125C (gaps with common path pessimism removed)
    stagger-aim    FAIL    STAGGER AIM FAIL: separation missed at fast_1p32V_m40C
    scan-ports     pass    SCAN PORTS PASS: every corner
    xreset         pass    XCHECK PASS: rtl
    tm2            pass    TM2 PASS: no TopMetal2 line wider than 5.0 um within 5.0 um of another shape over 50.0 um
    flat           pass    FLAT PASS: every mode and corner
    flush          pass    FLUSH PASS: 55 chains
    floorplan      pass    FLOORPLAN PASS: lane and top
    antenna-strict pass    ANTENNA STRICT PASS: no gate over its limit
    scan-inputs    pass    SCAN INPUTS PASS: the check also rejects the broken copy
    3 of 14 steps failed

    SIGNOFF PASS rsmp_lane-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL rsmp_top-func (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL rsmp_top-shift (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

``lock`` passed in all four runs (2 of 2 items). The failure, in both top
runs::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mapper.product[21]_reg/D 2.613 ns (at most 2.507), _40708_/X 2.61 ns (at most 2.507)

and the same two pins in capture and shift. The flow's own final report
had listed them (``final_electrical.txt``), with one fanout line that
counts antenna diodes as loads, which sign-off does not.

The cause
^^^^^^^^^

``_40708_`` is an ``sg13g2_xor2_1`` (the kit's only size) that drives
``u_mapper.product[21]_reg`` 625 um along the same row, placed so since
the tree stage. On the routed top before the ECO its slew was 1.861 ns at
slow (wire 0.14 pF), under the ECO's slew repair threshold of 20% under
the limit (2.006 ns), so the ECO left it. The ECO routes every net again,
and this one came back with 0.20 pF and 2.610 ns. Over the 27 output pins
that read more than 1.63 ns both before and after the ECO, the ratio of
slew after to before ran from 0.70 to 1.40, this net being the 1.40.

A second weakness showed in the same run. Outside shift the scan inputs'
hold delay makes each lockup latch's data arrive while the latch is open
(in func at slow, up to 4.271 ns of its 4.290 ns of allowed borrowing), so
sign-off's worst setup in func and capture read 0 ns at every corner, at a
latch's D, and the ECO's setup repair, which does not credit borrowing,
stopped at those latches with 33 endpoints short of its 0.35 ns margin and
only 24 cells resized (457 in the working build). The paths it did not
reach were left with little margin: on the final top, timed with the flow's
constraints and sign-off's parasitics at slow, the worst register path
reads +0.186 ns (``u_mapper.u_multiplier.partial_middle[27]_reg/D``) and
the worst clock gate enable +0.021 ns
(``u_normalizer.u_pipeline_gate.u_gate/GATE``).

The fixes (commit 8abf496)
^^^^^^^^^^^^^^^^^^^^^^^^^^

* The ECO repairs slew to 40% under the limit (1.504 ns), which covers the
  largest growth seen (1.40 times) with 0.4 ns to spare. Before that ECO
  120 output pins read over 1.63 ns and 177 over 1.5 ns, so the repair
  reaches about 150 more nets.
* ``constraints/rsmp_top.sdc`` makes the setup check at the lockup
  latches' D false in func and capture, beside the existing one through
  their Q. Outside shift the latches' data is unused: each latch drives
  only a lane's ``scan_in``, which reaches only chain heads' scan data pins
  (``make check-scan-inputs``). The hold checks stay. Run on the first
  run's final top, the worst func setup then reads the clock gate enable
  above (+0.021 ns) instead of 0 ns at a latch, and the latches keep their
  hold (+4.03 ns at slow, from the top group's mean arrival).

Figures
^^^^^^^

From ``build/signoff/NAME/report.json`` of the first run, against release
1.1's run (the ECO'd top, ``rsmp_top_eco``):

======================================  ==================  ==================  ==================  ==================
Figure                                  lane, 1.1           lane, 1.2 run 1     top, 1.1            top, 1.2 run 1
======================================  ==================  ==================  ==================  ==================
sign-off verdict, func / shift          PASS / PASS         PASS / PASS         PASS / PASS         FAIL / FAIL
setup slack, worst                      +0.228 ns           +0.114 ns           +0.081 ns           0 ns (a latch's D)
hold slack, worst                       +0.049 ns           +0.044 ns           +0.0015 ns          +0.041 ns
hold slack, slow corner                 +0.165 ns           +0.139 ns           +0.057 ns           +0.107 ns
clock-pin slew, typical                 65.8 ps             65.7 ps             147.4 ps            142.7 ps
clock skew (sign-off)                   --                  0.246 ns            0.432 ns            0.489 ns
power, func / shift                     38.46 / 10.82 mW    38.47 / 10.83 mW    196.1 / 74.7 mW     190.5 / 71.2 mW
IR drop, func / shift                   0.141% / 0.053%     0.141% / 0.053%     0.158% / 0.074%     0.157% / 0.065%
placed cells                            40,957              41,122              54,536              51,103
logic cells                             35,772              35,772              35,876              35,866
cell area                               538,423 um2         539,321 um2         1,047,340 um2       992,321 um2
wire length                             1.775 m             1.775 m             3.436 m             3.363 m
exceptions                              6                   6                   14                  15
line / branch coverage                  99.0% / 98.1%       99.0% / 98.1%       99.3% / 99.1%       99.3% / 99.1%
mutants, func run / shift run           93.3% / 93.3%       93.3% / 96.7%       90% / 90%           90% / 90%
DRC violations                          0                   0                   0                   0
======================================  ==================  ==================  ==================  ==================

The top's worst hold is +0.041 ns in capture at fast (``ring_in`` to
``u_ring.rx_bit_reg/D``) and +0.043 ns in func at fast; the aim of
+0.02 ns at fast is met. The flow's final report reads the slow corner's
worst clock-pin slew at 342 ps (``u_loader.g_landing[1].g_entry[2]``'s
entry gate; 442 ps in 1.0 and 1.1). The lane's worst setup path is the
co-adder path of the working build.

Own checks
^^^^^^^^^^

=================  ======  ==============================================================================
Check              Result  Figures (``build/checks/NAME/report.txt``)
=================  ======  ==============================================================================
stagger            pass    least gap 2.071 ns at slow (top group's fall, lane 3's rise); 1.1: 1.728 ns
stagger aim        fail    typical 1.906 ns, fast 1.255 ns (lane 2's and lane 3's rises); 1.1: 1.933 and
                           1.271 ns (top group's and lane 0's rises)
scan ports         pass    from the pins, hold into the lockup latches at least 1.426 ns slow, 0.849 ns
                           typical, 0.545 ns fast; top chain heads 0.514, 0.338 and 0.261 ns; latches to
                           the lanes' heads at least 4.774 ns (lane 3, slow); 1.1: -2.773 and -1.232 ns
scan inputs        pass    every lane scan_in reaches only chain heads' SCD, every lockup latch only a
                           lane's scan_in; the broken copy is rejected
strict antenna     pass    0 items on the top's GDS with the lanes; 1.1: nine groups up to 222.2
flat timing        pass    func slow: insertion 3.184 to 3.730 ns, skew 0.547 ns, hold +0.107 ns; func
                           fast: skew 0.236 ns, hold +0.043 ns; capture fast hold +0.016 ns (1.1: 3.582
                           to 4.158 ns, skew 0.576 / 0.248 ns)
scan flush         pass    55 chains on the final netlists
four-state reset   pass    RTL
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
floorplan          pass    lane 52.02% at placement start; 23 top chains up to 363 flops, 8 lane chains
                           up to 340
=================  ======  ==============================================================================

All 355 scan input delay cells that the tree stage put in were still
``sg13g2_dlygate4sd3_1`` in the final netlist: marking them do-not-touch
kept them through the ECO, which the working build's top had not.

The stagger search over 148,176 choices, with every tap free, ranks 40,
39, 37 and 35 pairs first (slow 2.071 ns, typical 1.963 ns, fast
1.293 ns), 0.038 ns more at fast than the RTL's 40, 40, 38 and 35, which is
inside the search's own error on new wires (0.19 to 0.28 ns in release 1.1,
run record *Shift stagger*), so the RTL keeps its taps.

Hand-off
^^^^^^^^

``make handoff`` wrote 26 files (427,348,767 bytes) and read each back.
Its manifest reads ``commit e522092... (dirty, 1 paths differ from the
commit)``: ``RECORD=1`` had rewritten ``runs/signoff.csv`` with the run's
figures, which differ from 1.1's. The second run's script commits the
recorded figures in its clone before ``make handoff``, so that the
manifest names a commit that holds them.

Not run
^^^^^^^

* The typical corner in the flat timing check, and insertion in capture
  and shift flat (the check does not cover them).
* Any silicon or tester run.

Second run
----------

Commit 8abf496 was cloned and run the same way with twelve threads from
03:07:49 on 28 December; the machine stopped during the run, and its build
folder was lost with it. It was started again from an empty build folder
at 03:21:26 the same day, with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set::

    make signoff FLOW_THREADS=12 RECORD=1
    git commit runs/signoff.csv          # e470b56
    make handoff FLOW_THREADS=12

For its first 22 minutes the landing checks (``.ci/run``, three threads)
shared the machine; nothing else heavy ran.

==============================================  =========  ===========
Step (file written)                             End (UTC)  From start
==============================================  =========  ===========
start                                           03:21:26   0:00
lane GDS                                        03:53:35   0:32
lane views (LEF, Liberty a corner a session)    03:54:24   0:33
top synthesis                                   03:55:08   0:34
top placement                                   04:02:39   0:41
top tree                                        04:15:58   0:55
top global route                                04:22:54   1:01
top detailed route                              04:55:24   1:34
top ECO (routed again)                          06:11:30   2:50
top final stage, GDS and picture                06:13:36   2:52
lane sign-off, func and shift                   06:33:43   3:12
strict antenna deck (last own check)            06:59:47   3:38
top sign-off, func and shift                    07:44:35   4:23
``make signoff`` exits (status 2)               07:44:45   4:23
``make handoff`` exits (status 0)               07:51:10   4:30
==============================================  =========  ===========

``make signoff`` exits with status 2 because one own check, the stagger aim,
fails; it is the open item in ``signoff/pending``. The lane's ``final.def``
has the first run's MD5 (42bcb85c013cd274c18645e27e90c594) again.

Verdicts
^^^^^^^^

``build/signoff_summary.txt``::

    step           status  result
    lane_func      pass    SIGNOFF PASS
    lane_shift     pass    SIGNOFF PASS
    top_func       pass    SIGNOFF PASS
    top_shift      pass    SIGNOFF PASS
    stagger        pass    STAGGER PASS: slow_1p08V_125C (gaps with common path pessimism removed)
    stagger-aim    FAIL    STAGGER AIM FAIL: separation missed at fast_1p32V_m40C
    scan-ports     pass    SCAN PORTS PASS: every corner
    xreset         pass    XCHECK PASS: rtl
    tm2            pass    TM2 PASS: no TopMetal2 line wider than 5.0 um within 5.0 um of another shape over 50.0 um
    flat           pass    FLAT PASS: every mode and corner
    flush          pass    FLUSH PASS: 55 chains
    floorplan      pass    FLOORPLAN PASS: lane and top
    antenna-strict pass    ANTENNA STRICT PASS: no gate over its limit
    scan-inputs    pass    SCAN INPUTS PASS: the check also rejects the broken copy
    1 of 14 steps failed

    SIGNOFF PASS rsmp_lane-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rsmp_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed in all four runs. ``record`` is not applicable because
``RECORD=1`` writes the figures instead of comparing them.

The fixes at work
^^^^^^^^^^^^^^^^^

* Slew. The ECO's slew repair, now to 40% under the limit, found 81 slew
  and 4 fanout violations before its reroute and mended them with 37
  resized cells and 50 buffers on 52 nets. Sign-off's worst slew at slow is
  2.225 ns at an antenna diode beside a lane pin (``lane_antenna_1445/A``),
  against 2.507 ns; the flow's final report lists no electrical violator.
* Setup at the latches. With the check at the lockup latches' D false
  outside shift, the routed top read -0.532 ns before the ECO at the clock
  gate ``u_normalizer.u_pipeline_gate.u_gate/GATE``; the ECO's setup repair
  reached all 32 endpoints short of its 0.35 ns margin, with 23 cells sized
  up and 2 pin swaps. Sign-off reads +0.289 ns at slow, on
  ``u_frame_ctrl.job_head_reg`` to ``u_mapper.result[35]_reg/D``; the first
  run read 0 ns at a latch's D. In shift the latches' D keeps its setup
  check: +3.639 ns at slow (``scan_in[50]``).
* The ECO also put in 527 hold buffers and 18 antenna margin diodes.

Figures
^^^^^^^

From ``build/signoff/NAME/report.json``, against release 1.1's run (the
ECO'd top, ``rsmp_top_eco``) and the first 1.2 run. The lane is the same
layout in both 1.2 runs.

======================================  ==================  ==================  ==================  ==================  ==================
Figure                                  lane, 1.1           lane, 1.2           top, 1.1            top, 1.2 run 1      top, 1.2
======================================  ==================  ==================  ==================  ==================  ==================
sign-off verdict, func / shift          PASS / PASS         PASS / PASS         PASS / PASS         FAIL / FAIL         PASS / PASS
setup slack, worst                      +0.228 ns           +0.114 ns           +0.081 ns           0 ns (a latch's D)  +0.289 ns
hold slack, worst                       +0.049 ns           +0.044 ns           +0.0015 ns          +0.041 ns           +0.042 ns
hold slack, slow corner                 +0.165 ns           +0.139 ns           +0.057 ns           +0.107 ns           +0.119 ns
clock-pin slew, typical                 65.8 ps             65.7 ps             147.4 ps            142.7 ps            143.8 ps
clock latency / skew (sign-off)         --                  1.737 / 0.246 ns    -- / 0.432 ns       3.472 / 0.489 ns    3.463 / 0.494 ns
power, func / shift                     38.46 / 10.82 mW    38.47 / 10.83 mW    196.1 / 74.7 mW     190.5 / 71.2 mW     190.5 / 71.2 mW
IR drop, func / shift                   0.141% / 0.053%     0.141% / 0.053%     0.158% / 0.074%     0.157% / 0.065%     0.157% / 0.065%
placed cells                            40,957              41,122              54,536              51,103              51,150
logic cells                             35,772              35,772              35,876              35,866              35,866
cell area                               538,423 um2         539,321 um2         1,047,340 um2       992,321 um2         993,032 um2
wire length                             1.775 m             1.775 m             3.436 m             3.363 m             3.361 m
exceptions                              6                   6                   14                  15                  16
line / branch coverage                  99.0% / 98.1%       99.0% / 98.1%       99.3% / 99.1%       99.3% / 99.1%       99.3% / 99.1%
mutants, func run / shift run           93.3% / 93.3%       93.3% / 96.7%       90% / 90%           90% / 90%           90% / 90%
DRC violations                          0                   0                   0                   0                   0
======================================  ==================  ==================  ==================  ==================  ==================

The top's worst hold is +0.042 ns in capture at fast (``ring_in`` to
``u_ring.rx_bit_reg/D``) and +0.046 ns in func at fast
(``u_loader.g_landing[1].entry[242]_reg/SCD``), so the aim of +0.02 ns at
fast is met and 1.1's +0.0015 ns is bettered. The flow's final report reads
the slow corner's worst clock-pin slew at 342 ps
(``u_loader.g_landing[1].g_entry[2]``'s entry gate; 442 ps in 1.0 and 1.1),
with 24 of 11,692 clock pins over 0.22 ns. The sixteenth exception is the
setup check at the latches' D outside shift; sign-off lists the false path
through their Q (``constraints/rsmp_top.sdc``, line 141) as in need of the
project's proof, which is ``make check-scan-inputs`` (it passes, and
rejects a broken copy).

Own checks
^^^^^^^^^^

=================  ======  ==============================================================================
Check              Result  Figures (``build/checks/NAME/report.txt``)
=================  ======  ==============================================================================
stagger            pass    least gap 2.060 ns at slow (top group's fall, lane 3's rise); 1.1: 1.728 ns
stagger aim        fail    typical 1.910 ns, fast 1.256 ns (lane 2's and lane 3's rises); 1.1: 1.933 and
                           1.271 ns (top group's and lane 0's rises)
scan ports         pass    from the pins, hold into the lockup latches at least 1.626 ns slow, 0.989 ns
                           typical, 0.662 ns fast; top chain heads 0.509, 0.335 and 0.259 ns; latches to
                           the lanes' heads at least 4.817 ns (lane 3, slow); 1.1: -2.773 and -1.232 ns
scan inputs        pass    every lane scan_in reaches only chain heads' SCD, every lockup latch only a
                           lane's scan_in; the broken copy is rejected
strict antenna     pass    0 items on the top's GDS with the lanes; 1.1: nine groups up to 222.2
flat timing        pass    func slow: insertion 3.181 to 3.730 ns, skew 0.549 ns, setup +0.114 ns, hold
                           +0.119 ns; func fast: insertion 1.290 to 1.543 ns, skew 0.252 ns, hold
                           +0.046 ns; capture fast hold +0.018 ns (1.1: 3.582 to 4.158 ns, skew 0.576 /
                           0.248 ns)
scan flush         pass    55 chains on the final netlists
four-state reset   pass    RTL
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
floorplan          pass    lane and top; 23 top chains of 362 to 363 flops, 8 lane chains of 339 to 340
=================  ======  ==============================================================================

All 355 scan input delay cells are ``sg13g2_dlygate4sd3_1`` in the final
netlist. The stagger search over 148,176 choices, with every tap free, ranks
40, 39, 37 and 35 pairs first (slow 2.060 ns, typical 1.964 ns, fast
1.281 ns), 0.025 ns more at fast than the RTL's 40, 40, 38 and 35, inside
the search's own error on new wires, so the RTL keeps its taps. At fast a
step of 40 pairs gives 1.673 ns nominal and the groups' spreads of rising
edges take 0.35 to 0.89 ns, and the check finds no step length from 1 to
200 pairs that passes every corner.

Hand-off
^^^^^^^^

``make handoff`` wrote 26 files (427,793,731 bytes) and read each back. Its
manifest reads ``commit e470b5672c84da81fa5c1b002d018a61eaf4bd00 (clean)``.

Not run
^^^^^^^

* The typical corner in the flat timing check, and insertion in capture
  and shift flat (the check does not cover them).
* Any silicon or tester run.

The picture of the released top is ``runs/release_1_2_top.png``, written by
the flow's final stage of this run.
