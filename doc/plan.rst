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
``rsmp_sync``, ``rsmp_reset_sync``, ``rsmp_clock_mux``, ``rsmp_shift_stagger``
and ``rsmp_lockup``.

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

f0 to f3 are the node values relative to the lane's window origin. The row is
then stepped by forward differences, exactly, with 26 fractional bits::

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

The stepping itself adds no error. The node values carry the rounding of Y2,
Y3 and the Horner steps: a few units of 2^-16 pixel from the affine part, and
about 2^-15 pixel for each pixel of distortion coefficient, through Y2 and Y3.
Lagrange extrapolation from nodes 0, 8, 16 and 24 to pixel 31 amplifies node
errors by at most 12.3 (the sum of the basis magnitudes at 31/8), where nodes
four pixels apart would amplify them by 34,000. With distortion coefficients
up to 16 pixels the model measures at most 0.0013 pixel against the exact
cubic, and 0.004 pixel at 64 pixels, so we limit every distortion coefficient
to 64 pixels (0x004000), which keeps the error under 1/8 of the 1/32 phase
step.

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
sum. Keeping the weight sum below 2^21, as the architecture asks, allows
2^21 / 6,929 = 302 frames. We set the largest co-add at 256 frames of weight
up to 1.0, which reaches 1,773,824 (84.6% of 2^21). The flux sum then stays
below 256 x 1.6919 x 65534 x 2^12 = 1.163 x 10^11, 21% of 2^39, so saturation
only acts on co-adds beyond the specified length or weights above 1.0.
