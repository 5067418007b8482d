Top closure pass
================

The first full sign-off of the top (``top_signoff``) failed slack, crossings,
macros, electrical, clocks and sdc. Each failing path and report was read, and
every fix that they justified went into one rebuild of the top from its scan
stage, with the lane's current views. The lane itself was not rebuilt.

Causes and fixes
----------------

* **sdc, and hold on the ring port in test modes.** The scan ports, and the
  ring ports in capture and shift, were timed against ``clk`` at the pins,
  0 ns against registers clocked 3.1 to 3.9 ns later, which gave hold
  misses of up to 2.50 ns at ``u_ring.rx_bit_reg`` and failed the port rules.
  They now count from the mean clock arrival of their group: every
  ``scan_in`` and the ring ports from the top group's clock, and in shift
  each lane's ``scan_out`` from that lane's stagger clock. On the first
  run's database this alone took sdc to 31 of 31 items.
* **crossings.** Chains 11 to 13 ended on ring-domain flops and on the ring
  reset synchronizer's last stage. The stitching script now finds the ring
  domain's 133 flops through the ring clock mux and ends each chain on a core
  flop that is no synchronizer stage, the one nearest the ``scan_out`` pin
  with at most three loads among the chain's last 40.
* **Ring domain in capture and shift.** Its clock left a leaf of the gates'
  tree and reached its registers at 2.92 ns against the top registers'
  3.89 ns (slow). Eight buffers ahead of the mux's test input now put it at
  3.92 ns, and a second hold repair runs in capture (test_mode high,
  scan_en low).
* **Clock fanout and slew.** The tree builder left 16 gated roots driving 16
  registers each. Each is now copied beside itself, so the registers keep
  their depth; splitting with a further level instead made the leaf trim add
  5,284 pads and was dropped.
* **Gating check on the co-add set's clock gate.** The flow did not time
  gating checks, so the enable path (a ``sg13g2_nor2_1`` driving 216 fF over
  about 800 um) was never repaired. The flow now enables them from the tree
  on, as sign-off does.
* **Electrical.** The global route read such long nets at about a third of
  their routed capacitance (0.05 pF against 0.13 pF on one clock-gate
  enable). A new stage (``make top-eco``) extracts the routed wires and
  repairs slew, capacitance, setup and hold on them (hold in func with
  scan_en free and again in capture), moves only new and resized cells, and
  routes the touched nets again. A wire-length limit of 400 um in the global
  route repair was tried first and stopped after 20 minutes without progress.
* **Lane reset release.** Flat timing missed recovery into lane 1 by
  0.152 ns, because the top's bound on the lanes' ``rst_n`` pins was a whole
  period while the lane takes the release at 60% of the period after its
  clock. The top now has 60% for its part.
* **macros.** The top was rebuilt on the lane's current LEF.

A first version of the capture hold repair left ``scan_en`` free with
``test_mode`` high, so the group selects also passed the stagger taps and
1,174 hold buffers went onto functional paths into the lanes (setup
-1.61 ns after the tree). It now holds ``scan_en`` low.

Results
-------

The rebuilt top (commit 06d5694; the same layout as commit 50b02bf's, with
16 nets renamed) routed with 0 violations and 0 antenna nets. The ECO stage
added 15 buffers and 6 resizes for slew and capacitance and 228 hold
buffers on the extracted wires, then routed the whole block again.

========================================  ======================  ======================
Item                                      First full run          Closure pass
========================================  ======================  ======================
setup, slow, worst                        -0.510 ns (gating)      -0.067 ns, one path
hold, worst                               -2.50 ns (capture)      -0.033 ns fast, 4 ends
sdc items                                 fail                    pass
crossings                                 fail (chain ends)       pass
macros                                    fail (stale LEF)        pass
capture port skew                         0.777 ns                pass
clock-pin slew, typical                   240.9 ps, 59 pins       370.2 ps, 84 pins
electrical, slew                          3.783 ns                2.877 ns, 8 pins
electrical, capacitance                   368.4 fF                326.6 fF, 8 pins
electrical, fanout                        16 on 17 pins           pass
flow's extracted hold, slow / fast        -0.111 / -0.060 ns      +0.069 / -0.036 ns
flat skew, func slow                      0.607 ns                0.626 ns
========================================  ======================  ======================

From the sign-off's func report::

    fail setup/func/slow_1p08V_125C: -0.067357 ns (at least 0),
      g_band[0].g_map_stage[0].u_stage.in_valid_reg/Q to u_mapper.step_f[75]_reg/D;
      1 of 17311 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.033484 ns (at least 0),
      u_mapper.u_multiplier.partial_high[5]_reg/Q to u_loader.g_landing[1].entry[68]_reg/SCD;
      4 of 17227 endpoints miss
    fail slew/func/typ_1p20V_25C: 370.22 ps (at most 150),
      u_frame_ctrl.entry_height[51]_reg/CLK; 84 of 8368 pins over

What is left comes from the ECO's full reroute, which moved setup and hold
by up to 0.1 ns after its repair, and from the frame controller's gated
field registers, whose clock copies stand at their loads' centroid with
long wires from the gate. A trial ECO with margins of 0.12 ns for hold and
0.1 ns for setup, to absorb the reroute, found 3,188 hold endpoints and
stopped at the resizer's buffer limit (RSZ-0060) after 2,714 buffers, so the
next round needs the reroute kept local instead. Clock-pin slew got worse, which points at those
copies; the next round should place each copy beside its root and repair on
the rerouted wires. DRC, LVS, gate-level simulation, power (196.1 mW func, 185.1 mW shift) and
IR (0.158% and 0.156%) pass on this layout (``runs/signoff_summary.rst``).

Second round
------------

The closure pass's misses were read on its layout (commit 06d5694) and in a
trial ECO on its routed database, and every fix they justified went into one
rebuild of the top from its tree stage (commits 835e754 and 406f829). The
lane was not rebuilt.

* **The ECO's reroute.** The closure pass's ECO repaired on extracted wires
  and then routed the block from a new global route, which moved setup and
  hold by up to 0.1 ns after the repair. The ECO now takes up the stored
  guides (``global_route -start_incremental`` before the repairs,
  ``-end_incremental`` after them), so only the nets that the repairs touch
  get new guides, and still removes every signal wire before the detailed
  route, which cannot read back the routed patches at the lanes' off-grid
  pins. A trial on the closure pass's routed database (margins 0.05 ns for
  setup and hold, 306 + 3 hold buffers, 16 resizes) routed with 0 violations
  and 0 antenna nets in 43 minutes and read, extracted, hold +0.108 ns slow
  and +0.038 ns fast with setup met, where the full reroute had read
  -0.036 ns fast.
* **Clock copies' parasitics.** The fanout copies and their output nets had
  the same names, so the written SPEF's internal nodes of those nets read
  back as pins of the copies (STA-1652 on every node) and the ECO timed the
  16 nets without their wires. The nets are now named ``clk_split_N_net``.
* **Clock-pin slew at the frame controller.** The 84 pins over the limit
  were registers of the frame controller's field gates, whose registers lie
  up to 1,300 um apart on one leaf (``entry_height`` near x = 1,650 um and
  ``entry_wx`` near x = 350 um). The leaf trim's four-drive pad drove 314 fF
  of wire there: 0.55 ns at the slow corner. On the same wires a
  sixteen-drive pad read 0.21 ns. The tree stage now makes every leaf driver
  whose registers see more than 0.2 ns at the slow corner stronger, one size
  at a time, after each trim pass, and trims a third time. Two other
  remedies were tried at the tree stage and dropped: cutting wide leaves into
  groups with copies at their centres (126 copies on the leaf buffers' input
  nets made those registers 0.26 ns later, and the trim then padded the rest
  by 2,900 buffers more), and delaying leaf buffers ahead of themselves,
  so that the leaf buffer kept driving the leaf (11,171 pads after two
  trim passes, leaf means 4.210 to 4.410 ns; stopped).
* **Clock slew on the tree builder's nets, tried and reverted.** On the
  rebuilt layout six leaf buffers behind one ``buf_8`` read 0.431 ns at
  their inputs (slow), and four clock gates' inputs 0.357 ns. An ECO step
  that made each tree buffer whose loads saw more than 0.2 ns on the
  extracted wires stronger before the repairs (commit 406f829, 13 buffers)
  cut the worst to 0.259 ns and the pins over 0.22 ns from 20 to 6, but the
  repair and reroute after it left hold at -0.024 ns fast and -0.006 ns
  slow, where the layout without it reads +0.043 and +0.092 ns. It was
  reverted (commit a0471e4); these nets need the stronger drivers at the
  tree stage, before the hold repair, which did not fit this round.
* **Clock-pin slew in the flow.** The tree and final stages now report the
  worst clock-pin slew at the slow corner and the pins over 0.22 ns, about
  0.15 ns at typical.

Second round results
--------------------

The rebuilt top (commit 835e754) routed with 0 violations and 0 antenna
nets. Its ECO made 5 resizes and 7 buffers for slew and capacitance, 4
setup resizes and 277 hold buffers, and routed the block again on its
stored guides. The flow's extracted figures after the ECO: setup +0.046 ns
slow, hold +0.092 ns slow and +0.043 ns fast; clock-pin slew 0.431 ns worst
at the slow corner with 20 pins over 0.22 ns.

Sign-off, both power modes, in the working build (``runs/own_checks.rst``
has the own checks on the same layout):

========================================  ======================  ======================
Item                                      Closure pass (06d5694)  Second round (835e754)
========================================  ======================  ======================
setup, slow, worst                        -0.067 ns, one path     -0.192 ns, 10 ends
hold, every mode and corner               -0.033 ns fast, 4 ends  pass
clock-pin slew, typical                   370.2 ps, 84 pins       185.2 ps, 13 pins
electrical, slew                          2.877 ns, 8 pins        pass
electrical, capacitance                   326.6 fF, 8 pins        335.4 fF, 2 pins
power, func / shift                       196.1 / 185.1 mW        196.1 / 185.2 mW
IR, func / shift                          0.158% / 0.156%         0.158% / 0.156%
flat skew, func slow (own check)          0.626 ns                0.715 ns
========================================  ======================  ======================

From the sign-off's func report::

    fail setup/func/slow_1p08V_125C: -0.19176 ns (at least 0),
      u_normalizer.intake_flux[3]_reg/Q_N to
      u_normalizer.g_unit[0].u_unit.load_divisor[15]_reg/D;
      10 of 17311 endpoints miss, by 0.6496 ns in all
    fail capacitance/func/slow_1p08V_125C: 2 pins over;
      worst g_band[0].acc_data[238]_reg/Q 335.4 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 185.17 ps (at most 150),
      u_frame_ctrl.entry_height[16]_reg/CLK; 13 of 8368 pins over

The setup path runs through an ``sg13g2_a21oi_1`` that drives 120 fF
(1.22 ns, slew 1.54 ns) and an ``sg13g2_nand2_1`` on 88 fF (0.70 ns) in
sign-off's extraction, where the flow's extraction reads the path with
+0.046 ns and flat timing on the flow's parasitics +0.183 ns. The ECO's
repairs therefore stop short of what sign-off reads on these long nets; a
further round needs sign-off's parasitics, or a margin on net capacitance,
in the ECO.

How the runs went: the two full runs started with the lane report of the
clean-checkout run in place, whose lane GDS has other bytes than the working
build's (the same DEF), so lvs errored ("nothing shows that this macro is
clean"), levels failed, and power counted the lanes by their Liberty alone;
the working build's own lane run (SIGNOFF PASS, 29 checks) then replaced
that report. lvs (PASS, 10 of 10), power and IR (the figures above) were run
again with ``--only`` and an output folder of their own. levels was run again
with ``--only`` in each power mode (PASS). In both full runs drc ended with
klayout exit -9 and no output (3,417 s and 6,276 s into the runs, while
other runs shared the machine); the log does not say whether the tool's
time-out or memory ended it. A run of drc alone (``--only drc``) was
started again on the same GDS.

Third round
-----------

The second round's misses were read again, and the first one found was a
correlation fault rather than a timing one.

Correlation with sign-off. Sign-off extracts the routed layout with OpenRCX
on the kit's pattern rules and the technology LEF's cut resistances, as the
flow does, and then writes each corner's SPEF with the capacitance unit
scaled: ``*C_UNIT 1.12 PF`` at slow, 1 at typical and 0.88 at fast (its
``parasitics/`` folder). The flow had read its own extraction at 1 pF for
every corner, so at the slow corner every load was 12% lighter than
sign-off's. ``flow/top/parasitics.tcl`` now writes and reads the same three
files, and the ECO and final stages use it. ``make top-correlation`` on
commit 835e754's layout (the second round's, unchanged):

========================================  =============  =============  =============
Figure, slow corner                       Flow before    Flow now       Sign-off
========================================  =============  =============  =============
worst setup slack                         +0.046 ns      -0.192 ns      -0.192 ns
setup at ``...load_divisor[15]_reg/D``    n/a            -0.1918 ns     -0.19176 ns
setup TNS                                 0              -0.650 ns      -0.6496 ns
worst hold slack                          +0.092 ns      +0.102 ns      +0.10154 ns
========================================  =============  =============  =============

The two agree within a picosecond, so the ECO carries no extra setup or
capacitance margin for extraction. Flat timing (``scripts/flat_timing.tcl``)
and the stagger check read the same scales; flat timing on that layout then
reads setup -0.192 ns, as sign-off does, where it had read +0.183 ns.

Clock-pin slew at typical. Sign-off judges clock-pin slew only at the
typical corner, which the flow does not load. ``make top-clock-slew`` reads
the final database at typical alone. It counts register, latch and lane
clock pins and leaves the clock gates' own inputs out, as sign-off does; on
commit 835e754's layout it gives 185.2 ps at
``u_frame_ctrl.entry_height[16]_reg/CLK`` with 13 pins over 150 ps,
sign-off's figure.

The normalizer's setup path. The eight divider units sit together at the
east end of the band (x 3,293 to 3,980 um), and the intake registers 400 to
1,000 um west of them (``intake_flux`` at x 2,823 to 2,940 um). Once the
ECO saw sign-off's loads it met the path by sizing (below), so the fan-out
is not the cause and the intake registers keep one copy; the RTL is
unchanged.

DRC alone. ``signoff run signoff/rsmp_top.toml --only drc`` on commit
835e754's GDS with nothing else on the machine passed (``drc`` 1,696 s,
28 min 19 s in all). Its KLayout processes together peaked at 11.1 GB
(sampled every 10 s, the largest single one at 4.7 GB), with 15.3 GB in use
on the machine. ``make signoff`` now runs the lane's two runs and the own
checks side by side and then each top run alone.

ECO changes, each from a read report:

* Repairs on sign-off's parasitics, with 20% slew and capacitance margins.
* Clock leaves by location. Seven frame controller field leaves drove 4 or
  5 registers each over 1.3 to 1.5 mm from one sixteen-drive pad. Each leaf
  whose sinks span more than 700 um is cut into clusters no wider than
  400 um, each with an eight-drive buffer at its centre.
* Lane clock pins. They arrived from 2.156 to 2.328 ns at slow, and lane 0's
  earliest register set the flat skew, so each pin more than 0.03 ns early
  gets eight-drive buffers in front of it (two for lane 0, one for lane 1).
* Setup margin 0.15 ns, since nets that a repair touches are timed without
  their new wires until the block is routed again.

A first run also held ``scan_in`` from ``clk`` at the block's pins, with 209
delay cells ahead of the lockup latches. That put the latches' data into
their open phase: lane scan_in setup in func fell to -2.321 ns
(``u_lane1/scan_in[1]``), and the hold buffers it added on the chain heads
left SCD setup at -1.323 ns. It was taken out again (commit a47326b).

Third round results
-------------------

The ECO (commit a47326b's flow, six threads) split seven leaves with 14
buffers, put two buffers before lane 0's pin and one before lane 1's, and
then repaired 31 slew, 3 fanout and 78 capacitance violations (16 resizes,
44 buffers), 26 setup endpoints (21 resizes, 0.153 ns at the end) and 296
hold endpoints (290 buffers). It moved or changed 387 cells, routed the
block again with 0 violations, and left one antenna net after three rounds
of diodes. The final stage, on sign-off's parasitics, reads setup +0.022 ns
at slow and hold +0.075 ns slow and +0.007 ns fast.

Sign-off of that layout in func (``signoff run signoff/rsmp_top.toml -j 6``,
in the working build; the shift run started beside it was stopped to leave
the DRC its memory, and the shift power mode's own checks, power, IR and
levels, were run with ``--only``: 74.6 mW, 0.074%, pass):

========================================  ======================  ======================
Item                                      Second round (835e754)  Third round (a47326b)
========================================  ======================  ======================
setup, slow, worst                        -0.192 ns, 10 ends      +0.022 ns
hold, every mode and corner               pass                    +0.007 ns fast
clock-pin slew, typical                   185.2 ps, 13 pins       156.1 ps, 4 pins
electrical, capacitance, slow             335.4 fF, 2 pins        343.9 fF, 2 pins
antenna (OpenROAD's rule)                 pass                    1 net, ratio 255.9
drc                                       killed (exit -9)        pass
lvs, levels, equiv, gatesim, mutants      pass                    pass
power, func                               196.1 mW                196.1 mW
IR, func                                  0.158%                  0.158%
========================================  ======================  ======================

From the sign-off's func report::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire22493/X
      343.9 fF (at most 300), g_band[0].acc_data[214]_reg/Q 313.7 fF
    fail slew/func/typ_1p20V_25C: 156.06 ps (at most 150),
      u_frame_ctrl.entry_height[44]_reg/CLK; 4 of 8368 pins over
    fail nets: 1 nets break an antenna rule: net13913 on Metal3 at
      fanout13916/A (ratio 255.88, at most 200.00)

Setup and hold now pass in every mode at every corner, and the flow's
final figures equal sign-off's (+0.022 and +0.007 ns). What is left:

* Capacitance. ``wire22493`` is a buffer that the ECO's own repair put on a
  long net, and the band register's net was touched by a hold buffer. Both
  were timed without wires until the block was routed again. A second ECO
  round on the routed wires is the fix.
* Clock-pin slew. The four registers are ``entry_height[42,44,47,48]``,
  whose leaf pad sits 790 um west of them, while the registers themselves
  lie within 50 um. The leaf split measured the sinks' spread and not the
  distance from the driver.
* Antenna. ``net13913`` keeps a Metal3 ratio of 255.9 after three rounds of
  diodes, on OpenROAD's rule, which sign-off's antenna check also reads.

Not checked here: the shift power mode's full run, whose other checks do not
depend on the power mode, and a clean-checkout rebuild of this layout. The
func run's figures were written to ``runs/signoff.csv`` by ``--record`` and
not committed, since the run failed.

Third round, second pass
------------------------

Two fixes went into the ECO from the first pass's sign-off (commit
408519c), and a second ECO round was tried on top.

* A clock leaf is now split when its sinks and its driver together span
  more than 700 um. The four registers at 156 ps lay within 50 um of each
  other but 790 um from their pad, so the first pass had not split their
  leaf. The ECO split 12 leaves with 19 buffers.
* A second ECO round (``ECO_ROUND=2``) starts from the first round's routed
  result and repairs on its extracted wires, where the first round had to
  time the nets it touched without wires. On the routed wires it found 53
  capacitance and 3 slew violations at the 20% margins (5 buffers in 55
  nets, 1 resize), 2 setup endpoints and 30 hold endpoints (29 buffers).

The second round's full reroute moved a band path by 0.18 ns:

=====================================  ==================  ==================
Figure (flow, sign-off's parasitics)   After round 1       After round 2
=====================================  ==================  ==================
setup, slow                            +0.006 ns           -0.176 ns
hold, fast                             +0.004 ns           +0.046 ns
capacitance over 300 fF, slow          2 pins              1 pin
clock-pin slew at typical              144.0 ps, 0 over    143.2 ps, 0 over
antenna nets                           0                   0
=====================================  ==================  ==================

The failing path after round 2 runs from ``u_mapper.step_height[23]_reg``
to ``g_band[2].g_map_stage[0].u_stage.in_data[11]_reg/D``, through an
``sg13g2_nand2_2`` on 290 fF (1.50 ns) and an ``sg13g2_buf_1`` on 209 fF
(1.15 ns), a long mapper-to-band net that the reroute drew differently. The
final stage therefore reads the first round (commit 635a570), and the second
round stays in the script for a later ECO that keeps the untouched wires.

Sign-off of the first round's layout with the new leaf split (commit
635a570's flow, six threads), in the working build, both power modes side
by side (``signoff run signoff/rsmp_top.toml -j 6 --record`` and
``-D powermode=shift``):

========================================  ======================  ======================
Item                                      First pass (a47326b)    Second pass (635a570)
========================================  ======================  ======================
setup, slow, worst                        +0.022 ns               +0.006 ns
hold, every mode and corner               +0.007 ns fast          +0.0045 ns fast
clock-pin slew, typical                   156.1 ps, 4 pins        144.0 ps, pass
electrical, capacitance, slow             343.9 fF, 2 pins        343.2 fF, 2 pins
antenna                                   1 net                   pass
drc, lvs, levels, equiv, gatesim          pass                    pass
power, func / shift                       196.1 / 74.6 mW         196.1 / 74.6 mW
IR, func / shift                          0.158% / 0.074%         0.158% / 0.074%
verdict, each power mode                  FAIL                    29 checks pass
========================================  ======================  ======================

Both runs end ``SIGNOFF FAIL ... 29 passed; failed: record; open:
electrical``. The record check fails only because ``--record`` wrote the
figures while ``rsmp_top:record`` was still listed; the rows were not
committed, since capacitance is still open::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire22498/X
      343.2 fF (at most 300), g_band[0].acc_data[214]_reg/Q 314 fF (at most 300)

Capacitance is the one miss left at the top. Both nets were touched by the
ECO and timed without wires; a second round fixes one of them but reroutes
everything. The next step is an ECO that keeps the routed wires of untouched
nets, so that a second round changes only what it repairs.

What the remaining capacitance is: ``wire22498`` is an ``sg13g2_buf_1``
that the ECO's repair placed at x = 2,033 um on the frame-weight net into
lane 0 (``u_lane0/frm_weight[14]``), which it drives over about 1,500 um to
the lane's pin and its antenna diode. The repair timed that new net without
a wire and chose the smallest buffer. A repair with a maximum wire length
(about 800 um, where 300 fF at the slow corner's scale is about 1,000 um of
signal wire) would cut such nets before they are routed; that is the next
change to try, on the first ECO round, so that it needs no second one.

Fourth round: capacitance at its cause
--------------------------------------

The third round's one miss was capacitance on two nets at the slow corner
(``wire22498/X`` 343.2 fF and ``g_band[0].acc_data[214]_reg/Q`` 314.0 fF
against 300). Both were read as pins alone when the ECO repaired them: the
ECO's log says ``EST-0027 no estimated parasitics. Using wire load models``
before each repair, so a net that a repair creates or re-connects has no
wire until the block is routed again. ``wire22498`` is an ``sg13g2_buf_1``
that repair_design put 1,494 um of pin span from lane 0's ``frm_weight[14]``
pin; ``acc_data[214]_reg`` lies 950 um from its load in the normalizer, as
do band 0's other output registers.

On the third round's routed top (``final.spef`` at 1 pF), the 675 nets whose
pins span more than 500 um carry 0.197 fF per um of span at the median,
0.245 at the 90th percentile and 0.295 at most. The ECO now gives every
signal net the load that its span would carry at the 90th percentile, at
the slow corner's scale (1.12), plus 5 fF a pin, and sizes its driver up
within its family until that load lies inside the repair's 20% capacitance
margin: all nets before the repairs (a resized cell keeps its nets'
extracted parasitics, checked on one flop: 0.314 pF before and after), and
the nets of new or resized cells after them. The final stage now counts
electrical-limit violators on sign-off's parasitics; on the third round's
layout it lists the same two pins as sign-off.

The clean-checkout run started on commit 2692689 built a top ``route.odb``
byte-identical to the working build's, so each trial below, run from the
working build's routed block with six threads, is what a clean checkout
builds.

=============================================  ==========  ========  ========  ========  ================
Trial (ECO from the routed block)              Setup,      Hold,     Capaci-   Fanout    Antenna nets
                                               slow        fast      tance     over 8    (first route)
=============================================  ==========  ========  ========  ========  ================
third round (635a570), for comparison          +0.006 ns   +0.004    2 pins    0         10
span sizing, setup 0.15 / hold 0.05 (bf96c86)  -0.115 ns   -0.005    0         2         1
setup 0.35 / hold 0.08                         stopped in the detailed router      23
setup 0.30 / hold 0.07                         stopped in the fanout step (script  22
                                               fault, fixed)
setup 0.35 / hold 0.05, clock wires kept       stopped in the detailed router (DRT-0206)
setup 0.35 / hold 0.05 (commit 9219fde)        +0.058 ns   +0.001    0         1         19
=============================================  ==========  ========  ========  ========  ================

Figures are the flow's, on sign-off's parasitics (``final_report.txt``).
Commit 8aba3b4 removes only a trial switch that was off in the last trial,
so it builds the same layout.

* The span sizing cleared capacitance in every trial that finished: 226
  drivers were sized up before the repairs (98 scan flops, buffers and
  inverters), 2 after; one ``nor2_2`` has no larger size.
* Setup. With the same cells, the band path from
  ``u_mapper.step_height[23]_reg`` to
  ``g_band[2].g_map_stage[0].u_stage.in_data[11]_reg/D`` read +0.128 ns on
  the routed block before the ECO, +0.006 ns after the third round and
  -0.115 ns after the first span-sizing run: the full reroute drew its
  ``nand2_2`` net at 243 fF before and 282 fF after. The ECO now repairs
  setup to 0.35 ns (47 endpoints lie within 0.30 ns on the routed block,
  62 within 0.40 ns), which gave +0.058 ns.
* Hold moved by 0.055 ns under the reroute the same way. Margins of 0.08 and
  0.07 ns put in 902 and 581 buffers, and their reroutes took 22 and 23 nets
  of antenna repair, up to 38 diodes on one reset-tree net; the run at 0.08
  stopped inside the detailed router (``vector<bool>::_M_fill_insert``). The
  same 902 buffers went in with the registers' removal checks set aside, so
  they are data-hold buffers. Hold stays at 0.05 ns; it ended at +0.001 ns.
* Fanout. Antenna repair puts several diodes beside one pin, and each diode
  counts as a load against the library's fanout limit of 8. The ECO now
  splits a net that is over the limit after antenna repair (its farthest
  sinks move to a buffer) or, where the diodes alone fill the limit, removes
  them so that the net is routed again on a new guide. In the last trial,
  the reset tree's ``fanout13216`` net had 55 diodes on 7 reset pins after
  the first route; removed and routed again, it took 12, and it ends at 19
  loads. That is the one electrical miss left in the flow's count.
* Keeping the clock nets' wires through the ECO's reroute (7,305 nets) did
  not route: the detailed router stopped with a connectivity error.
* One trial read its script while the script was edited, and stopped
  (``STA-0341``); trials now run from a copy.

What went unchecked: the trials that stopped have no timing figures, and
only the last trial was signed off.

Fourth round sign-off
~~~~~~~~~~~~~~~~~~~~~

The last trial's layout (commit 9219fde's ECO, six threads, in the working
build; final stage, GDS and picture by commit 8aba3b4's scripts) was signed
off in both power modes side by side, with nothing else running but one ECO
trial (``signoff run signoff/rsmp_top.toml -j 4 --record`` and
``-D powermode=shift``). Both end::

    SIGNOFF PASS rsmp_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rsmp_top-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

========================================  ======================  ======================
Item                                      Third round (635a570)   Fourth round (9219fde)
========================================  ======================  ======================
setup, slow, worst (every mode)           +0.006 ns               +0.081 ns (scan_in[30]
                                                                  to a lockup latch)
hold, fast, worst (every mode)            +0.0045 ns              +0.0015 ns
hold, slow, worst                         n/a                     +0.057 ns
capacitance, slow, worst                  343.2 fF, 2 pins over   266.9 fF, 0 over
slew, slow, worst                         pass                    2.033 ns (at most 2.507)
fanout, worst                             pass                    7 (at most 8); diodes
                                                                  count as capacitance
clock-pin slew, typical                   144.0 ps                147.41 ps (at most 150)
port skew, clk, typical                   n/a                     0.108 ns (at most 0.5)
IR, func (VDD / VSS)                      0.158%                  0.146% / 0.158%
IR, shift (VDD / VSS)                     0.074%                  0.063% / 0.074%
power, func / shift                       196.1 / 74.6 mW         196.1 / 74.7 mW
antenna, DRC, LVS, equivalence, gatesim   pass                    pass
mutants, all / control                    90% / 95%               90% / 95%
coverage, lines / branches                99.3% / 99.1%           99.3% / 99.1%
verdict, each power mode                  FAIL (capacitance)      SIGNOFF PASS
========================================  ======================  ======================

The worst hold, +0.0015 ns at the fast corner on
``u_frame_ctrl.entry_height[12]_reg/SCD``, is the thinnest figure; the
flow's own count read +0.001 ns there. ``--record`` wrote the top's rows into
``runs/signoff.csv``, and they are committed with this record; the record
check reads them from the next run on. The layout picture in ``runs/top.png``
is this layout's. The lane was not rebuilt; its rows and reports are those of
commit 3e04325's layout.

The ECO of commit 4b5441b (the same behaviour; comments, reports and one
report option changed) was rerun from the same routed top with six threads
in a folder of its own, and its final stage, by the same commit, wrote a
DEF byte-identical to the signed-off layout's, with the same ECO and final
reports.

Not done in this round: the release run on a clean checkout. One was
started on commit 2692689 and stopped once the first span-sizing run showed
its setup, hold and fanout misses.

The release run on a clean checkout of commit d684228 (run record *Release
1.0*) then rebuilt this layout from RTL, with the same DEF and netlist, and
signed it off in both power modes.
