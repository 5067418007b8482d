source flow/top/views.tcl

load_checkpoint $stage_dir/scan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# OUTLINE
# Four lanes in a row along the north edge with channels of at most 40 um, and a 2:1 block around them.
# The block grows, still 2:1, when the rows beside and below the lane row cannot hold the top's cells at
# the target utilization. The lane row then stays centred, so the band reaches up beside it on both sides.
set lane_master [[ord::get_db] findMaster rsmp_lane]
set lane_width [expr {double([$lane_master getWidth]) / $micron}]
set lane_height [expr {double([$lane_master getHeight]) / $micron}]
set channel 40.0
set site_width 0.48
set row_height 3.78
set target_utilization 0.52
set lane_pitch [expr {floor(($lane_width + $channel) / $site_width) * $site_width}]
set lane_row_width [expr {3 * $lane_pitch + $lane_width}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set row_area_needed [expr {$cell_area / $target_utilization}]
set block_height [expr {max($lane_row_width / 2.0, sqrt(($row_area_needed + $lane_row_width * $lane_height) / 2.0))}]
set block_height [expr {ceil($block_height / $row_height) * $row_height}]
set block_width [expr {2.0 * $block_height}]
set band_height [expr {$block_height - $lane_height}]
set side_width [expr {floor(($block_width - $lane_row_width) / 2.0 / $site_width) * $site_width}]

# The core stays one site and one row inside the die, so that the edge rails stay inside it too.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $block_width $block_height] \
  -core_area [list $site_width $row_height [expr {$block_width - $site_width}] [expr {$block_height - $row_height}]]

# TRACKS
# Tracks follow the site and row grid, as in the lane, whose pins sit on the same grid. The platform's
# own tracks miss it, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# LANES
# Lane n is placed west to east and upright, so that its pins on the south edge face the band.
set lane_y [expr {$block_height - $lane_height}]
for {set n 0} {$n < 4} {incr n} {
  set lane [$block findInst u_lane$n]
  set lane_x [expr {$side_width + $n * $lane_pitch}]
  $lane setOrient R0
  $lane setLocation [expr {round($lane_x * $micron)}] [expr {round($lane_y * $micron)}]
  $lane setPlacementStatus FIRM
}
check_macros

# ROWS
# Rows are cut around the lanes, and none stay in the channels, which carry the lanes' supply straps and
# no logic.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set row_left [expr {round(($side_width - 2.0) * $micron)}]
set row_right [expr {round(($side_width + $lane_row_width + 2.0) * $micron)}]
set row_floor [expr {round(($lane_y - 2.0) * $micron)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_floor && [$box xMin] >= $row_left && [$box xMax] <= $row_right} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Pixels enter on the west edge and the tile leaves on the east edge, both at band height. The clock
# enters at the centre of the south edge with the resets, ring and frame sideband beside it. Each lane's
# scan ports lie below that lane, and the top's own chains near the centre.
set centre [expr {$block_width / 2.0}]
set band_top [expr {floor($band_height - 10.0)}]
place_pin -pin_name clk -layer Metal2 -location [list $centre 0] -pin_size {0.2 2.0} -force_to_die_boundary

set_io_pin_constraint -region left:10-$band_top -pin_names [get_ports {pix_data[*] pix_valid pix_ready}]
set_io_pin_constraint -region right:10-$band_top -pin_names [get_ports {tile_data[*] tile_valid tile_ready}]
set_io_pin_constraint -region bottom:[expr {$centre - 120}]-[expr {$centre + 120}] \
  -pin_names [get_ports {rst_n ring_clk ring_rst_n ring_in ring_out frame_start frame_done test_mode scan_en}]

set package [read [set channel_file [open rtl/rsmp_pkg.sv]]]
close $channel_file
regexp {TOP_CHAINS\s*=\s*(\d+)} $package -> top_chains
regexp {LANE_CHAINS\s*=\s*(\d+)} $package -> lane_chains
set top_scan {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[expr {$centre - 400}]-[expr {$centre + 400}] -pin_names [get_ports $top_scan]
for {set n 0} {$n < 4} {incr n} {
  set lane_scan {}
  for {set chain [expr {$top_chains + $n * $lane_chains}]} {$chain < $top_chains + ($n + 1) * $lane_chains} {incr chain} {
    lappend lane_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set lane_centre [expr {$side_width + $n * $lane_pitch + $lane_width / 2.0}]
  set_io_pin_constraint -region bottom:[expr {$lane_centre - 150}]-[expr {$lane_centre + 150}] -pin_names [get_ports $lane_scan]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# OUTLINE REPORT
set report [open $stage_dir/outline.txt w]
puts $report [format "block_um %.2f x %.2f" $block_width $block_height]
puts $report [format "lane_um %.2f x %.2f" $lane_width $lane_height]
puts $report [format "band_height_um %.2f" $band_height]
puts $report [format "side_width_um %.2f" $side_width]
set previous ""
foreach n {0 1 2 3} {
  set box [[$block findInst u_lane$n] getBBox]
  puts $report [format "u_lane%d %.2f %.2f %.2f %.2f" $n [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  if {$previous ne ""} {
    puts $report [format "channel_%d_%d_um %.2f" [expr {$n - 1}] $n [expr {([$box xMin] - $previous) / double($micron)}]]
  }
  set previous [$box xMax]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $report

write_checkpoint floorplan
