source flow/top/views.tcl

# One mode and one corner a session, as sign-off reads them: with several corners loaded, a generated
# clock's latency mixes them.
set corner $::env(CORNER)
set database $::env(REPORT_DB)
set corner_names [list $corner]
read_timing_libraries
read_db $database
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL" && [info exists ::env(REPORT_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set line [format "mode %s corner %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
  $::env(MODE) $corner [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
  [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
puts $line
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
