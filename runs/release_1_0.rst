Release 1.0
===========

Release 1.0 is commit d684228. Its release run rebuilt both levels from RTL
on a clean checkout, signed off each level in both power modes, ran the six
own checks and built the hand-off set in one session, without a stop or a
resume.

The run
-------

The release script cloned the repository at commit d684228 into a new
folder, pointed ``build/`` at an empty folder, and ran the two targets with
an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set::

    make signoff FLOW_THREADS=6 RECORD=1
    make handoff FLOW_THREADS=6

Six threads are pinned for every flow stage and for each sign-off run
(``-j 6``). No other run shared the machine while it ran.

==============================================  =========  ===========
Step                                            End (UTC)  From start
==============================================  =========  ===========
start, lane synthesis                           08:34:14   0:00
lane GDS                                        08:58:42   0:24
lane views (LEF, Liberty at three corners)      08:59:05   0:25
top synthesis                                   08:59:41   0:25
top placement                                   09:03:03   0:29
top tree                                        09:16:03   0:42
top global route                                09:22:32   0:48
top detailed route                              09:55:48   1:22
top ECO (routed again)                          11:23:38   2:49
top final stage, GDS and picture                11:25:46   2:52
lane sign-off, func and shift, and own checks   11:48:42   3:14
top sign-off, shift                             12:25:47   3:52
top sign-off, func                              12:29:01   3:55
``make signoff`` exits (status 2)               12:29:07   3:55
``make handoff`` exits (status 0)               12:34:01   4:00
==============================================  =========  ===========

The lane's two sign-off runs went side by side with the own checks, then the
top's two side by side with nothing else. ``make signoff`` exits with
status 2 whenever a step fails, and two own checks fail (below).

Verdicts
--------

The target's summary (``build/signoff_summary.txt``)::

    step        status  result
    lane_func   pass    SIGNOFF PASS
    lane_shift  pass    SIGNOFF PASS
    top_func    pass    SIGNOFF PASS
    top_shift   pass    SIGNOFF PASS
    stagger     FAIL    STAGGER FAIL: separation missed at slow_1p08V_125C, fast_1p32V_m40C (gaps with common path pessimism removed)
    scan-ports  FAIL    SCAN PORTS FAIL: negative slack at slow_1p08V_125C, fast_1p32V_m40C
    xreset      pass    XCHECK PASS: rtl
    tm2         pass    TM2 PASS: no TopMetal2 line wider than 5.0 um within 5.0 um of another shape over 50.0 um
    flat        pass    FLAT PASS: every mode and corner
    flush       pass    FLUSH PASS: 55 chains
    2 of 10 steps failed

The sign-off command's last lines for each run::

    SIGNOFF PASS rsmp_lane-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rsmp_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record

Each run times the three modes (func, capture, shift) at the slow, typical
and fast corners; the power mode chooses the workload of the power and IR
checks. ``record`` is not applicable with ``--record``, which writes the
figures instead of comparing them. The clone's ``runs/signoff.csv`` after
the run had no difference from the commit's (``git diff`` empty): every
recorded figure of the four runs equals the row already in the repository.

Figures
-------

From ``build/signoff/NAME/report.json`` of the release build:

======================================  ==================  ==================  ==================  ==================
Figure                                  rsmp_lane func      rsmp_lane shift     rsmp_top func       rsmp_top shift
======================================  ==================  ==================  ==================  ==================
setup slack, worst mode and corner      +0.228 ns           +0.228 ns           +0.081 ns           +0.081 ns
hold slack, worst mode and corner       +0.049 ns           +0.049 ns           +0.0015 ns          +0.0015 ns
hold slack, slow corner                 +0.165 ns           +0.165 ns           +0.057 ns           +0.057 ns
clock-pin slew, typical                 65.8 ps             65.8 ps             147.4 ps            147.4 ps
capacitance, pins over the limit        0                   0                   0 (worst 266.9 fF)  0 (worst 266.9 fF)
power, workload                         38.46 mW            10.82 mW            196.1 mW            74.7 mW
IR drop, worst rail                     0.141%              0.053%              0.158%              0.074%
placed cells                            40,957              40,957              54,536              54,536
logic cells                             35,772              35,772              35,876              35,876
line / branch coverage                  99.0% / 98.1%       99.0% / 98.1%       99.3% / 99.1%       99.3% / 99.1%
mutants, all / control draws            93.3% / 90%         93.3% / 90%         90% / 95%           90% / 95%
DRC violations                          0                   0                   0                   0
======================================  ==================  ==================  ==================  ==================

The top's worst setup path is ``scan_in[30]`` to
``g_lane_scan[0].g_chain[7].u_lockup.u_latch/D`` (slow), its worst hold path
``u_mapper.u_multiplier.partial_middle[12]_reg/Q`` to
``u_frame_ctrl.entry_height[12]_reg/SCD`` (fast), and its worst capacitance
``u_loader.band_beat[288]_reg/Q``. IR drop is the static drop at the slow
corner against the level's share, 0.6% for the lane and 1.0% for the top
(``runs/ir.rst``).

Own checks
----------

From ``build/checks/NAME/report.txt``:

=================  ======  ==============================================================================
Check              Result  Figures
=================  ======  ==============================================================================
flat timing        pass    func slow: insertion 3.582 to 4.158 ns, skew 0.576 ns (at most 0.6), setup
                           +0.153 ns, hold +0.057 ns; func fast: 1.458 to 1.706 ns, skew 0.248 ns, hold
                           +0.001 ns; capture and shift pass at both corners
scan flush         pass    55 chains on the final netlists
four-state reset   pass    RTL
TopMetal2 spacing  pass    no line wider than 5 um within 5 um of another over 50 um
shift separation   fail    least gap 1.404 ns slow (top group's fall, lane 3's rise), 1.933 ns typical,
                           1.271 ns fast (top group's and lane 0's rises), against 1.5 ns
scan ports         fail    lockup latch hold -2.773 ns slow and -1.232 ns fast with ``scan_in``
                           launched from ``clk`` at the pins
=================  ======  ==============================================================================

``make signoff`` does not run the floorplan check (``scripts/check_floorplan.py``),
which ``make ci`` runs on the placed lane. It was run after the release run
on that run's placed databases, with the release's script for the lane and
a corrected one for the top (the commit that added this paragraph); the
lines below are taken from its output::

    lane, build/rsmp_lane/place.odb:
      utilization at placement start 52.02% (486539 of 935262 um2), placed 55.28%
      five SRAMs on the N, W and E edges, pins facing the core
      signal pins by edge: S 214
      2716 scan flops in 8 chains, up to 340 a chain
    PASS lane: 0 rule failures
    top, build/rsmp_top/place.odb:
      u_lane0 to u_lane3 (rsmp_lane R0): pins face S, on the N edge
      signal pins by edge: E 34, S 120, W 66
      8336 scan flops in 23 chains, up to 363 a chain
    PASS top: 0 rule failures

At the release's commit the top's part of the check failed before its rules
ran: it read the top's routing and supply layers from ``flow/top/settings.tcl``,
a file that the top flow never had (``FAIL flow settings flow/top/settings.tcl
are missing``, twice). The check now reads the top's signal layer from every
``set_routing_layers`` in its global-route and ECO scripts, and its supply
layer from the supply pins in the database. On bad inputs it fails: with the
global-route script raised to TopMetal2, "the stage scripts route signals up
to different layers: TopMetal1, TopMetal2"; with both scripts raised, "the
flow routes signals up to TopMetal2, not TopMetal1"; with the placed lane
given as the top, "the flow puts supply pins on TopMetal1, not TopMetal2"
among three failures. ``make top-check`` runs it.

The two misses are the rows of ``signoff/pending``: the separation after five
attempts (``runs/stagger.rst``) and the scan port timing at the pins after
three (``runs/own_checks.rst``). Sign-off's own port rules, which time every
scan port from its group's mean clock arrival, pass.

Agreement with the working build
--------------------------------

The release build was compared with the working build in which the fourth
closure round's layout was signed off:

* Identical files: the lane's ``final.def`` and ``final.v``; the top's
  ``route.odb`` (before the ECO), ``final.def``, ``final.v`` and
  ``final_report.txt``; the top's picture (``runs/top.png``); and in the
  hand-off set every netlist, LEF, Liberty and SDC.
* The top's ``final.spef`` differs only in its ``*DATE`` line. Both GDS files
  have the same 11,330,268 (top) and 4,642,931 (lane) records and differ
  only in the time stamps of the library and structure headers.
* Every figure of the four sign-off runs listed above equals the working
  build's, except the lane's mutant score: 93.3% here against 96.7% there.
  Lane mutant 20 (``u_gather.delay_valid[2]`` stuck at 1 in the term of
  ``weight_load``) was proved equivalent in the working build, where the
  proof ended after 9.4 s, and survived here, where the sign-off command
  stopped the same proof at its CPU limit of 12 s while it still ran. The
  draw is the same 30 mutants; the score stays above the 85% limit. It is
  listed in ``runs/mutants.rst``.
* The own checks' reports are identical but for the input checksums of the
  SPEF files.

Hand-off set
------------

``make handoff`` wrote 26 files (435,413,143 bytes) under
``build/handoff/`` and read each back (``readback.txt``): both LEF
abstracts, the Liberty views at three corners, both netlists linked with
every cell timed, the SPEF at three corners, the SDC of the three modes, and
both GDS files in KLayout (``runs/handoff.rst``).

The manifest reads ``commit d68422895477 (dirty, 1 paths differ from the
commit)``. The one path is an untracked file named ``=`` in the checkout's
root: the congestion report that the router writes after the ECO's
incremental route on fanout splits. No tracked file differed from the commit.

After the release the ECO runs that one incremental route with the stage
folder as its working folder (``cd`` around ``global_route
-end_incremental`` in ``flow/top/eco.tcl``). A rerun of that ECO from the
release's routed top (``route.odb`` of the same checksum), six threads, in a
folder of its own, left the report in that folder, this time under the name
``ant::set_report_file_name``, and nothing in the checkout. Its ``eco.odb``,
and the final stage's ``final.def``, ``final.v`` and ``final_report.txt`` on
it, are byte-identical to the release run's.

Not run
-------

* The typical corner in the flat timing check, and insertion in capture and
  shift flat (the check does not cover them).
* The stricter antenna deck for nets across the lanes' edges; sign-off's
  antenna check and the flow's repair pass.
* Any silicon or tester run.
