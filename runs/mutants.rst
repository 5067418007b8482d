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
