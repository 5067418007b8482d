Vitebsk-RSMP verification
=========================

The reference model (``model/rsmp_model.py``) computes the processing of the
plan with Python integers. Its case generator (``model/gen_cases.py``) writes
the stimulus and the expected tile stream of each bench run into
``tests/cases/``, and the files are committed with it. The top-level testbench
(``tb/rsmp_tb.sv``) drives the block from those files and compares every
output beat.

Case files
----------

Each case NAME has three files of hexadecimal words, one word a line, read by
``$readmemh``.

``NAME.cmd.hex``, 80-bit commands, executed in order by the bench:

===========  ===========  ===============  ================================================
Opcode       Bits 71:64   Bits 63:0        Action
(79:72)
===========  ===========  ===============  ================================================
0x01         address      31:0 value       ring write; the bench repeats the packet until K = 1
0x02         address      31:0 value       ring read; the bench checks D and K = 1
0x03         0            31:0 beats       queue a frame whose stream is the next ``beats`` words of ``NAME.pix.hex``
0x04         0            31:0 count       wait until ``count`` ``frame_done`` pulses have been seen since the case began
0x05         0            31:0 count       wait until ``count`` tile beats have been received
0x06         0            0                checkpoint: all queued frames finished; the run's own action goes here (a reset, a shift burst)
0x00         0            31:0 beats       end: wait for all queued frames and for ``beats`` tile beats in all, then stop
===========  ===========  ===============  ================================================

The bench's frame driver runs beside the command list. It sends each queued
frame's ``frame_start`` when fewer than two frames are in flight, then its
stream, so that ring commands after a 0x03 overlap the frames already queued.

``NAME.pix.hex``, 64-bit pixel stream beats of all frames in order, headers
included.

``NAME.tile.hex``, 32-bit expected tile beats in order.
Testbench
---------

The testbench ``rsmp_tb`` instantiates ``rsmp_top`` as ``dut`` and touches it
only at its ports. It is written from the interface note and the plan, and it
takes every expected value from the case files. Verilator builds it with
``--binary --timing``. Each run is selected by ``+test=NAME``, and
``+seed=N`` seeds the random gaps, stalls and reset points. ``clk`` takes its
period from ``+period_ns``. ``ring_clk`` runs at 50 ns with a seeded phase
offset, so its edges walk through every phase of ``clk``.

All ``clk`` port activity is decided at the falling edge for the next rising
edge. Outputs are registered, so the bench knows at that point whether a
transfer will take place, and it needs no sampling delays.

Drivers and monitors
^^^^^^^^^^^^^^^^^^^^

* The command list of a case is executed in order. Ring writes are repeated
  until K = 1 (at most 64 packets). Ring reads must return K = 1 and the
  expected D.
* The ring driver sends one 51-bit packet at a time, on the falling edge of
  ``ring_clk``, with three idle bits between packets. It reads each bit back
  from ``ring_out`` one cycle later.
* The frame driver keeps the queue of frames from the case. It pulses
  ``frame_start`` whenever fewer than two frames are in flight, counting a
  frame as finished in the cycle of its ``frame_done``. It then sends the
  frame's beats, which may start in the next cycle. The beat count in the
  command must match the header heights. In the 'done_reset' part of the core
  reset run it holds each frame's last beat back for 5,000 cycles.
* The tile monitor compares every tile beat, in order, with the case's
  expected tile file, and reports the beat, lane, pixel, column and row of a
  mismatch. After the end command it waits 300 cycles and checks that no
  extra beat arrives. For 300 cycles after a reset that hit a flush, any
  tile beat is an error.
* A watchdog fails the run after 40,000 cycles without progress while frames
  or tile beats are outstanding, and after 40 ms of simulated time in any
  case.

Protocol checks
^^^^^^^^^^^^^^^

The checks below run in every run, from the end of the first reset.

* ``pix_valid`` and ``pix_data`` hold until the transfer.
* ``pix_ready`` is low in every cycle where no accepted frame waits for its
  stream, which includes the cycle after a frame's last beat and the cycle
  after a dropped ``frame_start``.
* Once ``tile_valid`` is high, it and ``tile_data`` hold until the transfer.
* ``frame_done`` is never high in two consecutive cycles and never pulses with
  no frame in flight.
* ``frame_done`` of a frame never comes before the frame's last stream beat
  has been taken, because a lane's done waits for its last window beat (plan,
  Lane partition ports).
* ``pix_ready``, ``tile_valid`` and ``frame_done`` are low during ``rst_n``
  and up to the second rising edge of ``clk`` after it ends. ``ring_out`` is 0
  during ``ring_rst_n``. In capture mode the synchronizers are bypassed, and
  the reset ends with ``rst_n``.
* No output carries an unknown value once its reset has ended (``tile_data``
  whenever ``tile_valid`` is high).
* On every ring packet the S, W, A and G bits come back unchanged, and D
  comes back unchanged on writes and on reads without K. ``ring_out`` is 0 on
  an idle line. Packets to another node's address are not answered.
* At the end of every case, ``STATUS`` shows no frame in flight,
  ``STATUS.DROP`` and ``DROP_COUNT`` match the dropped pulses, and
  ``FRAME_COUNT`` matches the ``frame_done`` pulses since the last core reset.

Runs
^^^^

===================================  ======================================================================================
Run                                  Checks
===================================  ======================================================================================
``+test=workload``                   the 22-row and the 32-row co-add at full rate (no stream gaps, ``tile_ready`` high); the throughput and peak-window figures
``+test=edges +seed=1``              window-edge skips in first and last frames, frames with heights (0, 22, 0, 24) and (0, 0, 22, 22) and one with every height 0 inside a co-add, 64-row windows and a ``HEIGHT`` above 64, with 10% stream gaps and short ``tile_ready`` stalls
``+test=badpix +seed=1``             bad-pixel clusters and whole bad kernels, drops on either side of ``MIN_WEIGHT``, with the same gaps and stalls
``+test=saturate +seed=1``           saturated edges at phase 1/2 over the largest co-add (256 frames of six-row windows)
``+test=coadd_switch +seed=3``       two co-adds back to back, the second's configuration written while the first is in flight; one extra ``frame_start`` with two frames in flight, then ``STATUS.DROP`` = 1, ``DROP_COUNT`` = 1, ``STATUS.DROP`` cleared by writing 1, and the tiles unchanged; then three one-frame co-adds with different ``MIN_WEIGHT`` and ``OUT_FRAC``, where a 2,500-cycle ``tile_ready`` stall from 20 beats before the end of the first one's tiles makes the third flush wait behind two others
``+test=flush_stall +seed=2``        four ``tile_ready`` stalls of 1,000 to 4,000 cycles during the flush and 30% stream gaps
``+test=reset_core +seed=3``         core reset alone; a core reset in each of two cycles of a flush held back by ``tile_ready``, and one more with ``clk`` stopped, each followed by the 'short' case; then the 'resume' case with a core reset at its checkpoint; then the 'done_reset' case in capture mode with a core reset on lane 0's done pulse; then ring writes against a core reset before their last data bit, and core resets spread over a clk cycle during resampling
``+test=reset_ring +seed=4``         ring reset alone; then the 'short' case
``+test=reset_both +seed=5``         both resets together; both again during a flush held back by ``tile_ready``, then the 'short' case
``+test=shift``                      the 'resume' case with a scan shift burst at its checkpoint, during which a frame of the 'short' case is sent
===================================  ======================================================================================

A reset run works as follows, with every reset at its minimum length from the
interface note (Resets):

#. From a random start, with random values in the configuration registers and
   the 'short' case's frames streaming, the reset is applied during a ring
   write.
#. The first cycle after the reset carries an access. After a core reset,
   ``frame_start`` arrives in the first cycle and the frame must be taken and
   finished. After a ring reset, the start bit of a read arrives in the first
   cycle that the interface note allows.
#. Every register is read back against the model of the register map. A core
   reset restores the defaults, while a ring reset keeps the values.
   ``FRAME_COUNT`` and ``DROP_COUNT`` are checked as well, and ``frame_start``
   pulses during the reset must not count as frames or drops.
#. A ring write is hit by the reset at every ``clk`` cycle from 0 to 27 after
   its last data bit, at a random fraction of the cycle, which covers the
   crossing to the core and the acknowledge back. After a core reset the
   register holds its default, unless the write was acknowledged after the
   reset ended. After a ring reset alone it holds the old or the new value.
   The next write, sent in the first allowed cycle, must land, and a later
   read shows that the hit write was not replayed on top of it.
#. For a core reset, a write and a read sent entirely inside a longer reset
   must get K = 0 and leave the register at its default.
#. The 'short' case then runs and must give exactly its tiles. In the ring
   reset run it follows a plain reset. Where the run has a core reset, the
   reset before it hits a flush: the 'short' frame runs with ``tile_ready``
   held low until every lane keeps offering a flushed word that the
   normalizer cannot take, and the reset comes 200 cycles after
   ``tile_valid`` rises. A word not taken is offered in every second cycle,
   so the core reset run repeats this at 201 cycles. No tile beat may arrive
   after such a reset before the next case's own flush.
#. The core reset run then hits the flush a third time at 200 cycles, with
   ``clk`` stopped low from before ``rst_n`` falls until after it rises, which
   the interface note allows. Only the two edges of the reset synchronizer
   then fall inside the reset. ``pix_ready``, ``tile_valid`` and
   ``frame_done`` must be low before ``rst_n`` rises, and the 'short' case
   must again give exactly its tiles.
#. The core reset run then resets the core on lane 0's ``frm_done`` pulse,
   as described below.
#. 22 ring writes to ``MIN_WEIGHT`` follow, each with ``rst_n`` falling at a
   point of the two ``ring_clk`` cycles before the edge that takes its last
   data bit, spread evenly. Every one must come back with K = 0 and leave
   the register at its default. In every reset run, a write whose last data
   bit comes after ``rst_n`` falls and before the reset ends fails the run if
   it gets K = 1.
#. Last, 16 core resets fall at points spread evenly over one ``clk`` cycle
   while the lanes resample the 'short' case, each lane writing an
   accumulator word about one cycle in seven. The assertion
   ``acc_pins_held`` in ``rsmp_coadder`` fails the run if an accumulator
   input then changes between rising edges.

The shift run stops ``clk`` low, raises ``test_mode`` and then ``scan_en``
with at least 40 ns of low ``clk`` around each change, and shifts 1,200 cycles
at 40 ns. Every ``scan_in`` bit carries the pattern 0011, so each flop
toggles in half of the cycles. The first frame of the 'short' case is sent
through the pixel port in the same cycles, with ``tile_ready`` high. RTL has
no chains, so its lanes take that frame and would write their accumulators
if the SRAMs were not disabled while ``scan_en`` is high. The window banks
are not covered this way, because every frame loads its rows before it
reads them. The run then lowers ``scan_en`` and
``test_mode`` the same way and resets both domains, because the shift has
replaced the ring node's state as well as the core's. The second frame then
completes the co-add, and its tiles are correct only if the accumulators
kept their contents through the shift and the reset after it. In RTL the
co-adder's enable holds a write-back of the shifted frame at that point, so
the run fails unless the enable clears while ``scan_en`` is high.

Core reset on a done pulse
^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane output flop that misses its reset keeps its old value only until the
lane's next clock edge, because its input comes from logic that is in reset.
It can therefore show at the ports only if the band samples it at that edge.
In functional mode the band never does, because the reset synchronizer holds
it in reset until the second edge after ``rst_n`` rises. Capture mode
bypasses the synchronizer, so with ``clk`` stopped through the reset the
band's done pipe leaves reset together with the lanes. The core reset run
therefore ends in capture mode with the 'done_reset' case, which runs on the
registers' reset values because the ring engine is off in that mode.

* The clocks are parked, ``test_mode`` rises with 45 ns of low ``clk`` on each
  side, and both domains are reset. The same is done on the way back to
  functional mode, where ``ID`` and ``FRAME_COUNT`` are then read.
* Each frame's window for lane 0 has two more rows than the other lanes'
  windows, and no pixel reads them. They end the stream, and the bench holds
  the last beat back for 5,000 cycles, so lanes 1 to 3 have finished long
  before lane 0 takes it. ``frame_done`` then follows lane 0's done by the
  fixed latency of the band: two done pipe stages (``FRAME_STAGES`` of lane
  0), the lane count and the ``frame_done`` register, 4 cycles in all.
* The first frame measures the interval from the edge that takes its last
  beat to ``frame_done``, 11 cycles, so lane 0's done edge comes 7 cycles
  after the last beat.
* The second frame has the same shape. The bench stops ``clk`` low right
  after the edge 7 cycles past its last beat, which starts lane 0's done
  pulse, resets the core for 200.5 ns and starts the clock again.
* The third frame, a co-add of one frame, starts at the first falling edge
  after the reset. Its ``frame_done`` must not come before its last beat, it
  must give exactly its 2,048 tile beats, and it must be the only
  ``frame_done`` after the reset. A lane 0 that kept its done through the
  reset has already been counted at the first edge, so ``frame_done`` comes
  as soon as lanes 1 to 3 finish, while the last beat is still held.

This part adds about 17,800 cycles to the core reset run.

Figures
^^^^^^^

The workload run prints the figures below, and the shift run prints the
window of its shift burst. A frame is measured when the
previous frame of its co-add was still in flight at its ``frame_start``, so
the interval between their ``frame_done`` pulses is one frame of resampling.

=========================  ===========================================================================
Figure                     Meaning
=========================  ===========================================================================
``quad_cycles``            ``clk`` cycles per four output pixels, the mean interval divided by 512, the larger of the two co-adds (each is also printed on its own line)
``taps``                   ``rsmp_pkg::TAPS``
``peak_from_ns``           start of the sustained peak: the first measured ``frame_done`` of the 22-row co-add
``peak_to_ns``             end of the sustained peak: the last ``frame_done`` of that co-add while the next frame loads, which includes its readout
``shift_from_ns``          first shift edge of the shift run
``shift_to_ns``            end of the last shift cycle of the shift run
=========================  ===========================================================================

The functional power workload takes its activity between ``peak_from_ns`` and
``peak_to_ns``, when all four lanes resample while the next frame refills the
windows. The shift power workload takes the shift run between
``shift_from_ns`` and ``shift_to_ns``.

On RTL the ten runs take 27 s to 40 s together, of which the saturate run
takes 16 s to 27 s, because it co-adds 256 frames of 3,584 cycles each. The
other nine take about 13.5 s.
