source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl

load_checkpoint $stage_dir/cts.odb
set ::clock_tree_built 1
read_constraints

# Sign-off times the clock gates' enables as gating checks, so repair sees them too.
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# LANE ANTENNA CELLS
# The lane abstract states no antenna areas, so a long top wire into a lane input, or from a lane
# output to a gate of the top, can break the rule in the GDS while the checker passes. A diode is put
# beside each lane pin and beside each gate that a lane drives. An output pin gets one as well, since
# a lane output can also feed gates inside the lane: in the release 1.2 respin's working build the
# strict antenna deck read 211.7 at gates 8.4 um inside lane 3 on its acc_valid net, whose top wiring
# the abstract hides from the top's checks and whose only diodes stood beside the top's loads.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  set lane_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$lane_bottom - round(6.0 * $micron)}]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "lane antenna cells: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Signals and clocks route up to TopMetal1, and TopMetal2 carries only power. Less room on Metal2 and
# Metal3 leaves the detailed router space at the pins.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $stage_dir/grt_congestion.rpt -verbose

set report_path $stage_dir/grt_report.txt
file delete $report_path
set channel [open $report_path w]
puts $channel "lane_antenna_cells $diodes"
puts $channel "# global route, before repair"
close $channel
estimate_parasitics -global_routing
report_flat "global route, before repair" $report_path
report_corner_slack $report_path

# TIMING REPAIR
# Shift paths stay timed, as after the tree. Slew and capacitance get a margin for the extracted wires.
# Hold is repaired after the tree only: at global route one pass over 455 endpoints had not ended after
# ten minutes.
free_scan_enable
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
set antenna_nets [check_antennas -report_file $stage_dir/grt_antennas.txt]
global_connect
check_supplies

# REPORT
estimate_parasitics -global_routing
set channel [open $report_path a]
puts $channel "# global route, after repair and antennas, scan_en free"
close $channel
report_corner_slack $report_path
set_case_analysis 0 [get_ports scan_en]
check_top_constraints
report_flat "global route, after repair and antennas" $report_path
report_clock_arrivals clk $report_path
report_corner_slack $report_path
set channel [open $report_path a]
puts $channel "antenna_nets $antenna_nets"
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 > $stage_dir/grt_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $stage_dir/grt_timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $stage_dir/grt_timing.txt

write_checkpoint grt
