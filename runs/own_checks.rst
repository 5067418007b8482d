Own checks on the routed design
===============================

The project's own checks (``flow/checks.mk``) cover what the sign-off command
does not measure. Results on the routed lane and top (commit 1a5b62d's
databases):

Flat timing (``make check-flat``): both levels' final netlists, the top's
SPEF and each lane's SPEF under its instance, one session a mode and corner.

=========  ======  =====================  =====================
Mode       Corner  Setup WNS / TNS (ns)   Hold WNS / TNS (ns)
=========  ======  =====================  =====================
func       slow    -0.152 / -3.303        -0.111 / -0.466
func       fast    +0.852 / 0             -0.058 / -0.410
capture    slow    -0.095 / -0.095        -2.413 / -39.25
capture    fast    +0.852 / 0             -1.072 / -22.74
shift      slow    +6.781 / 0             -2.152 / -38.73
shift      fast    +8.573 / 0             -0.961 / -22.46
=========  ======  =====================  =====================

Flat insertion in func is 3.183 to 3.791 ns at the slow corner (target 5.1)
with 0.607 ns of skew (target 0.6, missed by 7 ps), and 0.265 ns of skew at
the fast corner; 8,235 top and 10,864 lane register clock pins are counted.
The worst setup path is the core reset's recovery into lane 1's reset tree
(one ``sg13g2_buf_1`` driving 0.287 pF), which the top's own run cannot see
because the lane's ``rst_n`` pin is no endpoint there. The flat skew is
larger than the top flow's 0.38 ns because the lanes' views carry the
``clk`` port's driving cell into the insertion that the top tree was
balanced to, as the flat early path inside lane 3 shows (1.1 ns against
1.5 ns in the lane's own run). The check was seen to fail on a missing SPEF
and on a lane SPEF with a tenth of its nets left out.

Scan flush (``make check-flush``): the full flat design in Icarus with the
kit's cell models and functional SRAMs, shifting a distinct 16-bit LFSR
sequence through each of the 55 chains at 40 ns, with ``scan_en`` changed
only after 40 ns of low ``clk``. Every chain delivered its pattern after its
length from the chain lists (363 and 362 in the top, 340 and 339 in the
lanes). The simulation gives every flop and latch 0.1 ns of clock-to-output
and each stagger inverter 0.05 ns (a 4 ns step), and models no other delay,
so it shows connectivity and the lockup latches' effect but not setup or
hold; with zero delays top chains 4 to 13 lose bits, as expected of a
staggered clock without delays. The check was seen to fail on netlists with
two chains' scan inputs swapped (top and lane).
