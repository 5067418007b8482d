source flow/top/views.tcl

load_checkpoint $stage_dir/pdn.odb
read_constraints
check_top_constraints

# TEST CONTROLS
# Electrical repair runs with test_mode and scan_en free, so that it buffers the scan enable and the reset
# bypass, which case analysis would hide. Timing repair and the report hold them at their func values.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
set_input_delay -clock clk -max [expr {8.695 / 4}] $test_controls
set_input_delay -clock clk -min 0.0 $test_controls

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The virtual repair of timing-driven placement stops on the core reset net (RSZ-2008). Nets with more
# than 300 loads (resets, scan enable) are therefore held during placement, and repair_design buffers
# them once the cells are placed.
set wide_nets {}
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 300} {
    lappend wide_nets $net
  }
}
if {[llength $wide_nets] > 0} {
  set_dont_touch $wide_nets
}
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
if {[llength $wide_nets] > 0} {
  unset_dont_touch $wide_nets
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own beside it.
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 $test_controls
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement

# REBUFFER CHAINS
# Timing repair strings buffers in series on some paths and then fails on them. Each rebuffer driven by
# another goes, and repair runs once more. An empty list would strip every buffer, the port buffers too.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  foreach driver [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
    if {[string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend chained [get_full_name $inst]
    }
  }
}
puts "rebuffers in series: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  detailed_placement
}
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

# PLACEMENT REPORT
# Timing repair may size a scan flop up to its stronger twin, which counts as a scan flop too.
set scan_flop_cell_family [string range $scan_flop_cell 0 end-1]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[string match ${scan_flop_cell_family}* [$master getName]]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set report [open $stage_dir/place_stat.txt w]
puts $report "cells $cells"
puts $report "scan_flops $flops"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $report

write_checkpoint place
