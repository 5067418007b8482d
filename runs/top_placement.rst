Top placement
=============

The top (``make top``) places its own logic in the 431 um band under the
four lane macros. These runs used lane views written from the lane's placed
database (``flow/top/lane_views.tcl``), since the lane's routed views did not
exist yet.

======================  =============  =============  =============
Figure                  first run      second run     third run
======================  =============  =============  =============
cells                   154,024        43,685         43,421
setup WNS (slow)        -11.271 ns     -1.162 ns      +0.005 ns
setup TNS (slow)        -7,157 ns      -84.9 ns       0
hold WNS (fast)         -16.271 ns     +0.039 ns      +0.038 ns
======================  =============  =============  =============

* First run: the first top netlist (74,000 logic cells and 80,000 ABC
  buffers). The worst paths were the ring read data crossing
  (``ring_read_data[20]_reg/D -2.27 ns``) and the mapper. This run led to the
  area work recorded in the first synthesis record.
* Second run: after the area work. The mapper's multiply-accumulate stage
  failed by 1.16 ns (``u_mapper.term_p2[29]_reg/D``), spread over the band by
  the placer, and timing-driven placement stopped on the core reset net.
* Third run: nets with more than 300 loads are held out of timing-driven
  placement and buffered by repair afterwards, and buffers that repair had
  strung in series are removed before a second repair. WNS went to
  +0.005 ns at 51.8% of the band's rows (876,232 um2).

Timing is at the slow corner with ideal clocks, 5% derates and 0.26 ns of
setup uncertainty. Not yet measured: the clock tree, the lanes' real views,
IR drop and hold after the tree.
