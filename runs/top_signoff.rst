Top sign-off, first full run
============================

``signoff run signoff/rsmp_top.toml`` on the routed top (commit 1a5b62d's
flow, ``build/rsmp_top/final.odb`` and ``final.gds``), the first full run at
this level. It is meant to find what closure has to fix.

Verdict: SIGNOFF FAIL, 24 checks passed. Passed: lock, design, size,
antenna, placement, structure, grid, bench, equiv, parasitics, corners,
coverage (99.3% of lines, 99.1% of branches), exceptions, constrained,
routing, power (191.2 mW with the functional workload), ir (0.157% at the
twelve taps, limit 1.0%), drc, lvs, rtl, gatesim, mutants (90% of 30, 95% of
20), levels (the lane's own PASS) and goals.

Failed, each listed in ``signoff/pending`` with its figure:

* crossings: 416 crossings in func have no ``[[crossing]]`` entry (the ring
  handshake's toggles and held words, and the reset synchronizers), and
  8,342 in capture, where the resets bypass their synchronizers.
* macros: the lane's LEF differs from the one the top was routed with, in
  its obstructions, because the lane was rebuilt after the top took its
  views.
* electrical: slew 3.783 ns on a register group's clock gate enable
  (``u_regs.g_dist[3].u_dist_u_gate.u_gate/GATE``, limit 2.507 ns),
  368.4 fF on ``u_frame_ctrl.entry_a12[28]_reg/Q`` (limit 300), fanout 16 on
  the band stages' gated data clocks (limit 8).
* clocks: clock-pin slew 240.9 ps at typical on 59 of 8,368 pins (limit
  150); port skew 0.777 ns in capture at ``ring_out_reg`` (limit 0.5).
* sdc: the scan ports are timed against ``clk`` at the block's pins, as the
  plan (Scan) sets out, but the check counts port budgets from the mean
  clock arrival, which puts them at [-3.72, -1.55] ns in func.

* slack: setup -0.510 ns from ``header_valid_reg`` to a co-add set's clock
  gate enable (``u_frame_ctrl.g_set[0].u_set_gate``), output setup -0.412 ns
  to ``scan_out[3]``; hold -0.099 ns (slow) and -0.073 ns (fast) in func on
  scan-chain paths, and down to -2.50 ns in capture and shift on the ring
  domain, which is not balanced or repaired in those modes.
* record: no row yet for the top in ``runs/signoff.csv``.

The flow's own extracted timing of the same database read -0.095 ns setup and
-0.111 ns hold (runs, top routed); the clock-gate enable path is the one the
flow's func-mode report did not show at its true depth.
