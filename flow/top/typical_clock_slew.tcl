# Clock-pin slew at the typical corner, where sign-off limits it, over the clock pins of registers,
# latches and the lanes. Reads TYPICAL_ODB (the final database by default) with its SPEF at 1 pF. The
# clock gates' own inputs are left out, as sign-off leaves them out: on commit 835e754's top this gave
# sign-off's figure, 185.2 ps at u_frame_ctrl.entry_height[16]_reg/CLK on 13 pins over 150 ps.
source flow/common/platform.tcl
set stage_dir $::env(STAGE_DIR)
set odb_path [expr {[info exists ::env(TYPICAL_ODB)] ? $::env(TYPICAL_ODB) : "$stage_dir/final.odb"}]
set spef_path [expr {[info exists ::env(TYPICAL_SPEF)] ? $::env(TYPICAL_SPEF) : "$stage_dir/final.spef"}]
set limit 0.150

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name $macro_names {
  read_liberty $sram_dir/lib/${name}_typ_1p20V_25C.lib
}
read_liberty $::env(LANE_LIB_TYP)
read_db $odb_path
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef_path

set pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */GATE_N] \
  [get_pins -quiet u_lane*/clk]]
set slews {}
foreach pin $pins {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
    continue
  }
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  puts "no clock pins found"
  exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]
set count 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr count
  }
}
set report [open $stage_dir/typical_clock_slew.txt w]
puts $report [format "clock_pin_slew_typ_ns %.4f at %s, %d of %d pins over %.3f" {*}[lindex $slews 0] $count [llength $slews] $limit]
foreach entry [lrange $slews 0 19] {
  puts $report [format "  %.4f %s" {*}$entry]
}
close $report
puts [read [open $stage_dir/typical_clock_slew.txt]]
