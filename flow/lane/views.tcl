source flow/common/openroad.tcl
source flow/lane/settings.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set views $stage_dir/views
file mkdir $views

# The flow repairs at slow and fast, and the top's sign-off also reads a typical view.
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $stage_dir/final.odb
source $platform_dir/setRC.tcl

# The view is written from the flow's constraints less the ports' driving cell, which
# write_timing_model would count into every arc. The flow mode keeps scan_en free, so that the
# view has the scan arcs that the top times in shift mode.
set ::clock_tree_built 1
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set view_sdc $views/rsmp_lane_view_$corner.sdc
set channel [open $view_sdc w]
puts $channel [regsub -all -line {^\s*set_driving_cell .*$} $sdc_text {}]
close $channel
set sdc_file $view_sdc
read_constraints
set_clock_latency -source 0 [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name rsmp_lane_$corner $views/rsmp_lane_$corner.lib

# ABSTRACT AND PIN ORDER
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rsmp_lane.lef

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set edge [expr {[$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" :
          [$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" : "inside"}]
        lappend pins [list [$bterm getName] $edge $x $y [[$box getTechLayer] getName]]
      }
    }
  }
  set channel [open $views/pin_order.txt w]
  puts $channel "# signal pin, edge, x_um, y_um, layer; west to east"
  foreach pin [lsort -real -index 2 [lsort -real -index 3 $pins]] {
    puts $channel [format "%s %s %.3f %.3f %s" {*}$pin]
  }
  close $channel
}
