Release 1.1
===========

Release 1.1 is commit e567aec: release 1.0's layout with the stagger tap
ECO on the top, a metal-only change that moves lane 2's and lane 3's shift
clock selects to earlier nodes of the shared stagger chain. Its release run
rebuilt both levels from RTL on a clean checkout, made the ECO, signed off
the lane and the ECO'd top in both power modes, ran the eight own checks and
built the hand-off set in one session, without a stop or a resume.

The run
-------

The repository at commit e567aec was cloned into a new folder, ``build/``
was pointed at an empty folder, and the two targets ran with an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``TMPDIR`` set::

    make signoff FLOW_THREADS=6 RECORD=1
    make handoff FLOW_THREADS=6

Six threads are pinned for every flow stage and for each sign-off run
(``-j 6``). Lighter jobs shared the machine during the base build: the ECO
guard test (``make top-stagger-guards`` on the working build, four threads,
about ten minutes), the strict antenna deck twice (two threads, 40 and 47
minutes, ``runs/antenna_strict.rst``) and ``make ci`` on a clean clone (four
threads, 20 minutes, during the top's ECO). They slowed the lane and the
top's routing and ECO against release 1.0's run, which had the machine to
itself; nothing else ran beside the sign-off runs.

==============================================  =========  ===========
Step                                            End (UTC)  From start
==============================================  =========  ===========
start, lane synthesis                           04:27:50   0:00
lane GDS                                        05:11:50   0:45
lane views (LEF, Liberty at three corners)      05:12:51   0:46
top synthesis                                   05:13:45   0:47
top placement                                   05:20:25   0:53
top tree                                        05:46:36   1:19
top global route                                05:58:54   1:32
top detailed route                              06:49:58   2:23
top ECO (routed again)                          08:52:00   4:25
top final stage                                 08:53:44   4:27
stagger tap ECO: patched RTL, synthesis         08:55:40   4:28
stagger tap ECO, final stage, GDS and picture   08:58:33   4:31
own checks (eight)                              09:14:26   4:47
lane sign-off, func and shift                   09:33:03   5:06
top sign-off, shift                             10:36:46   6:10
top sign-off, func                              10:37:27   6:10
``make signoff`` exits (status 2)               10:37:27   6:10
``make handoff`` exits (status 0)               10:43:18   6:16
==============================================  =========  ===========

The start is 04:27:10. The lane's two sign-off runs went side by side with
the own checks, then the top's two side by side with nothing else.
``make signoff`` exits with status 2 whenever a step fails, and two own
checks fail (below). The stagger tap ECO itself, from the patched RTL to
its picture, took under five minutes.

Verdicts
--------

The target's summary (``build/signoff_summary.txt``)::

    step        status  result
    lane_func   pass    SIGNOFF PASS
    lane_shift  pass    SIGNOFF PASS
    top_func    pass    SIGNOFF PASS
    top_shift   pass    SIGNOFF PASS
    stagger     pass    STAGGER PASS: slow_1p08V_125C (gaps with common path pessimism removed)
    stagger-aim FAIL    STAGGER AIM FAIL: separation missed at fast_1p32V_m40C
    scan-ports  FAIL    SCAN PORTS FAIL: negative slack at slow_1p08V_125C, fast_1p32V_m40C
    xreset      pass    XCHECK PASS: rtl
    tm2         pass    TM2 PASS: no TopMetal2 line wider than 5.0 um within 5.0 um of another shape over 50.0 um
    flat        pass    FLAT PASS: every mode and corner
    flush       pass    FLUSH PASS: 55 chains
    floorplan   pass    FLOORPLAN PASS: lane and top
    2 of 12 steps failed

The sign-off command's last lines for each run::

    SIGNOFF PASS rsmp_lane-func: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_top_eco-shift: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS rsmp_top_eco-func: 30 passed; not applicable: lock, rebuilt, faults, record

Among the top's checks, in both runs::

    PASS  frozen       16 of 16 items passed
            note: netlist: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed

with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 4 in ``report.json``.

``lock`` is not applicable in the clone, which has no locked limits beside
it; 1.0's release clone had them and passed it. Run in the working
checkout afterwards (``signoff run signoff/NAME.toml --only lock``, an
output folder of its own), it passes for ``rsmp_lane`` (2 of 2 items) and
``rsmp_top_eco`` (1 of 1).

Each run times the three modes (func, capture, shift) at the slow, typical
and fast corners; the power mode chooses the workload of the power and IR
checks. ``record`` is not applicable with ``--record``, which writes the
figures instead of comparing them. The clone's ``runs/signoff.csv``
after the run had no difference from the commit's (``git status`` and ``git
diff`` empty): every recorded figure of the four runs, the ECO'd top's rows
included, equals the row already in the repository.

Figures
-------

From ``build/signoff/NAME/report.json`` of the release build, with release
1.0's top (``rsmp_top``, run record *Release 1.0*) beside the ECO'd top:

======================================  ==============  ==============  ==================  ==================  ==================
Figure                                  lane func       lane shift      top ECO func        top ECO shift       1.0 top func
======================================  ==============  ==============  ==================  ==================  ==================
setup slack, worst mode and corner      +0.228 ns       +0.228 ns       +0.081 ns           +0.081 ns           +0.081 ns
hold slack, worst mode and corner       +0.049 ns       +0.049 ns       +0.0015 ns          +0.0015 ns          +0.0015 ns
hold slack, slow corner                 +0.165 ns       +0.165 ns       +0.057 ns           +0.057 ns           +0.057 ns
clock-pin slew, typical                 65.8 ps         65.8 ps         147.4 ps            147.4 ps            147.4 ps
power, workload                         38.46 mW        10.82 mW        196.1 mW            74.7 mW             196.1 mW
IR drop, worst rail                     0.141%          0.053%          0.158%              0.074%              0.158%
placed cells                            40,957          40,957          54,536              54,536              54,536
logic cells                             35,772          35,772          35,876              35,876              35,876
line / branch coverage                  99.0% / 98.1%   99.0% / 98.1%   99.3% / 99.1%       99.3% / 99.1%       99.3% / 99.1%
mutants, all / control draws            93.3% / 95%     93.3% / 95%     90% / 95%           90% / 95%           90% / 95%
DRC violations                          0               0               0                   0                   0
======================================  ==============  ==============  ==================  ==================  ==================

The top's setup slack reads +0.080979 ns against 1.0's +0.081001 ns, and
its hold +0.001488 ns against +0.001484 ns: the ECO's wires change the
coupling of neighbouring nets. The lane's mutant score is 93.3% as in 1.0's
release run (one proof stopped at the sign-off command's CPU limit, as
listed in ``runs/mutants.rst``); its control draw reads 95% here against
90% in 1.0's run, with the bench's new reset-on-done case.

Own checks
----------

From ``build/checks/NAME/report.txt``:

=================  ======  ==============================================================================
Check              Result  Figures
=================  ======  ==============================================================================
stagger            pass    least gap 1.728 ns at slow (top group's fall, lane 3's rise), with pessimism
                           removed and fully derated alike (1.0: 1.404 ns)
stagger aim        fail    typical 1.933 ns, fast 1.271 ns (top group's and lane 0's rises), as in 1.0;
                           fully derated 1.249 and 0.821 ns (lanes 2 and 3)
flat timing        pass    func slow: insertion 3.582 to 4.158 ns, skew 0.576 ns, setup +0.151 ns (1.0:
                           +0.153 ns), hold +0.057 ns; func fast: skew 0.248 ns, hold +0.001 ns
scan flush         pass    55 chains on the final netlists
four-state reset   pass    RTL
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
floorplan          pass    lane and top (52.02% at placement start; 23 top chains, up to 363 a chain)
scan ports         fail    lockup latch hold -2.773 ns slow and -1.232 ns fast with ``scan_in``
                           launched from ``clk`` at the pins, as in 1.0
=================  ======  ==============================================================================

The stagger, scan port and flat timing reports are identical to the working
build's (``runs/eco_release_1_1_working.txt``) but for the SPEF files'
input checksums, whose only difference is the ``*DATE`` line.

Against release 1.0
-------------------

Byte-identical to release 1.0:

* The lane: ``final.def`` MD5 353705efddb0af6eb20ddf1de78831a4, as recorded
  for 1.0 (run record *IR drop*), and in the hand-off set its netlist, LEF,
  Liberty at three corners and SDC files equal to the working build's.
* The top's base layout: ``build/rsmp_top/final.odb`` MD5
  d576b211104c0c15b596569c61b03fa1 and ``final.def`` MD5
  930cde2c192b4abcaa5a0938f7b9cb7f, both 1.0's. Its ``route.odb`` equals
  the working build's.
* The base layers of the released top: sign-off's ``frozen`` check against
  that ``final.odb`` keeps ports, netlist, placement, base layers, pins,
  pin order, outline and Via3 to TopMetal2, with the two moved select
  inputs as the only excepted changes.

Changed, by the ECO:

* Lane 2's select takes the chain after 38 pairs of its step, lane 3's after
  35 (``eco_report.txt``: 4 nets, 0 cells changed, 0 router and antenna
  violations); the ECO's ``eco.odb``, ``final.def`` and ``final.v`` equal the
  working build's byte for byte, and so does its picture.
* The stagger separation at slow, 1.404 to 1.728 ns, and lane 2's and
  lane 3's shift windows (integration notes, *Shift stagger*).
* Flat func setup, +0.153 to +0.151 ns, and sign-off's setup and hold in
  the sixth decimal, from the new wires' coupling.
* The top's hand-off netlist, Liberty, LEF and SDC files are the ECO'd
  top's and equal the working build's; the top's SPEF has 54,190 nets and
  8,187 drivers without a load against 54,191 and 8,186 in 1.0's set, since
  lane 3's old tap is left unloaded.

Unchanged figures: every other figure in the tables above equals 1.0's
release run.

Hand-off set
------------

``make handoff`` wrote 26 files (435,417,374 bytes) under
``build/handoff/`` in 5 min 51 s and read each back (``readback.txt``, as
in ``runs/handoff.rst``). Its manifest reads ``commit
e567aecee77d2f31cdcc8c54e4791611fd0d1435 (clean)``, and ``git status`` on
the checkout after both targets was empty. Against the working build's set
the netlists, LEF, Liberty and SDC files have the same SHA-256; the SPEF
files differ only in the ``*DATE`` line, and the GDS files have the same
sizes with 1,410 (top) and 1,752 (lane) bytes apart, which were not
compared record by record.

The Liberty views were written one corner a session, as the sign-off
command's closing notes ask: the first clock-to-output arc of the lane's
fast view reads 0.587 to 1.121 ns over its load table, against 1.367 to
2.671 ns in the slow view, so the fast view does not carry slow delays.

Not run
-------

* The typical corner in the flat timing check, and insertion in capture and
  shift flat (the check does not cover them).
* The strict antenna deck, which this run's commit did not have; it was
  run on the working build's ECO'd GDS and is listed in
  ``signoff/pending`` (``runs/antenna_strict.rst``).
* Any silicon or tester run.

The ECO's RTL and wires
-----------------------

RTL freeze is commit b13c02e, with a stagger step of 40 inverter pairs.
``rtl/`` and the base flow keep 1.0's taps. The ECO's RTL change is
``eco/stagger_taps.patch``, which make applies to a copy
(``build/rsmp_top_stagger/rtl``) that describes the 1.1 taps. The ECO takes
its taps from that copy, and sign-off its equivalence reference. A later RTL
change needs a reason from a report, a review finding or a failing test, and
a base-layer change applies the patch to ``rtl/``.

The ECO (``flow/top/stagger_route.py``) moves lane 2's and lane 3's select
inputs and routes the four touched nets alone on Metal2 and Metal3, with
every other net held as fixed wiring. Only their wires are copied into the
written database, so no cell is added, removed, moved or resized. The
inverters after lane 3's new tap stay, unloaded.

Functional timing is not bit for bit unchanged. Insertion, skew and hold
are, but flat func setup reads +0.151 ns against +0.153 ns, because the new
wires change the extracted coupling of about 180 nets that cross or pass
them. No listed func path moved by more than 0.002 ns
(``runs/eco_release_1_1_working.txt``).

After the release
-----------------

Later commits add records and documents, a test of the ECO's guards
(``make top-stagger-guards``) and the strict antenna deck as an own check
(``make check-antenna-strict``, part of ``make signoff`` from commit 9879839
on). None of them changes a build input. The strict antenna deck adds about
47 minutes beside the lane's runs.

``make signoff`` runs the lane's two sign-off runs beside the own checks,
then the top's two side by side with nothing else on the machine, because
the top's DRC was killed twice while the flow and other runs shared it.
