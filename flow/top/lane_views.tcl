source flow/common/openroad.tcl

# One corner a session, because with several corners loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

# The flow itself runs slow and fast, and sign-off also reads a typical view.
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(LANE_ODB)
source $platform_dir/setRC.tcl
read_constraints
estimate_parasitics -placement

set clock_sinks [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]

set view $views/rsmp_lane_$corner.lib
write_timing_model -library_name rsmp_lane_$corner $view

# Before the lane's clock tree is built its clock port drives every register on one unbuffered net, whose
# delay would stand in the view as insertion. Such a view takes no insertion, as the top's own registers
# have none until its tree is built.
if {$clock_sinks > 100} {
  set text [read [set channel [open $view]]]
  close $channel
  set insertion {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set replaced [regsub -all $insertion $text {\10.0\20.0\3} text]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "lane clock drives $clock_sinks pins with no tree: insertion removed from $replaced arcs"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rsmp_lane.lef
}
