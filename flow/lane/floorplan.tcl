source flow/common/openroad.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/scan.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  global micron
  return [expr {round($value * $micron)}]
}

# MACROS
proc find_macros {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set banks [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist]
set accumulator [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 4 || [llength $accumulator] != 1} {
  utl::error FLW 20 "expected four window banks and one accumulator, found [llength $banks] and [llength $accumulator]"
}
foreach inst [concat $banks $accumulator] {
  puts "macro [$inst getName] ([[$inst getMaster] getName])"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_length [expr {[$bank_master getWidth] / double($micron)}]
set bank_depth [expr {[$bank_master getHeight] / double($micron)}]
set accumulator_master [$accumulator getMaster]
set accumulator_width [expr {[$accumulator_master getWidth] / double($micron)}]
set accumulator_height [expr {[$accumulator_master getHeight] / double($micron)}]

# OUTLINE
# Standard-cell area over the rows left beside the macros and their halos sets the height.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}

lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set bank_keepout [expr {4 * ($bank_depth + $macro_halo) * ($bank_length + 2 * $macro_halo)}]
set accumulator_keepout [expr {($accumulator_width + 2 * $macro_halo) * ($accumulator_height + $macro_halo)}]
set needed_height [expr {($cell_area / $target_utilization + $bank_keepout + $accumulator_keepout) / $core_width}]

# The two bank stacks, the co-adder strip and the accumulator set the least height.
set stacked_height [expr {2 * $bank_length + 2 * $macro_halo + $macro_halo + $coadder_strip + $macro_halo + $accumulator_height}]
set core_height [expr {max($needed_height, $stacked_height)}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# Tracks follow the site and row grid. The platform's own tracks miss it, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACRO PLACEMENT
# The location is the lower-left corner of the turned macro, on the manufacturing grid.
proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {[um $x] / 5 * 5}] [expr {[um $y] / 5 * 5}]
  $inst setPlacementStatus FIRM
}

# Accumulator on the north edge with its pins facing south onto the co-adder strip.
set core_top [expr {$margin_y + $core_height}]
set accumulator_x [expr {$margin_x + round(($core_width - $accumulator_width) / 2 / 0.48) * 0.48}]
set accumulator_y [expr {$core_top - $accumulator_height}]
place_at $accumulator $accumulator_x $accumulator_y R0

# Banks 0 and 1 stacked on the west edge turned to face east (R90), banks 2 and 3 on the east
# edge turned to face west (R270). Spare height goes to full-width rows under the stacks.
set stack_top [expr {$accumulator_y - $macro_halo - $coadder_strip - $macro_halo}]
set upper_y [expr {$stack_top - $bank_length}]
set lower_y [expr {$upper_y - 2 * $macro_halo - $bank_length}]
set west_x $margin_x
set east_x [expr {$die_width - $margin_x - $bank_depth}]
place_at [lindex $banks 0] $west_x $lower_y R90
place_at [lindex $banks 1] $west_x $upper_y R90
place_at [lindex $banks 2] $east_x $lower_y R270
place_at [lindex $banks 3] $east_x $upper_y R270

# HALOS
# A hard blockage around each macro keeps cells off its edges, and the rows are cut to match.
set core [$block getCoreArea]
foreach inst [concat $banks $accumulator] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [um $macro_halo], [$core xMin])}] \
    [expr {max([$box yMin] - [um $macro_halo], [$core yMin])}] \
    [expr {min([$box xMax] + [um $macro_halo], [$core xMax])}] \
    [expr {min([$box yMax] + [um $macro_halo], [$core yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# PINS
proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $file
  return $names
}

set port_bits {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

set pins {}
foreach name [read_pin_order $pin_order_file] {
  if {![dict exists $port_bits $name]} {
    utl::error FLW 21 "pin order names $name, which is no port of $design"
  }
  foreach bit [lsort -integer -index 0 [dict get $port_bits $name]] {
    lappend pins [lindex $bit 1]
  }
  dict unset port_bits $name
}
if {[dict size $port_bits] > 0} {
  utl::error FLW 22 "ports missing from the pin order: [dict keys $port_bits]"
}

# Pins fill the centre column between the bank halos, at a whole number of tracks apart,
# with clk at the centre of the edge.
set column_left [expr {$west_x + $bank_depth + $macro_halo}]
set column_right [expr {$east_x - $macro_halo}]
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set clock_index [lsearch -exact $pins clk]
set pin_pitch [expr {min(($centre - $column_left) / $clock_index, ($column_right - $centre) / ([llength $pins] - 1 - $clock_index))}]
set pin_pitch [expr {floor($pin_pitch / 0.48) * 0.48}]
if {$pin_pitch < 0.96} {
  utl::error FLW 23 "[llength $pins] pins do not fit the south edge of the centre column"
}
set index 0
foreach pin $pins {
  set x [expr {$centre + ($index - $clock_index) * $pin_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
  incr index
}
puts "placed [llength $pins] pins on the south edge, [format %.2f $pin_pitch] um apart"

# REPORT
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set report [open $stage_dir/floorplan_report.txt w]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "pin_pitch_um %.2f" $pin_pitch]
foreach inst [concat $banks $accumulator] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
close $report
puts [read [open $stage_dir/floorplan_report.txt]]

write_checkpoint floorplan
