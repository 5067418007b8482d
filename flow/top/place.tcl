source flow/top/views.tcl

load_checkpoint $stage_dir/pdn.odb
read_constraints
check_top_constraints

# TEST CONTROLS
# Repair runs with test_mode and scan_en free, so that it buffers the scan enable and the reset bypass and
# sees both inputs of every clock mux. The report below holds them at their func values again.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
set_input_delay -clock clk -max [expr {8.695 / 4}] $test_controls
set_input_delay -clock clk -min 0.0 $test_controls

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The band holds far fewer cells than its rows, so the target density keeps the logic near its pins and
# the lanes' pins instead of spreading it over the whole band.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_macros
check_supplies
check_top_constraints

# TIMING REPORT
# Slow corner, ideal clocks, derates and uncertainty from the constraints, test controls as in func.
set_case_analysis 0 $test_controls
set report $stage_dir/place_timing.txt
set wns [expr {[sta::worst_slack_scene slow max] * 1e9}]
set tns [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]
sta::redirect_file_begin $report
puts "mode func, corner slow, ideal clocks"
puts [format "wns_ns %.3f" $wns]
puts [format "tns_ns %.3f" $tns]
puts [format "hold_wns_fast_ns %.3f" [expr {[sta::worst_slack_scene fast min] * 1e9}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout input_pins} -digits 3
report_design_area
sta::redirect_file_end
puts [format "placed: wns %.3f ns, tns %.3f ns at the slow corner" $wns $tns]

write_checkpoint place
