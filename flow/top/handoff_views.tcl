source flow/common/openroad.tcl
if {$design eq "rsmp_top"} {
  source flow/top/views.tcl
  set lane_lib(typ) $::env(LANE_LIB_TYP)
}

set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir
set database $stage_dir/final.odb
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C

# ABSTRACT
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef.tmp
  file rename -force $handoff_dir/$design.lef.tmp $handoff_dir/$design.lef
}

# TIMING VIEW
# One corner a session, as for the lane's views: with several corners loaded every view gets the
# slow corner's clock-to-output. The constraints are those of functional mode less the ports' driving
# cell, which write_timing_model would count into every arc.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_spef $handoff_dir/${design}_$corner.spef

  set sdc_text [read [set channel [open $sdc_file]]]
  close $channel
  set view_sdc $work_dir/${design}_view_$corner.sdc
  set channel [open $view_sdc w]
  puts $channel [regsub -all -line {^\s*set_driving_cell .*$} $sdc_text {}]
  close $channel
  set sdc_file $view_sdc
  read_constraints
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib.tmp
  file rename -force $handoff_dir/${design}_$corner.lib.tmp $handoff_dir/${design}_$corner.lib
}

# MODE CONSTRAINTS
# The mode's SDC is read after the tree, on the extracted layout at the flow's two corners, so that
# every port delay names the register nearest the mean clock arrival at both.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  load_checkpoint $database
  set ::clock_tree_built 1
  foreach corner $corner_names {
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
  }
  read_constraints
  write_sdc -no_timestamp -digits 4 $handoff_dir/${design}_$mode.sdc.tmp
  file rename -force $handoff_dir/${design}_$mode.sdc.tmp $handoff_dir/${design}_$mode.sdc
}
