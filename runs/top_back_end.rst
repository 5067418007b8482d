Top clock tree and global route
===============================

The top was placed again with the lane's routed views and the RTL with 23 top
chains and 40 stagger pairs, then stitched, given its clock tree and routed
globally (``make top-grt``). Figures are in func mode; flat clock figures
add the lane's measured pin-to-flop insertion (1.46 to 1.68 ns slow, 0.61 to
0.71 ns fast, from the lane's routed database) to the arrival at each lane's
``clk`` pin.

=============================  =================  ==================  ===========================
Stage                          Setup slow (ns)    Hold slow / fast    Other
=============================  =================  ==================  ===========================
placement, ideal clocks        +0.041, TNS 0      n/a / -0.212        43,969 cells, 52.0% rows
tree, after repair             0.000, TNS 0       +0.005 / +0.019     50,101 cells, 989,539 um2
global route, before repair    -0.512, TNS -25.4  -0.337 / -0.222     zero overflow, 4.44 m wire
global route, after repair     -0.024, TNS -0.03  -0.337 / -0.222     0 antenna nets
=============================  =================  ==================  ===========================

==================  ======================  ===========  ======================  ===========
Stage               Insertion slow (ns)     Skew slow    Insertion fast (ns)     Skew fast
==================  ======================  ===========  ======================  ===========
tree                3.460 to 3.822          0.363        1.503 to 1.791          0.288
global route        3.397 to 3.986          0.589        1.487 to 1.734          0.247
==================  ======================  ===========  ======================  ===========

Targets: 5.1 ns insertion and 0.6 ns skew; both are met, the skew by 11 ps
at global route. The four lanes' ``clk`` pins agree within 0.095 ns slow.

How the tree is built (``flow/top/cts.tcl``): two ``sg13g2_buf_8`` carry the
trunk from the ``clk`` pin to the five group selects at the band centre;
the stagger chain is placed there with its cells spaced for 0.0451 ns a pair
at the fast corner, and held with ``dont_touch``. Lane branches get a buffer
about every 300 um. The top group's loads are split under two roots (71 clock
gates and the ring clock mux, and the registers and latches) and built with
``clock_tree_synthesis -clk_nets``; the gated branches came out 1.0 ns apart
and were balanced with pad buffers, 1,955 in all beside the builder's 1,956.

Misses that remain:

* Hold at global route on 455 scan-chain (SCD) endpoints, worst
  ``u_normalizer...remainder[5]_reg/SCD`` at -0.222 ns fast. A hold repair
  pass at global route had not ended after 10 minutes and was taken out.
* Shift and capture modes at the tree: hold -2.086 / -0.964 ns (shift, slow
  / fast) and -2.341 / -1.069 ns (capture), on the ring domain's paths
  (``ring_in`` into ``u_ring.rx_bit_reg``, ring-to-core SCD paths such as
  ``u_regs.write_data[11]_reg/SCD`` at -0.72 ns). In those modes the ring
  domain runs on ``clk`` through its mux, and it is neither balanced with the
  core nor repaired in them.

Scan ports through the lockup latches (``make check-scan-ports`` on the tree
database): PASS at every corner, worst 0.209 ns of hold at the fast corner
(lane 1, chain 3). Before the tree the same paths missed hold by 4.87 ns
slow; 265 ``sg13g2_dlygate4sd3_1`` in front of the latches fixed them.

Detailed route was started; at iteration 2 the violations had gone from
18,925 to 5,622.
