source flow/common/platform.tcl
set_thread_count $flow_threads

set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)
set part $::env(PART)
set corners {slow typ fast}
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C

set report [open $::env(READBACK_OUT) w]
proc record {text} {
  global report
  puts $report $text
  puts $text
}

# A warning or an error while a hand-off file is read fails the read-back.
proc read_clean {file command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 80 "[file tail $file]: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings > 0} {
    utl::error FLW 81 "[file tail $file]: $warnings warnings while reading"
  }
}

# The kit's cells and SRAMs, and at the top the lane's own hand-off views.
proc physical_views {} {
  global tech_lef cell_lef design
  set lefs [concat [list $tech_lef $cell_lef] [macro_lefs]]
  if {$design eq "rsmp_top"} {
    lappend lefs $::env(LANE_DIR)/rsmp_lane.lef
  }
  return $lefs
}

proc timing_views {corner} {
  global design
  set libs [corner_libs $corner]
  if {$design eq "rsmp_top"} {
    lappend libs $::env(LANE_DIR)/rsmp_lane_$corner.lib
  }
  return $libs
}

# ABSTRACT AND TIMING VIEWS
if {$part eq "views"} {
  read_lef $tech_lef
  set file $handoff_dir/$design.lef
  read_clean $file {read_lef $file}
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    utl::error FLW 82 "[file tail $file] has no macro $design"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal 0
  set supply 0
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      incr signal
    }
  }
  set lef_pins [lsort $lef_pins]
  record [format "lef %s: macro %s, %.3f x %.3f um, class %s, %d signal and %d supply pins, %d obstructions" \
    [file tail $file] $design [expr {[$master getWidth] / double($micron)}] \
    [expr {[$master getHeight] / double($micron)}] [$master getType] $signal $supply \
    [llength [$master getObstructions]]]

  foreach corner $corners {
    set file $handoff_dir/${design}_$corner.lib
    read_clean $file {read_liberty $file}
    set library ${design}_$corner
    set cells [get_lib_cells -quiet $library/*]
    if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
      utl::error FLW 83 "[file tail $file] has no cell $design in library $library"
    }
    # Bus members only, since the abstract names every bit.
    set lib_pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      if {![sta::LibertyPort_is_bus $pin]} {
        lappend lib_pins [get_name $pin]
      }
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} {
      utl::error FLW 84 "[file tail $file] has [llength $lib_pins] pins, the abstract [llength $lef_pins], or their names differ"
    }
    record [format "liberty %s: library %s, %d cells, %d pins on %s, named as in the abstract" \
      [file tail $file] $library [llength $cells] [llength $lib_pins] $design]
  }
}

# NETLIST AND PARASITICS
if {$part eq "netlist"} {
  foreach lef [physical_views] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [timing_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set file $handoff_dir/$design.v
  read_clean $file {
    read_verilog $file
    link_design $design
  }
  set block [ord::get_db_block]
  set untimed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      dict incr untimed $name
    }
  }
  set untimed_text [join [lmap {name count} $untimed {format "%s %d" $name $count}] ", "]
  record [format "netlist %s: linked as %s, %d instances, %d nets, %d ports; cells without a timing view: %s" \
    [file tail $file] $design [llength [$block getInsts]] [llength [$block getNets]] \
    [llength [$block getBTerms]] [expr {$untimed eq "" ? "none" : $untimed_text}]]

  # A driver that reaches a load must have parasitics. Open outputs (Q_N) and unused inputs have none.
  foreach corner $corners {
    set file $handoff_dir/${design}_$corner.spef
    read_clean $file {read_spef -corner $corner $file}
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp -line {^\*C_UNIT (.*)$} $text -> cap_unit
    set nets [regexp -all -line {^\*D_NET } $text]
    unset text

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set unloaded 0
    set missing {}
    foreach line [lrange [split $listing "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      utl::error FLW 85 "[file tail $file]: [llength $missing] loaded drivers without complete parasitics, first [lindex $missing 0]"
    }
    record [format "spef %s: *C_UNIT %s, %d nets annotated at the %s corner, every loaded driver annotated, %d drivers without a load" \
      [file tail $file] $cap_unit $nets $corner $unloaded]
  }
}

# MODE CONSTRAINTS
if {$part eq "sdc"} {
  set mode $::env(MODE)
  foreach lef [physical_views] {
    read_lef $lef
  }
  foreach lib [timing_views slow] {
    read_liberty $lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  set file $handoff_dir/${design}_$mode.sdc
  read_clean $file {read_sdc $file}
  set channel [open $file]
  set text [read $channel]
  close $channel
  set counts {}
  foreach command {set_input_delay set_output_delay set_case_analysis set_false_path set_multicycle_path set_max_delay} {
    lappend counts "[regexp -all -line "^$command\\M" $text] $command"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  record [format "sdc %s: mode %s, clocks %s; %s" [file tail $file] $mode [join $clocks " "] [join $counts ", "]]
}

close $report
