Vitebsk-RSMP plan
=================

Vitebsk-RSMP is the astrometric resampler and frame co-adder of a space
telescope's onboard image processor. For each detector frame, four identical
lanes each map the 512 pixels of their output tile (32 x 16 on the sky grid)
into a window of detector samples, filter the 6 x 6 neighbourhood with
Lanczos-3 weights, scale the result by the frame weight and add it into the
tile's accumulator. On the last frame of a co-add the sums are divided, flux
by weight, and the tiles leave the block. The block is built in IHP SG13G2 at
115 MHz. Its ports, registers and protocols are in the interface note; this
note defines the processing, the units and the physical plan.

Units
-----

=====================  ======================================================================
Unit                   Job
=====================  ======================================================================
``rsmp_top``           block top: band logic and four lane instances
``rsmp_lane``          hardened partition, placed four times (``u_lane0`` to ``u_lane3``, west to east)
``rsmp_window``        four 512x32 banks, bank write from the refill slot, circular row base
``rsmp_gather``        row addresses, alignment of the 8 read samples to the taps, bad-pixel mask
``rsmp_kernel_rom``    Lanczos-3 table, generated, symmetric half stored
``rsmp_hfilter``       ``TAPS`` multiply-accumulates a cycle and the good-tap weight sum
``rsmp_vfilter``       vertical pass over six row results and row weights
``rsmp_coadder``       frame-weight scale, accumulator read-modify-write, flush port
``rsmp_lane_ctrl``     pixel schedule, coordinate intake, row scoreboard, frame queue
``rsmp_tile_loader``   pixel port skid buffer, header decode, distribution to the lanes
``rsmp_mapper``        sky-to-window coordinates for every pixel of every lane
``rsmp_normalizer``    flux divided by weight, no-data code, tile port skid buffer
``rsmp_ring_node``     ring protocol in the ``ring_clk`` domain
``rsmp_regs``          registers and co-add sets in the ``clk`` domain
``rsmp_frame_ctrl``    frames in flight, per-frame parameters, ``frame_done``
=====================  ======================================================================

SRAMs, clock gates, synchronizers, clock muxes and the shift stagger sit behind
the wrappers ``rsmp_sram_512x32``, ``rsmp_sram_512x64``, ``rsmp_clock_gate``,
``rsmp_sync``, ``rsmp_reset_sync``, ``rsmp_sync_reset``, ``rsmp_clock_mux``,
``rsmp_shift_stagger`` and ``rsmp_lockup``.

Processing
----------

The processing below is exact. The reference model computes it with Python
integers, and the RTL must give the same bits. ``>>>`` is an arithmetic right
shift, so it rounds toward minus infinity. Unless a width is stated, a value
is an unbounded integer, and the RTL carries enough bits that no legal input
overflows.

Mapping
^^^^^^^

Pixel p of lane n has tile column i = p mod 32 and row j = p / 32. Its sky
position is X = TX_n + i, Y = TY_n + j, signed 16-bit integers from the
co-add set, which must not wrap. The normalized coordinates are x = X / 2^15
and y = Y / 2^15; the raw integers X and Y are used below.

For each lane and tile row the mapper forms the coefficients of a cubic in x,
for each axis. For the x axis (the y axis uses ``A21``, ``A22``, ``TV`` and
``DIST_V`` in the same places)::

    Y2 = (Y * Y) >>> 15
    Y3 = (Y2 * Y) >>> 15
    P3 = D[x3] << 8
    P2 = (D[x2] << 8) + ((D[x2y] * Y) >>> 7)
    P1 = (A11 << 10) + ((D[xy] * Y) >>> 7) + ((D[xy2] * Y2) >>> 7)
    P0 = TU + ((A12 * Y) >>> 5) + ((D[y2] * Y2) >>> 7) + ((D[y3] * Y3) >>> 7)

P values are detector pixels with 16 fractional bits. The cubic is evaluated by
Horner's rule at the four nodes i = 0, 8, 16 and 24 (X = TX_n + i)::

    H = ((P3 * X) >>> 15) + P2
    H = ((H  * X) >>> 15) + P1
    U = ((H  * X) >>> 15) + P0
    f = U - (WX << 16)

f0 to f3 are the node values relative to the lane's window origin. If any
node of a row lies 2,048 pixels or more from the window origin on either axis
(abs(f) >= 2^27), every pixel of that row is skipped, since no useful window
is that far from its tile. With the fields' own ranges the nodes of one row
differ by at most about 311 pixels, so such a row has no pixel within 1,300
pixels of the window and the rule never changes an output. It only bounds the
stepping registers (F 39 bits, E1 31, E2 and E3 halved to 15 and 6). Otherwise the row is stepped by forward
differences, exactly, with 26 fractional bits::

    D1 = f1 - f0
    D2 = f2 - 2 f1 + f0
    D3 = f3 - 3 f2 + 3 f1 - f0
    F  = f0 << 10
    E1 = 128 D1 - 56 D2 + 35 D3
    E2 = 16 D2 - 14 D3
    E3 = 2 D3

Pixel i of the row takes the current F, after which F += E1, E1 += E2 and
E2 += E3. These are the unit-step differences of the cubic through the four
nodes, so the stepping adds no error of its own. The integer tap position and
the phase are::

    XI = (F >>> 26) - 2        first tap column
    XP = (F >>> 21) & 31       phase in 1/32 pixel

and likewise YI and YP from the y axis. The pixel is skipped when XI < 0,
XI > 58, YI < 0 or YI > HEIGHT - 6, so that every tap lies inside the window.
A skipped pixel still does its accumulator update, adding zero.

The stepping itself adds no error, so a pixel's error against the exact map
(A11 X + A12 Y + TU plus the distortion terms, for the x axis) comes from the
floors above. The floors of Y2 and Y3 (below one and two units of 2^-15) and
the six floors of the coefficient products change only P0, P1 and P2, and the
stepping carries that change to every pixel unaltered. Through Y2 and Y3 the
change is below 2^-15 pixel for each pixel of the y² and xy² coefficients and
twice that for y³, and the six floors add less than 6 units of 2^-16 pixel.
The three Horner floors move a node within a range of 3 units that includes 0.
The stepping weighs the four nodes' errors with Lagrange weights whose
magnitudes sum to at most 12.3 (at pixel 31, against about 34,000 for nodes
one pixel apart) and whose positive part is at most 6.66. With every
distortion coefficient at most C pixels the error is therefore below 26 + 8C
units of 2^-16 pixel. That is 0.00235 pixel for C = 16 and 0.00821 pixel for
C = 64, about a quarter of the 1/32 phase step.

The largest error found by a search over legal inputs is 0.00213 pixel for
C = 16 and 0.00796 pixel for C = 64 (``model/mapping_error.py``, two minutes).
For each C the search sweeps the 256 sky rows, of all 65,536, with the largest
Y2 and Y3 floors, each with the tile at either end of the x range and 64
random draws of A11, A12 and the other coefficients, while the y², xy² and y³
coefficients are at C in magnitude with the signs that add their errors. It
also takes 2,000 tiles with A11, A12, the coefficients and the tile origin
random. Together that is 64,768 tile rows and about 1.2 million pixels that a
window can reach. Every distortion coefficient is limited to 64 pixels
(0x004000), the range for which these figures hold.

Mapper load: a lane row needs 14 multiplies for its coefficients (Y2, Y3 and
six an axis) and 24 for its nodes, 38 in all. A frame has 64 lane rows, so
2,432 multiplies against 3,584 cycles at ``TAPS`` = 6: one pipelined multiplier
of 40 x 17 bits is 68% busy.

Kernel
^^^^^^

The Lanczos-3 kernel is L(t) = sinc(t) sinc(t / 3) for abs(t) < 3, else 0,
with sinc(t) = sin(pi t) / (pi t). Phase p (0 to 31) has six taps, tap k
covering column XI + k with weight L(p / 32 + 2 - k). The table holds signed
weights with 12 fractional bits (14-bit words), computed in double precision
for p = 0 to 16:

* w_k = round(4096 L(p / 32 + 2 - k) / S), with S the sum of the six weights
  and round half away from zero;
* the remainder 4096 - sum(w_k) is added to tap 2 for p < 16, and split
  equally between taps 2 and 3 for p = 16;
* phases 17 to 31 mirror phases 15 to 1: w[p][k] = w[32 - p][5 - k].

Each phase sums to exactly 4096. ``rsmp_kernel_rom`` is generated from this
rule by its script and stores phases 0 to 16.

Filter
^^^^^^

s[r][k] is the window sample at row YI + r and column XI + k, and g[r][k] is 1
unless that sample is 0xFFFF. With horizontal weights w_x = w[XP] and vertical
weights w_y = w[YP]::

    H_r = sum over k of g[r][k] w_x[k] s[r][k]
    G_r = sum over k of g[r][k] w_x[k]
    Q_r = H_r >>> 10
    V   = sum over r of w_y[r] Q_r
    W   = sum over r of w_y[r] G_r

V is flux in sample units with 14 fractional bits, and W the good-tap weight
with 24 fractional bits (1.0 = 2^24). Because Lanczos-3 has negative lobes, W
can be small or negative when taps are bad. A pixel with W < 2^23 (0.5) is
dropped for this frame and adds zero, like a skipped one.

Co-add
^^^^^^

With the frame weight ``WEIGHT`` (c, 15 fractional bits)::

    flux_inc   = (c * V) >>> 17         sample units, 12 fractional bits
    weight_inc = (c * W) >>> 27         weight units, 12 fractional bits

or both zero for a skipped or dropped pixel. On a frame with ``FIRST`` the sums
become the increments. On other frames they become the old sums plus the
increments. The flux sum saturates at -2^39 and 2^39 - 1, and the weight sum
at 2^23 - 1. The accumulator word holds flux in bits 63:24 and weight in bits
23:0.

Normalization
^^^^^^^^^^^^^

On a frame with ``LAST`` the new sums also go to the normalizer. With flux
sum F, weight sum M, f = ``OUT_FRAC`` (above 8 taken as 8) and the co-add
set's ``MIN_WEIGHT``:

* if M < ``MIN_WEIGHT`` or M = 0, the pixel's value is the no-data code
  0x8000_0000;
* otherwise q = floor(abs(F) 2^f / M), limited to 2^25 - 1, and the value is
  q for F >= 0 and -q for F < 0.

Number formats
^^^^^^^^^^^^^^

=====================  ============  ==========  ============================
Quantity               Width         Fraction    Range
=====================  ============  ==========  ============================
sample                 16 unsigned   0           0 to 65534, 0xFFFF bad
kernel weight          14 signed     12          -0.14 to 1.0
row flux Q_r           20 signed     2           ±1.7 x 65535
flux V                 36 signed     14          ±1.7 x 65535
weight W               28 signed     24          -1.7 to 1.7
frame weight c         16 unsigned   15          0 to 1.0
flux sum               40 signed     12          saturating
weight sum             24 signed     12          0 to 2^23 - 1, saturating
output                 32 signed     0 to 8      ±(2^25 - 1), or 0x8000_0000
=====================  ============  ==========  ============================

The largest good-tap weight of one pixel is the sum of the positive products
of the 2-D kernel. At phase 1/2 on both axes that is about 1.2718² + 0.2718²,
and 1.6919 with the table's rounded weights (every negative tap bad). One
frame at c = 1.0 therefore adds at most 1.6919 x 2^12 = 6,929 to the weight
sum. Keeping the weight sum below 2^21, which leaves the 24-bit field four times its need, allows
2^21 / 6,929 = 302 frames. The largest co-add is set at 256 frames of weight
up to 1.0, which reaches 1,773,824 (84.6% of 2^21). The flux sum then stays
below 256 x 1.6919 x 65534 x 2^12 = 1.163 x 10^11, 21% of 2^39, so saturation
only acts on co-adds beyond the specified length or weights above 1.0.

Lane partition ports
--------------------

Every lane input and output is registered inside the lane next to its pin, and
every pin is on the lane's south edge. Widths follow from the processing above.

=================  ====  ===============  ===========================================================
Port               Dir   Width            Function
=================  ====  ===============  ===========================================================
``clk``            in    1                core clock (the lane's group clock at the top)
``rst_n``          in    1                reset, asserted asynchronously, released synchronously by the top
``win_valid``      in    1                a window beat
``win_ready``      out   1                the lane takes the beat
``win_row``        in    6                window-relative row of the beat, 0 to 63
``win_beat``       in    4                beat within the row, 0 to 15
``win_data``       in    64               four samples
``map_valid``      in    1                a pixel coordinate
``map_ready``      out   1                the lane takes the coordinate
``map_x``          in    11               10:5 XI, 4:0 XP
``map_y``          in    11               10:5 YI, 4:0 YP
``map_skip``       in    1                the pixel is skipped
``frm_start``      in    1                one-cycle pulse: the next frame's parameters
``frm_weight``     in    16               frame weight c
``frm_height``     in    7                window height, 0 to 64
``frm_first``      in    1                ``FIRST``
``frm_last``       in    1                ``LAST``
``frm_done``       out   1                one-cycle pulse: the frame's last accumulator update is written
``acc_valid``      out   1                flushed sums of one pixel
``acc_ready``      in    1                the normalizer takes them
``acc_flux``       out   40               flux sum
``acc_weight``     out   24               weight sum
``test_mode``      in    1                scan test
``scan_en``        in    1                scan shift enable
``scan_in``        in    ``LANE_CHAINS``  chain inputs
``scan_out``       out   ``LANE_CHAINS``  chain outputs
=================  ====  ===============  ===========================================================

The lane sees frames in order. ``frm_start`` comes before any of the frame's
window beats or coordinates, and at most two frames are open in a lane, from
``frm_start`` to ``frm_done``. The beats of a frame arrive in row order, all of
them before the next frame's. Coordinates arrive in pixel order, 512 a frame.
A lane writes every pixel's accumulator word in every frame, and on a frame
with ``LAST`` it offers the new sums on ``acc_`` in pixel order, issuing the
accumulator read only when its flush path has room.

* ``acc_ready`` is registered at the lane's pin, so the lane drives
  ``acc_valid`` for one cycle at a time. A word moves in a cycle with
  ``acc_valid`` and ``acc_ready`` both high; a word not taken is offered again
  two cycles later. One transfer every two cycles is far above the one a
  pixel slot needs.
* ``frm_done`` pulses once the frame's last accumulator write is done and its
  last window beat has been taken, so a frame whose pixels never read its
  bottom rows cannot finish while its stream still arrives.
* The lane's base row starts at physical row 0 after reset. The current
  frame's rows are released when its last pixel has finished reading.
* A skipped pixel takes its full slot but reads no bank. Refill takes the
  slot's refill cycles, and every cycle while no pixel is being processed.
* The lane holds a 4-entry coordinate queue, a 4-entry increment queue
  between the filters and the co-adder (which bounds the pixels in flight)
  and a 2-entry flush queue.

Window banking and schedule
---------------------------

Sample column c of window row r sits in column pair q = c / 2, bank q mod 4,
word (r' x 8 + q / 4), half (c mod 2) (half 0 in bits 15:0), where r' is the
physical row: the frame's base row plus r, modulo 64. Each frame's base follows
the previous frame's base plus its height. Any six consecutive columns lie in
four consecutive pairs and so in four distinct banks, and one cycle reads a
whole row of taps. Beats 2k and 2k + 1 of a row fill word k of all four banks.

At ``TAPS`` = 6 a pixel takes a slot of 7 cycles: six reads of rows YI to
YI + 5 and one refill cycle, which writes one two-beat unit into all four
banks. At ``TAPS`` = 3 each row takes two cycles and a pixel 14, with two
refill cycles. ``TAPS`` of 4 or 5 also needs two cycles a row, so only 3 and 6
are useful. The lanes together give four output pixels per 7 cycles at
``TAPS`` = 6 and per 14 at ``TAPS`` = 3, while the stream brings each lane one
unit per 8 cycles.

A row scoreboard in each lane holds a pixel until its six rows have arrived and
holds the loader off a physical row until no pixel of the current frame needs
it. A frame's rows can load during the previous frame while the two heights fit
in 64 rows; the nominal geometry needs about 22 rows, and windows up to 32 rows
keep the full rate.

Accumulator timing
------------------

A pixel's accumulator read request is issued in cycle t, the SRAM is read at
the next edge, its data is registered at t + 2 where the 40-bit and 24-bit adds
happen, the write is issued at t + 3 and written at the edge that ends it.
Read request to write-back is therefore 4 cycles against the bound of 6, and a
pixel's write lands before the lane's next read 7 cycles later, so no bypass is
needed. An assertion in ``rsmp_coadder`` and a formal proof hold the bound.

The SRAM needs its inputs held for up to about 1 ns after the edge at the slow
corner, so the co-adder changes them only at rising edges of ``clk``:

* The address and write-data registers have no reset.
* The co-adder takes the core reset from ``rsmp_sync_reset``, two plain
  flops that pass its assertion two edges after ``rst_n`` asserts, and
  clears enable and write at the edge after that. A write-back under way
  when ``rst_n`` asserts therefore completes at its own word with its own
  data, and later ones do not take place. In test mode the
  co-adder takes ``rst_n`` directly.
* Each pixel carries its frame's first and last flags through the co-adder,
  so a write-back never reads the frame table, which the reset clears at any
  moment.
* The enable and the two reset flops stay out of the scan chains and clear
  while ``scan_en`` is high, so that shifted data cannot write the SRAM when
  ``clk`` restarts after a shift.
* An assertion in ``rsmp_coadder`` checks at every rising edge that each SRAM
  input still holds the value that the previous edge loaded.

Size
----

The plan is a lane of about 36,000 cells and a top of about 36,000 at ``TAPS`` = 6,
buffers and tie cells aside. The requirements' first estimates (about 18,000
and 13,000) left out the scan flops' muxing, the band's 240-bit accumulation
stages and the top's control registers, which the first synthesis counted.
The specification's limits plan 36,000 for the lane and 26,000 for the top,
and sign-off accepts up to 1.5 times that.

=======  ===========  ===========  =================  ====================
Level    Planned      Limits       First synthesis    Sign-off's count
=======  ===========  ===========  =================  ====================
lane     36,000       36,000       35,791             35,772
top      36,000       26,000       35,942             35,876
=======  ===========  ===========  =================  ====================

Sign-off's count is its ``logic_cells`` figure on the routed design of the
second closure round (lane of commit 3e04325, top of commit 835e754). Its
``synth_cells`` figure, which keeps buffers and ties, reads 45,356 for the
lane and 35,878 for the top.

Floorplan
---------

Utilization here is standard-cell area at the start of placement, scan flops
included, over the core area less the SRAMs and their halos. The sizes below
come from the first synthesis (runs, first synthesis) and are redone by the
floorplan script from each new netlist.

Lane
^^^^

======================================  ==================
Quantity                                Value
======================================  ==================
cells, buffers and ties aside           35,791
flops (all become ``sg13g2_sdfrbp_1``)  2,716
standard-cell area after scan swap      486,550 um2
rows needed at 52%                      935,700 um2
SRAMs (four 512x32, one 512x64)         469,000 um2
======================================  ==================

The lane is 969.6 um wide, which the block's width sets (below), and its
height follows from the rows that 52% needs: 1,568.7 um, for 935,262 um2 of
rows and 52.0% at the start of placement. The width holds the two bank
columns (191.3 um each with 20 um halos) and a centre column of about 540 um.

* The accumulator sits unrotated on the north edge with its pins facing
  south. Its 64 data pins span 784 um, so a full-width strip of rows (60 um)
  between it and the bank columns holds its data registers and the co-adder.
* Banks 0 and 1 are stacked on the west edge (R90) and banks 2 and 3 on the
  east edge (R270), turned so that their pins face the centre column, where
  the gather and filters sit.
* Every pin is on the south edge in the order of ``flow/lane/pin_order.txt``:
  test, window, coordinates, clock and reset in the centre, frame and flush.
* Signals use Metal2 to Metal5, and the supply pins are on TopMetal1.

Block
^^^^^

The four lanes stand in a row on the north edge, west to east, with 39.8 um
channels, so the block is 4 x 969.6 + 3 x 39.8 = 3,998 um wide and 2,000 um
high (2:1). The band below the lanes is 431 um high and 1.72 mm2, which the
top's own logic needs: 35,944 cells with 8,336 flops, 824,000 um2 of cells,
48% of the band's rows.

A lane 900 um wide, as first estimated, would be 1,690 um high for the same
rows; a 2:1 block around four of them (3,720 x 1,860 um) would leave a band of
only 170 um, half of what the top's cells need. Widening the lanes to 969.6 um
lowers them to 1,569 um and gives the band its 431 um.

* Pixels enter on the west edge and the tile leaves on the east edge, both at
  band height. Ring, frame sideband, test ports and ``clk``/``rst_n`` (centre)
  are on the south edge.
* The loader runs along the band from west to east, the mapper sits at its
  centre, the ring node, registers and frame control at the south edge
  centre, and the normalizer at the east end.
* Band paths are flop to flop, with a register stage about every millimetre
  (west pins to lane 3 and lane 0 to the normalizer run about 3.3 mm).

Power
-----

Supply enters through twelve taps on TopMetal2, three a rail on each of the
north and south edges at 1/6, 1/2 and 5/6 of the width. TopMetal2 runs
horizontally and carries only power, with a wide strap along each of the
north and south edges that the taps feed; TopMetal1 runs vertically in the
band and the channels.

The IR limit is 2% at 1.25 times each peak workload, so 1.6% at the
workload's own power. It is split 0.6% for the lane and 1.0% for the top,
both at the slow corner (1.08 V), since the drops of the two levels add.

* Over the lane row the vertical current runs in the lanes' own TopMetal1
  straps, fed from the north edge strap at their north ends and from the band
  at their south ends. The lane's sign-off drop is therefore judged with
  sources only at those ends.
* A strap of width w at pitch p over a lane of height H, fed at both ends,
  with the lane's current I spread evenly, drops I p R_s H / (8 w W) at its
  middle (R_s = 0.021 ohm per square for TopMetal1, W the lane width). The
  lane's TopMetal1 straps are 4.4 um wide at a 27 um pitch, which keeps 0.6%
  (6.5 mV) up to about 216 mA, against an estimate of 213 mW at placement.
  The 27 um pitch also puts a VDD strap over every turned bank's supply pins.
* Metal1 rails carry current to the straps; Metal5 straps cross the
  accumulator's Metal4 supply pins, and via stacks reach the banks' pins.
* TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they
  run side by side for more than 50 um (the kit's TM2.bR).

Clocking
--------

``clk`` enters at the centre of the south edge. A trunk of placed buffers
runs to the band centre and feeds one shared stagger chain with a tap for
each of the five shift groups, in the order top, lane 0, lane 1, lane 2 and
lane 3. Each group has its own clock select (``rsmp_shift_stagger``) that
takes the undelayed trunk in func and capture modes and its tap in shift
mode. The lane branches end at the lanes' ``clk`` pins, centred on their south
edges, and the top branch feeds the top's own tree, which is balanced to the
lanes' pin-to-flop latency.

Functional budget, measured flat through the hierarchy at the slow corner:

==========================  ==========
Part                        Insertion
==========================  ==========
trunk to band centre        1.2 ns
group select                0.4 ns
lane tree, pin to flop      1.8 ns
margin                      1.7 ns
target                      5.1 ns
==========================  ==========

Skew is held within 0.6 ns, of which the lane trees take 0.3 ns, the
balance of the top tree to the lanes 0.2 ns and the trunk branches 0.1 ns.

Shift stagger
^^^^^^^^^^^^^

Both edges of the shift clock draw current, so the groups' rising and
falling edges must be 1.5 ns apart at the flops. The requirements state this
target, as all their targets, at the slow corner (1.08 V, 125 C). The plan
aims higher, at 1.5 ns at every corner with 5% derates, and sizes the chain
for that aim below; the stagger check judges the requirement and reports
the aim beside it. With one shared chain, neighbouring groups differ by one step and
the chain up to the earlier tap is common to both, so the separation is one
step early-derated, less the intra-group skew in shift (about 0.3 ns) and the
derate on the two branch trees after the taps (about 0.1 ns at the fast
corner)::

    0.95 s_fast - 0.3 - 0.1 >= 1.5      so  s_fast >= 2.0 ns

Separate delay lines per group would not close: the derate then acts on the
whole of each line, and lane 3's line against lane 2's at the fast corner
leaves 7.2 x 0.95 - 5.4 x 1.05 = 1.17 ns before skew.

The last group's rising edge must lead the top group's falling edge by
1.5 ns at the slow corner as well. That edge comes earliest at the least high
time of the shift clock, 19.75 ns (interface note, Test control). The spread
of four steps, late-derated, is therefore at most 19.75 - 1.5 - 0.3 =
17.95 ns, that is 4.49 ns a step. The ratio of slow to fast delay sets the
choice of cell (delays of a chain of eight, read from the kit's Liberty with
OpenSTA, 0.1 ns input slew):

=========================  ===========  ===========  =======
Cell                       Slow, each   Fast, each   Ratio
=========================  ===========  ===========  =======
``sg13g2_dlygate4sd3_1``   0.597 ns     0.253 ns     2.35
``sg13g2_dlygate4sd1_1``   0.223 ns     0.094 ns     2.38
``sg13g2_buf_1``           0.094 ns     0.042 ns     2.24
``sg13g2_inv_1``           0.045 ns     0.021 ns     2.12
=========================  ===========  ===========  =======

A step of delay gates at 2.0 ns fast becomes 2.0 x 2.35 x 1.05 = 4.94 ns slow,
over the 4.49 ns allowed. Buffers give 2.0 x 2.24 x 1.05 = 4.70 ns, also
over. Inverters give 2.0 x 2.12 x 1.05 = 4.45 ns in the table above, so
each step is built from pairs of ``sg13g2_inv_1``
(``rsmp_pkg::STAGGER_STEP_PAIRS``).

Placed, with wires, a pair measures 0.1055 ns slow and 0.0451 ns fast, a
ratio of 2.34 (stagger separation script on the placed top, runs, stagger).
At 48 pairs the slow spread was 21.3 ns late-derated, so lane 3's rising edge
fell after the top group's falling edge; at most 40 pairs fit the slow
corner. The design uses 40 pairs: 1.80 ns fast (1.71 ns early-derated) and
4.43 ns slow late-derated, a spread of 17.7 ns against the 17.95 ns
allowed. The fast corner then keeps 1.5 ns only
if the branches after the taps are balanced within 0.1 ns and the groups'
own skew in shift stays within about 0.15 ns at the fast corner (the lane
tree measures 0.147 ns there), so the margin at both corners is a few tens of
picoseconds. The separation is judged after the tree is built.

Measured flat on the routed layout of release 1.0, the slow corner missed
the requirement by 0.096 ns (top group's fall against lane 3's rise) and the
fast corner the aim by 0.229 ns (top group's rise against lane 0's). The
first depends only on lane 3's tap and the second only on the top-to-lane-0
step, so release 1.1 keeps the chain and takes lane 2's select from 38 pairs
into its step and lane 3's from 35, chosen by the stagger check's search.
That meets the requirement at slow with 1.728 ns and leaves the aim at
1.933 ns typical and 1.271 ns fast, where the 40 pairs ahead of lane 0 set
the gap; lengthening that step would cost about 0.7 ns of the slow lead (run
record *Shift stagger*). From release 1.2 the taps are part of the RTL
(``STAGGER_TAP_PAIRS`` in ``rsmp_top``). Each earlier step's tail still
drives the next step, and lane 3's step ends at its tap.

``scan_en`` may only change with ``clk`` held low for 40 ns before and after,
which covers the 18 ns that the last edge spends in the chain.

Scan
^^^^

Every flop is a scan flop (``sg13g2_sdfrbp_1``). Chains never leave their
group and hold at most 400 flops. The tester launches ``scan_in`` on the
undelayed ``clk``; lane n's chain heads sit up to four steps (18 ns at the
slow corner) later, which would take the new bit instead of the current one.
Each lane's ``scan_in`` therefore passes a lockup latch in the top group that
is open while ``clk`` is low, so every ``scan_in`` is taken in the top group
and timed from the top group's mean clock arrival. Each ``scan_out`` comes
from its chain's last flop and is timed from its own group's clock in shift;
lane 3's changes about 19 ns into the 40 ns cycle at the slow corner, which
leaves the tester 20 ns.

In shift mode the SDC creates a generated clock at each group's select and
declares functional paths between flops of different groups false. The flops
check setup and hold on D whatever ``scan_en`` is, and those paths, clocked up
to 18 ns apart, cannot close. The lockup latches' paths stay timed. A
structural check that no chain crosses a group and the scan flush cover the
exception.
