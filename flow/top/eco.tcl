source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl

load_checkpoint $stage_dir/route.odb
set ::clock_tree_built 1
read_constraints

# Sign-off times the clock gates' enables as gating checks, so repair sees them too.
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# EXTRACTED PARASITICS
# The global route reads some long nets at a third of their routed capacitance, so the last slew,
# capacitance and hold repairs are made on the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/eco_routed.spef
read_spef $stage_dir/eco_routed.spef

set report_path $stage_dir/eco_report.txt
file delete $report_path
set channel [open $report_path w]
puts $channel "# routed, before the ECO"
close $channel
report_corner_slack $report_path

# Every cell's master and place, to find what the repairs touch.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The global router takes up the stored guides, so that only the nets that the repairs touch get new
# ones. As after the tree: shift paths stay timed with scan_en free, then capture, where the ring domain
# and the reset bypass run on clk.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
unset_case_analysis [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports test_mode]

# Only new and resized cells may move.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A detailed route in a new session cannot take up the routed wires as they are: it read back 444,000
# violations on the lanes' and ports' off-grid patches, and ended with open pins on untouched nets. So
# every signal wire goes, and the block is routed again on its stored guides; only the touched nets get
# new guides. A fresh global route in their place moved setup and hold by up to 0.1 ns after the repair.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr signal_nets
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $signal_nets signal nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion.rpt

# DETAILED ROUTE AND ANTENNAS
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $stage_dir/eco_antennas.txt]
global_connect
check_supplies

set channel [open $report_path a]
puts $channel "eco_cells $changed_cells"
puts $channel "eco_nets [dict size $touched]"
puts $channel "eco_routed_nets $signal_nets"
puts $channel "router_violations [detailed_route_num_drvs]"
puts $channel "antenna_rounds $round"
puts $channel "antenna_nets $antenna_nets"
close $channel

write_checkpoint eco
puts [read [open $report_path]]
