source flow/top/views.tcl

load_checkpoint $stage_dir/floorplan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set block_width [expr {[$die dx] / double($micron)}]
set block_height [expr {[$die dy] / double($micron)}]
set lane_master [[ord::get_db] findMaster rsmp_lane]
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_pitch [expr {([[[$block findInst u_lane1] getBBox] xMin] - [[[$block findInst u_lane0] getBBox] xMin]) / double($micron)}]
set channel [expr {$lane_pitch - $lane_width}]

proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries only power: a wide pair of straps along each of the north and south edges, which the
# taps feed, and narrower pairs between them over the whole block. Lines wider than 5 um keep 5 um from
# their neighbours (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Offsets name a strap's centre line, from the core's edge. pdngen keeps a pair's offset plus its whole
# width inside the core, so the north pair sits 10 um lower than the south pair.
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($micron)}]
set edge_width 20.0
set edge_spacing 5.0
set edge_pair [expr {2 * $edge_width + $edge_spacing}]
set north_pair [snap [expr {$core_height - $edge_pair}]]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing -pitch $core_height \
  -offset [expr {$edge_width / 2}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing -pitch $core_height \
  -offset $north_pair -number_of_straps 1 -starts_with GROUND

set strap_width 10.0
set strap_pitch 60.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_gap 15.0
set first_strap [expr {$edge_pair + $strap_gap + $strap_width / 2}]
set last_strap [expr {$north_pair - $edge_width / 2 - $strap_gap - $strap_width / 2 - $strap_pitch / 2}]
set straps [expr {int(floor(($last_strap - $first_strap) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $first_strap -number_of_straps $straps -starts_with POWER

# TopMetal1 runs north-south in the band and the channels. Its pitch divides the lane pitch, so that one
# pair sits in the middle of every channel and runs from the band to the north edge straps. Over the lanes
# the straps stop at the lane's obstruction.
set column_pitch [snap [expr {$lane_pitch / 20.0}]]
set column_width 8.0
set column_spacing [snap [expr {$column_pitch / 2 - $column_width}]]
set column_pair [expr {2 * $column_width + $column_spacing}]
set first_channel [expr {([[[$block findInst u_lane0] getBBox] xMax] - [$core xMin]) / double($micron)}]
set column_start [expr {$first_channel + ($channel - $column_pair) / 2}]
set column_offset [snap [expr {fmod($column_start + $column_width / 2, $column_pitch)}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $column_width -spacing $column_spacing -pitch $column_pitch \
  -offset $column_offset -starts_with POWER

# Over the lanes TopMetal1 belongs to the lanes' own straps, whatever obstructions their abstract states.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
for {set n 0} {$n < 4} {incr n} {
  set box [[$block findInst u_lane$n] getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID
# The lanes bring their supply pins on TopMetal1, which the top joins from its TopMetal2 straps.
define_pdn_grid -macro -name lane -cells rsmp_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# TAPS
# Six a rail on the TopMetal2 edge straps, at 1/6, 1/2 and 5/6 of the width on each edge, on the centre
# line of the strap as built.
set taps [open $stage_dir/taps.txt w]
foreach net {VDD VSS} {
  set lines {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] >= round($edge_width * $micron)} {
        lappend lines [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      }
    }
  }
  set lines [lsort -real -unique $lines]
  if {[llength $lines] != 2} {
    utl::error FLW 42 "$net has [llength $lines] edge straps on TopMetal2, not one on each edge"
  }
  foreach y $lines {
    foreach share {1 3 5} {
      puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {$block_width * $share / 6.0}] $y]
    }
  }
}
close $taps

# GRID CHECKS
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# TopMetal2 lines over 5 um wide keep 5 um from every neighbour that runs beside them for over 50 um.
set wide [expr {5 * $micron}]
set run [expr {50 * $micron}]
set faults 0
set lines [strap_boxes TopMetal2]
foreach first $lines {
  lassign $first net x0 y0 x1 y1
  foreach second $lines {
    lassign $second other u0 v0 u1 v1
    if {$first eq $second || $v0 < $y1} {
      continue
    }
    set beside [expr {min($x1, $u1) - max($x0, $u0)}]
    if {$beside > $run && ($y1 - $y0 > $wide || $v1 - $v0 > $wide) && $v0 - $y1 < $wide} {
      puts [format "TM2.bR: %s at y %.2f and %s at y %.2f are %.2f um apart" $net [expr {$y1 / double($micron)}] \
        $other [expr {$v0 / double($micron)}] [expr {($v0 - $y1) / double($micron)}]]
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 40 "$faults TopMetal2 spacing faults"
}

# Each channel holds a VDD and a VSS column from the band to the north edge straps.
set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]
set north [expr {[$core yMin] + round(($north_pair - $edge_width / 2) * $micron)}]
set columns [strap_boxes TopMetal1]
for {set n 0} {$n < 3} {incr n} {
  set left [[[$block findInst u_lane$n] getBBox] xMax]
  set right [[[$block findInst u_lane[expr {$n + 1}]] getBBox] xMin]
  foreach net {VDD VSS} {
    set found 0
    foreach column $columns {
      lassign $column owner x0 y0 x1 y1
      if {$owner eq $net && $x0 >= $left && $x1 <= $right && $y0 <= $lane_bottom && $y1 >= $north} {
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 41 "channel between u_lane$n and u_lane[expr {$n + 1}] has no full $net column"
    }
  }
}

check_macros
check_supplies -floorplanning

write_checkpoint pdn
