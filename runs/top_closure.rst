Top closure pass
================

The first full sign-off of the top (``top_signoff``) failed slack, crossings,
macros, electrical, clocks and sdc. We read each failing path and report and
put every fix that they justified into one rebuild of the top from its scan
stage, with the lane's current views. The lane itself was not rebuilt.

Causes and fixes
----------------

* **sdc, and hold on the ring port in test modes.** The scan ports, and the
  ring ports in capture and shift, were timed against ``clk`` at the pins,
  0 ns against registers clocked 3.1 to 3.9 ns later, which gave hold
  misses of up to 2.50 ns at ``u_ring.rx_bit_reg`` and failed the port rules.
  They now count from the mean clock arrival of their group: every
  ``scan_in`` and the ring ports from the top group's clock, and in shift
  each lane's ``scan_out`` from that lane's stagger clock. On the first
  run's database this alone took sdc to 31 of 31 items.
* **crossings.** Chains 11 to 13 ended on ring-domain flops and on the ring
  reset synchronizer's last stage. The stitching script now finds the ring
  domain's 133 flops through the ring clock mux and ends each chain on a core
  flop that is no synchronizer stage, the one nearest the ``scan_out`` pin
  with at most three loads among the chain's last 40.
* **Ring domain in capture and shift.** Its clock left a leaf of the gates'
  tree and reached its registers at 2.92 ns against the top registers'
  3.89 ns (slow). Eight buffers ahead of the mux's test input now put it at
  3.92 ns, and a second hold repair runs in capture (test_mode high,
  scan_en low).
* **Clock fanout and slew.** The tree builder left 16 gated roots driving 16
  registers each. Each is now copied beside itself, so the registers keep
  their depth; splitting with a further level instead made the leaf trim add
  5,284 pads and was dropped.
* **Gating check on the co-add set's clock gate.** The flow did not time
  gating checks, so the enable path (a ``sg13g2_nor2_1`` driving 216 fF over
  about 800 um) was never repaired. The flow now enables them from the tree
  on, as sign-off does.
* **Electrical.** The global route read such long nets at about a third of
  their routed capacitance (0.05 pF against 0.13 pF on one clock-gate
  enable). A new stage (``make top-eco``) extracts the routed wires and
  repairs slew, capacitance, setup and hold on them (hold in func with
  scan_en free and again in capture), moves only new and resized cells, and
  routes the touched nets again. A wire-length limit of 400 um in the global
  route repair was tried first and stopped after 20 minutes without progress.
* **Lane reset release.** Flat timing missed recovery into lane 1 by
  0.152 ns, because the top's bound on the lanes' ``rst_n`` pins was a whole
  period while the lane takes the release at 60% of the period after its
  clock. The top now has 60% for its part.
* **macros.** The top was rebuilt on the lane's current LEF.

A first version of the capture hold repair left ``scan_en`` free with
``test_mode`` high, so the group selects also passed the stagger taps and
1,174 hold buffers went onto functional paths into the lanes (setup
-1.61 ns after the tree). It now holds ``scan_en`` low.

Results
-------

The rebuilt top (commit 06d5694; the same layout as commit 50b02bf's, with
16 nets renamed) routed with 0 violations and 0 antenna nets. The ECO stage
added 15 buffers and 6 resizes for slew and capacitance and 228 hold
buffers on the extracted wires, then routed the whole block again.

========================================  ======================  ======================
Item                                      First full run          Closure pass
========================================  ======================  ======================
setup, slow, worst                        -0.510 ns (gating)      -0.067 ns, one path
hold, worst                               -2.50 ns (capture)      -0.033 ns fast, 4 ends
sdc items                                 fail                    pass
crossings                                 fail (chain ends)       pass
macros                                    fail (stale LEF)        pass
capture port skew                         0.777 ns                pass
clock-pin slew, typical                   240.9 ps, 59 pins       370.2 ps, 84 pins
electrical, slew                          3.783 ns                2.877 ns, 8 pins
electrical, capacitance                   368.4 fF                326.6 fF, 8 pins
electrical, fanout                        16 on 17 pins           pass
flow's extracted hold, slow / fast        -0.111 / -0.060 ns      +0.069 / -0.036 ns
flat skew, func slow                      0.607 ns                0.626 ns
========================================  ======================  ======================

From the sign-off's func report::

    fail setup/func/slow_1p08V_125C: -0.067357 ns (at least 0),
      g_band[0].g_map_stage[0].u_stage.in_valid_reg/Q to u_mapper.step_f[75]_reg/D;
      1 of 17311 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.033484 ns (at least 0),
      u_mapper.u_multiplier.partial_high[5]_reg/Q to u_loader.g_landing[1].entry[68]_reg/SCD;
      4 of 17227 endpoints miss
    fail slew/func/typ_1p20V_25C: 370.22 ps (at most 150),
      u_frame_ctrl.entry_height[51]_reg/CLK; 84 of 8368 pins over

What is left comes from the ECO's full reroute, which moved setup and hold
by up to 0.1 ns after its repair, and from the frame controller's gated
field registers, whose clock copies stand at their loads' centroid with
long wires from the gate. A trial ECO with margins of 0.12 ns for hold and
0.1 ns for setup, to absorb the reroute, found 3,188 hold endpoints and
stopped at the resizer's buffer limit (RSZ-0060) after 2,714 buffers, so the
next round needs the reroute kept local instead. Clock-pin slew got worse, which points at those
copies; the next round should place each copy beside its root and repair on
the rerouted wires. DRC, LVS, gate-level simulation, power (196.1 mW func, 185.1 mW shift) and
IR (0.158% and 0.156%) pass on this layout (``runs/signoff_summary.rst``).
