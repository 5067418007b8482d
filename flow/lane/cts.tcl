source flow/common/openroad.tcl
source flow/common/clock_report.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/chains.odb
read_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# CLOCK TREE
# The SRAM clock pins are sinks of the same tree as the flops.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
detailed_placement

# PROPAGATED CLOCKS
# Port delays count from the registers' mean arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report_path $stage_dir/cts_report.txt
file delete $report_path
set channel [open $report_path w]
puts $channel "# after the tree, before repair"
close $channel
report_clock_arrivals clk $report_path
report_corner_slack $report_path

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# REPORT
estimate_parasitics -placement
check_constraints
set channel [open $report_path a]
puts $channel "# after repair"
close $channel
report_clock_arrivals clk $report_path
report_corner_slack $report_path
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set channel [open $report_path a]
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel "clock_buffers [llength [get_cells -quiet clkbuf*]]"
close $channel
puts [read [open $report_path]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 > $stage_dir/cts_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $stage_dir/cts_timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $stage_dir/cts_timing.txt

write_checkpoint cts
