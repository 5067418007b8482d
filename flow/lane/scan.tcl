source flow/common/openroad.tcl
source flow/lane/settings.tcl

read_physical_libraries
read_timing_libraries
read_verilog $stage_dir/synth.v
link_design $design
set_dont_use $dont_use_cells
read_constraints

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
# Each flop is rebuilt under its own name as the scan twin. SCE takes scan_en. SCD takes the
# flop's own Q until the chains are stitched by location after placement, so that every scan
# input is driven and its timing arc is already real.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} {
    continue
  }
  set name [$inst getName]
  if {$name in $scan_excluded} {
    lappend excluded $name
    continue
  }
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set output [dict get $nets Q]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name == $flop_cell" *]]
if {$plain != [llength $scan_excluded] || [llength $excluded] != [llength $scan_excluded]} {
  utl::error FLW 10 "$plain $flop_cell flops are left after the scan swap, [llength $scan_excluded] are to stay: found $excluded"
}
check_constraints

# REPORT
set micron [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
  }
}
set report [open $stage_dir/scan_stat.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops [llength $excluded]"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
close $report
puts "swapped $swapped flops, $cells cells, [format %.1f $area] um2"

write_checkpoint scan
