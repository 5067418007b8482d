source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl
source flow/top/parasitics.tcl

load_checkpoint $stage_dir/eco.odb
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1

# OUTPUTS
# The ECO database keeps the base layout's fill and net names, so it is written as it is.
write_checkpoint final
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_pg.v

# EXTRACTED TIMING
read_signoff_parasitics final
set report_path $stage_dir/final_report.txt
file delete $report_path
file copy $stage_dir/eco_report.txt $report_path
report_flat "routed, extracted" $report_path
report_clock_arrivals clk $report_path
report_clock_pin_slew $report_path
report_corner_slack $report_path
report_check_types -max_capacitance -max_slew -max_fanout -violators > $stage_dir/final_electrical.txt
set channel [open $stage_dir/final_electrical.txt]
set violators [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
close $channel
set channel [open $report_path a]
puts $channel "electrical_violators $violators"
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 > $stage_dir/final_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $stage_dir/final_timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $stage_dir/final_timing.txt
puts [read [open $report_path]]
