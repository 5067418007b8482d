source flow/top/views.tcl

load_checkpoint $stage_dir/grt.odb
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# ANTENNAS
# The routed wires differ from the global route's, so antennas are checked again. Each round of
# diodes is followed by a detailed route, which routes only the changed nets.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas -ratio_margin 20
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
close $report
puts "router_violations $violations, antenna nets $antenna_nets after $round rounds"

write_checkpoint route
