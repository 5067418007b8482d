source flow/common/openroad.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/pdn.odb
read_constraints

# ROUTING LAYERS
# Less room on Metal2 and Metal3 for the estimate, as the detailed router needs it at the pins.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# TIE CELLS AND PORT BUFFERS
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set placement_options [list -density $place_density -routability_driven]
if {$timing_driven_placement} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

# TIMING
estimate_parasitics -placement
check_constraints
set report $stage_dir/place_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
puts [read [open $report]]

write_checkpoint place
write_def $stage_dir/place.def
