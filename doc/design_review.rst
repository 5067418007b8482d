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

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 20 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Whole rows sent to one lane at a time starve the other lanes' refill slots: 4 pixels per 7.8 to 12 cycles
     - critical
     - Windows interleaved in 2-beat units, 4-beat landing buffer a lane
     - bench ``workload``, ``FIGURE quad_cycles`` at 22 and 32 rows
     - pass, 7.000 both
   * - R2
     - 830 x 1,330 um lane starts at 63% with 3,000 scan flops
     - critical
     - Outline sized from flops x 69 um2 plus other cells, redone from the first synthesis
     - first synthesis count, floorplan check utilization
     - pass, 52.0%
   * - R3
     - A skipped pixel with no update hangs the flush and leaks the previous co-add's sums
     - critical
     - Flags belong to the frame; every pixel does its read-modify-write in every frame, adding zero when skipped
     - bench ``edges`` (skips on first and last frames), ``flush_stall``
     - pass
   * - R4
     - Masked Lanczos weight goes negative (-0.495 for a central 2 x 2 cluster at phase 1/2)
     - major
     - Pixels with good-tap weight below 0.5 are dropped for the frame; no-data code below ``MIN_WEIGHT``
     - bench ``badpix``
     - pass
   * - R5
     - 40-bit flux overflows at 30% of the weight range
     - major
     - Largest co-add 256 frames at weight 1.0; flux and weight sums saturate
     - bench ``saturate``
     - pass
   * - R6
     - One shared multiplier cannot feed the mapper (157% busy)
     - major
     - Nodes four a row with Horner's rule and exact forward differences: 2,432 multiplies a frame, one multiplier 68% busy
     - bench ``workload`` (mapper never stalls the lanes)
     - pass, 0 starved cycles
   * - R7
     - Functional paths between shift groups miss hold by up to 8 ns
     - major
     - Generated clock per group in shift; inter-group functional paths false in shift only
     - signoff timing in ``shift``, chain check
     - lane pass; top: setup and hold met in shift, func and capture at every corner (release 1.3 run, commit a8f30ec, sign-off passes)
   * - R8
     - A reset of one domain alone replays the last ring write
     - major
     - Either reset clears both ends; the node refuses transfers while the core is in reset; ``rst_n`` at least 4 ``ring_clk`` cycles
     - bench ``reset_core``, ``reset_ring``, ``reset_both``
     - pass
   * - R9
     - ``scan_en`` changed while edges are in the delay lines gives a spurious or lost shift edge
     - major
     - ``scan_en`` changes only after 40 ns of low ``clk``, before and after
     - bench ``shift``, scan flush (``make check-flush``)
     - pass, 55 chains on the final netlists
   * - R10
     - Half of the accumulator's data pins lie over the bank columns
     - major
     - Full-width standard-cell strip under the accumulator
     - placed timing of the accumulator loop, floorplan check
     - pass, lane signed off
   * - R11
     - Top IR cannot carry current north-south with horizontal TopMetal2
     - major
     - Lane TopMetal1 straps carry the vertical current, fed at both ends; the lane's run is fed only there
     - signoff ``ir`` at lane (end-fed) and top (twelve taps)
     - lane pass, 0.148% (func), 0.052% (shift); top pass, 0.155% (func), 0.066% (shift, with the lane's shift report), release 1.3 run
   * - R12
     - Stagger sized with the wrong slow/fast ratio puts lane 3 1.1 ns from the top group's falling edge
     - major
     - Shared chain of inverter pairs, 40 a step (placed ratio 2.34); branches balanced within 0.1 ns; lane 2's and lane 3's selects take the chain 38 and 35 pairs into their steps (a metal-only ECO in release 1.1, in the RTL since release 1.2)
     - stagger separation script (``make check-stagger`` for the requirement at slow, ``make check-stagger-aim`` for the plan's aim at every corner)
     - requirement (slow): pass, 1.650 ns at 19.75 ns high and 1.822 ns at 20.25 ns (2.060 ns at 20 ns in release 1.2, 1.728 ns in release 1.1, 1.404 ns in release 1.0). Plan's aim at every corner: open, 1.257 ns fast and 1.923 ns typical, the top group against lane 0 (release 1.3 run, flat on both levels' SPEF)
   * - R13
     - Scan ports timed from one mean arrival over five groups
     - major
     - Every ``scan_in`` taken in the top group (lockup latches ahead of the lanes, see S1) and timed from its mean arrival; in shift each lane's ``scan_out`` timed from its own group's clock
     - signoff timing in ``shift`` (``sdc``, ``clocks``, ``slack``)
     - top: ``sdc`` and port skew pass
   * - R14
     - Band paths of 3.3 mm understated as 1.7 mm
     - minor
     - A pipeline stage about every millimetre
     - placed timing at the slow corner
     - pass, +0.005 ns placed
   * - R15
     - Chain-tail lockup latches delay lane 3's ``scan_out`` to 39 ns
     - minor
     - No chain crosses a group; ``scan_out`` from the last flop
     - chain check, shift timing of scan ports
     - pass, lane 8 x 340, top 23 x 363

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 20 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Lane 3's chain head captures 16 ns after the tester changes ``scan_in``, so it takes the next bit; timing against the group's own delayed clock hides it
     - major
     - A lockup latch in the top group, open while ``clk`` is low, ahead of each lane's ``scan_in``, so every ``scan_in`` is taken on the undelayed group's clock
     - scan port script (``make check-scan-ports``), signoff timing in ``shift``, scan flush
     - flush pass; sign-off's shift timing passes; the scan port script, which launches ``scan_in`` at the pins, failed by 2.773 ns slow and 1.232 ns fast in releases 1.0 and 1.1 and passes at every corner in the release 1.2 and 1.3 runs, in 1.3 at both ends of the shift clock's high time (see T1)
   * - S2
     - Separate delay lines cannot keep 1.5 ns between lanes 2 and 3 with 5% derates (1.17 ns before skew)
     - major
     - One shared chain with a tap per group, step 2.0 ns fast
     - stagger separation script (``make check-stagger``, ``make check-stagger-aim``)
     - lanes 2 and 3, pessimism removed: 1.285 ns fast, 3.222 ns slow; least gap of all pairs 1.650 ns slow (pass) and 1.257 ns fast (aim open) (release 1.3 run, 19.75 ns high)
   * - S3
     - Tile origins written for the next co-add are used by the last frame of the current one, or not yet by the first frame of the next
     - major
     - Configuration copied into a co-add set at the first frame's header; two sets kept
     - bench ``coadd_switch``
     - pass
   * - S4
     - Unequal window heights leave the stream format open; a wrong guess misaligns every later frame
     - major
     - A lane leaves the interleave after its last beat; no padding
     - bench ``edges`` (heights 22, 22, 22, 24 and 0)
     - pass

Release 1.2
-----------

Before the base-layer respin of release 1.2, a change to the scan inputs'
clocking was worked through by a reviewer who had only the requirements and
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 20 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - ``scan_in`` launched on the edge at the block's pins reaches the lockup latches before they close at the tree's full insertion (hold -2.773 ns slow, -1.232 ns fast in release 1.1)
     - major
     - Reviewed first: a capture latch open while ``clk`` is high ahead of each lockup latch. Hold at the pins then passes by about 17 ns, but each load's first bit would have to be on ``scan_in`` at the last falling edge before the load, which the interface does not ask and the scan flush does not do, so it was not taken. Adopted: the plan's clocking stays, each ``scan_in`` gets delay cells ahead of its first latch or flop until hold is met from the pins at both corners, and the latch-to-lane setup check, which that delay shortens outside shift, is false in func and capture (every chain head takes D there, shown by ``make check-scan-inputs``)
     - ``make check-scan-ports`` (pins, three corners), ``make check-scan-inputs``, scan flush, signoff timing in every mode
     - release 1.2 run (commit e470b56, clean checkout of 8abf496): scan ports pass at every corner on the final databases (hold into the latches at least 1.626 ns slow, 0.989 ns typical, 0.662 ns fast; latch to lane 3's heads 4.817 ns slow), all 355 delay cells in the final netlist, ``check-scan-inputs`` and the flush pass, and signoff timing passes in every mode (setup at the latches' D in shift +3.639 ns slow) (run record *Release 1.2*). The first 1.2 run (e522092) passed the same checks, but sign-off read 0 ns of setup at the latches' D in func and capture (borrowing), which commit 8abf496 makes false outside shift; before it, the working build had failed after its ECO (-2.034 ns slow), whose setup repair swapped the delay cells for buffers (run record *Release 1.2 respin, working build*). In release 1.3 two top chains begin in the ring domain, which the tree stage had sized with ``test_mode`` low only (first 1.3 run: hold -2.031 ns slow at chains 12 and 13); the stage now sizes with ``test_mode`` high too, and the release 1.3 run passes at every corner at both high times with 400 delay cells (hold into the latches at least 1.309 ns slow, 0.528 ns fast) (run record *Release 1.3*)
