Top routed
==========

``make top-route top-final top-gds`` took the top from global route to a
routed and extracted database and a GDS. Detailed route converged from
18,925 violations at its first iteration to 0, with 0 antenna nets after
one repair round; the GDS streamed with 0 errors.

Extracted figures (``build/rsmp_top/final_report.txt``), func mode, flat
clock figures with the lanes' measured pin-to-flop insertion:

===========================  ==================  ==================
Figure                       Slow                Fast
===========================  ==================  ==================
setup WNS, TNS               -0.095, -0.095 ns   +0.829 ns, 0
hold WNS, TNS                -0.111, -0.466 ns   -0.060, -0.423 ns
flat insertion               3.458 to 3.839 ns   1.460 to 1.621 ns
flat skew                    0.381 ns            0.162 ns
lane clk pins, spread        0.151 ns            0.057 ns
===========================  ==================  ==================

The insertion (5.1 ns) and skew (0.6 ns) targets are met. Setup misses by
95 ps on one path and hold by up to 111 ps on scan-chain paths, which the
ECO stage has to repair on the routed database; capture and shift hold on
the ring domain (runs, top clock tree and global route) are still open. The
top's full sign-off has not been run on this database.

.. image:: top.png
