source flow/common/openroad.tcl
source flow/lane/settings.tcl
source flow/common/antenna_margin.tcl

load_checkpoint $stage_dir/grt.odb
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# Extraction puts the register clock pins up to 0.1 ns earlier against the SRAM clock pins than
# the global-route estimate did, so hold at the SRAM inputs is repaired again on the routed
# wires. Only the nets of new or moved cells are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets routed again after hold repair"
global_route -end_incremental
global_connect
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# ANTENNAS
# The routed wires differ from the global route's, so antennas are checked again, first with the flow's
# own margin and then at the limit. Each round of diodes is followed by a detailed route, which routes
# only the changed nets. A margin diode can join its net above the layer that needs it, so the rounds at
# the limit come last.
set margin_diodes 0
for {set margin_round 0} {$margin_round < 2} {incr margin_round} {
  set added [repair_antenna_margin $stage_dir route $antenna_macro_ratio $antenna_cell_ratio $macro_halo]
  incr margin_diodes $added
  if {$added == 0} {
    break
  }
}
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $stage_dir/route_antennas.txt]
global_connect

set violations [detailed_route_num_drvs]
set report [open $stage_dir/route_report.txt w]
puts $report "router_violations $violations"
puts $report "antenna_rounds $round"
puts $report "antenna_nets $antenna_nets"
puts $report "antenna_margin_diodes $margin_diodes"
close $report
puts "router_violations $violations, antenna nets $antenna_nets after $round rounds"

write_checkpoint route
