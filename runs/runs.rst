Runs
====

One line a run that decided something; the record named in the first column
has the details. Timing is setup at the slow corner and hold at the fast
corner, 5% derates and 0.26/0.05 ns uncertainty; "ideal" means before the
clock tree. Area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 10 10 10 8 8 12

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - lane_placement, 900 um outline
     - lane
     - placement, ideal
     - +0.353
     - 0
     - n/a
     - n/a
     - n/a
     - 486,550
   * - lane_placement, 969.6 um outline
     - lane
     - placement, ideal
     - +0.442
     - 0
     - n/a
     - n/a
     - n/a
     - 486,550
   * - lane_trial_route
     - lane
     - detailed route trial
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 486,550
   * - top_placement, first
     - top
     - placement, ideal
     - -11.271
     - -7,157
     - -16.271
     - n/a
     - n/a
     - 2,030,000
   * - top_placement, second
     - top
     - placement, ideal
     - -1.162
     - -84.9
     - +0.039
     - n/a
     - n/a
     - 824,224
   * - top_placement, third
     - top
     - placement, ideal
     - +0.005
     - 0
     - +0.038
     - n/a
     - n/a
     - 876,232
   * - stagger, 48 pairs
     - top
     - placement, ideal
     - separation -1.435 slow, +1.007 fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_placement, lane views
     - top
     - placement, ideal
     - +0.041
     - 0
     - -0.212
     - n/a
     - n/a
     - 880,853
   * - top_back_end, tree
     - top
     - clock tree
     - 0.000
     - 0
     - +0.019
     - n/a
     - n/a
     - 989,539
   * - top_back_end, global route
     - top
     - global route
     - -0.024
     - -0.025
     - -0.222
     - 0
     - n/a
     - 989,539
   * - lane back end, final
     - lane
     - routed, extracted
     - +0.464
     - 0
     - +0.052
     - 0
     - 0
     - 540,421
   * - stagger, 40 pairs after the tree
     - top
     - clock tree
     - gap 1.639 slow, 1.034 fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_routed
     - top
     - routed, extracted
     - -0.095
     - -0.095
     - -0.111 slow, -0.060 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, tree (b3a1b05)
     - top
     - clock tree
     - 0.000
     - 0
     - +0.030 slow, +0.036 fast
     - n/a
     - n/a
     - 1,035,251
   * - stagger, ring domain balanced (b3a1b05)
     - top
     - clock tree
     - gap 2.154 slow, 0.916 fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_closure, global route (680a074)
     - top
     - global route
     - -0.030
     - -0.030
     - -0.293 slow, -0.091 fast
     - 0
     - n/a
     - n/a
   * - top_closure, routed (06d5694)
     - top
     - routed, ECO, sign-off
     - -0.067
     - -0.067
     - -0.033 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, second round, tree (835e754)
     - top
     - clock tree
     - 0.000
     - 0
     - +0.034 slow, +0.036 fast
     - n/a
     - n/a
     - 1,035,970
   * - top_closure, second round, global route (835e754)
     - top
     - global route
     - -0.046
     - -0.070
     - -0.299 slow, -0.127 fast
     - 0
     - n/a
     - n/a
   * - top_closure, second round, routed (835e754)
     - top
     - routed, ECO on stored guides, extracted
     - +0.046
     - 0
     - +0.092 slow, +0.043 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, ECO clock-driver sizing (406f829, reverted)
     - top
     - routed, ECO, extracted
     - +0.069
     - 0
     - -0.006 slow, -0.024 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, third round, first ECO run (scan_in held at the pins, withdrawn)
     - top
     - routed, ECO on sign-off's parasitics, extracted
     - -2.321
     - -71.411
     - +0.098 slow, +0.017 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, third round (a47326b)
     - top
     - routed, ECO on sign-off's parasitics, signed off in func
     - +0.022
     - 0
     - +0.075 slow, +0.007 fast
     - 0
     - 0 router markers
     - 1,046,557
   * - top_closure, third round, second ECO round (tried, not adopted)
     - top
     - routed, two ECO rounds, extracted
     - -0.176
     - -0.333
     - +0.114 slow, +0.046 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, third round, second pass (635a570)
     - top
     - routed, ECO on sign-off's parasitics, signed off in both power modes
     - +0.006
     - 0
     - +0.068 slow, +0.0045 fast
     - 0
     - 0 router markers
     - 1,046,697
   * - top_closure, fourth round, span sizing at the third round's margins (bf96c86)
     - top
     - routed, ECO on sign-off's parasitics, extracted
     - -0.115
     - -0.231
     - +0.044 slow, -0.005 fast
     - 0
     - 0 router markers
     - n/a
   * - top_closure, fourth round (9219fde)
     - top
     - routed, ECO on sign-off's parasitics, signed off in both power modes (SIGNOFF PASS)
     - +0.081
     - 0
     - +0.057 slow, +0.0015 fast
     - 0
     - 0 router markers
     - 1,047,340
   * - release_1_0, lane (d684228, clean checkout)
     - lane
     - rebuilt from RTL, signed off in both power modes (SIGNOFF PASS)
     - +0.228
     - 0
     - +0.165 slow, +0.049 fast
     - 0
     - 0 router markers
     - 538,423
   * - release_1_0, top (d684228, clean checkout)
     - top
     - rebuilt from RTL, signed off in both power modes (SIGNOFF PASS)
     - +0.081
     - 0
     - +0.057 slow, +0.0015 fast
     - 0
     - 0 router markers
     - 1,047,337
   * - respin_1_2, lane (working build, twelve threads)
     - lane
     - routed with 165 margin diodes, signed off in both power modes (SIGNOFF PASS)
     - +0.114
     - 0
     - +0.139 slow, +0.044 fast
     - 0
     - 0 router markers
     - 539,321
   * - respin_1_2, top, first ECO (working build)
     - top
     - ECO stopped after its full reroute (fanout report reader)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - respin_1_2, top (working build, twelve threads)
     - top
     - routed, ECO'd; every sign-off check passes but record (figures differ from 1.1's)
     - +0.248
     - 0
     - +0.121 slow, +0.045 fast
     - 0
     - 0 router markers
     - 986,803
   * - release_1_2, lane, first run (e522092, clean checkout, twelve threads)
     - lane
     - signed off in both power modes (SIGNOFF PASS); same final.def as the working build
     - +0.114
     - 0
     - +0.139 slow, +0.044 fast
     - 0
     - 0 router markers
     - 539,321
   * - release_1_2, top, first run (e522092, clean checkout, twelve threads)
     - top
     - signed off in neither power mode (SIGNOFF FAIL: electrical, one net's slew 2.613 ns against 2.507 ns at slow)
     - 0 (a lockup latch's D); +0.186 on register paths
     - 0
     - +0.107 slow, +0.041 fast
     - 0
     - 0 router markers
     - 992,321
   * - release_1_2, lane (8abf496, clean checkout, twelve threads; released as e470b56)
     - lane
     - signed off in both power modes (SIGNOFF PASS); same final.def as the first run
     - +0.114
     - 0
     - +0.139 slow, +0.044 fast
     - 0
     - 0 router markers
     - 539,321
   * - release_1_2, top (8abf496, clean checkout, twelve threads; released as e470b56)
     - top
     - signed off in both power modes (SIGNOFF PASS), ECO slew repair to 40% under the limit
     - +0.289
     - 0
     - +0.119 slow, +0.042 fast
     - 0
     - 0 router markers
     - 993,032
   * - release_1_3, lane, first run (393c186, clean checkout, twelve threads)
     - lane
     - signed off in both power modes (SIGNOFF PASS)
     - +0.124
     - 0
     - +0.144 slow, +0.030 fast
     - 0
     - 0 router markers
     - 528,266
   * - release_1_3, top, first run (393c186, clean checkout, twelve threads)
     - top
     - signed off in both power modes (SIGNOFF PASS); own scan port check failed (-2.031 ns hold at two chain heads in the ring domain)
     - +0.159
     - 0
     - +0.108 slow, +0.024 fast
     - 0
     - 0 router markers
     - 1,001,879
   * - release_1_3, lane (70aed7b, clean checkout, twelve threads)
     - lane
     - signed off in both power modes (SIGNOFF PASS)
     - +0.080
     - 0
     - +0.092 slow, +0.031 fast
     - 0
     - 0 router markers
     - 528,502
   * - release_1_3, top (70aed7b, clean checkout, twelve threads; SDC of e0d36a3)
     - top
     - signed off in both power modes (SIGNOFF PASS); first failed at 70aed7b (capture setup -0.028 ns) and at 9acfd6d (crossings, constrained); own flat check fails one path (hold -0.014 ns, capture, fast)
     - +0.104
     - 0
     - +0.136 slow, +0.016 fast
     - 0
     - 0 router markers
     - 1,014,333
   * - release_1_3, top hold ECO (e87ec74 on the routed top of 70aed7b; SDC of e0d36a3)
     - top
     - signed off in both power modes (SIGNOFF PASS); frozen against the routed top; every own check passes but the stagger aim
     - +0.104
     - 0
     - +0.170 slow, +0.020 fast
     - 0
     - 0 router markers
     - 1,014,348
