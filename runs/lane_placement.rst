Lane placement
==============

The lane flow (``make lane``) was first run with the first
estimated outline, 900 um wide, and then with the width that the block's
floorplan needs.

=================  ====================  =====================
Figure             900 um outline        969.6 um outline
=================  ====================  =====================
die                900.0 x 1,689.7 um    969.6 x 1,568.7 um
rows at start      934,309 um2           935,262 um2
utilization        52.1%                 52.0%
setup WNS (slow)   +0.353 ns             +0.442 ns
setup TNS (slow)   0                     0
=================  ====================  =====================

Timing is at the slow corner with ideal clocks, 5% derates and 0.26 ns of
setup uncertainty. The worst path in both runs is the ``rst_n`` recovery to
the window's write-data registers; the worst register-to-register path is the
vertical filter's flux product (+0.76 ns)::

    u_vfilter.product_flux_low[24]_reg/D (sg13g2_sdfrbp_1)    8.085    7.325    0.761 (MET)

Why the outline changed: at 900 um the lane is 1,690 um high, and a 2:1
block around four of them leaves a band of 170 um for the top's 824,000 um2
of cells. At 969.6 um the lane is 1,569 um high and the band 431 um.

The first run also showed that 2,716 flops do not fit 6 chains of 400; the
floorplan check failed on it, and ``LANE_CHAINS`` went to 8 (at most 340
flops a chain).

The floorplan check was seen to fail on a broken copy of the placed DEF
(clock pin moved north, bank 0 turned to face west, blockages removed)::

    FAIL u_window.u_bank0.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist R270) has its pins facing W, not the centre (E)
    FAIL pin clk is on the N edge, not S
    FAIL lane: 7 rule failures

and the flow's own stops on an SDC name that matches nothing
(``STA-366 port 'test_mod' not found``), on missing output delays
(``68 unconstrained endpoints``), on overlapping banks
(``FLW-0006 ... overlap``) and on a bank left off the grid
(``PSM-0069 Check connectivity failed on VDD``).
