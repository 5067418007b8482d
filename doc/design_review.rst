Vitebsk-RSMP design review
==========================

The plan was checked before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. A
second round covered the scan, clock and frame boundaries again. Each finding
below was fixed in the plan. The last columns name the test or run that
covers it and its result.

First round
-----------

=====  ================================================================  ========  ================================================================  =================================================  ==========
ID     Failing case                                                      Severity  Fix                                                               Covered by                                         Result
=====  ================================================================  ========  ================================================================  =================================================  ==========
R1     Whole rows sent to one lane at a time starve the other lanes'    critical  Windows interleaved in 2-beat units, 4-beat landing buffer a lane  bench ``workload``, ``FIGURE quad_cycles`` at 22   pending
       refill slots: 4 pixels per 7.8 to 12 cycles                                                                                                     and 32 rows
R2     830 x 1,330 um lane starts at 63% with 3,000 scan flops           critical  Outline sized from flops x 69 um2 plus other cells, redone from   first synthesis count, floorplan check             pending
                                                                                   the first synthesis                                               utilization
R3     A skipped pixel with no update hangs the flush and leaks the      critical  Flags belong to the frame; every pixel does its read-modify-write  bench ``edges`` (skips on first and last frames),  pending
       previous co-add's sums                                                       in every frame, adding zero when skipped                          ``flush_stall``
R4     Masked Lanczos weight goes negative (-0.495 for a central 2 x 2   major     Pixels with good-tap weight below 0.5 are dropped for the frame;  bench ``badpix``                                   pending
       cluster at phase 1/2)                                                        no-data code below ``MIN_WEIGHT``
R5     40-bit flux overflows at 30% of the weight range                  major     Largest co-add 256 frames at weight 1.0; flux and weight sums      bench ``saturate``                                 pending
                                                                                   saturate
R6     One shared multiplier cannot feed the mapper (157% busy)          major     Nodes four a row with Horner's rule and exact forward             bench ``workload`` (mapper never stalls the        pending
                                                                                   differences: 2,432 multiplies a frame, one multiplier 68% busy    lanes)
R7     Functional paths between shift groups miss hold by up to 8 ns     major     Generated clock per group in shift; inter-group functional paths  signoff timing in ``shift``, chain check          pending
                                                                                   false in shift only
R8     A reset of one domain alone replays the last ring write           major     Either reset clears both ends; the node refuses transfers while   bench ``reset_core``, ``reset_ring``,              pending
                                                                                   the core is in reset; ``rst_n`` at least 4 ``ring_clk`` cycles    ``reset_both``
R9     ``scan_en`` changed while edges are in the delay lines gives a    major     ``scan_en`` changes only after 40 ns of low ``clk``, before and   bench ``shift``, scan flush                        pending
       spurious or lost shift edge                                                  after
R10    Half of the accumulator's data pins lie over the bank columns     major     Full-width standard-cell strip under the accumulator             placed timing of the accumulator loop, floorplan   pending
                                                                                                                                                     check
R11    Top IR cannot carry current north-south with horizontal           major     Lane TopMetal1 straps carry the vertical current, fed at both     signoff ``ir`` at lane (end-fed) and top           pending
       TopMetal2                                                                    ends; the lane's run is fed only there                            (twelve taps)
R12    Stagger sized with the wrong slow/fast ratio puts lane 3 1.1 ns   major     Step of 2.0 ns fast from inverter pairs (ratio 2.12); spread at   stagger separation script                          pending
       from the top group's falling edge                                            most 18.2 ns slow
R13    Scan ports timed from one mean arrival over five groups           major     Scan ports timed against the undelayed ``clk`` with lockup        signoff timing in ``shift``                        pending
                                                                                   latches ahead of the lanes (see S1)
R14    Band paths of 3.3 mm understated as 1.7 mm                        minor     A pipeline stage about every millimetre                           placed timing at the slow corner                   pending
R15    Chain-tail lockup latches delay lane 3's ``scan_out`` to 39 ns    minor     No chain crosses a group; ``scan_out`` from the last flop         chain check, shift timing of scan ports            pending
=====  ================================================================  ========  ================================================================  =================================================  ==========

Second round
------------

=====  ================================================================  ========  ================================================================  =================================================  ==========
ID     Failing case                                                      Severity  Fix                                                               Covered by                                         Result
=====  ================================================================  ========  ================================================================  =================================================  ==========
S1     Lane 3's chain head captures 16 ns after the tester changes       major     Scan ports timed against the undelayed ``clk``; a lockup latch,   signoff timing in ``shift``, scan flush            pending
       ``scan_in``, so it takes the next bit; timing against the                    open while ``clk`` is low, ahead of each lane's ``scan_in``
       group's own delayed clock hides it
S2     Separate delay lines cannot keep 1.5 ns between lanes 2 and 3     major     One shared chain with a tap per group, step 2.0 ns fast           stagger separation script                          pending
       with 5% derates (1.17 ns before skew)
S3     Tile origins written for the next co-add are used by the last     major     Configuration copied into a co-add set at the first frame's       bench ``coadd_switch``                             pending
       frame of the current one, or not yet by the first frame of the               header; two sets kept
       next
S4     Unequal window heights leave the stream format open; a wrong      major     A lane leaves the interleave after its last beat; no padding      bench ``edges`` (heights 22, 22, 22, 24 and 0)     pending
       guess misaligns every later frame
=====  ================================================================  ========  ================================================================  =================================================  ==========
