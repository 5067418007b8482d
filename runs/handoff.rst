Hand-off views
==============

Release 1.1
-----------

The release run (run record *Release 1.1*) ran ``make handoff
FLOW_THREADS=6`` on its clean checkout of commit e567aec right after
``make signoff``; the top's views come from the ECO'd top
(``build/rsmp_top_stagger/``). It took 5 min 51 s and wrote 26 files
(435,417,374 bytes). ``manifest.txt`` reads ``commit
e567aecee77d2f31cdcc8c54e4791611fd0d1435 (clean)``. Its ``readback.txt``
equals the fourth round's below but for the top's SPEF lines, which read
54,190 nets and 8,187 drivers without a load (54,191 and 8,186 before),
since the ECO leaves lane 3's old tap unloaded.

Release 1.0
-----------

The release run (run record *Release 1.0*) ran ``make handoff
FLOW_THREADS=6`` on its clean checkout of commit d684228 right after
``make signoff``, on the databases that run had just built from RTL. It
took 4 min 54 s and wrote 26 files (435,413,143 bytes). Its
``readback.txt`` is identical to the fourth round's below, line for line.
Against the fourth round's set, the netlists, LEF, Liberty and SDC files
have the same checksums; the GDS and SPEF files differ only in time stamps.

``manifest.txt`` reads ``commit d6842289547776247ae900ad6b382e8b7149f5c8
(dirty, 1 paths differ from the commit)``. The path is an untracked file
named ``=`` in the checkout's root, the router's congestion report from the
ECO's incremental route on fanout splits; ``git diff`` on the checkout was
empty.

Fourth closure round
--------------------

``make handoff`` was run again in the working build on the fourth round's
databases (lane of commit 3e04325, top of commit 9219fde's ECO), at commit
6580633 with a clean tree, the final databases marked as up to date
(``-o``) and the previous set moved aside. It took 4 min 15 s and wrote 26
files (435 MB); ``manifest.txt`` names commit 6580633. The lane's views read
back as under the third round below. The top's read back as::

    lef rsmp_top.lef: macro rsmp_top, 3999.240 x 1999.620 um, class BLOCK, 220 signal and 2 supply pins, 7 obstructions
    liberty rsmp_top_slow.lib: library rsmp_top_slow, 1 cells, 222 pins on rsmp_top, named as in the abstract
    liberty rsmp_top_typ.lib: library rsmp_top_typ, 1 cells, 222 pins on rsmp_top, named as in the abstract
    liberty rsmp_top_fast.lib: library rsmp_top_fast, 1 cells, 222 pins on rsmp_top, named as in the abstract
    netlist rsmp_top.v: linked as rsmp_top, 128882 instances, 62094 nets, 220 ports; cells without a timing view: none
    spef rsmp_top_slow.spef: *C_UNIT 1.12 PF, 54191 nets annotated at the slow corner, every loaded driver annotated, 8186 drivers without a load
    gds rsmp_top.gds: top cell rsmp_top, bounding box (0.000 0.000) to (3999.240 1999.620) um, 3999.240 x 1999.620 um, 234 cells, 39 layers

The typical and fast SPEF read back with the slow SPEF's counts, and the
three SDC files with the same counts as under the third round.

Third closure round
-------------------

``make handoff`` was run in the working build on the databases of the third
closure round's second pass (lane of commit 3e04325, top of commit
635a570's flow), at commit 84e131b with a clean tree, with the final
databases marked as up to date (``-o``) so that nothing upstream was rebuilt.
It took 3 min 58 s and wrote 26 files (435 MB) under ``build/handoff/``,
listed with their checksums in ``manifest.txt``. Each view was read back
once, in OpenROAD and OpenSTA for the LEF, Liberty, netlists, SPEF and SDC
and in KLayout for the GDS (``readback.txt``)::

    lef rsmp_lane.lef: macro rsmp_lane, 969.600 x 1568.700 um, class BLOCK, 214 signal and 2 supply pins, 6 obstructions
    liberty rsmp_lane_slow.lib: library rsmp_lane_slow, 1 cells, 216 pins on rsmp_lane, named as in the abstract
    liberty rsmp_lane_typ.lib: library rsmp_lane_typ, 1 cells, 216 pins on rsmp_lane, named as in the abstract
    liberty rsmp_lane_fast.lib: library rsmp_lane_fast, 1 cells, 216 pins on rsmp_lane, named as in the abstract
    netlist rsmp_lane.v: linked as rsmp_lane, 88338 instances, 43780 nets, 214 ports; cells without a timing view: none
    spef rsmp_lane_slow.spef: *C_UNIT 1.12 PF, 41219 nets annotated at the slow corner, every loaded driver annotated, 2659 drivers without a load
    spef rsmp_lane_typ.spef: *C_UNIT 1 PF, 41219 nets annotated at the typ corner, every loaded driver annotated, 2659 drivers without a load
    spef rsmp_lane_fast.spef: *C_UNIT 0.88 PF, 41219 nets annotated at the fast corner, every loaded driver annotated, 2659 drivers without a load
    sdc rsmp_lane_func.sdc: mode func, clocks clk; 274 set_input_delay, 152 set_output_delay, 2 set_case_analysis, 0 set_false_path, 0 set_multicycle_path, 0 set_max_delay
    sdc rsmp_lane_capture.sdc: mode capture, clocks clk; 274 set_input_delay, 152 set_output_delay, 2 set_case_analysis, 0 set_false_path, 0 set_multicycle_path, 0 set_max_delay
    sdc rsmp_lane_shift.sdc: mode shift, clocks clk; 274 set_input_delay, 152 set_output_delay, 2 set_case_analysis, 0 set_false_path, 0 set_multicycle_path, 0 set_max_delay
    gds rsmp_lane.gds: top cell rsmp_lane, bounding box (0.000 0.000) to (969.600 1568.700) um, 969.600 x 1568.700 um, 218 cells, 35 layers
    lef rsmp_top.lef: macro rsmp_top, 3999.240 x 1999.620 um, class BLOCK, 220 signal and 2 supply pins, 7 obstructions
    liberty rsmp_top_slow.lib: library rsmp_top_slow, 1 cells, 222 pins on rsmp_top, named as in the abstract
    liberty rsmp_top_typ.lib: library rsmp_top_typ, 1 cells, 222 pins on rsmp_top, named as in the abstract
    liberty rsmp_top_fast.lib: library rsmp_top_fast, 1 cells, 222 pins on rsmp_top, named as in the abstract
    netlist rsmp_top.v: linked as rsmp_top, 128896 instances, 62121 nets, 220 ports; cells without a timing view: none
    spef rsmp_top_slow.spef: *C_UNIT 1.12 PF, 54218 nets annotated at the slow corner, every loaded driver annotated, 8186 drivers without a load
    spef rsmp_top_typ.spef: *C_UNIT 1 PF, 54218 nets annotated at the typ corner, every loaded driver annotated, 8186 drivers without a load
    spef rsmp_top_fast.spef: *C_UNIT 0.88 PF, 54218 nets annotated at the fast corner, every loaded driver annotated, 8186 drivers without a load
    sdc rsmp_top_func.sdc: mode func, clocks clk ring_clk; 246 set_input_delay, 182 set_output_delay, 2 set_case_analysis, 3 set_false_path, 0 set_multicycle_path, 4 set_max_delay
    sdc rsmp_top_capture.sdc: mode capture, clocks clk; 246 set_input_delay, 182 set_output_delay, 2 set_case_analysis, 1 set_false_path, 0 set_multicycle_path, 2 set_max_delay
    sdc rsmp_top_shift.sdc: mode shift, clocks clk lane0_group_clk lane1_group_clk lane2_group_clk lane3_group_clk top_group_clk; 246 set_input_delay, 182 set_output_delay, 2 set_case_analysis, 3 set_false_path, 0 set_multicycle_path, 2 set_max_delay
    gds rsmp_top.gds: top cell rsmp_top, bounding box (0.000 0.000) to (3999.240 1999.620) um, 3999.240 x 1999.620 um, 234 cells, 39 layers

The release run above built the set from a clean checkout.
