source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl
source flow/top/parasitics.tcl

load_checkpoint $stage_dir/eco.odb
set ::clock_tree_built 1
read_constraints

# Sign-off times the clock gates' enables as gating checks, so repair sees them too.
sta::set_gated_clk_checks_enabled 1

# NET NAMES
# A net named like an instance makes the written netlist illegal Verilog (the clock copies of the tree
# stage share their names with their output nets), so such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# FILL
# Plain fill only. Decap cells placed after routing break Metal1 spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_checkpoint final
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_pg.v

# EXTRACTED TIMING
# final.spef holds the extracted capacitance at 1 pF; final_slow.spef and final_fast.spef are scaled as
# sign-off scales them, and the reports below read those.
read_signoff_parasitics final
set report_path $stage_dir/final_report.txt
file delete $report_path
report_flat "routed, extracted" $report_path
report_clock_arrivals clk $report_path
report_clock_pin_slew $report_path
report_corner_slack $report_path
# Electrical limits (the cells' capacitance, slew and fanout limits and the constraints' own) at both
# corners, on sign-off's parasitics; the violators are listed in final_electrical.txt. The timer counts
# antenna diodes as fanout, where sign-off counts them as capacitance only, so a fanout line here can be
# one that sign-off passes.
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
