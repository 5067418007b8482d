Vitebsk-RSMP integration notes
==============================

Vitebsk-RSMP resamples detector frames onto a fixed sky grid and co-adds them
into four output tiles of 32 x 16 pixels. It is one hard block in IHP SG13G2,
clocked at 115 MHz. A lane partition (``rsmp_lane``) is hardened once and
placed four times in a row along the block's north edge. The top
(``rsmp_top``) holds the tile loader, the distortion mapper, the readout
normalizer, the register ring node and the frame control in a band below the
lanes. On the chip the pixel stream arrives on the west edge from the
detector-readout block, which sits across the die, and the co-added tiles
leave on the east edge. Clock, resets, register ring, frame sideband and test
ports enter on the south edge, and supply comes in at twelve taps on
TopMetal2 along the north and south edges.

The figures below come from the release 1.3 run (run record *Release 1.3*),
which rebuilt both levels from RTL on a clean checkout of commit 70aed7b
with twelve threads, added the top's hold ECO (``make top-hold``, commit
e87ec74) and signed off the lane and the ECO'd top in both power modes,
with the top's SDC of commit e0d36a3; commit a8f30ec holds the figures
that it recorded. Release 1.3 is a new layout of both levels: the ring
node refuses a write from the moment the core reset asserts, the
accumulator's inputs change only at clock edges when the core reset
asserts, and the shift clock's high time is stated and timed at both ends.
The hold ECO puts one delay cell (``sg13g2_dlygate4sd1_1``) ahead of
``u_ring.rx_bit_reg/D`` in place of fill, and routes only the two nets
that it splits, on Metal2 and Metal3; every other cell, place and wire of
the routed top stays as it was (sign-off's ``frozen`` check). Each figure
names the report or run that produced it, with ``build/`` the release
run's build folder: ``build/rsmp_top_eco/`` holds the released top,
``build/rsmp_top/`` the routed top that the ECO starts from, and
``build/rsmp_lane/`` the lane. The misses that are still open are listed at the end of these notes.

Outline
-------

The block is a 2:1 rectangle of 3,999.24 x 1,999.62 um (7.997 mm2). Its core
lies one site (0.48 um) and one row (3.78 um) inside the outline. The four
lanes, 969.6 x 1,546.02 um each and upright (R0), fill the north edge with
39.84 um channels, and the band below them is 453.60 um high
(``build/rsmp_top/outline.txt``).

========  ======================  ======================
Instance  x (um)                  y (um)
========  ======================  ======================
u_lane0   0.48 to 970.08          453.60 to 1,999.62
u_lane1   1,009.92 to 1,979.52    453.60 to 1,999.62
u_lane2   2,019.36 to 2,988.96    453.60 to 1,999.62
u_lane3   3,028.80 to 3,998.40    453.60 to 1,999.62
========  ======================  ======================

Pins
^^^^

Pins sit on the west, east and south edges, and none on the north edge.
Those on the west and east edges are on Metal3 (0.72 x 0.2 um), those on the
south edge on Metal2 (0.2 x 0.72 um, and 0.2 x 2.0 um for ``clk``). Positions
are those of the routed top (``build/rsmp_top/final.def``).

=====================================================  =====  ====================================
Ports                                                  Edge   Position (um)
=====================================================  =====  ====================================
``pix_data[63:0]``, ``pix_valid``, ``pix_ready``       west   y 306.18 to 442.68
``tile_data[31:0]``, ``tile_valid``, ``tile_ready``    east   y 373.38 to 442.68
``clk``                                                south  x 1,999.68
``rst_n``, ``ring_rst_n``                              south  x 1,993.92 and 1,998.72
``ring_clk``, ``ring_in``, ``ring_out``                south  x 1,996.32 to 2,005.92
``frame_start``, ``frame_done``                        south  x 2,003.52 and 1,991.52
``test_mode``, ``scan_en``                             south  x 1,883.52 and 1,881.12
``scan_in[22:0]`` (top chains)                         south  x 1,600.32 to 1,691.52
``scan_out[22:0]`` (top chains)                        south  x 1,965.12 to 2,034.72
``scan_in[30:23]``, ``scan_out[30:23]``                south  x 597.12 to 633.12 (lane 0)
``scan_in[38:31]``, ``scan_out[38:31]``                south  x 1,607.52 to 1,643.52 (lane 1)
``scan_in[46:39]``                                     south  x 2,356.32 to 2,373.12 (lane 2)
``scan_out[46:39]``                                    south  x 2,637.12 to 2,653.92 (lane 2)
``scan_in[54:47]``                                     south  x 3,364.32 to 3,381.12 (lane 3)
``scan_out[54:47]``                                    south  x 3,645.12 to 3,661.92 (lane 3)
=====================================================  =====  ====================================

The pin placer chooses each position inside a region that the floorplan
script (``flow/top/floorplan.tcl``) sets, so a rebuild can move a pin within
its region. The LEF abstract of the hand-off is the reference for the chip.

* West and east pins lie between 10 um above the south edge and 10 um
  below the band's top (443 um in this layout), at band height.
* ``clk`` is fixed at the centre of the south edge. The resets, ring, frame
  sideband and test controls lie within 120 um of the centre.
* The top's scan pins lie within 400 um of the centre, and each lane's within
  150 um of that lane's centre line.

Layers and keep-outs
^^^^^^^^^^^^^^^^^^^^

The top routes signals on Metal2 to TopMetal1 and puts only supply on
TopMetal2, as the specification's limits require (signals up to TopMetal1,
supply up to TopMetal2). Sign-off's routing check finds 0 nets above
TopMetal1 on the released top, with this signal wire on each layer
(``build/signoff/rsmp_top-func/report.json``):

=========  ==============
Layer      Signal wire
=========  ==============
Metal1     0 um
Metal2     611,131 um
Metal3     1,230,492 um
Metal4     455,511 um
Metal5     1,086,350 um
TopMetal1  408 um
TopMetal2  0 um
=========  ==============

* The chip routes nothing over the block. Each layer from Metal1 to TopMetal2
  carries the block's wires or supply straps across the outline.
* Inside the block, standard-cell rows stop 2 um from each lane, and the
  channels hold no rows, only the supply columns. The lanes are placed FIRM.
  Over the lanes TopMetal1 belongs to the lanes' straps, so the top puts an
  obstruction there.
* The VDD edge strap of the south edge lies 3.78 to 23.78 um above the
  outline. A chip TopMetal2 line wider than 5 um that runs beside the south
  edge for more than 50 um must therefore stay at least 1.22 um outside the
  outline to keep the kit's 5 um (TM2.bR). The north edge strap ends 13.78 um
  inside the outline.

Power
-----

Supply enters at twelve taps on TopMetal2, six a rail, at 1/6, 1/2 and 5/6 of
the width on the edge straps of the north and south edges. The power grid
stage writes them into ``build/rsmp_top/taps.txt``, and the same points are
the ideal sources of the IR runs (``[power]`` in ``signoff/rsmp_top.toml``).

====  ================================  ==========  ====================
Rail  x (um)                            y (um)      Edge strap
====  ================================  ==========  ====================
VDD   666.54, 1,999.62 and 3,332.70     13.78       south, outer
VSS   666.54, 1,999.62 and 3,332.70     38.78       south, inner
VSS   666.54, 1,999.62 and 3,332.70     1,950.84    north, inner
VDD   666.54, 1,999.62 and 3,332.70     1,975.84    north, outer
====  ================================  ==========  ====================

The taps feed this grid (``flow/top/pdn.tcl``, counted in
``build/rsmp_top/final.def``):

=========  =========================  =======  ========  ==================================================
Layer      Straps                     Width    Pitch     Position
=========  =========================  =======  ========  ==================================================
TopMetal2  one VDD and one VSS        20 um    5 um gap  east-west, on the tap lines above
           along each edge
TopMetal2  31 VDD and 31 VSS          10 um    60 um     east-west, VDD y 68.78 to 1,868.78, VSS 98.78 to 1,898.78
TopMetal1  79 VDD and 79 VSS          8 um     50.47 um  north-south in the band and the channels, one pair in each channel
Metal1     followpins                 0.44 um  3.78 um   each row
=========  =========================  =======  ========  ==================================================

* The edge straps carry the taps' current along the north and south edges.
  The TopMetal1 columns in the band and the channels and the lanes' straps
  carry it north to south, and the 10 um TopMetal2 straps tie them together
  across the block.
* Over the lane row the vertical current runs in the lanes' TopMetal1 straps
  (4.4 um at a 27 um pitch), which the top joins from its TopMetal2 straps.
  Each channel holds one VDD and one VSS column from the band to the north
  edge straps, and the power grid stage fails when one is missing.
* At both edges the VDD strap is the outer one, so a VSS feed reaches its
  strap across the VDD strap on a lower layer. The IR runs take the taps as
  ideal points, and the drop of such a feed is not measured.
* No TopMetal2 line wider than 5 um comes within 5 um of another over more
  than 50 um on the routed top (the project's TopMetal2 spacing check,
  ``build/checks/tm2``, in the run record *Release 1.3*).

IR drop
^^^^^^^

The specification's limit is 2% per rail at 1.25 times each peak workload,
which is 1.6% at the workload's own power. The plan (Power) splits it 0.6%
for the lane and 1.0% for the top, both at the slow corner, since the drops
of the two levels add. Static drops at the slow corner:

=====  =====  ========  ========  ========  =====  ===========================================
Level  Mode   Power     VDD       VSS       Limit  Run
=====  =====  ========  ========  ========  =====  ===========================================
lane   func   38.18 mW  0.148%    0.137%    0.6%   ``build/signoff/rsmp_lane-func``
lane   shift  10.72 mW  0.052%    0.051%    0.6%   ``build/signoff/rsmp_lane-shift``
top    func   190.0 mW  0.150%    0.155%    1.0%   ``build/signoff/rsmp_top-func``
top    shift  71.75 mW  0.066%    0.066%    1.0%   ``build/signoff/rsmp_top-shift``
=====  =====  ========  ========  ========  =====  ===========================================

The top's runs count each lane with the power of the lane's own run in the
same mode (38.18 mW in func, 10.72 mW in shift), so the top's figures are
estimates that rest on the lane's reports. The IR reports of each mode
against the taps are in the ``ir`` folder of each run.

The plan's split gives the whole limit to the block's two levels and leaves
no share of it to the chip's grid ahead of the taps. Measured, the block
takes 0.303% in func and 0.118% in shift at the workload's power (worst rail
of each level added: the lane's VDD and the top's VSS), which is 0.379% and
0.148% at 1.25 times that power. If the chip counts its drop up to the taps
against the same 2%, it may therefore take 1.621% (17.5 mV at 1.08 V) in
func and 1.852% (20.0 mV) in shift. These two figures are arithmetic on the runs
above, not a separate run.

Clocks
------

``clk`` enters on Metal2 at the centre of the south edge. A trunk of placed
buffers runs to the band centre and feeds one shared stagger chain with a
tap for each shift group. Each group's select (``rsmp_shift_stagger``)
passes the undelayed trunk in func and capture, and its tap in shift. The
lane branches end at the lanes' ``clk`` pins, centred on their south edges,
and the top branch feeds the top's tree, which is balanced to the lanes'
pin-to-register latency.

``ring_clk`` (20 MHz, asynchronous to ``clk``) enters on Metal2 beside
``clk`` and clocks the ring domain's 133 registers in func. In capture and
shift a clock mux puts the ring domain on ``clk``, and ``ring_clk`` is then
unused.

Insertion delay
^^^^^^^^^^^^^^^

The chip balances its registers on the block's interfaces against the mean
clock arrival at the block's registers, because the port budgets count from
it (Ports). Sign-off reads it on the routed top (``clock_arrival`` figures
in ``build/signoff/rsmp_top-func/report.json``, where ``clock_latency_ns``
is the first row):

=======  =============  ========  ========  ========
Mode     Clock          Slow      Typical   Fast
=======  =============  ========  ========  ========
func     ``clk``        3.834 ns  2.373 ns  1.566 ns
capture  ``clk``        3.835 ns  2.373 ns  1.566 ns
shift    top group      3.589 ns  2.221 ns  1.466 ns
func     ``ring_clk``   0.843 ns  0.520 ns  0.329 ns
=======  =============  ========  ========  ========

Measured flat through both levels in func, with the lanes' netlists and
SPEF under their instances (the project's flat timing check,
``build/checks/flat/report.txt``):

======  ====================  ========  ====================
Corner  Register clock pins   Skew      SRAM clock pins
======  ====================  ========  ====================
slow    3.519 to 4.117 ns     0.598 ns  3.561 to 3.700 ns
fast    1.428 to 1.682 ns     0.254 ns  1.438 to 1.487 ns
======  ====================  ========  ====================

* The targets are at most 5.1 ns of insertion and 0.6 ns of skew in func.
  Both are met. Skew keeps only 0.002 ns of margin at the slow corner,
  where the earliest pin is lane 2's ``u_coadder.queue_first[1]_reg`` and
  the latest the gate of the lockup latch
  ``g_lane_scan[1].g_chain[4].u_lockup.u_latch`` in the top. Release 1.2
  read 3.181 to 3.730 ns and 0.549 ns.
* The flat check does not run at the typical corner and does not report
  insertion in capture or shift, so those figures are not measured flat.
* The lanes' ``clk`` pins see the clock at 2.325, 2.285, 2.272 and 2.284 ns
  slow and 0.926, 0.914, 0.910 and 0.914 ns fast, lanes 0 to 3
  (``build/rsmp_top/final_report.txt``). That report reads the top's
  registers at 3.544 to 4.103 ns slow and 1.429 to 1.662 ns fast, and the
  lanes' flops, the routed lane's tree added to each lane pin, at 3.747 to
  4.042 ns slow and 1.531 to 1.661 ns fast. Sign-off's ``clock_skew_ns``,
  with the lanes timed by their Liberty views, is 0.559 ns.
* Clock-pin slew is 146.6 ps at typical
  (``u_loader.band_beat[218]_reg``) against 150 ps, which passes. The
  flow's final report reads 400 ps at slow, at the clock gate of
  ``u_regs.g_dist[4]``.

Port skew
^^^^^^^^^

The port registers' clock arrival stays close to the mean that the budgets
count from (``clocks`` check of ``build/signoff/rsmp_top-func/report.json``):

=======  ============  ========  ========  ========  ======  ==============
Mode     Clock         Slow      Typical   Fast      Limit   Port registers
=======  ============  ========  ========  ========  ======  ==============
func     ``clk``       0.288 ns  0.182 ns  0.135 ns  0.5 ns  168
func     ``ring_clk``  0.003 ns  0.003 ns  0.003 ns  1.5 ns  2
capture  ``clk``       0.183 ns  0.119 ns  0.093 ns  0.5 ns  149
shift    top group     0.289 ns  0.183 ns  0.135 ns  1.2 ns  204
=======  ============  ========  ========  ========  ======  ==============

Ports
-----

Every port is registered inside the block next to its pin. A budget below is
the time that the chip may use outside the block, and it counts from the
clock edge at the block's port registers, not from the edge at the ``clk``
pin. ``constraints/rsmp_top.sdc`` sets each port delay with
``at_mean_arrival``, which names as ``-reference_pin`` the register whose
clock arrival lies nearest the mean (in func at the slow corner, sign-off
took ``u_mapper.buffer_e2[89]_reg/CLK``). The chip therefore times its side
of each interface against an edge that reaches the block's registers one
mean insertion delay after the ``clk`` pin. Each minimum delay is 0 ns, so
the chip may change an input at that edge itself.

=======================================  ====  ==============  ===============  ===================
Ports                                    Dir   Modes           Budget (max)     Clock
=======================================  ====  ==============  ===============  ===================
``pix_data[63:0]``, ``pix_valid``        in    all             5.65 ns          ``clk``
``pix_ready``                            out   all             5.65 ns          ``clk``
``tile_ready``                           in    all             3.9 ns           ``clk``
``tile_data[31:0]``, ``tile_valid``      out   all             3.9 ns           ``clk``
``frame_start``                          in    all             3.5 ns           ``clk``
``frame_done``                           out   all             3.5 ns           ``clk``
``ring_in``                              in    func            20 ns            ``ring_clk``
``ring_out``                             out   func            20 ns            ``ring_clk``
``ring_in``, ``ring_out``                both  capture, shift  quarter period   ``clk``
``scan_in[54:0]``                        in    all             quarter period   ``clk``
``scan_out[22:0]``                       out   all             quarter period   ``clk``
``scan_out[54:23]``                      out   func, capture   quarter period   ``clk``
``scan_out[54:23]``                      out   shift           10 ns            the lane's group
=======================================  ====  ==============  ===============  ===================

* In shift the top group's clock stands for ``clk``. A quarter period is
  2.174 ns in func and capture and 10 ns in shift.
* A lane's ``scan_out`` in shift counts from that lane's group clock at its
  select, because no register of the top is on that clock.
* Each input is driven by ``sg13g2_buf_2`` and each output loads 20 fF.
* Sign-off reads output setup +1.773 ns (``pix_ready``, slow) and output
  hold +0.135 ns (``scan_out[11]``, fast) as the worst port paths in
  func and capture.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each asserts
asynchronously and is released through a two-flop synchronizer
(``rsmp_reset_sync``) in its own domain. Each domain's view of the other
domain's reset asserts together with that reset and is released through a
two-flop synchronizer, so the ring node refuses a write from the moment
``rst_n`` asserts. The lanes share the core reset, released by the top. Each
lane's co-adder takes it at a ``clk`` edge instead, two edges late, so that the
accumulator's inputs change only at rising edges (plan, Accumulator timing). In capture and shift ``test_mode`` bypasses the
synchronizers, so each reset pin reaches the registers of its domain
directly. Minimum lengths are those of the interface note (Resets):

==============  ===============================  ==========================================
Reset           Minimum length                   Clears
==============  ===============================  ==========================================
``rst_n``       4 ``ring_clk`` cycles (200 ns)   the core (frames in flight, lanes,
                                                 registers, co-add sets). SRAM contents
                                                 are kept.
``ring_rst_n``  at least 3 ``ring_clk`` cycles   the ring node and the core's end of the
                and at least 4 ``clk`` cycles    handshake. Core registers are kept.
==============  ===============================  ==========================================

* While ``rst_n`` is low, ``pix_ready``, ``tile_valid`` and ``frame_done``
  are low and ``frame_start`` is ignored. The reset ends at the second rising
  edge of ``clk`` after its release, and each ``clk`` port works from the
  next cycle.
* ``ring_rst_n`` ends at the second rising edge of ``ring_clk`` after its
  release, and ``ring_out`` is 0 while it is low. It resets the whole ring
  together, so ``ring_in`` is idle when it ends.
* The SDC bounds the release from each reset pin to one core period and cuts
  its hold, since the pins are asynchronous. Sign-off reads recovery
  +2.615 ns in func (from the core reset synchronizer) and +3.595 ns in
  capture, where ``rst_n`` reaches the registers directly (slow corner).
* The bench's core, ring and combined reset runs apply each reset at its
  minimum length and pass on RTL and on both netlists (``bench`` and
  ``gatesim`` checks of ``build/signoff/rsmp_top-func/report.json``).

Test
----

=========  =============  ===========  ===================  ======================
Mode       ``test_mode``  ``scan_en``  ``clk``              Ring domain
=========  =============  ===========  ===================  ======================
func       0              0            8.695 ns (115 MHz)   ``ring_clk``, 50 ns
capture    1              0            8.695 ns (115 MHz)   on ``clk``
shift      1              1            40 ns (25 MHz)       on ``clk``
=========  =============  ===========  ===================  ======================

In shift ``clk`` is high for 19.75 to 20.25 ns of each period at the pin. The
SDC creates the shift clock with the least high time, which leaves the lockup
latches the least hold, and ``SHIFT_HIGH=greatest`` gives the other end. The
stagger separation and scan port checks time both ends.

``test_mode`` is static in each mode. ``scan_en`` changes only while ``clk``
is held low, with at least 40 ns of low ``clk`` before and after the change,
because edges still travel through the stagger chain after ``clk`` stops. The
last one, lane 3's falling edge, reaches its flops up to 21.060 ns after
``clk`` falls at the slow corner (the group windows of
``build/checks/stagger/report.txt``; 20.640 ns in release 1.2).
SRAMs are disabled while ``scan_en`` is high, so shifting keeps their
contents.

Shift stagger
^^^^^^^^^^^^^

In shift the five groups are clocked in the order top, lane 0, lane 1, lane 2
and lane 3 from one shared chain of inverter pairs
(``rsmp_pkg::STAGGER_STEP_PAIRS`` = 40 a step). Each lane group's select
takes the chain a number of pairs into its own step: 40, 40, 38 and 35 for
lanes 0 to 3 (``STAGGER_TAP_PAIRS`` in ``rtl/rsmp_top.sv``, release 1.1's
taps, in the RTL since release 1.2, with lane 3's step ending at its tap;
in release 1.0 every select took the end of its step). Rising and
falling edges of neighbouring groups must be at least 1.5 ns apart at the
flops at the slow corner, which the requirements set; the plan aims at
every corner, with 5% derates. The stagger separation check links both
levels' final netlists and reads the top's SPEF and each lane's SPEF under
its instance, with sign-off's capacitance scale for the corner. It gives
these rising-edge windows at the flops, in ns from the rising edge at the
``clk`` pin (``build/checks/stagger/report.txt``; the run record *Shift
stagger* gives the search and the attempts):

=======  ================  ================  ================  ================  ================
Corner   Top               Lane 0            Lane 1            Lane 2            Lane 3
=======  ================  ================  ================  ================  ================
slow     3.132 to 4.066    7.243 to 8.286    11.178 to 12.633  15.079 to 16.947  18.892 to 21.162
typical  1.934 to 2.509    4.432 to 5.078    6.845 to 7.745    9.222 to 10.372   11.541 to 12.936
fast     1.262 to 1.662    2.919 to 3.345    4.528 to 5.123    6.097 to 6.858    7.627 to 8.549
=======  ================  ================  ================  ================  ================

The falling edges follow one high time later. The check judges each corner
at both ends of the high time and gives the least gap of each:

=======  ==========================================  ==========================================  ============================  ===========
Corner   Least gap at 19.75 ns high                  Least gap at 20.25 ns high                  Lane 3 rise before top fall   Release 1.2
                                                                                                 (19.75 ns high)               (20 ns)
=======  ==========================================  ==========================================  ============================  ===========
slow     1.650 ns, top fall and lane 3 rise          1.822 ns, top rise and lane 3 fall          1.650 ns                      2.060 ns
typical  1.923 ns, top rise and lane 0 rise          1.923 ns, top rise and lane 0 rise          8.720 ns                      1.910 ns
fast     1.257 ns, top rise and lane 0 rise          1.257 ns, top rise and lane 0 rise          12.453 ns                     1.256 ns
=======  ==========================================  ==========================================  ============================  ===========

Where two groups share the chain up to the earlier group's tap, the check
gives back the derate on that shared part, as common path pessimism removal
does, and the least gaps above are read that way. With the full derate the
least gap is 1.170 ns typical and 0.770 ns fast, between lanes 2 and 3. The
requirement is met at the slow corner with 0.150 ns to spare at the least
high time, where the top group's fall comes 0.25 ns earlier than at 20 ns;
the plan's aim misses at the fast corner and stays open (Open misses). The
check finds no step length from 1 to 200 pairs that passes every corner
(24 to 40 pairs pass at slow, 46 to 102 at fast).

Scan chains
^^^^^^^^^^^

Every flop is a scan flop (``sg13g2_sdfrbp_1``) but three in each lane, and
no chain leaves its group. The three are the two flops of the co-adder's
reset synchronizer (``u_coadder_reset``, ``rsmp_sync_reset``) and the
accumulator's enable, which clear while ``scan_en`` is high so that
shifted data cannot write the accumulator (``scan_excluded`` in
``flow/lane/settings.tcl``). ``rsmp_pkg`` sets ``TOP_CHAINS`` = 23 and
``LANE_CHAINS`` = 8, so the block has 55 chains and ``scan_in`` and ``scan_out`` are 55 bits wide
(``build/rsmp_top/chains_report.txt``, ``build/rsmp_lane/chains_report.txt``):

=======  ======  ===========  ===============================  ==========
Group    Chains  Port bits    Flops a chain                    Scan flops
=======  ======  ===========  ===============================  ==========
top      23      0 to 22      363 (chains 0 to 9), else 362    8,336
lane 0   8       23 to 30     341 (chain 0), else 340          2,721
lane 1   8       31 to 38     as lane 0                        2,721
lane 2   8       39 to 46     as lane 0                        2,721
lane 3   8       47 to 54     as lane 0                        2,721
=======  ======  ===========  ===============================  ==========

* The longest chain holds 363 flops, against at most 400.
* Each lane's ``scan_in`` passes a lockup latch in the top group that is open
  while ``clk`` is low (32 latches), so each lane takes the bit that the
  tester set one cycle earlier, whatever its stagger delay. The latch adds no
  shift cycle.
* Each ``scan_out`` comes from its chain's last flop. The top's chains end on
  core flops that are no synchronizer stage.
* The scan flush shifts a distinct pattern through all 55 chains on the final
  netlists and passes (``build/checks/flush/run.log``).

Scan windows at the pins
^^^^^^^^^^^^^^^^^^^^^^^^

The interface note (Test control) gives scan ports a quarter of the period on
each side of the clock, 10 ns in shift. As the SDC states it, that clock is
the top group's mean arrival A (3.589 ns slow, 2.221 ns typical and 1.466 ns
fast, from the insertion table). Seen at the pins in shift:

* ``scan_in`` may change from A to A + 10 ns after a rising edge of ``clk``
  at the pin, and must then stay stable until A after the next edge.
* The top's ``scan_out`` bits change no earlier than A after a rising edge
  and have settled 10 ns before A after the next edge, so the tester strobes
  them from A + 30 ns to A + 40 ns. Each lane's ``scan_out`` is timed the
  same way against its group's clock. Sign-off's least output setup
  slack in shift is +25.00 ns at the slow corner (``scan_out[30]``, lane 0).
* In func and capture the same rules hold with 2.174 ns in place of 10 ns
  and a period of 8.695 ns.

A tester may also launch ``scan_in`` on the rising edge at the pin itself.
Each ``scan_in`` passes delay cells (``sg13g2_dlygate4sd3_1``, 400 in all)
ahead of its first latch or flop, sized in the top's tree stage so that hold
is met that way with ``test_mode`` low and high, and kept do-not-touch
through later repairs; all 400 are in the final netlist. Timed from the pins the contract reads:

* ``scan_in`` may change from 0 to 10 ns after each rising edge of ``clk``
  at the pin, and is taken at the next one.

In release 1.1, without the delay cells, the lockup latches missed hold by
2.773 ns slow and 1.232 ns fast when timed that way. The project's scan port
check launches ``scan_in`` from ``clk`` at the pins in shift and passes at
every corner at both ends of the high time. Least slack over each lane's
eight chains at the least high time (19.75 ns), in ns
(``build/checks/scan_ports/report.txt``):

======  ====  ========  =======  =========  ========  =========
Corner  Lane  In setup  In hold  Out setup  Out hold  Lane clk
======  ====  ========  =======  =========  ========  =========
slow    0     6.183     1.776    21.125     16.606    6.490
slow    1     6.450     1.309    24.879     12.398    10.725
slow    2     6.334     1.743    29.154     7.897     14.904
slow    3     6.180     1.325    32.680     3.766     18.967
typ     0     7.477     1.097    20.660     17.783    4.090
typ     1     7.641     0.799    23.025     15.133    6.752
typ     2     7.582     1.077    25.705     12.311    9.382
typ     3     7.475     0.820    27.943     9.702     11.947
fast    0     8.147     0.744    20.470     18.384    2.768
fast    1     8.254     0.528    22.080     16.581    4.575
fast    2     8.232     0.732    23.875     14.670    6.359
fast    3     8.146     0.547    25.416     12.892    8.104
======  ====  ========  =======  =========  ========  =========

"In" is ``scan_in`` to the lockup latch, "out" the latch to the lane's
``scan_in`` pin against that lane's staggered edge, and "lane clk" the lane's
clock pin arrival in shift. At the greatest high time (20.25 ns) the
latches close 0.5 ns later: in setup and out hold gain 0.5 ns and out setup
loses 0.5 ns, and in hold is unchanged. The top's own chain heads keep at
least 0.650, 0.415 and 0.317 ns of hold at slow, typical and fast (chain
22), with 26.791 ns of setup or more; two of them, chains 12 and 13, begin in
the ring domain, which runs on ``clk`` through the ring mux in shift, and
their delay cells are sized with ``test_mode`` high. Lane 3's latch-to-head
hold, the path that a latch clocked earlier would break, keeps 3.766 ns at
slow. The latches' clocking is the plan's, unchanged.

Outside shift the setup checks at the lockup latches' D pins, and from
their Q pins to the lanes, are false in the SDC, and in capture so are those
at the top chains' heads' scan data pins, because every chain head takes D
there. Each ``scan_in`` reaches only lockup latches' D pins and the top
chains' heads' scan data pins, each latch drives only a lane's ``scan_in``,
and that reaches only chain heads' scan data pins (``make
check-scan-inputs``, which passes and rejects a broken copy). Without these
exceptions the delay cells left the latches borrowing up to 4.271 ns of
their open phase in func at slow in release 1.2's first run, and a top chain
head in the ring domain, where the ring domain runs on ``clk``, missed setup
by 0.028 ns in capture at slow in release 1.3's first sign-off. The
exception at the heads names their pins, not the ports, so that every
``scan_in`` stays a synchronous input of ``clk``; in func the heads in the
ring domain are timed from ``clk`` to ``ring_clk``. All hold checks stay.

Lane partition
--------------

The lane is 969.6 x 1,546.02 um (``build/rsmp_lane/views/rsmp_lane.lef``,
class BLOCK). It routes signals on Metal2 to Metal5 and puts its supply pins
on TopMetal1, and its abstract obstructs Metal1 to TopMetal1 from
x = 4.175 um to 964.8 um over the whole height. It is signed off at its level
in both power modes (``build/signoff/rsmp_lane-func`` and
``build/signoff/rsmp_lane-shift``, SIGNOFF PASS).

Pin order
^^^^^^^^^

All 214 signal pins are on the south edge, on Metal4 (0.3 x 1.0 um), at a
2.4 um pitch from x = 218.4 um to 729.6 um. They follow
``flow/lane/pin_order.txt`` from west to east, each bus from bit 0, with the
clock at the centre of the edge. Positions are from
``build/rsmp_lane/views/pin_order.txt``:

=================  ================  ===============================================================
Group              x (um)            Pins
=================  ================  ===============================================================
test, west         218.4 to 240.0    ``test_mode``, ``scan_en``, ``scan_in[7:0]``
window             242.4 to 422.4    ``win_valid``, ``win_ready``, ``win_row[5:0]``, ``win_beat[3:0]``,
                                     ``win_data[63:0]``
coordinates        424.8 to 482.4    ``map_valid``, ``map_ready``, ``map_skip``, ``map_x[10:0]``,
                                     ``map_y[10:0]``
clock              484.8             ``clk``
reset              487.2             ``rst_n``
frame              489.6 to 552.0    ``frm_start``, ``frm_first``, ``frm_last``, ``frm_height[6:0]``,
                                     ``frm_weight[15:0]``, ``frm_done``
accumulator flush  554.4 to 710.4    ``acc_valid``, ``acc_ready``, ``acc_weight[23:0]``,
                                     ``acc_flux[39:0]``
test, east         712.8 to 729.6    ``scan_out[7:0]``
=================  ================  ===============================================================

Supply pins
^^^^^^^^^^^

``VDD`` and ``VSS`` are TopMetal1 straps, 4.4 um wide, that run the whole
height of the lane at a 27 um pitch for each net, with VDD and VSS 13.5 um
apart (``flow/lane/pdn.tcl``). The SRAMs' ``VDD!`` and ``VDDARRAY!`` join
``VDD`` and their ``VSS!`` joins ``VSS`` inside the lane.

====  ======  ==========================
Net   Straps  Centre lines, x (um)
====  ======  ==========================
VDD   35      27.3 to 945.3
VSS   36      13.8 to 958.8
====  ======  ==========================

The lane's IR run feeds the straps only near their north and south ends
(y = 2.2 um and 1,540.04 um, ``[power]`` in ``signoff/rsmp_lane.toml``; the
north points lie 5.98 um inside the released lane's north edge), as the top
does, and reads 0.148% in func and 0.052% in shift against 0.6% (VDD, the
worse rail in both modes).

Lane timing
^^^^^^^^^^^

* Each lane input and output is registered next to its pin. The top gets
  60% of the period on each side, 5.217 ns in func and capture and 24 ns in
  shift, counted from the lane's mean clock arrival
  (``constraints/rsmp_lane.sdc``).
* Pin-to-register insertion averages 1.726 ns slow, 1.057 ns typical and
  0.684 ns fast, with 0.255 ns of skew and 0.188 ns of port skew
  (``build/signoff/rsmp_lane-func/report.json``). The flow reads 1.475 to
  1.717 ns slow and 0.621 to 0.735 ns fast
  (``build/rsmp_lane/final_report.txt``).
* ``rst_n`` asserts asynchronously and is released synchronously by the top.
  The lane takes the release at 60% of the period after its clock, and the
  top's part of that path has the same 60%. The co-adder's reset
  synchronizer (``rsmp_sync_reset``) also samples ``rst_n`` as data, so
  that the co-adder takes the reset at a ``clk`` edge (plan, Accumulator
  timing). In capture the co-adder takes ``rst_n``
  through a select, which sign-off times as recovery in that mode.

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/``
from their final databases, with a manifest that lists every file:

==================  ============================================  ===================================
View                ``rsmp_top``                                  ``rsmp_lane``
==================  ============================================  ===================================
GDS                 final layout                                  final layout
LEF                 abstract                                      abstract
Liberty             slow (1.08 V, 125 C), typical (1.20 V,        the same three corners, each in
                    25 C) and fast (1.32 V, -40 C), each corner   its own session
                    written in its own session
Netlist             final netlist                                 final netlist
SPEF                one file a corner                             one file a corner
SDC                 one file a mode (func, capture, shift)        one file a mode
Pin order           in the LEF                                    order of ``flow/lane/pin_order.txt``
Supply pins         TopMetal2, in the LEF                         TopMetal1
==================  ============================================  ===================================

The target reads the final databases in ``build/rsmp_top_eco/`` (the
top's hold ECO) and ``build/rsmp_lane/``. On a clean checkout those come from the flow, and
``make signoff`` rebuilds both levels from RTL and signs them off (4 h
26 min with twelve threads to the top's first sign-off in the run record
*Release 1.3*, then 5 min for ``make handoff``, whose manifest names
commit a8f30ec, clean). The top and
its sign-off used the lane's views in ``build/rsmp_lane/views/`` (LEF,
Liberty at three corners, each written in a session of its own, and pin
order), which ``make lane-handoff`` writes. The figures in these notes
come from the flow's and sign-off's reports on the databases, not from the
hand-off files.

Open misses
-----------

``signoff/pending`` lists one item, from the release 1.3 run:

===============================  ================================================  ====================  ======================================
Item                             Figure                                            Target                Report
===============================  ================================================  ====================  ======================================
stagger_separation_every_corner  typical 1.923 ns, fast 1.257 ns (the top          1.5 ns at every       ``build/checks/stagger/report.txt``
                                 group's and lane 0's rises); the requirement's    corner (plan's aim)
                                 slow corner is met with 1.650 ns at the least
                                 high time (release 1.2: 2.060 ns at 20 ns)
===============================  ================================================  ====================  ======================================

Setup and hold pass in every mode at every corner in sign-off and in the
flat timing check. Every other sign-off check passes in both power modes
(``build/signoff/rsmp_top-func`` and ``build/signoff/rsmp_top-shift``,
SIGNOFF PASS), DRC, LVS, antenna and clock-pin slew among them. The scan
port timing from the pins and the strict antenna deck pass (``make
check-scan-ports``, ``make check-antenna-strict``: no gate over a ratio of
200 on the top's GDS with the lanes). The plan's stagger aim stays open: at
fast, where a step of 40 pairs gives 1.679 ns nominal, the groups' spreads
of rising edges at their flops take the rest; no step length from 1 to
200 pairs passes every corner, and release 1.2's search over 148,176 tap
choices found none that reaches 1.5 ns at fast (run records *Shift
stagger*, *Release 1.2* and *Release 1.3*).
