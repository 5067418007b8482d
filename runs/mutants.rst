Mutants
=======

``signoff run signoff/rsmp_top.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic.

First draw (420 s on 6 cores): both bars passed, with seven survivors.

=====  ===========================================================  ===============================================================
No.    Mutant                                                       Answer
=====  ===========================================================  ===============================================================
6      window bank ``memory_enable`` stuck at 1 (``A_MEN``)         the shift run now drives a frame through the ports during the burst, which catches the same fault on the accumulator; a window bank's contents are rewritten by every frame before they are read, so this one cannot show at the ports
20     a delay cell's input inverted inside ``rsmp_shift_stagger``  zero-delay simulation cannot tell a tap from the undelayed clock; the stagger is kept out of the draw (``[[mutants.keep]]``) and measured by the stagger separation script
25     a group's shift select inverted                              as 20; the select only chooses between two clocks that are equal without delays
27     a co-add set register without reset                          every set is copied at the first header after a reset before any use, so its reset value never shows
98     lane 2's ``acc_offered`` without reset                       reset_core now resets during a stalled flush, with ``clk`` running and with ``clk`` stopped; the flop still clears, because the lane leaves reset two edges after the reset synchronizer releases, and it loads the already cleared ``acc_valid`` on those edges
102    the loader's ``lane_open[1]`` inverted                       ``edges`` now has frames with lane 0 at height 0 and one with every height 0; caught (watchdog hang)
109    the flush-job queue popped every cycle                       ``coadd_switch`` now has three one-frame co-adds with different ``MIN_WEIGHT`` and a stall that queues two jobs; caught
=====  ===========================================================  ===============================================================

Second draw, with the stagger kept out: both bars passed (3 of 3 items), with
four survivors: 6, 24 (the stagger chain's input to lane 0 inverted, a wire of
the same chain in ``rsmp_top``), 26 (the co-add set register, as 27) and 98.
These stay listed here as weaknesses of a zero-delay, functional bench.

Lane draw in the release 1.0 run
--------------------------------

The lane's sign-off draws its own 30 mutants (all modules) and 20 (control).
In the release run (run record *Release 1.0*) it caught 28 of 30 with 4
proved equivalent (93.3%, at least 85) and 18 of 20 in control (90%, at
least 70). The survivors, from the run's report:

=====  ========  ================================================================  ====================================================================
No.    Draw      Mutant                                                            Answer
=====  ========  ================================================================  ====================================================================
20     all       ``u_gather.delay_valid[2]`` stuck at 1 in the term of             equivalent by the sign-off command's own proof in the working
                 ``weight_load`` (``rtl/rsmp_gather.sv`` line 88)                  build's run of the same layout (PDR, proved after 9.4 s); in the
                                                                                   release run the same proof was still running at 10.8 s when the
                                                                                   command's CPU limit of 12 s stopped it, so it counts as a survivor
21     all       ``stage_valid[2] & stage_last[2]`` inverted in the coadder's      changes only when a pixel issues, never what is written: ``issue``
                 ``flush_pending`` (``rtl/rsmp_coadder.sv`` line 132)              already waits while stage 2 is valid, so the inverted term counts
                                                                                   one flush entry too many whenever stage 2 is empty and can only
                                                                                   add stall cycles. Run on the sign-off command's mutant bench:
                                                                                   ``workload`` 33,362 cycles with and without it (7.000 cycles a quad
                                                                                   either way), ``coadd_switch`` seed 3 53,028 against 53,017 cycles,
                                                                                   same tile beats. No requirement bounds the co-add's total cycles
                                                                                   beyond the quad rate, so no test catches it; listed as a miss
96     control   ``frm_done`` never reset (``rtl/rsmp_lane.sv`` line 341)          the flop keeps its value through a reset until the lane's next edge,
                                                                                   and in functional mode the reset synchronizer holds the band's done
                                                                                   pipe in reset past that edge, so no functional reset can show it.
                                                                                   Capture mode bypasses the synchronizer. ``reset_core`` now ends with
                                                                                   the 'done_reset' case in capture mode, which stops ``clk`` on lane
                                                                                   0's done pulse and resets the core. Caught after the release (next
                                                                                   section)
107    control   ``u_window.u_bank3.memory_enable`` stuck at 1                     a window bank's contents are rewritten by every frame before they
                                                                                   are read (as mutant 6 of the top's first draw)
=====  ========  ================================================================  ====================================================================

Mutants 21, 96 and 107 also survived in the working build's lane runs. The
mutant bench runs above used the binary that the release run's sign-off
built (``build/signoff/rsmp_lane-func/mutants/bench0``) with
``+signoff_mutant=N``, after the release run.

Core reset on a done pulse
--------------------------

Mutant 96 cannot be reached by a reset in functional mode. Its flop takes
the lane's internal done, which is low while the lane is in reset, at the
lane's first edge after ``rst_n`` falls. The band's done pipe shares the
synchronized core reset and stays in reset until the second edge after
``rst_n`` rises, so it never samples the stale value. With ``test_mode`` high
the synchronizer is bypassed. If ``clk`` is stopped low on the done pulse
through the whole reset, the done pipe then leaves reset at the same first
edge and counts a done for lane 0 that belongs to no frame. The next frame's
``frame_done`` then waits only for lanes 1 to 3.

The 'done_reset' case (``model/gen_cases.py``) now runs at the end of
``reset_core``, in capture mode. The verification note (Core reset on
a done pulse) gives the sequence. In short:

* lane 0's window has two rows more than the other lanes' windows, which no
  pixel reads, and the bench holds the frame's last beat back for 5,000
  cycles, so lane 0 finishes last;
* from lane 0's ``frm_done`` to ``frame_done`` the RTL has 4 cycles (two done
  pipe stages for lane 0, the lane count in ``rsmp_frame_ctrl`` and its
  ``frame_done`` register);
* a first frame measures 11 cycles from the edge that takes its last beat to
  ``frame_done``, so the bench stops ``clk`` on a second frame right after the
  edge 7 cycles past its last beat and resets the core;
* a one-frame co-add follows, whose ``frame_done`` must not come before its
  last beat, and whose 2,048 tile beats are compared.

The check that ``frame_done`` never comes before its frame's last stream beat
runs in every run, from the plan's rule that a lane's done waits for its last
window beat. The same sequence with ``test_mode`` left low was not run; the
reasoning above is why it cannot catch the mutant.

The runs with the case in place, from the checkout's top folder, each with an
output folder of its own (OUT)::

    signoff run signoff/rsmp_lane.toml --only bench,mutants -j 4 --out OUT
    OUT/mutants/bench0/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
        +test=reset_core +seed=3 +period_ns=8.695 +signoff_mutant=96
    signoff run signoff/rsmp_top.toml --only bench -j 4 --out OUT

The mutant bench's lines for ``reset_core`` with mutant 96::

    done_reset: last beat to frame_done 11 cycles, to lane 0's done edge 7
    done_reset: core reset at 1186984.9 ns, clk stopped after the edge 7 cycles past the last beat
    BENCH FAIL at 1222097.7 ns: frame_done of frame 7 before its last stream beat
    case done_reset: 2048 tile beats compared, 1 frame after the reset
    BENCH FAIL: 1 errors

==============================  ==========================================================================
Run                             Result
==============================  ==========================================================================
lane bench and mutants          bench 13 of 13 items pass. Mutants 93.3% (28 of 30, 4 proved equivalent,
                                at least 85) and 95% in control (19 of 20, at least 70), 7 min 20 s with
                                a layout build beside it. Mutant 96 is caught by ``reset_core``.
                                Survivors 20, 21 and 107 stay as above (20 as in the release run, its
                                proof unfinished within the command's CPU limit)
mutant bench, mutant 96         BENCH FAIL with ``frame_done of frame 7 before its last stream beat``;
                                the co-add's 2,048 tile beats still match
mutant bench, no mutant         BENCH PASS (same command without ``+signoff_mutant``)
top bench                       14 of 14 items pass, all ten runs BENCH PASS, 73 s
==============================  ==========================================================================
