make signoff on a clean checkout
================================

Uninterrupted run
-----------------

``make signoff FLOW_THREADS=6 RECORD=1`` ran on a clean clone of commit
b711e84, with an empty ``HOME`` and only ``PATH`` and the kit variables set,
from 12:28 to 16:26 UTC (238 minutes) without a stop or a resume, while other
runs shared the machine. The lane reached its GDS and views after 33
minutes, the top its GDS after 2 hours 36 minutes; the four sign-off runs
and the six own checks took the rest. The target exited with status 2, as
it must while any step fails. Its summary (``build/signoff_summary.txt``)::

    step        status  result
    lane_func   pass    SIGNOFF PASS
    lane_shift  pass    SIGNOFF PASS
    top_func    FAIL    SIGNOFF FAIL: slack, clocks, electrical, record
    top_shift   FAIL    SIGNOFF FAIL: slack, clocks, electrical, record
    stagger     FAIL    STAGGER FAIL: separation missed at fast_1p32V_m40C
    scan-ports  FAIL    SCAN PORTS FAIL: negative slack at slow_1p08V_125C, fast_1p32V_m40C
    xreset      pass    XCHECK PASS: rtl
    tm2         pass    TM2 PASS: no TopMetal2 line wider than 5.0 um within 5.0 um of another shape over 50.0 um
    flat        FAIL    FLAT FAIL: func slow_1p08V_125C, func fast_1p32V_m40C, capture fast_1p32V_m40C, shift fast_1p32V_m40C
    flush       pass    FLUSH PASS: 55 chains
    5 of 10 steps failed

The lane's DEF and netlist are byte-identical to the working build's, and
both lane runs wrote the same figures as the rows already in
``runs/signoff.csv`` (setup +0.228 ns, hold +0.049 ns, 38.46 mW func and
10.83 mW shift). The top was built by commit b711e84's flow, the closure
pass's, and its sign-off read the same figures as commit 06d5694's layout:
26 checks pass in each power mode (DRC, LVS, gate-level simulation,
equivalence, coverage, mutants, power 196.09 mW func and 185.12 mW shift,
IR among them); open are slack (setup -0.067 ns on one path, hold
-0.033 ns fast on four scan-chain endpoints), clocks (clock-pin slew
370.2 ps at typical on 84 pins) and electrical (slew 2.877 ns and
capacitance 326.6 fF on eight pins each); record fails because the top has
no row in ``runs/signoff.csv`` to compare with. ``--record`` wrote the top's
figures into that clone's ``runs/signoff.csv``; they were not taken into the
repository, since the top is not signed off. The second closure round
(``runs/top_closure.rst``) came after this run and changes only the top's
tree and ECO stages.

Earlier resumed run
-------------------

``make signoff`` was started on a clean clone of commit 680a074 with six
threads, as described in the README. The lane reached its GDS and views in
23 minutes. The top stopped twice in its last stages (the ECO stage's
routing and an illegal net name in the final netlist), and the same build
tree was pulled to each fixing commit and resumed from the first stage whose
inputs had changed, ending at commit 06d5694. The top and lane DEF and
netlists it built are byte-identical to the working build's.

The top's two sign-off runs first started beside the lane's and errored in
drc, lvs, power and ir for want of the lane's report, so they were stopped
and started again once the lane's functional run had passed. The target now
orders them that way.

Sign-off runs in that tree (its ``signoff/pending`` was commit 06d5694's,
which still had rows for crossings and macros; both checks fail only with
"nothing fails under the pending row", since those items now pass):

===============  ======================================================================
Run              Result
===============  ======================================================================
rsmp_lane-func   SIGNOFF PASS, 28 checks (record within 2% of runs/signoff.csv)
rsmp_lane-shift  SIGNOFF PASS, 28 checks
rsmp_top-func    SIGNOFF FAIL, 24 passed (DRC, LVS, gatesim, equiv, rtl, coverage,
                 mutants 90% and 95%, power 196.1 mW, IR 0.158%, levels among them);
                 open (listed): slack, clocks, electrical, record; failed: crossings
                 and macros, by their stale pending rows alone
rsmp_top-shift   SIGNOFF FAIL, the same 24 passed (power 185.1 mW, IR 0.156% with
                 the shift workload); the same open and failed checks
===============  ======================================================================

Own checks in that tree (``make signoff-checks``), the same results as in
the working build (``runs/own_checks.rst``):

=================  ======
Check              Result
=================  ======
shift separation   fail, 1.085 ns fast (listed)
scan ports         fail, pin reference (listed)
four-state reset   pass
TopMetal2 spacing  pass
flat timing        fail, hold -0.038 ns fast, skew 0.626 ns (listed)
scan flush         pass, 55 chains
=================  ======
