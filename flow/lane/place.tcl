source flow/common/openroad.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/pdn.odb
read_constraints

# ROUTING LAYERS
# Less room on Metal2 and Metal3 for the estimate, as the detailed router needs it at the pins.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# TIE CELLS AND PORT BUFFERS
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
buffer_ports -inputs -outputs

# SRAM READ REGISTERS
# A read leaves about 1.4 ns of the period and a data output drives at most 64 fF, so every
# register on an A_DOUT pin is fixed in the nearest free site in front of its pin before global
# placement. Left to the placer, some of them landed over 200 um from their pins.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Lower-left corner and orientation of the first free site for a cell of this size centred at
# x y, stepping away from the macro until one is found.
proc free_site {width x y step_x step_y} {
  global rows taken
  for {set step 0} {$step < 50} {incr step} {
    foreach row $rows {
      lassign $row x_min y_min x_max y_max site orient
      if {$y < $y_min || $y >= $y_max || $x < $x_min || $x >= $x_max} {
        continue
      }
      set left [expr {$x_min + round(($x - $width / 2.0 - $x_min) / $site) * $site}]
      set left [expr {max($x_min, min($left, $x_max - $width))}]
      set free 1
      foreach other $taken {
        lassign $other other_left other_right other_y
        if {$other_y == $y_min && $left < $other_right && $other_left < $left + $width} {
          set free 0
        }
      }
      if {$free} {
        lappend taken [list $left [expr {$left + $width}] $y_min]
        return [list $left $y_min $orient]
      }
    }
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  return {}
}

set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro} {
        continue
      }
      if {[[$register getMaster] getName] ne $scan_flop_cell || [[$load getMTerm] getName] ne "D"} {
        utl::error FLW 30 "[$macro getName]/[[$pin getMTerm] getName] drives [$register getName], which is no register input"
      }
      lappend read_registers [list $register $macro $pin_x $pin_y]
    }
  }
}

set taken {}
foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $read_registers]] {
  lassign $entry register macro pin_x pin_y
  set outline [$macro getBBox]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]

  # The pin's side of the macro sets the start, just outside the halo, and the search direction.
  set sides [list \
    [expr {$pin_y - [$outline yMin]}] $pin_x [expr {[$outline yMin] - $halo - $height / 2}] 0 [expr {-$height}] \
    [expr {[$outline yMax] - $pin_y}] $pin_x [expr {[$outline yMax] + $halo + $height / 2}] 0 $height \
    [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMin] - $halo - $width / 2}] $pin_y [expr {-$width}] 0 \
    [expr {[$outline xMax] - $pin_x}] [expr {[$outline xMax] + $halo + $width / 2}] $pin_y $width 0]
  set nearest [lindex [lsort -integer -index 0 [lmap {distance x y step_x step_y} $sides {
    list $distance $x $y $step_x $step_y
  }]] 0]
  lassign $nearest distance x y step_x step_y

  set site [free_site $width $x $y $step_x $step_y]
  if {$site eq {}} {
    utl::error FLW 31 "no free site in front of [$macro getName] for [$register getName]"
  }
  lassign $site left bottom orient
  $register setOrient $orient
  $register setLocation $left $bottom
  $register setPlacementStatus LOCKED
}
puts "[llength $read_registers] SRAM read registers fixed at their pins"

# GLOBAL PLACEMENT
set placement_options [list -density $place_density -routability_driven]
if {$timing_driven_placement} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# The read registers already sit on free sites, so legalization leaves them in place.
foreach entry $read_registers {
  [lindex $entry 0] setPlacementStatus PLACED
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

# TIMING
estimate_parasitics -placement
check_constraints
set report $stage_dir/place_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
puts [read [open $report]]

write_checkpoint place
write_def $stage_dir/place.def
