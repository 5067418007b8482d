source flow/common/openroad.tcl

# LANE VIEWS
# The lane is one more macro at the top: its abstract beside the SRAM views, its timing view at each corner.
set lane_lef $::env(LANE_LEF)
set lane_lib(slow) $::env(LANE_LIB_SLOW)
set lane_lib(fast) $::env(LANE_LIB_FAST)

rename macro_lefs kit_macro_lefs
proc macro_lefs {} {
  global lane_lef
  return [concat [kit_macro_lefs] [list $lane_lef]]
}

rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  global lane_lib
  return [concat [kit_corner_libs $corner] [list $lane_lib($corner)]]
}

# CONSTRAINT CHECK
# The resets are bounded by set_max_delay and carry no input delay, and ring_clk is blocked by case
# analysis outside func. The ring domain's registers see clk through the ring mux's deselected input in
# the clock network search, although its arc is disabled by the constant select, so multiple clocks are
# not checked here. Scan outputs have no clocked driver until the chains are stitched, which happens
# after placement in the top and in every lane.
proc check_top_constraints {} {
  global stage_dir
  set report $stage_dir/check_setup.txt
  sta::redirect_file_begin $report
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
  sta::redirect_file_end
  set allowed {rst_n ring_rst_n ring_clk}
  set faults {}
  set unstitched 0
  set section ""
  foreach line [split [read [set channel [open $report]]] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*input ports missing set_input_delay*" $section] && $name in $allowed} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section] && [string match {scan_out\[*\]} $name]} {
      incr unstitched
      continue
    }
    lappend faults "$section $name"
  }
  close $channel
  puts [read [set channel [open $report]]]
  close $channel
  if {$unstitched > 0} {
    puts "note: $unstitched scan outputs have no clocked driver yet"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 20 "constraints leave [llength $faults] items unchecked, see $report"
  }
}

# MACRO CHECK
# Every lane must be placed, fixed, upright, on the manufacturing grid, inside the die and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set step [$grid getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is [$inst getOrient], not R0"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step != 0 || $y % $step != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro is placed"
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 22 "[llength $faults] macro faults"
  }
}

# SUPPLY CHECK
# Every supply pin of every instance is on its net, and each net reaches every instance through the grid.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    utl::error FLW 23 "$loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::stage_dir/grid_$net.rpt {*}$args
  }
}
