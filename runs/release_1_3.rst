Release 1.3
===========

Release 1.3 is a new layout of both levels from RTL that carries three
mends to release 1.2. Each fault, its cause and its test are in the commit
that mends it:

* The ring node acknowledged (K = 1) a write whose last data bit came after
  ``rst_n`` had asserted, although the write was not performed, because its
  view of the core reset came through a synchronizer that only the ring
  reset cleared (commit 8fa6f01).
* The core reset cleared the accumulator's port registers asynchronously,
  so a reset just after a write-back edge could move or corrupt an
  accumulator word while the macro still held its inputs (same commit).
* The shift clock's high time at the pin was neither stated nor timed, and
  every shift figure assumed exactly 20 ns (commit da8ce25).

The same layout carries two changes that the mends left behind: the
co-adder's two reset flops and their ``test_mode`` select form the wrapper
``rsmp_sync_reset`` (commit a8bb958), as every other synchronizer does, and
the plan and the interface note take the shift clock's high time from its
stated range (commit 969e953, documents only).

Release 1.3 is commit a8f30ec. Its layout was built from a clean
checkout of commit 70aed7b, and its top is a hold ECO of that routed top
(commit e87ec74), signed off with the top's SDC of commit e0d36a3 (below).
The lane and the ECO'd top give SIGNOFF PASS in both power modes. One own
check fails and stays open: the plan's stagger aim at the fast corner.

Tests of the mends
------------------

Each test was run on the mended RTL and on a copy with the old part put
back (signoff ``--only bench``):

==================================  ===============================================  ==============================
Test                                Old part                                         Mended RTL
==================================  ===============================================  ==============================
ring write sweep, 22 points over    ``rsmp_ring_node`` of release 1.2: 11 of 22      22 of 22 K = 0, the register
the two ring cycles before the      writes came back with K = 1, those with          at its default
last data bit (``reset_core``)      ``rst_n`` falling 2.27 to 47.73 ns before the
                                    last data bit
``acc_pins_held`` in                the asynchronous clear of the port registers:    holds in every run
``rsmp_coadder``, 16 resets over a  the assertion fails in ``reset_core``,
clk cycle while resampling          ``reset_both`` and ``shift``
==================================  ===============================================  ==============================

The stagger and scan port checks now run at 19.75 and 20.25 ns of high
time, the ends of the range that the interface note states, with the
falling edge taken from the SDC. The formal proof of the accumulator bound
and its cover pass with the port registers out of reset (``make formal``);
the macro's formal stand-in counts accesses from the second edge, since the
first one, in the reset cycle, takes the registers' power-up values.

First layout
------------

The first layout of the mends was built in the working build from commit
da8ce25. Its lane sign-off failed three checks, each caused by the mends,
and the top was not signed off:

* slack: recovery in capture at slow, -2.517 ns over 665 endpoints, from
  ``rst_n`` through the co-adder's reset select::

      fail recovery/capture/slow_1p08V_125C: -2.5169 ns (at least 0), rst_n to u_coadder.scale_weight_high[6]_reg/RESET_B; 665 of 2647 endpoints miss

  The flow's own mode held ``test_mode`` at 0, so that branch of the select
  was never timed, and repair had left a chain of ``sg13g2_buf_1`` on it
  (5.27 ns from the pin).
* structure: the ``[[allow]]`` of ``test_mode`` as an unread lane input
  matched nothing, since ``test_mode`` now selects the co-adder's reset.
* ir: the lane came out 1,542.24 um tall (cell area 473,580 um2 at the
  flow's 52%), against 1,568.7 um in release 1.2, so the IR sources at
  y = 1,566.5 um lay on no strap.

Commit 393c186 leaves ``test_mode`` free in the lane flow's own mode, drops
the ``[[allow]]`` entry and moves the sources to y = 1,540.04 um. The first
layout's top also showed two faults of the project's checks, which commits
4ddffb7 and 2e8d54a mend: the stagger and scan port checks compared the
SDC's falling edge with the stated high time to 1e-6 ns, while OpenSTA keeps
edge times in single precision (19.749999 ns), and the floorplan check
failed the lane's three plain flops. On that top the stagger check read
1.714 ns at slow (top group's fall, lane 3's rise, at 19.75 ns high).

First release run
-----------------

A clean clone of commit 393c186, with the check scripts of 2e8d54a (the
flow's inputs are the same at both), was built from an empty build folder
with twelve threads and an empty ``HOME``. The lane's flow, views and
sign-off and the top's flow to GDS ran as ``make signoff`` runs them, the
lane's sign-off beside the top's flow; it took 3 h 36 min. It was not
released: the own scan port check failed, and the co-adder's reset flops
were still written inline in the lane.

* Lane: SIGNOFF PASS in func and shift (29 passed). Setup +0.124 ns
  (capture, slow), hold +0.030 ns fast and +0.144 ns slow, 38.26 / 10.75 mW,
  IR 0.137% / 0.051%, 39,572 placed cells.
* Top: SIGNOFF PASS in func and shift. Setup +0.159 ns, hold +0.024 ns fast
  and +0.108 ns slow, 189.2 mW in func, IR 0.156%, 51,238 placed cells.
* Own checks: stagger passes at slow with 1.567 ns (top group's fall
  against lane 3's rise at 19.75 ns high; 1.764 ns at 20.25 ns), the aim
  fails at fast with 1.255 ns (top group's rise against lane 0's); flat,
  flush, floorplan, strict antenna, TopMetal2, scan inputs and the
  reset X check pass.
* Scan ports failed at every corner and both high times. Top chains 12 and
  13, stitched by location, begin at ``u_ring_reset.second_stage_reg`` and
  a neighbour in the ring domain, and ``scan_in`` hold to them read
  -2.000 and -2.031 ns at slow, -1.314 ns typical and -0.916 ns fast
  (``scan_in[12]`` reaches the scan data pin at 1.273 ns, the clock at
  3.561 ns through the ring mux's padded test input). The tree stage sizes
  each ``scan_in``'s delay cells with ``test_mode`` low, where the ring
  domain runs on ``ring_clk`` and that path has no hold check, so the port
  got one hold buffer and no delay cell. Commit 70aed7b sizes them with
  ``test_mode`` high as well.

Release run
-----------

A clean clone of commit 70aed7b was built from an empty build folder with
twelve threads and an empty ``HOME``, in the order of ``make signoff``: the
lane's flow and views, the lane's two sign-off runs beside the top's flow,
the own checks, then the top's two sign-off runs, each with ``RECORD=1``.

=====================  ==========  ==============================================
Step                   Ended       Result
=====================  ==========  ==============================================
lane to views          03:39       final lane 969.6 x 1,546.02 um
lane sign-off          04:45       SIGNOFF PASS, func and shift (29 passed each)
top to GDS             06:25       final top, flow setup +0.093 ns, hold +0.020 ns
own checks             06:58       every check passes but the stagger aim and the
                                   flat check (capture, fast)
top sign-off           07:38       SIGNOFF FAIL, func and shift: slack, one
                                   endpoint, -0.028 ns (see below)
top sign-off at        08:13       SIGNOFF FAIL, func and shift: crossings,
9acfd6d                            constrained (see below)
top sign-off at        16:06       SIGNOFF PASS, func and shift (30 passed
e0d36a3                            each)
lane sign-off again    16:37       SIGNOFF PASS, func and shift (29 passed
                                   each), to record its figures
``make handoff``       17:04       manifest names a09cabc, clean
=====================  ==========  ==============================================

The times are UTC on one day; the run stopped after 08:13 and went on from
15:20 on the same build folder. The top's first sign-off failed on one
path: setup -0.028 ns in capture at slow from ``scan_in[13]`` to
``u_ring.address[5]_reg/SCD``. That chain head is in the ring domain, whose
delay cells the tree stage now sizes with ``test_mode`` high, so 2.4 ns
more delay stands ahead of it than before. With ``scan_en`` low every chain
head takes D, so that setup check is false outside shift, as it already was
at the lockup latches' D.

Commit 9acfd6d made setup from every ``scan_in`` port false in func and
capture, and extended the scan input check, which proves it, to the top's
ports (23 chain heads and 32 latches on this run's top; pass). Sign-off on
the same databases then failed two checks in both power modes. ``crossings``
took the 55 ports, which now had a false path, for asynchronous inputs, and
found 32 unlisted crossings from them to the lockup latches; ``constrained``
found the func paths from ``scan_in``, timed against ``clk``, to the chain
heads ``u_ring.address[3]_reg`` and ``u_ring.address[5]_reg``, which
``ring_clk`` clocks in func, with no bound. The miss itself was in capture
alone, where the ring domain runs on ``clk``. Commit e0d36a3 sets the
exception in capture only, to the chain heads' scan data pins that the SDC
finds in the scan inputs' fan-out, so every port keeps its clock and func
times those paths as at 70aed7b. ``signoff --only
crossings,constrained,slack,exceptions,sdc`` passed on the same databases
(worst setup +0.104 ns in func at slow, ``scan_in[10]`` to a chain head's
scan data pin), then the flat and scan input checks and the top's two
sign-off runs ran again (``RECORD=1``), and both passed.

The layout is therefore the one built at 70aed7b, signed off with the SDC
of e0d36a3. The top's flow reads that SDC in func only, where it equals
70aed7b's, but the content stamps see the changed file, so ``make
signoff`` at a09cabc rebuilds the top's stages; that rebuild was not run.
The clone that had recorded the lane's figures at 04:45 was not kept, so
the lane's two sign-off runs ran again on the same databases with
``RECORD=1`` (SIGNOFF PASS, the same figures as the run's), and commit
a09cabc holds every level's recorded figures.

``make handoff`` ran with ``make -o`` on the top's final database, DEF,
netlist and GDS, so that make would not rebuild the top for the SDC's
change. It streamed the lane's GDS again from the same DEF, since the
clone's script files were newer than the build's GDS: the file's checksum
changed, and an XOR in KLayout of every layer of the new file against the
lane cell inside the top's GDS is empty. The lane's LEF and Liberty views
came out with the checksums that sign-off had read. The manifest names
a09cabc, clean.

The top's ECO stage spent 41 min of its 100 in one iteration of the
detailed router after its first antenna repair (38 diodes on 22 nets),
where a single worker ran alone; the iteration then ended with no
violation, and the stage routed clean.

Verdicts on the base layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The summary of ``make signoff-summary`` on the routed top, before its hold
ECO
(``build/signoff_summary.txt``; the sign-off runs and the flat and scan
input checks at e0d36a3, the other checks at 70aed7b, all on the same
databases)::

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
    flat           FAIL    FLAT FAIL: capture fast_1p32V_m40C
    flush          pass    FLUSH PASS: 55 chains
    floorplan      pass    FLOORPLAN PASS: lane and top
    antenna-strict pass    ANTENNA STRICT PASS: no gate over its limit
    scan-inputs    pass    SCAN INPUTS PASS: the check also rejects the broken copy
    2 of 14 steps failed

The sign-off command's last lines::

    SIGNOFF PASS rsmp_lane-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rsmp_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's rows are the released top's, the hold ECO (below).

==================================  ===========================  ===========================
Figure                              Release 1.3                  Release 1.2
==================================  ===========================  ===========================
lane setup / hold (sign-off)        +0.080 / +0.031 ns           +0.114 / +0.044 ns
lane power, func / shift            38.18 / 10.72 mW             38.47 / 10.83 mW
lane IR, func / shift               0.148% / 0.052%              0.141% / 0.053%
lane placed cells / cell area       39,796 / 528,502 um2         41,122 / 539,321 um2
lane outline                        969.6 x 1,546.02 um          969.6 x 1,568.7 um
top setup / hold fast / hold slow   +0.104 / +0.020 / +0.170 ns  +0.289 / +0.042 / +0.119 ns
top power, func / shift             190.0 / 71.75 mW             190.5 / 71.2 mW
top IR, func / shift                0.155% / 0.066%              0.157% / 0.065%
top placed cells                    52,071                       51,150
flat insertion, slow                3.519 to 4.117 ns            3.181 to 3.730 ns
flat skew, slow / fast              0.598 / 0.254 ns             0.549 / 0.252 ns
stagger, slow / typical / fast      1.650 / 1.923 / 1.257 ns     2.060 / 1.910 / 1.256 ns
                                    (19.75 ns high)              (20 ns high)
scan_in delay cells                 400                          355
==================================  ===========================  ===========================

The slow corner's stagger lead is 0.41 ns smaller. 0.25 ns of it is the
least high time, now timed; the rest comes from the top's clock tree. Lane
3's latest rising edge comes 0.453 ns later than in release 1.2 (21.162
against 20.709 ns), the top group's earliest edge 0.29 ns later (rising
edge at 3.132 against 2.840 ns), and the lanes' ``clk`` pins see the functional clock
0.37 ns later (2.27 to 2.33 ns against 1.91 to 1.96 ns, flow report), while
the lane's own insertion is about the same (sign-off mean 1.726 ns against
1.737 ns).

Own checks on the base layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Stagger: pass at slow, 1.650 ns at 19.75 ns high (top group's fall
  against lane 3's rise) and 1.822 ns at 20.25 ns (top group's rise against
  lane 3's fall). The aim fails at fast with 1.257 ns (top group's rise
  against lane 0's), as in release 1.2; typical 1.923 ns passes.
* Scan ports: pass at every corner at both high times. Least hold into the
  latches 1.309 ns slow, 0.799 ns typical and 0.528 ns fast; top chain heads
  at least 0.650, 0.415 and 0.317 ns (chain 22); chains 12 and 13 begin at
  ``u_ring.address[3]_reg`` and ``u_ring.address[5]_reg`` in the ring domain
  and pass; latch to lane 3's heads 3.766 ns slow at the least high time.
* Flat: fails one path, hold -0.014 ns in capture at fast from ``ring_in`` to
  ``u_ring.rx_bit_reg/D`` (input delay from the flat mean arrival 1.457 ns,
  the register's clock at 1.667 ns through the ring mux's padded test
  input, two buffers on the path). Every other mode and corner passes; the
  least elsewhere is setup +0.080 ns at slow
  (``u_lane0/u_hfilter.product[177]_reg/D``) and hold +0.020 ns at fast
  (``u_frame_ctrl.entry_wy[48]_reg/SCD``), with the SDC of commit e0d36a3;
  with that of 70aed7b capture setup read +0.032 ns at
  ``u_ring.address[5]_reg/SCD``. The first layout's top (commit
  da8ce25) had shown the same path at -0.009 ns; the first release run's
  top passed it. The hold ECO below mends it.
* Flush (55 chains), floorplan, strict antenna deck (0 items), TopMetal2
  spacing, scan inputs (with its broken copy rejected) and the reset X
  check pass.


Hold ECO
--------

The release's top is a scripted ECO on the routed top above, which mends
the flat check's one miss. ``make top-hold`` (``flow/top/hold_eco.py``,
commit e87ec74) puts a ``sg13g2_dlygate4sd1_1`` (``hold_eco_0``) ahead of
``u_ring.rx_bit_reg/D``, in the run of fill cells beside the endpoint's
driver ``place11083`` at (2,196.48, 30.24) um, where it takes the place of
one ``sg13g2_fill_8``. Only the two nets that it splits are routed
(``net11078`` and ``hold_eco_0_net``, 4 um on Metal2 and 2 um on Metal3),
around every other wire held as fixed wiring, with 0 router and 0 antenna
violations (``build/rsmp_top_eco/eco_report.txt``). The final stage then
fills, extracts and reports it as for the base layout, and the GDS and
picture follow. The ECO took 2 min, the final stage 2 min and the GDS half
a minute at twelve threads.

Two tries of the routing session failed before that: with the access
points computed in the session that routes, the router either read every
net as routable and began to route the whole top again (2,173 violations
in the untouched wiring; stopped), or, with the untouched nets fixed first,
failed to write the access points back (DRT-0300). A first session of its
own now adds the cell, routes the split nets globally and computes the
access points; the routing session reads its database.

A first ``make top-hold-gds`` ran with ``FLOW_THREADS=4``. The lane's stage
stamps hold the thread count, so make ran the lane's stages from scan
insertion to the chains again and was stopped in the tree stage; the lane's
routed and final databases were not touched. Those stages then ran again
at twelve threads, and the tree stage's database came out byte-identical to
the release run's (sha256 7af250dd...), as the next stage's stamp records,
so no later lane stage ran. ``make top-hold-gds`` then ran at twelve
threads, with ``make -o`` on the base top's and the lane's final files.

The top's sign-off configuration now reads the ECO's database and GDS,
with ``[frozen]`` against the routed top (ports, logic, clock tree,
placement, pins, pin order, outline, and every layer from Via3 up), and
the own checks and the hand-off read it too.

The first sign-off of the ECO'd top in func (17:42 to 18:47, beside the own
checks and, from 18:31, the shift run) failed three checks. ``drc``: the
sign-off command's KLayout run was killed (exit -9) for want of memory, as
the build notes warn when other runs share the machine. ``lvs`` and
``levels``: the lane's GDS, which ``make handoff`` had streamed again, was
not the file that the lane's sign-off had judged. The shift run was
stopped; the lane's two sign-off runs ran again on that GDS (``RECORD=1``),
then the top's two runs side by side with nothing else.

===========================  ==========  ==============================================
Step                         Ended       Result
===========================  ==========  ==============================================
hold ECO, final, GDS         17:36       1 cell, 2 nets, 0 router violations
own checks on the ECO'd top  18:08       every check passes but the stagger aim
lane sign-off on its GDS     19:07       SIGNOFF PASS, func and shift (29 passed each)
top sign-off                 19:48       SIGNOFF PASS, func and shift (31 passed each)
``make handoff``             19:58       manifest names a8f30ec, clean
===========================  ==========  ==============================================

``make handoff`` ran on a clone reset to a8f30ec, from an emptied hand-off
folder, with ``make -o`` on both levels' final files so that make would
rebuild neither level for the stamps' sake; it wrote the top's views from
the ECO's database (``build/rsmp_top_eco/``) and the lane's from the GDS
that the lane's last sign-off judged.

Own checks on the ECO'd top, with the routed top's databases for the
chains and the floorplan (``build/checks/``):

* Flat: passes every mode and corner. The least hold is +0.020 ns at fast
  (``u_frame_ctrl.entry_wy[48]_reg/SCD``), and ``ring_in`` to
  ``u_ring.rx_bit_reg/D`` is no longer among the worst paths; the least
  setup is +0.080 ns at slow (``u_lane0/u_hfilter.product[177]_reg/D``).
  Insertion and skew are the base layout's (3.519 to 4.117 ns and 0.598 ns
  slow, 1.428 to 1.682 ns and 0.254 ns fast).
* Stagger: pass at slow with 1.650 ns at 19.75 ns high (1.822 ns at 20.25
  ns); the aim fails at fast with 1.257 ns; typical 1.923 ns.
* Scan ports, scan inputs, flush (55 chains), floorplan, strict antenna
  deck (0 items), TopMetal2 spacing and the reset X check pass.

Verdicts
^^^^^^^^

The summary of ``make signoff-summary`` on the ECO'd top
(``build/signoff_summary.txt``; the own checks at e87ec74's content on the
ECO'd top, the lane's and the top's sign-off runs after them)::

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

The sign-off command's last lines::

    SIGNOFF PASS rsmp_lane-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_lane-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rsmp_top-func: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS rsmp_top-shift: 31 passed; not applicable: rebuilt, faults, record

The top's ``frozen`` check finds 0 changes in ports, logic, clock tree,
placement, pins, pin order, outline and every layer from Via3 up, with 1
cell added and 2 nets rerouted (its figures). Against the routed top, sign-off
reads the same setup (+0.104 ns, func, slow) and power, hold at fast
+0.020 ns (``u_frame_ctrl.entry_wy[48]_reg/SCD``) where it read +0.016 ns
at ``u_ring.rx_bit_reg/D``, and hold at slow +0.170 ns where it read
+0.136 ns on the same path.
