Lane sign-off
=============

``signoff run signoff/rsmp_lane.toml --record`` on the routed lane
(``make lane-handoff``) ends in SIGNOFF PASS, with the functional power
workload (the bench's ``workload`` run between ``peak_from_ns`` and
``peak_to_ns``).

The first full run missed one item::

    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coadder.u_acc.u_macro/A_DOUT[46] 73.27 fF (at most 64)

Placement had put the read registers of accumulator bits 45 to 53 more than
200 um east of their pins. The plan wants every ``A_DOUT`` bit to go straight
into a register at the macro's pin edge, so ``flow/lane/place.tcl`` now fixes
each register on an ``A_DOUT`` pin in the nearest free site in front of its
pin before global placement (all 192 within about 45 um of their pins; the
64 accumulator registers fill the top two rows of the co-adder strip). The
worst SRAM output load fell from 73.27 fF to 11.8 fF. The first rebuild then
missed hold by 0.027 ns at a bank's address pin at the fast corner, since
extraction put the register clock pins 0.1 ns earlier than the global-route
estimate; the route stage now extracts the routed wires, repairs hold on
them with a 0.05 ns margin and reroutes the 121 touched nets (17 endpoints,
10 hold buffers, 0 violations).

========================================  ==============================
Figure                                    Value
========================================  ==============================
setup slack, worst of all modes/corners   +0.228 ns (func, slow)
hold slack, worst                         +0.049 ns (func, fast)
clock latency, skew                       1.735 ns, 0.241 ns
power (func peak)                         38.5 mW (macros 13.6 mW)
IR drop, fed at strap ends                0.141% (1.52 mV), limit 0.6%
lines, branches covered                   99.0%, 98.1%
mutants caught                            96.7% of 30, 90% of 20
logic cells, placed cells                 35,772, 40,957
cell area, die area                       538,423 um2, 1,521,012 um2
========================================  ==============================

DRC (the kit's main and extra rules) and LVS pass on the GDS; the SRAMs
are the kit's black boxes. The shift power run
(``-D powermode=shift``, the bench's ``shift`` run at 40 ns) gave 10.7 mW and
a 0.05% drop on each rail in a ``--only power,ir`` run, and the full shift
run (10.82 mW, 0.053% on VSS) passed every check but ``record``: both power
variants are recorded under the one name ``rsmp_lane``, so the shift run is
compared with the functional figures.
