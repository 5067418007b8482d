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
