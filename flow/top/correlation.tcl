# CORRELATION WITH SIGN-OFF
# Reads a routed top (CORRELATION_ODB, the final database by default), extracts it as sign-off does
# (flow/top/parasitics.tcl) and writes, for comparison with sign-off's timing check, the worst setup and
# hold slack at each corner in func and the slack at each endpoint listed in CORRELATION_ENDPOINTS.
source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl
source flow/top/parasitics.tcl

set odb_path [expr {[info exists ::env(CORRELATION_ODB)] ? $::env(CORRELATION_ODB) : "$stage_dir/final.odb"}]
load_checkpoint $odb_path
set ::clock_tree_built 1
read_constraints
sta::set_gated_clk_checks_enabled 1
set_propagated_clock [all_clocks]
read_signoff_parasitics correlation

set report_path $stage_dir/correlation_report.txt
file delete $report_path
set channel [open $report_path w]
puts $channel "# $odb_path, extracted as sign-off extracts, func"
close $channel
report_corner_slack $report_path
report_clock_pin_slew $report_path
set channel [open $report_path a]
if {[info exists ::env(CORRELATION_ENDPOINTS)]} {
  foreach endpoint $::env(CORRELATION_ENDPOINTS) {
    foreach corner $corner_names {
      set path [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner $corner -group_path_count 1]
      if {[llength $path] == 0} {
        utl::error FLW 72 "no setup path to $endpoint"
      }
      puts $channel [format "endpoint %s %s setup_slack_ns %.4f" $endpoint $corner [get_property [lindex $path 0] slack]]
    }
  }
}
close $channel
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $stage_dir/correlation_timing.txt
puts [read [open $report_path]]
