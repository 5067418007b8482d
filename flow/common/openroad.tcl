source flow/common/platform.tcl

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $flow_threads

proc read_physical_libraries {} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_libraries {} {
  global corner_names
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_checkpoint {path} {
  global dont_use_cells platform_dir
  read_timing_libraries
  read_db $path
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Every warning while the SDC is read stops the flow, so that a name that matches nothing
# (STA-0366 and its kin for pins, cells, nets and clocks) is an error, not a note in a log.
proc read_constraints {} {
  global sdc_file
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    ::utl::error FLW 1 "SDC warning STA-$id while reading the constraints: $message"
  }
  try {
    read_sdc $sdc_file
  } finally {
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
  }
}

# An unconstrained endpoint, an unclocked register or a missing port delay stops the flow.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    ::utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
  }
}

proc write_checkpoint {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.tmp
  file rename -force $stage_dir/$name.odb.tmp $stage_dir/$name.odb
}

# A macro that is unplaced, off the manufacturing grid, outside the core or on another stops the flow.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      utl::error FLW 3 "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 4 "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 6 "macros $name and $other_name overlap"
      }
    }
    lappend macros [list $name $box]
  }
  puts "[llength $macros] macros placed legally"
}

# Every supply pin must sit on a supply net, and each net must pass the grid check.
proc check_supply {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    utl::error FLW 7 "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
