source flow/common/openroad.tcl
source flow/lane/settings.tcl

# Routing trial of the turned banks' pin access on a scratch copy of the placed lane. The whole
# lane is routed globally for congestion, then only the banks' own nets are routed in detail, with
# every other cell left in place as an obstruction.
load_checkpoint $stage_dir/place.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_path $stage_dir/trial_route.txt

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# WHOLE LANE, GLOBAL
global_route -congestion_report_file $stage_dir/trial_congestion.rpt -allow_congestion -verbose

# BANK NETS ONLY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend banks $inst
  }
}
set kept {}
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set kept [$net getName] $net
    }
  }
}

# A shared net (clock, reset, scan enable) keeps its driver and the bank pins only.
set bank_names [lmap inst $banks {$inst getName}]
dict for {name net} $kept {
  if {[llength [$net getITerms]] <= 40} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ni $bank_names && ![$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $kept [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "kept [dict size $kept] bank nets, removed $removed others"

global_route -allow_congestion
detailed_route -output_drc $stage_dir/trial_route.drc -droute_end_iter 10 -verbose 1

# MARKERS AT BANK PINS
# A marker counts as at a bank pin when it lies within 2 um of one of the banks' pin shapes.
set pin_boxes {}
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set total 0
set at_pins 0
set near [expr {2 * $micron}]
set marker_types {}
if {[file exists $stage_dir/trial_route.drc]} {
  set channel [open $stage_dir/trial_route.drc]
  set violation ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> violation]} {
      continue
    }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    incr total
    dict incr marker_types $violation
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}] x0 y0 x1 y1
    foreach box $pin_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 <= $bx1 + $near && $bx0 - $near <= $x1 && $y0 <= $by1 + $near && $by0 - $near <= $y1} {
        incr at_pins
        break
      }
    }
  }
  close $channel
}

# Every bank net must have a wire.
set unrouted 0
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
}

set report [open $report_path w]
puts $report "bank_nets [dict size $kept]"
puts $report "bank_pin_shapes [llength $pin_boxes]"
puts $report "drc_markers $total"
puts $report "drc_markers_at_bank_pins $at_pins"
puts $report "bank_pins_without_wire $unrouted"
dict for {type count} $marker_types {
  puts $report "marker_type $count $type"
}
close $report
puts [read [open $report_path]]
