# Flat timing of rsmp_top through the four lanes, one OpenSTA session a mode and corner.
#
#   sta -no_init -no_splash -exit scripts/flat_timing.tcl
#
# Without MODE and CORNER the script runs every session (FLAT_JOBS at a time) and judges them together.
# Settings come from the environment: TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF, FLAT_SDC,
# FLAT_OUT, FLAT_JOBS, INSERTION_LIMIT and SKEW_LIMIT (ns, judged at the slow corner in func).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set modes {func capture shift}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set out_dir [env_or FLAT_OUT build/checks/flat]
set insertion_limit [env_or INSERTION_LIMIT 5.1]
set skew_limit [env_or SKEW_LIMIT 0.6]

# DRIVER
# Sessions run side by side, each in its own process, since one corner a session keeps generated
# clocks' latencies apart.
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
  file mkdir $out_dir
  set jobs [env_or FLAT_JOBS 3]
  set pending {}
  foreach mode $modes {
    foreach corner $corners {
      lappend pending [list $mode $corner]
    }
  }
  set running {}
  set sessions $pending
  while {[llength $pending] > 0 || [llength $running] > 0} {
    while {[llength $running] < $jobs && [llength $pending] > 0} {
      lassign [lindex $pending 0] mode corner
      set pending [lrange $pending 1 end]
      set stem $out_dir/${mode}_$corner
      file delete -force $stem.rc
      exec env MODE=$mode CORNER=$corner sh -c "sta -no_init -no_splash -exit [info script] > $stem.log 2>&1; echo \$? > $stem.rc" &
      lappend running $stem
    }
    after 5000
    set still {}
    foreach stem $running {
      if {![file exists $stem.rc]} {
        lappend still $stem
      }
    }
    set running $still
  }

  set failed {}
  foreach session $sessions {
    lassign $session mode corner
    set stem $out_dir/${mode}_$corner
    set text [read [set channel [open $stem.log]]]
    close $channel
    foreach line [split $text "\n"] {
      if {[regexp {^(FLAT|slack|worst|insertion|macros|skew|assume|note|annotation)\M} $line]} {
        puts $line
      }
    }
    if {![regexp -line {^FLAT (PASS|FAIL) (\S+) ([^\s:]+)} $text -> verdict seen_mode seen_corner] \
        || $seen_mode ne $mode || $seen_corner ne $corner} {
      puts "FLAT FAIL: no verdict from the $mode $corner session, see $stem.log"
      lappend failed "$mode $corner"
    } elseif {$verdict eq "FAIL"} {
      lappend failed "$mode $corner"
    }
    puts ""
  }
  if {[llength $failed] > 0} {
    puts "FLAT FAIL: [join $failed {, }]"
    exit 1
  }
  puts "FLAT PASS: every mode and corner"
  exit 0
}

# SESSION
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni $modes} {
  fail "unknown mode $mode"
}
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set kind [lindex [split $corner _] 0]

source flow/common/platform.tcl
set top_netlist [env_or TOP_NETLIST build/rsmp_top/final.v]
set top_spef [env_or TOP_SPEF build/rsmp_top/final.spef]
set lane_netlist [env_or LANE_NETLIST build/rsmp_lane/final.v]
set lane_spef [env_or LANE_SPEF build/rsmp_lane/final.spef]
set sdc [env_or FLAT_SDC constraints/rsmp_top.sdc]
set libraries [corner_libs $kind]
foreach file [concat $libraries [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# The openroad extraction rules hold one model. Sign-off reads that extraction with the capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, so each SPEF is read here with its
# *C_UNIT line rewritten the same way.
proc scaled_spef {path kind label} {
  global out_dir
  set scale [dict get {slow 1.12 fast 0.88} $kind]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    fail "$path has no single line '*C_UNIT 1 PF'"
  }
  set scaled $out_dir/${label}_$kind.spef
  set channel [open $scaled w]
  puts -nonewline $channel $text
  close $channel
  return $scaled
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design rsmp_top]} {
  fail "cannot link rsmp_top"
}
set lanes [get_cells -quiet u_lane*]
if {[llength $lanes] != 4} {
  fail "found [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    fail "[get_full_name $lane] is a leaf cell, so the lane netlist did not bind"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]
puts "note: $mode $kind linked $leaf_count instances from $top_netlist and $lane_netlist"

# PARASITICS
set top_scaled [scaled_spef $top_spef $kind ${mode}_top]
read_spef $top_scaled
set lane_scaled [scaled_spef $lane_spef $kind ${mode}_lane]
foreach index {0 1 2 3} {
  read_spef -path u_lane$index $lane_scaled
}
file delete $top_scaled $lane_scaled
report_parasitic_annotation -report_unannotated > $out_dir/${mode}_${corner}_annotation.txt
set annotation [read [set channel [open $out_dir/${mode}_${corner}_annotation.txt]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
# Open outputs (Q_N, the tree's dummy loads) drive nothing, so only drivers with a load count.
set driven {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend driven $name
  }
}
puts "annotation $mode $kind: $unannotated drivers without parasitics, [llength $driven] of them with a load"
foreach name [lrange $driven 0 9] {
  puts "annotation $mode $kind: no parasitics on the net of $name"
}
set faults {}
if {[llength $driven] > 0} {
  lappend faults "[llength $driven] loaded nets without parasitics"
}

# CONSTRAINTS
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
puts "assume: $mode $kind with [join [lmap clock [all_clocks] {get_full_name $clock}] {, }], derates 0.95 and 1.05, propagated clocks"

# SLACK
foreach {side label} {max setup min hold} {
  set wns [expr {[sta::worst_slack -$side] * 1.0}]
  set tns [expr {[sta::total_negative_slack -$side] * 1.0}]
  puts [format "slack %s %s %s wns_ns %.3f tns_ns %.3f" $mode $kind $label $wns $tns]
  if {$wns < 0.0} {
    lappend faults [format "%s wns %.3f ns" $label $wns]
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$slack >= 0.0 && $end ne [lindex $ends 0]} {
      break
    }
    puts [format "worst %s %s %s %.3f ns at %s" $mode $kind $label $slack [get_full_name [[$end path] pin]]]
  }
}
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $out_dir/${mode}_${corner}_paths.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $out_dir/${mode}_${corner}_paths.txt
foreach side {max min} {
  report_checks -path_delay $side -digits 3 -fields {slew cap fanout} >> $out_dir/${mode}_${corner}_paths.txt
  set worst_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst_end ne ""} {
    report_checks -path_delay $side -to [[$worst_end path] pin] -digits 3 -fields {slew cap fanout} >> $out_dir/${mode}_${corner}_paths.txt
  }
}

# INSERTION AND SKEW
# Every register clock pin of the top and of the lanes, SRAM clocks apart. A pin's insertion is the
# rising edge's arrival midway between its early and late path, as the flow's clock reports take it;
# the derated extremes are printed beside it.
proc rise_arrival {pin side} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock clk] time rise]) * 1e9}]
    if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

if {$mode eq "func"} {
  sta::worst_slack_cmd max
  set counts [dict create top 0 lane 0 macro 0]
  set mid_low ""
  set mid_high ""
  set early_low ""
  set late_high ""
  set macro_low ""
  set macro_high ""
  set missing 0
  set ring 0
  set ring_pins [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks ring_clk]] {
    dict set ring_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -clock_pins] {
    set early [rise_arrival $pin min]
    set late [rise_arrival $pin max]
    if {$early eq "" || $late eq ""} {
      if {[dict exists $ring_pins [get_full_name $pin]]} {
        incr ring
      } else {
        incr missing
      }
      continue
    }
    set middle [expr {($early + $late) / 2.0}]
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict incr counts macro
      if {$macro_low eq "" || $middle < $macro_low} { set macro_low $middle }
      if {$macro_high eq "" || $middle > $macro_high} { set macro_high $middle }
      continue
    }
    dict incr counts [expr {[string match u_lane*/* $name] ? "lane" : "top"}]
    if {$mid_low eq "" || $middle < $mid_low} { set mid_low $middle; set mid_low_pin $name }
    if {$mid_high eq "" || $middle > $mid_high} { set mid_high $middle; set mid_high_pin $name }
    if {$early_low eq "" || $early < $early_low} { set early_low $early }
    if {$late_high eq "" || $late > $late_high} { set late_high $late }
  }
  if {[dict get $counts lane] == 0 || [dict get $counts top] == 0} {
    fail "no clk arrival at the lanes' or the top's registers ([dict get $counts top] top, [dict get $counts lane] lane)"
  }
  puts "note: func $kind: $ring registers of the ring domain are on ring_clk alone and left out"
  if {$missing > 0} {
    lappend faults "$missing register clock pins without a clock arrival"
  }
  set skew [expr {$mid_high - $mid_low}]
  puts [format "insertion func %s: %d top and %d lane register clock pins, %.3f to %.3f ns (derated %.3f to %.3f)" \
    $kind [dict get $counts top] [dict get $counts lane] $mid_low $mid_high $early_low $late_high]
  puts "insertion func $kind: earliest $mid_low_pin, latest $mid_high_pin"
  puts [format "skew func %s: %.3f ns" $kind $skew]
  if {[dict get $counts macro] > 0} {
    puts [format "macros func %s: %d SRAM clock pins, %.3f to %.3f ns" $kind [dict get $counts macro] $macro_low $macro_high]
  }
  if {$kind eq "slow"} {
    if {$mid_high > $insertion_limit} {
      lappend faults [format "insertion %.3f ns over %.2f" $mid_high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "skew %.3f ns over %.2f" $skew $skew_limit]
    }
  }
}

if {[llength $faults] > 0} {
  puts "FLAT FAIL $mode $corner: [join $faults {, }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
