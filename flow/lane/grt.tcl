source flow/common/openroad.tcl
source flow/common/clock_report.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/cts.odb
set ::clock_tree_built 1
read_constraints

# ROUTING LAYERS
# Less room on Metal2 and Metal3 leaves the detailed router space at the pins.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $stage_dir/grt_congestion.rpt -verbose

set report_path $stage_dir/grt_report.txt
set channel [open $report_path w]
puts $channel "# global route, before repair"
close $channel
estimate_parasitics -global_routing
report_corner_slack $report_path

# TIMING REPAIR
# Routed SRAM pin nets come out longer than this estimate, and sign-off scales capacitance by
# 1.12 at the slow corner and counts antenna diodes. Data outputs went over their 64 fF limit and
# data inputs over their 0.6 ns slew limit with margins of 20%, and hold at the data inputs lost
# up to 60 ps. Slew, capacitance and hold are therefore repaired here with wide margins.
set routed_hold_margin [expr {$hold_margin + 0.05}]
repair_design -slew_margin 40 -cap_margin 50
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $stage_dir/grt_antennas.txt
global_connect
check_supply

# REPORT
estimate_parasitics -global_routing
check_constraints
set channel [open $report_path a]
puts $channel "# global route, after repair and antennas"
close $channel
report_clock_arrivals clk $report_path
report_corner_slack $report_path
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 > $stage_dir/grt_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $stage_dir/grt_timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $stage_dir/grt_timing.txt
puts [read [open $report_path]]

write_checkpoint grt
