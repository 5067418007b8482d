source flow/top/views.tcl

load_checkpoint $stage_dir/place.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_limit 400
set band_height 15.0                      ;# serpentine band of a chain leg, four rows
set port_buffer_cell sg13g2_buf_2
set scan_flop_family [string range $scan_flop_cell 0 end-1]

# CHAIN COUNT
set package [read [set channel [open rtl/rsmp_pkg.sv]]]
close $channel
regexp {TOP_CHAINS\s*=\s*(\d+)} $package -> chain_count

# TOP GROUP FLOPS
# Every scan flop of the netlist belongs to the top group, since the lanes are macros with their own chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop_family}* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] $inst]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
  utl::error FLW 50 "$flop_count scan flops need chains of $chain_length, over $chain_limit"
}

# ORDER BY LOCATION
# The band is cut into as many strips from west to east as there are chains, equal in count. A chain
# runs north through the west half of its strip and back south through the east half, so that both
# of its ends lie near the south edge, where the scan pins are.
proc band_order {members band_height upward} {
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int(floor([lindex $member 2] / $band_height))}] $member
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# CHAIN ENDS
# A chain's last flop drives its scan_out, which is timed on clk. It must be a core flop and no stage of a
# synchronizer: a first stage would carry a metastable bit out, a reset synchronizer's output would feed
# the port, and a flop of the ring domain would cross from ring_clk in func. Among the last flops of a
# chain, the one nearest the scan_out pin with few loads is moved to the end.
set ring_flops {}
set queue [list [[[$block findInst u_ring_clock.u_mux] findITerm X] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set ring_flops [$inst getName] 1
    }
  }
}
puts "ring domain flops: [dict size $ring_flops]"

proc bad_end {member} {
  global ring_flops
  set name [lindex $member 0]
  return [expr {[string match *_stage_reg* $name] || [dict exists $ring_flops $name]}]
}

proc load_count {member} {
  set net [[[lindex $member 3] findITerm Q] getNet]
  return [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
}

set end_window 40
set end_loads 3
proc choose_end {members pin} {
  global end_window end_loads
  lassign $pin pin_x pin_y
  set last [expr {[llength $members] - 1}]
  set best ""
  for {set position $last} {$position >= max(0, $last - $end_window)} {incr position -1} {
    set member [lindex $members $position]
    if {[bad_end $member] || [load_count $member] > $end_loads} {
      continue
    }
    set distance [expr {abs([lindex $member 1] - $pin_x) + abs([lindex $member 2] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $position]
    }
  }
  for {set position $last} {$best eq "" && $position >= 0} {incr position -1} {
    if {![bad_end [lindex $members $position]]} {
      set best [list 0 $position]
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "a chain of [llength $members] flops has no flop that may end it"
  }
  set position [lindex $best 1]
  set chosen [lindex $members $position]
  return [concat [lreplace $members $position $position] [list $chosen]]
}

set by_x [lsort -real -index 1 [lsort -index 0 $flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $strip] / 2}]
  set north [band_order [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
  set south [band_order [lrange $strip $half end] $band_height 0]
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set box [$pin getBBox]
  set members [choose_end [concat $north $south] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMax] / double($micron)}]]]
  lappend chains $members
}

# STITCHING
# The RTL ties the top's scan_out bits low: the tie goes, and the chain's last flop drives the port
# through a buffer beside the pin. Each scan_in reaches its first flop through a buffer beside its pin.
proc port_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

proc place_port_buffer {name location} {
  global block port_buffer_cell
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
  lassign $location x y
  $buffer setLocation $x [expr {$y + 4000}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set chain_file [open $stage_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {[llength [$input_net getITerms]] > 0} {
    utl::error FLW 52 "scan_in\[$chain\] already has loads"
  }
  set input_buffer [place_port_buffer "scan_in_buffer_$chain" [port_location "scan_in\[$chain\]"]]
  [$input_buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$input_buffer findITerm X] connect $previous

  set position 0
  foreach member $members {
    set flop [lindex $member 3]
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  # The port leaves the shared tie net for a net of its own name.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  $output_port disconnect
  set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $output_port connect $output_net
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set output_buffer [place_port_buffer "scan_out_buffer_$chain" [port_location "scan_out\[$chain\]"]]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $output_net
}
close $chain_file

# Each flop's own Q on SCD is gone, so nets that fed only SCD are left without loads.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# REPAIR AND LEGALIZE
# The test controls stay free, as in placement, so that the long chain nets to the far strips are buffered.
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]
check_top_constraints

# REPORT
set report [open $stage_dir/chains_report.txt w]
puts $report "scan_flops $flop_count"
puts $report "chains $chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set length 0.0
  set previous [lindex $members 0]
  foreach member [lrange $members 1 end] {
    set length [expr {$length + abs([lindex $member 1] - [lindex $previous 1]) + abs([lindex $member 2] - [lindex $previous 2])}]
    set previous $member
  }
  puts $report [format "chain %d flops %d manhattan_um %.0f first %s last %s" $chain [llength $members] $length \
    [lindex $members 0 0] [lindex $members end 0]]
}
close $report
puts [read [open $stage_dir/chains_report.txt]]

write_checkpoint chains
