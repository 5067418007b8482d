make signoff on a clean checkout
================================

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
