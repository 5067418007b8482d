source flow/common/openroad.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/place.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHAIN COUNT
set package [open rtl/rsmp_pkg.sv]
regexp {parameter\s+int\s+LANE_CHAINS\s*=\s*(\d+)} [read $package] -> chain_count
close $package

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] $inst]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $scan_chain_limit} {
  utl::error FLW 30 "$flop_count scan flops need chains of $chain_length, over $scan_chain_limit"
}

# ORDER BY LOCATION
# The flops are cut into as many strips from west to east as there are chains, equal in count.
# A chain runs north through the west half of its strip and back south through the east half,
# in a serpentine of short bands, so that both of its ends lie near the pins on the south edge.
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

set by_x [lsort -real -index 1 [lsort -index 0 $flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $strip] / 2}]
  set north [band_order [lrange $strip 0 [expr {$half - 1}]] $scan_band_height 1]
  set south [band_order [lrange $strip $half end] $scan_band_height 0]
  lappend chains [concat $north $south]
}

# STITCHING
# The RTL ties scan_out low: the tie goes, and the chain's last flop drives the port through a
# buffer beside the pin. Each scan_in reaches its first flop through a buffer beside its pin too.
proc port_location {name} {
  global block
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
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
  set input_buffer [place_port_buffer "scan_in_buffer_$chain" [port_location "scan_in\[$chain\]"]]
  [$input_buffer findITerm A] connect [$input_port getNet]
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

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[llength [$driver getITerms]] > 0 && [[$driver getMaster] getName] eq [lindex $tie_low 0]} {
      set tie_output [[$driver findITerm [lindex $tie_low 1]] getNet]
      if {$tie_output eq "NULL" || [llength [$tie_output getITerms]] <= 1} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set output_buffer [place_port_buffer "scan_out_buffer_$chain" [port_location "scan_out\[$chain\]"]]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $output_net
}
close $chain_file

# Each flop's own Q on SCD must be gone: every scan input now takes the chain.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# REPAIR AND LEGALIZE
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_constraints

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
  puts $report [format "chain %d flops %d manhattan_um %.0f" $chain [llength $members] $length]
}
close $report
puts [read [open $stage_dir/chains_report.txt]]

write_checkpoint chains
