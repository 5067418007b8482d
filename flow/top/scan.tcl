source flow/top/views.tcl

read_physical_libraries
read_timing_libraries
read_verilog $stage_dir/synth.v

# A lane abstract whose pins differ from the netlist's lane ports stops the flow.
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
  ::utl::error FLW 24 "STA-$id while linking: $message"
}
try {
  link_design rsmp_top
} finally {
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
}
set_dont_use $dont_use_cells
read_constraints
check_top_constraints

# SCAN FLOPS
# Each flop is rebuilt under its own name as the scan twin. SCE takes scan_en, and SCD takes the flop's own Q
# until the chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} {
    continue
  }
  set name [$inst getName]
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
if {$plain > 0} {
  utl::error FLW 21 "$plain $flop_cell flops are left after the scan swap"
}
check_top_constraints

# REPORT
set micron [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
  if {[$master getName] eq $scan_flop_cell} {
    incr flops
  }
}
set report [open $stage_dir/scan_stat.txt w]
puts $report "scan_flops $flops"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
close $report
puts "swapped $swapped flops, $flops scan flops, $cells cells, [format %.1f $area] um2"

write_checkpoint scan
