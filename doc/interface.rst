Vitebsk-RSMP interface
======================

Vitebsk-RSMP resamples detector frames onto a fixed sky grid and co-adds them
into four output tiles of 32 x 16 pixels, one tile per lane. This note gives
everything that is seen at the block's ports: the pixel stream with its frame
header, the tile stream, the frame sideband, the register ring and its
register map, resets and test control. The arithmetic that turns a stream into
tile values is defined in the plan (Processing).

Ports
-----

All ports except the ring are in the ``clk`` domain and are sampled on the
rising edge.

=================  ====  =====  =====================================================
Port               Dir   Width  Function
=================  ====  =====  =====================================================
``clk``            in    1      core clock, 115 MHz (8.695 ns)
``rst_n``          in    1      core reset, active low, asynchronous assertion
``pix_data``       in    64     four 16-bit samples a beat, sample 0 in bits 15:0
``pix_valid``      in    1      ``pix_data`` holds a beat
``pix_ready``      out   1      the block takes the beat in this cycle
``tile_data``      out   32     one normalized output pixel a beat
``tile_valid``     out   1      ``tile_data`` holds a pixel
``tile_ready``     in    1      the receiver takes the pixel in this cycle
``frame_start``    in    1      one-cycle pulse that announces a frame
``frame_done``     out   1      one-cycle pulse when a frame has been co-added
``ring_clk``       in    1      register ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``     in    1      ring reset, active low, asynchronous assertion
``ring_in``        in    1      serial ring input, ``ring_clk`` domain
``ring_out``       out   1      serial ring output, ``ring_clk`` domain
``test_mode``      in    1      scan test; static in every mode
``scan_en``        in    1      scan shift enable
``scan_in``        in    K      scan chain inputs, K = 4 x ``LANE_CHAINS`` + ``TOP_CHAINS``
``scan_out``       out   K      scan chain outputs
=================  ====  =====  =====================================================

``LANE_CHAINS`` and ``TOP_CHAINS`` are in ``rsmp_pkg``. Chains 0 to
``TOP_CHAINS``-1 belong to the top, and lane n owns the next ``LANE_CHAINS``
chains in order of n.

A transfer on ``pix_`` and ``tile_`` takes place in a cycle where valid and
ready are both high. Valid never waits for ready. Once ``tile_valid`` is high,
``tile_data`` and ``tile_valid`` hold until the transfer. ``pix_ready`` may
change in any cycle, whether ``pix_valid`` is high or not. The source may lower
``pix_valid`` or change ``pix_data`` before a transfer. Only the beat of a
transfer cycle is taken.

Frames
------

A frame is announced by ``frame_start`` and then carried on the pixel stream
as a header of 7 beats followed by the four lanes' windows. A frame is in
flight from its accepted ``frame_start`` to its ``frame_done``. At most two
frames are in flight, so that one frame resamples while the next one loads.
Each cycle with ``frame_start`` high is one announcement.

* ``frame_start`` is accepted when fewer than two frames are in flight. A frame
  whose ``frame_done`` pulses in the same cycle counts as finished.
* A ``frame_start`` with two frames in flight is dropped. The block sets
  ``STATUS.DROP`` and counts it in ``DROP_COUNT``. The source must not send the
  dropped frame's stream. ``pix_ready`` stays low while no accepted frame waits
  for its stream, so a source that sends it anyway stalls and corrupts nothing.
* The stream of an accepted frame may begin in the cycle after its
  ``frame_start``. Frames' streams follow each other in the order of their
  ``frame_start`` pulses with no gap or padding between them.
* ``frame_done`` pulses once every lane has written the frame's last
  accumulator update. Frames finish in order.

Frame header
^^^^^^^^^^^^

====  ======  ===========  ======================================================
Beat  Bits    Field        Format
====  ======  ===========  ======================================================
0     23:0    ``A11``      affine coefficient, signed, 21 fractional bits
0     47:24   ``A12``      affine coefficient, signed, 21 fractional bits
0     63:48   ``WEIGHT``   frame weight, unsigned, 15 fractional bits, at most 0x8000
1     23:0    ``A21``      affine coefficient, signed, 21 fractional bits
1     47:24   ``A22``      affine coefficient, signed, 21 fractional bits
1     48      ``FIRST``    first frame of a co-add
1     49      ``LAST``     last frame of a co-add
2     31:0    ``TU``       affine offset in x, signed, 16 fractional bits (pixels)
2     63:32   ``TV``       affine offset in y, signed, 16 fractional bits (pixels)
3+n   15:0    ``WX``       lane n window origin x, signed detector pixel
3+n   31:16   ``WY``       lane n window origin y, signed detector pixel
3+n   38:32   ``HEIGHT``   lane n window height in rows, 0 to 64
====  ======  ===========  ======================================================

Bits not listed are reserved and ignored. A ``HEIGHT`` above 64 is taken as
64. A ``WEIGHT`` above 0x8000 is used as given, but the overflow bound of the
plan (Number formats) then no longer holds.

A frame with ``FIRST`` set replaces each pixel's sums with its own
contribution. A frame with ``LAST`` set flushes the co-added tiles through the
tile stream after its update. A frame with both flags is a co-add of one
frame. The flags belong to the frame and apply to all four lanes.

Window stream
^^^^^^^^^^^^^

Lane n's window is ``HEIGHT`` rows of 64 samples, 16 beats a row, starting at
detector pixel (``WX``, ``WY``). Row r beat b carries samples 4b to 4b+3 of
window row r. After the header, the four windows are interleaved in units of
two beats (8 samples).

* One unit is beats 2k and 2k+1 of one lane, in lane order 0, 1, 2, 3, and
  then again from lane 0 with the next unit.
* A lane leaves the interleave after its last beat, and the remaining lanes
  continue in the same order without padding. A lane with height 0 sends no
  beats.
* A frame's stream therefore has 7 + 16 x (h0 + h1 + h2 + h3) beats.

Example with heights 22, 22, 22 and 24: 176 units of each of the four lanes in
turn, then the last two rows of lane 3 as 16 units of lane 3 alone.

Sample code 0xFFFF marks a bad pixel. Every other code is a valid unsigned
sample.

Tile stream
-----------

On a frame with ``LAST`` set, every lane's 512 pixels leave the block in the
order pixel p of lanes 0, 1, 2 and 3, then pixel p + 1, for p from 0 to 511.
Pixel p of a lane's tile is column p mod 32 and row p / 32. A co-add therefore
gives 2,048 beats. ``tile_data`` is the normalized value of the plan
(Normalization), a signed two's complement number with ``CONTROL.OUT_FRAC``
fractional bits, or the no-data code 0x8000_0000.

``tile_ready`` may stay low for any time. The lanes then stop their
accumulator updates of that frame, and loading of the next frame continues
until its rows meet the scoreboard.

Register ring
-------------

The ring is a serial line through every node of the chip's ring, one bit per
``ring_clk`` cycle. The block is one node. ``ring_out`` repeats ``ring_in``
delayed by exactly one ``ring_clk`` cycle, except for the bits that the node
answers. The line is 0 when idle.

A packet is 51 bits, sent first to last:

======  ======  ==============================================================
Bits    Name    Use
======  ======  ==============================================================
1       S       start bit, 1
1       W       1 for a write, 0 for a read
8       A       register address, most significant bit first
8       G       gap for the read access, sent as 0
32      D       data, most significant bit first; sent as 0 for a read
1       K       acknowledge, sent as 0
======  ======  ==============================================================

Packets are separated by at least two idle bits. The node answers packets
whose address has A[7:6] = 0. Other packets pass unchanged.

* Write: after the last data bit the node passes the write to the core, if the
  core is out of reset and no earlier transfer is still crossing. It then sends
  K = 1, else K as received. The register takes the value at most 3
  ``ring_clk`` cycles plus 4 ``clk`` cycles after the last data bit.
* Read: after the last address bit the node requests the register from the
  core. When the value has arrived by the first data bit, the node replaces D
  with it and sends K = 1. Otherwise D and K pass unchanged. The value returned
  is the register's value in one ``clk`` cycle between the last address bit
  and the first data bit.
* A write to a read-only or unused address is acknowledged and has no effect.
  A read of an unused address returns 0.

Register map
^^^^^^^^^^^^

Registers are 32 bits wide. Fields not listed read as 0.

=======  =================  ======  ===========  ===========================================
Address  Name               Access  Reset        Fields
=======  =================  ======  ===========  ===========================================
0x00     ``ID``             RO      0x5253_4D50  block identifier
0x01     ``CONTROL``        RW      0x0000_0008  3:0 ``OUT_FRAC``, output fractional bits; reads as written, used as 8 above 8
0x02     ``STATUS``         RW1C    0x0000_0000  0 ``DROP`` (sticky, write 1 to clear); 5:4 frames in flight (RO); 8 co-add set valid (RO)
0x03     ``DROP_COUNT``     RO      0x0000_0000  15:0 dropped ``frame_start`` pulses, wraps
0x04     ``MIN_WEIGHT``     RW      0x0000_0800  23:0 least weight sum that gives a value, unsigned (0.5)
0x05     ``FRAME_COUNT``    RO      0x0000_0000  frames finished since reset, wraps
0x08+n   ``TILE_ORIGIN``    RW      0x0000_0000  15:0 TX, 31:16 TY of lane n's tile on the sky grid, signed
0x10+k   ``DIST_U``         RW      0x0000_0000  23:0 distortion coefficient k of the x axis, signed, 8 fractional bits, at most 64 pixels
0x18+k   ``DIST_V``         RW      0x0000_0000  23:0 distortion coefficient k of the y axis, signed, 8 fractional bits, at most 64 pixels
=======  =================  ======  ===========  ===========================================

Coefficient k runs over the terms x², xy, y², x³, x²y, xy² and y³ (k = 0 to 6),
as in the plan (Mapping).

Time of effect
^^^^^^^^^^^^^^

``CONTROL``, ``MIN_WEIGHT``, ``TILE_ORIGIN``, ``DIST_U`` and ``DIST_V`` form
the configuration of a co-add. The block copies them into a co-add set when it
accepts the last header beat of a frame with ``FIRST`` set, or of any frame
while no set is valid (after a core reset). Every later frame of the co-add
uses that set, for mapping and for normalization, whatever is written to the
registers meanwhile. Two sets are kept, so a frame of the next co-add can load
while the last frame of the current one resamples and flushes. Software may
therefore write the next co-add's configuration once ``FRAME_COUNT`` has
counted the current co-add's first frame, since that frame's header was
accepted before it finished. A set stays valid until a core reset.

A write takes effect within the bound given under Register ring. The last data
bit of the last configuration write must therefore come at least that long
before the last header beat of the frame that is to copy it. A read of the
register after the writes guarantees this.

Shared resources
----------------

=====================================================  ==============================================================
Requests that meet                                     Outcome
=====================================================  ==============================================================
window refill and filter reads on one bank             reads have the bank in their six cycles of a pixel slot, refill in the seventh; a lane with no pixel to resample gives every cycle to refill
next frame's rows and rows still being resampled       a row is written only once no pixel of the current frame needs the slot that it goes to; the stream stalls meanwhile
pixel whose rows have not all arrived                  the lane waits for them
flush back-pressure (``tile_ready`` low)               a lane issues an accumulator read only when its flush path has room; nothing in flight is lost or stalled
``frame_start`` with two frames in flight              dropped and reported, as above
``frame_start`` in the cycle of a ``frame_done``       accepted if the finishing frame leaves fewer than two in flight
ring write and core update of one register             a drop in the cycle in which a write of 1 to ``STATUS.DROP`` takes effect leaves ``DROP`` set. The other fields that the core updates are read-only
ring access while the core is in reset                 not performed, K = 0
ring write and configuration copy in one cycle         the copy takes the value from before the write
=====================================================  ==============================================================

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. ``test_mode`` bypasses the synchronizers.

=================  ============================================================  ===========================================================================
Reset              Minimum length                                                Effect
=================  ============================================================  ===========================================================================
``rst_n``          4 ``ring_clk`` cycles (200 ns)                                clears the core: frames in flight, lanes, loader, mapper, normalizer, registers and co-add sets. SRAM contents are kept. The ring node refuses transfers and clears its end of the handshake. Ring packets pass unchanged.
``ring_rst_n``     at least 3 ``ring_clk`` cycles and at least 4 ``clk`` cycles  clears the ring node and the core's end of the handshake. Core registers keep their values. A write crossing at that moment is done once or not at all.
=================  ============================================================  ===========================================================================

* During ``rst_n`` and until it ends, ``pix_ready``, ``tile_valid`` and
  ``frame_done`` are low and ``frame_start`` is ignored (not counted as a drop).
* ``rst_n`` ends at the second rising edge of ``clk`` after its deassertion.
  From the next cycle every ``clk`` port works.
* ``ring_rst_n`` ends at the second rising edge of ``ring_clk`` after its
  deassertion. A packet whose start bit arrives after that is handled. The
  core is seen out of reset by the ring node at most 3 ``ring_clk`` cycles
  after ``rst_n`` ends.
* During ``ring_rst_n`` ``ring_out`` is 0. ``ring_rst_n`` resets the whole
  ring together, so ``ring_in`` is idle when it ends. A packet that is already
  on the line when the reset ends is not recognised correctly and may be
  taken as a new packet from its remaining bits.
* A core reset discards all frames in flight. A co-add can be continued after
  a reset by rewriting the configuration and sending frames without ``FIRST``:
  the first header after the reset makes a new co-add set, and the
  accumulators still hold the earlier frames' sums. A frame cut by the reset
  keeps its updates, flux and weight together, in the pixels that it has
  already written.

Test control
------------

=========  =============  ===========  ========  ============================================
Mode       ``test_mode``  ``scan_en``  ``clk``   Ring domain
=========  =============  ===========  ========  ============================================
func       0              0            8.695 ns  ``ring_clk``, 50 ns, asynchronous
capture    1              0            8.695 ns  on ``clk`` through ``rsmp_clock_mux``
shift      1              1            40 ns     on ``clk`` through ``rsmp_clock_mux``
=========  =============  ===========  ========  ============================================

* In capture the ring runs on ``clk``. Writes are performed and acknowledged,
  and reads pass unanswered (K = 0), because a read's value cannot arrive by
  the first data bit there.
* In shift ``clk`` is high for at least 19.75 ns and at most 20.25 ns of each
  40 ns period at the pin. Shift timing and the stagger separation hold at
  both ends of that range.
* In shift mode the five shift groups (top, lanes 0 to 3) are clocked in that
  order on staggered edges, each a fixed delay after the last.
* ``scan_en`` changes only while ``clk`` is held low, with at least 40 ns of
  low ``clk`` before and after the change. Edges are still travelling through
  the stagger delay lines for up to about 22 ns after ``clk`` stops.
* Scan ports have a quarter of the period on each side of the clock (10 ns
  in shift). A lane's ``scan_in`` passes a lockup latch in the top group
  that is open while ``clk`` is low, so each lane takes the bit that the
  tester set one cycle earlier, whatever its stagger delay.
* Each ``scan_out`` comes from the last flop of its chain.
* In shift each ``scan_out`` changes after its own group's edge, so its
  window at the pins follows that group's clock. The group's rising edge
  reaches its flops in these windows, in ns after the rising edge at the
  ``clk`` pin (stagger separation check, release 1.3 run; falling edges one
  high time later). The bits are 0 to 22 for the top group and 23 + 8n to
  30 + 8n for lane n:

  ======  ================  ================  ================
  Group   Slow              Typical           Fast
  ======  ================  ================  ================
  top     3.132 to 4.066    1.934 to 2.509    1.262 to 1.662
  lane 0  7.243 to 8.286    4.432 to 5.078    2.919 to 3.345
  lane 1  11.178 to 12.633  6.845 to 7.745    4.528 to 5.123
  lane 2  15.079 to 16.947  9.222 to 10.372   6.097 to 6.858
  lane 3  18.892 to 21.162  11.541 to 12.936  7.627 to 8.549
  ======  ================  ================  ================

  Each group's ``scan_out`` bits change no earlier than that group's mean
  arrival after a rising edge at ``clk`` and have settled 10 ns before the
  same arrival after the next edge.
* SRAMs are disabled while ``scan_en`` is high, so shifting keeps their
  contents.
