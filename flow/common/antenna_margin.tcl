# ANTENNA MARGIN
# The router's own check passes a gate up to a cumulative ratio of 200, and repair_antennas -ratio_margin
# adds no diode to a routed net below it. The kit's deck, with diodes counted only on the net that
# carries them, reads some of those nets over 200: standard-cell gates up to about 1% higher, and SRAM
# inputs up to 13% higher, because an SRAM's abstract gives each input one gate area and its pin's
# partial metal only. Gates over these thresholds therefore get a diode beside them after routing.

# Gate pins whose unprotected cumulative ratio exceeds their threshold, from a verbose check report,
# as a dict of net name to a list of {instance pin} pairs.
proc antenna_margin_pins {report macro_ratio cell_ratio} {
  set channel [open $report]
  set pins {}
  set net ""
  set pin ""
  set macro 0
  set ratio 0.0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match "Net: *" $line]} {
      set net [string range $line 5 end]
    } elseif {[regexp {^Pin:\s+(\S+)\s+\((\S+)\)$} $line -> pin master]} {
      set macro [[[ord::get_db] findMaster $master] isBlock]
    } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)$} $line -> ratio]} {
    } elseif {[regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)$} $line -> required]} {
      set limit [expr {$macro ? $macro_ratio : $cell_ratio}]
      if {$required == 200.0 && $ratio > $limit} {
        set slash [string last / $pin]
        set entry [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
        if {![dict exists $pins $net] || $entry ni [dict get $pins $net]} {
          dict lappend pins $net $entry
        }
      }
    }
  }
  close $channel
  return $pins
}

set ::antenna_margin_index 0

# One round: check, put a diode beside each pin found, legalize the diodes alone, and route their nets
# again. Returns the number of diodes added.
proc repair_antenna_margin {stage_dir name macro_ratio cell_ratio halo} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set report $stage_dir/${name}_antenna_ratios.txt
  check_antennas -verbose -report_file $report
  set pins [antenna_margin_pins $report $macro_ratio $cell_ratio]
  file delete $report
  if {[dict size $pins] == 0} {
    return 0
  }

  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set added 0
  set nets {}
  dict for {net_name entries} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 90 "antenna margin: no net $net_name"
    }
    foreach entry $entries {
      lassign $entry inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 91 "antenna margin: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        utl::error FLW 92 "antenna margin: no pin $pin_name on $inst_name"
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # A macro pin's diode starts just outside the halo on the pin's side.
      if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        set gap [expr {round($halo * $micron) + [$master getHeight]}]
        set sides [list \
          [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}] \
          [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}] \
          [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y \
          [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]
        lassign [lindex [lsort -integer -index 0 [lmap {distance side_x side_y} $sides {
          list $distance $side_x $side_y
        }]] 0] distance x y
      }
      while {[$block findInst "antenna_margin_${name}_$::antenna_margin_index"] ne "NULL"} {
        incr ::antenna_margin_index
      }
      set diode [odb::dbInst_create $block $master "antenna_margin_${name}_$::antenna_margin_index"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set nets $net_name $net
      incr added
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  set working_folder [pwd]
  cd $stage_dir
  global_route -end_incremental
  cd $working_folder
  detailed_route -output_drc $stage_dir/${name}_drc.rpt -verbose 1
  puts "antenna margin: $added diodes on [dict size $nets] nets"
  return $added
}
