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

To be filled from the rebuilt top's sign-off.
