# Shift-mode timing of each scan_in port: through its lockup latch to the lane's scan_in pin, or to the
# top chain's first flop.
#
#   openroad -exit -no_init -no_splash scripts/scan_port_timing.tcl
#
# Without CORNER the script runs itself at the slow, typical and fast corners, each at both ends of the
# shift clock's stated high time (SHIFT_HIGH least and greatest). Settings come from the environment: SCAN_DB (placed or routed top), SCAN_SPEF (parasitics of a routed top), LANE_VIEWS,
# SCAN_OUT and BYPASS_LANE (the lane whose latches the scratch bypass takes out, 3 by default).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "SCAN PORTS FAIL: $message"
  exit 1
}

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set db_path [env_or SCAN_DB build/rsmp_top/place.odb]
set out_dir [env_or SCAN_OUT build/checks/scan_ports]
set bypass_lane [env_or BYPASS_LANE 3]

# DRIVER
if {![info exists ::env(CORNER)]} {
  file mkdir $out_dir
  set failed {}
  foreach corner $corners {
    foreach end {least greatest} {
      set log $out_dir/${corner}_$end.log
      set ::env(CORNER) $corner
      set ::env(SHIFT_HIGH) $end
      set status [catch {exec openroad -exit -no_init -no_splash [info script] > $log 2>@1} message]
      unset ::env(CORNER)
      unset ::env(SHIFT_HIGH)
      set text [read [set channel [open $log]]]
      close $channel
      foreach line [split $text "\n"] {
        if {[regexp {^(SCAN PORTS|lane|top|worst|bypass|assume|note|high)\M} $line]} {
          puts $line
        }
      }
      if {![regexp -line {^SCAN PORTS (PASS|FAIL) corner ([^\s:]+)} $text -> verdict seen] || $seen ne $corner} {
        fail "no verdict from the $corner session at the $end high time (exit status $status), see $log"
      }
      if {![regexp -line "^high $corner $end: " $text]} {
        fail "the $corner session did not report the $end high time, see $log"
      }
      if {$verdict eq "FAIL"} {
        lappend failed "$corner ($end high time)"
      }
      puts ""
    }
  }
  if {[llength $failed] > 0} {
    puts "SCAN PORTS FAIL: negative slack at [join $failed {, }]"
    exit 1
  }
  puts "SCAN PORTS PASS: every corner"
  exit 0
}

# CORNER SESSION
set corner $::env(CORNER)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set kind [lindex [split $corner _] 0]

source flow/common/platform.tcl
set lane_views [env_or LANE_VIEWS build/rsmp_lane/views]
set lane_lib $lane_views/rsmp_lane_$kind.lib
if {$kind eq "typ"} {
  set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach name $macro_names {
    lappend libraries $sram_dir/lib/${name}_typ_1p20V_25C.lib
  }
} else {
  set libraries [corner_libs $kind]
}
set lane_timing [file readable $lane_lib]
if {$lane_timing} {
  lappend libraries $lane_lib
}
foreach file [concat $libraries [list $db_path rtl/rsmp_pkg.sv]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $db_path
source $platform_dir/setRC.tcl

set package [read [set channel [open rtl/rsmp_pkg.sv]]]
close $channel
if {![regexp {LANE_CHAINS\s*=\s*(\d+)} $package -> lane_chains] || ![regexp {TOP_CHAINS\s*=\s*(\d+)} $package -> top_chains]} {
  fail "no LANE_CHAINS or TOP_CHAINS in rtl/rsmp_pkg.sv"
}

# LOCKUP LATCHES
# latch(lane,chain) is the odb instance; each must drive the lane's scan_in pin of its chain.
set block [ord::get_db_block]
set latches {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane_scan\[(\d+)\]\.g_chain\[(\d+)\]\.u_lockup\.u_latch$} $name -> lane chain]} {
    dict set latches $lane,$chain $inst
  }
}
if {[dict size $latches] != 4 * $lane_chains} {
  fail "found [dict size $latches] lockup latches, expected [expr {4 * $lane_chains}]"
}

# TOP GROUP TREE
# Before the top's tree is built its group select drives every top register, and the latches' clock
# would arrive tens of ns late. The other loads are then taken off in this session (the database is
# not written), and the slacks that the tree will move are also given less the lanes' insertion, which
# the top tree is balanced to.
set select [$block findInst u_stagger_top.u_select.u_mux]
if {$select eq "NULL"} {
  fail "no u_stagger_top.u_select.u_mux"
}
set top_net [[$select findITerm X] getNet]
set flops_on_root 0
set detached 0
foreach iterm [$top_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match *u_lockup.u_latch [[$iterm getInst] getName]]} {
    continue
  }
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops_on_root
  }
}
set tree_assumed 0.0
if {$flops_on_root > 0} {
  foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *u_lockup.u_latch [string map {\\ {}} [[$iterm getInst] getName]]]} {
      $iterm disconnect
      incr detached
    }
  }
  if {$lane_timing} {
    set text [read [set channel [open $lane_lib]]]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);} $text -> rise fall]} {
      fail "no max_clock_tree_path on clk in $lane_lib"
    }
    set tree_assumed [expr {1.05 * max($rise, $fall)}]
  } else {
    set tree_assumed [env_or TOP_TREE_INSERTION ""]
    if {![string is double -strict $tree_assumed]} {
      fail "no lane view and no TOP_TREE_INSERTION for the top tree before it is built"
    }
  }
  puts "note: top group has no tree yet ($flops_on_root flops on its select), $detached loads taken off, the latches stay"
  puts [format "assume: the top tree will take %.3f ns (lanes' largest insertion, late-derated) from the select to the latches, in place of the placed wire" $tree_assumed]
}

# SHIFT MODE
set ::MODE shift
read_sdc [env_or SCAN_SDC constraints/rsmp_top.sdc]
set_propagated_clock [all_clocks]
set shift_end [env_or SHIFT_HIGH least]
set clk_high [expr {round([[sta::find_clock clk] time fall] * 1e12) / 1000.0}]  ;# to the ps, since edge times are single precision
if {abs($clk_high - [lindex $::shift_high_range [expr {$shift_end eq "least" ? 0 : 1}]]) > 1e-6} {
  fail "clk falls at $clk_high ns in the SDC, not at the $shift_end high time"
}
puts [format "high %s %s: clk high for %.2f ns of %.1f ns at the pin" $corner $shift_end $clk_high [get_property [get_clocks clk] period]]
if {[info exists ::env(SCAN_SPEF)] && $::env(SCAN_SPEF) ne ""} {
  read_spef $::env(SCAN_SPEF)
} else {
  estimate_parasitics -placement
  puts "assume: placement parasitics (estimate_parasitics -placement) on $db_path"
}
if {$lane_timing} {
  puts "assume: lane scan_in setup and hold from $lane_lib"
} else {
  puts "assume: no lane view, so the path ends at the lane's scan_in pin and the lane clk pin arrival is the capture time"
}

# Worst slack in ns of one check between two objects, or fail when no constrained path exists.
proc worst {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$best eq "" || $slack < $best} {
      set best $slack
    }
  }
  if {$best eq ""} {
    fail "no constrained $side path from [get_full_name $from] to [get_full_name $to]"
  }
  return $best
}

# Late clock arrival in ns of one transition at a pin, from the same edge of the clock.
proc clock_arrival {pin clock_name transition} {
  sta::worst_slack_cmd max
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] && $clock eq $clock_name && $edge eq $mark} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $transition]) * 1e9}]
      if {$best eq "" || $time > $best} {
        set best $time
      }
    }
  }
  $paths finish
  if {$best eq ""} {
    fail "no $transition arrival of $clock_name at [get_full_name $pin]"
  }
  return $best
}

proc clock_pin_arrival {lane} {
  return [clock_arrival [get_pins u_lane$lane/clk] lane${lane}_group_clk rise]
}

# Without a lane view the lane's scan_in pin is no timing endpoint, so it gets the lane clock's edge as
# its capture time.
if {!$lane_timing} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set arrival [clock_pin_arrival $lane]
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
      set pin [get_pins u_lane$lane/scan_in\[$chain\]]
      set_output_delay -clock lane${lane}_group_clk -max [expr {-$arrival}] $pin
      set_output_delay -clock lane${lane}_group_clk -min [expr {-$arrival}] $pin
    }
  }
}

# SLACKS
sta::worst_slack_cmd max
set negative 0
set worst_all ""
puts [format "lane %-6s %-5s %-5s %10s %10s %10s %10s %10s" corner lane chain in_setup in_hold out_setup out_hold clk_pin]
for {set lane 0} {$lane < 4} {incr lane} {
  set arrival [clock_pin_arrival $lane]
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set port [get_ports scan_in\[[expr {$top_chains + $lane * $lane_chains + $chain}]\]]
    set latch_inst [dict get $latches $lane,$chain]
    set latch_name [string map {\\ {}} [$latch_inst getName]]
    set latch_data [get_pins $latch_name/D]
    set latch_out [get_pins $latch_name/Q]
    set lane_pin [get_pins u_lane$lane/scan_in\[$chain\]]
    set drivers [get_pins -of_objects [get_nets -of_objects $lane_pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_full_name $drivers] ne "$latch_name/Q"} {
      fail "u_lane$lane/scan_in\[$chain\] is not driven straight from $latch_name"
    }
    # Before the top tree the latch clock's own wire from the select is replaced by the assumed tree:
    # a later closing edge (rise) costs hold into the latch, a later opening edge (fall) costs setup out.
    set shift_rise 0.0
    set shift_fall 0.0
    if {$flops_on_root > 0} {
      set gate [get_pins $latch_name/GATE_N]
      set root [get_pins u_stagger_top.u_select.u_mux/X]
      set shift_rise [expr {$tree_assumed - ([clock_arrival $gate top_group_clk rise] - [clock_arrival $root top_group_clk rise])}]
      set shift_fall [expr {$tree_assumed - ([clock_arrival $gate top_group_clk fall] - [clock_arrival $root top_group_clk fall])}]
    }
    set in_setup [expr {[worst $port $latch_data max] + $shift_rise}]
    set in_hold [expr {[worst $port $latch_data min] - $shift_rise}]
    set out_setup [expr {[worst $latch_out $lane_pin max] - $shift_fall}]
    set out_hold [expr {[worst $latch_out $lane_pin min] + $shift_fall}]
    puts [format "lane %-6s %-5d %-5d %10.3f %10.3f %10.3f %10.3f %10.3f" $kind $lane $chain $in_setup $in_hold $out_setup $out_hold $arrival]
    foreach {label slack} [list "scan_in to latch setup" $in_setup "scan_in to latch hold" $in_hold \
        "latch to lane setup" $out_setup "latch to lane hold" $out_hold] {
      if {$worst_all eq "" || $slack < [lindex $worst_all 0]} {
        set worst_all [list $slack "lane $lane chain $chain $label"]
      }
      if {$slack < 0.0} {
        incr negative
      }
    }
  }
}

# First latch or flop pins that a scan_in port reaches through buffers, inverters and delay cells.
proc scan_input_ends {port} {
  set ends {}
  set pending [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_\d+$} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend pending {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    } elseif {[get_property $cell ref_name] ne "sg13g2_antennanp"} {
      lappend ends $pin
    }
  }
  return $ends
}

# TOP CHAINS
# The top's own scan_in ports go straight to their chains' first flops. They are stitched after placement,
# and before the tree this session takes the flops off the clock, so only a database with a tree has them.
set stitched 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  if {[llength [scan_input_ends [get_ports scan_in\[$chain\]]]] > 0} {
    incr stitched
  }
}
if {$stitched == 0 || $flops_on_root > 0} {
  puts "note: the top group has no tree or no stitched chain yet, so the top's scan_in ports are not timed"
  set top_timed 0
} else {
  puts [format "top  %-6s %-5s %10s %10s" corner chain in_setup in_hold]
  set top_timed $top_chains
}
for {set chain 0} {$chain < $top_timed} {incr chain} {
  set port [get_ports scan_in\[$chain\]]
  set heads [scan_input_ends $port]
  if {[llength $heads] == 0} {
    fail "scan_in\[$chain\] reaches no register"
  }
  set in_setup ""
  set in_hold ""
  foreach head $heads {
    set setup [worst $port $head max]
    set hold [worst $port $head min]
    set in_setup [expr {$in_setup eq "" ? $setup : min($in_setup, $setup)}]
    set in_hold [expr {$in_hold eq "" ? $hold : min($in_hold, $hold)}]
  }
  puts [format "top  %-6s %-5d %10.3f %10.3f" $kind $chain $in_setup $in_hold]
  foreach {label slack} [list "scan_in to chain head setup" $in_setup "scan_in to chain head hold" $in_hold] {
    if {$slack < [lindex $worst_all 0]} {
      set worst_all [list $slack "top chain $chain $label"]
    }
    if {$slack < 0.0} {
      incr negative
    }
  }
}
puts [format "worst %s: %.3f ns, %s" $kind {*}$worst_all]

# LATCH BYPASS
# A scratch edit (this session only) joins lane BYPASS_LANE's scan_in pins straight to their ports'
# nets, to show what the latch saves. Its hold miss is expected and judged only for its size.
set lane_inst [$block findInst u_lane$bypass_lane]
if {$lane_inst eq "NULL"} {
  fail "no u_lane$bypass_lane"
}
set bypass_worst ""
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  set latch_inst [dict get $latches $bypass_lane,$chain]
  set data_net [[$latch_inst findITerm D] getNet]
  set lane_iterm [$lane_inst findITerm scan_in\[$chain\]]
  if {$lane_iterm eq "NULL"} {
    fail "u_lane$bypass_lane has no scan_in\[$chain\] pin"
  }
  $lane_iterm disconnect
  $lane_iterm connect $data_net
}
estimate_parasitics -placement
set arrival [clock_pin_arrival $bypass_lane]
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  set port [get_ports scan_in\[[expr {$top_chains + $bypass_lane * $lane_chains + $chain}]\]]
  set hold [worst $port [get_pins u_lane$bypass_lane/scan_in\[$chain\]] min]
  if {$bypass_worst eq "" || $hold < $bypass_worst} {
    set bypass_worst $hold
  }
}
puts [format "bypass %s: lane %d scan_in straight to the lane, worst hold %.3f ns against a lane clk pin arrival of %.3f ns" \
  $kind $bypass_lane $bypass_worst $arrival]
if {$bypass_worst >= 0.0} {
  puts "note: the bypass shows no hold miss, so the latch is not what keeps lane $bypass_lane safe here"
}

if {$negative > 0} {
  puts "SCAN PORTS FAIL corner $corner: $negative negative slacks"
  exit 1
}
puts "SCAN PORTS PASS corner $corner"
exit 0
