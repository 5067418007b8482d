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
96     control   ``frm_done`` never reset (``rtl/rsmp_lane.sv`` line 341)          the flop keeps its value through a reset and takes its proper one
                                                                                   at the first edge after; it shows only if reset falls in the one
                                                                                   cycle of a done pulse (or the flop powers up at 1) and the top's
                                                                                   done pipe samples it. ``reset_core`` with seeds 3, 6, 7 and 8 on
                                                                                   the mutant bench passed. A test that resets the core on lane 0's
                                                                                   done pulse is not written; listed as a miss
107    control   ``u_window.u_bank3.memory_enable`` stuck at 1                     a window bank's contents are rewritten by every frame before they
                                                                                   are read (as mutant 6 of the top's first draw)
=====  ========  ================================================================  ====================================================================

Mutants 21, 96 and 107 also survived in the working build's lane runs. The
mutant bench runs above used the binary that the release run's sign-off
built (``build/signoff/rsmp_lane-func/mutants/bench0``) with
``+signoff_mutant=N``, after the release run.
