# Shift-group edge separation of rsmp_top in shift mode, one OpenSTA session a corner.
#
#   sta -no_init -no_splash -exit scripts/stagger_separation.tcl
#
# Without CORNER the script runs itself once for each corner and combines the results. Settings come
# from the environment: TOP_NETLIST, TOP_SPEF, LANE_NETLIST and LANE_SPEF (both levels' final views,
# linked as in flat timing), STAGGER_SDC, SEPARATION and STAGGER_OUT.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "STAGGER FAIL: $message"
  exit 1
}

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set out_dir [env_or STAGGER_OUT build/checks/stagger]
set separation [env_or SEPARATION 1.5]
set groups {top lane0 lane1 lane2 lane3}
set top_netlist [env_or TOP_NETLIST build/rsmp_top/final.v]
set top_spef [env_or TOP_SPEF build/rsmp_top/final.spef]
set lane_netlist [env_or LANE_NETLIST build/rsmp_lane/final.v]
set lane_spef [env_or LANE_SPEF build/rsmp_lane/final.spef]
set sdc [env_or STAGGER_SDC constraints/rsmp_top.sdc]
set inputs [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc]

proc checksums {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
  return [exec md5sum {*}$files]
}

# TAP SEARCH HELPERS
# Windows of each group with lane taps at the given nodes, from one corner's node file, for a falling
# edge at the clk pin high_time after the rising one.
proc search_windows {data choice high_time} {
  set found {}
  foreach transition {rise fall} {
    set offset [expr {$transition eq "fall" ? $high_time : 0.0}]
    dict set found top $transition [lmap side {min max} {expr {$offset + [dict get $data top $transition $side]}}]
    foreach group {lane0 lane1 lane2 lane3} {
      set node [dict get $data nodes [dict get $choice $group]]
      dict set found $group $transition [lmap side {min max} {
        expr {$offset + [dict get $node $transition $side] + [dict get $data branches $group $transition $side]}}]
    }
  }
  return $found
}

# Gap of two edge windows, least over the neighbouring cycles; credit is the derate spread of the
# shared chain, given back where both edges cross it as one transition.
proc edge_gap {first second period credit} {
  lassign $first low high
  lassign $second other_low other_high
  set full ""
  foreach shift [list [expr {-$period}] 0.0 $period] {
    set distance [expr {max($other_low + $shift - $high, $low - $other_high - $shift)}]
    if {$full eq "" || $distance < $full} {
      set full $distance
    }
  }
  if {$credit eq ""} {
    return [list $full $full]
  }
  set removed [expr {max($other_low - $high, $low - $other_high) + $credit}]
  foreach shift [list [expr {-$period}] $period] {
    set removed [expr {min($removed, max($other_low + $shift - $high, $low - $other_high - $shift))}]
  }
  return [list $removed $full]
}

# Every pair of edges at each stated high time: {first one second other removed full high_time}.
proc search_pairs {data choice} {
  set groups {top lane0 lane1 lane2 lane3}
  set period [dict get $data period]
  set pairs {}
  foreach high_time [dict get $data highs] {
    set found [search_windows $data $choice $high_time]
    for {set i 0} {$i < 5} {incr i} {
      for {set j [expr {$i + 1}]} {$j < 5} {incr j} {
        set first [lindex $groups $i]
        set second [lindex $groups $j]
        foreach one {rise fall} {
          foreach other {rise fall} {
            set credit ""
            if {$one eq $other} {
              set credit 0.0
              if {$first ne "top"} {
                set node [dict get $data nodes [expr {min([dict get $choice $first], [dict get $choice $second])}]]
                set credit [expr {[dict get $node $one max] - [dict get $node $one min]}]
              }
            }
            lassign [edge_gap [dict get $found $first $one] [dict get $found $second $other] $period $credit] removed full
            lappend pairs [list $first $one $second $other $removed $full $high_time]
          }
        }
      }
    }
  }
  return $pairs
}

# Least gap with pessimism removed, least full-derate gap, the pair, and the least gap of pairs that
# involve lanes 1 to 3.
proc search_judge {data choice} {
  set least ""
  set full_least ""
  set lanes ""
  foreach entry [search_pairs $data $choice] {
    lassign $entry first one second other removed full high_time
    if {$least eq "" || $removed < $least} {
      set least $removed
      set pair [format "%s %s / %s %s, %.2f ns high" $first $one $second $other $high_time]
    }
    if {$full_least eq "" || $full < $full_least} {
      set full_least $full
    }
    if {$second ni {top lane0} && ($lanes eq "" || $removed < $lanes)} {
      set lanes $removed
    }
  }
  return [list $least $full_least $pair $lanes]
}

proc search_edges {data choice} {
  set lines {}
  foreach entry [search_pairs $data $choice] {
    lassign $entry first one second other removed full high_time
    lappend lines [format "%.2f high %-5s %-4s / %-5s %-4s %7.3f ns pessimism removed, %7.3f ns full derate" $high_time $first $one $second $other $removed $full]
  }
  return $lines
}

proc compare_keys {first second} {
  foreach one [lindex $first 0] other [lindex $second 0] {
    if {$one != $other} {
      return [expr {$one < $other ? -1 : 1}]
    }
  }
  return 0
}

# DRIVER
# One session a corner, because a generated clock's latency mixes corners in a shared session. A new
# layout can replace the final views while the sessions run, so the inputs' checksums must not change.
if {![info exists ::env(CORNER)]} {
  file mkdir $out_dir
  set before [checksums $inputs]
  foreach line [split $before "\n"] {
    puts "note: input md5 $line"
  }
  set feasible {}
  set verdicts {}
  foreach corner $corners {
    set log $out_dir/$corner.log
    set ::env(CORNER) $corner
    set status [catch {exec sta -no_init -no_splash -exit [info script] > $log 2>@1} message]
    unset ::env(CORNER)
    set text [read [set channel [open $log]]]
    close $channel
    foreach line [split $text "\n"] {
      if {[regexp {^(STAGGER|falls|group|window|branch|insertion|cppr|pair|step|lead|assume|note|annotation|taps|edges)\M} $line]} {
        puts $line
      }
    }
    if {![regexp -line {^STAGGER (PASS|FAIL) corner ([^\s:]+)} $text -> verdict seen] || $seen ne $corner} {
      fail "no verdict from the $corner session (exit status $status), see $log"
    }
    if {$verdict eq "PASS" && $status != 0} {
      fail "the $corner session passed but ended with an error, see $log"
    }
    if {![regexp -line {^pairs passing (\S+): (.*)$} $text -> seen pairs] || $seen ne $corner} {
      fail "no pair-count search from the $corner session, see $log"
    }
    dict set feasible $corner $pairs
    dict set verdicts $corner $verdict
    puts ""
  }
  if {[checksums $inputs] ne $before} {
    fail "inputs changed while the sessions ran, so the corners may not see one layout"
  }

  set common {}
  for {set count 1} {$count <= 200} {incr count} {
    set everywhere 1
    dict for {corner pairs} $feasible {
      if {$count ni $pairs} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend common $count
    }
  }
  if {[llength $common] == 0} {
    puts "pairs passing every corner: none in 1 to 200"
  } else {
    puts "pairs passing every corner: [lindex $common 0] to [lindex $common end]"
  }

  # TAP SEARCH
  # Every lane may take any node of the second half of its own step, lane 0 included, and lane 3 none
  # past the chain's end. A choice must keep the slow corner SEARCH_MARGIN above the separation; among
  # those, the least gaps at fast and then typical decide, then the least fast and typical gaps of pairs
  # with lanes 1 to 3, then the slow gap.
  # The search moves a tap along the chain with its branch unchanged, so it cannot see the wire from the
  # new node to the select, which loads the chain and slows the select's input. On release 1.1's first
  # tap change (lane 3 moved back three pairs) that cost 0.193 ns at slow against the prediction, so the
  # margin is the 0.2 ns aimed at plus 0.2 ns for it. The change that this margin chose (lane 3 moved
  # back five pairs, a longer wire) lost 0.281 ns, so a tap's figure must always be read on a layout
  # built with it.
  set margin [env_or SEARCH_MARGIN 0.4]
  set data {}
  foreach corner $corners {
    set channel [open $out_dir/$corner.nodes]
    dict set data $corner [read $channel]
    close $channel
  }
  if {![regexp {STAGGER_STEP_PAIRS\s*=\s*(\d+)} [read [set channel [open rtl/rsmp_pkg.sv]]] -> step]} {
    fail "no STAGGER_STEP_PAIRS in rtl/rsmp_pkg.sv"
  }
  close $channel
  set last [expr {[dict size [dict get $data [lindex $corners 0] nodes]]}]
  set choices {}
  for {set lane0 [expr {$step / 2}]} {$lane0 <= $step} {incr lane0} {
    for {set lane1 [expr {$step + $step / 2}]} {$lane1 <= 2 * $step} {incr lane1} {
      for {set lane2 [expr {2 * $step + $step / 2}]} {$lane2 <= 3 * $step} {incr lane2} {
        for {set lane3 [expr {3 * $step + $step / 2}]} {$lane3 <= min(4 * $step, $last)} {incr lane3} {
          set choice [dict create top 0 lane0 $lane0 lane1 $lane1 lane2 $lane2 lane3 $lane3]
          set figures {}
          foreach corner $corners {
            dict set figures $corner [search_judge [dict get $data $corner] $choice]
          }
          lappend choices [list $choice $figures]
        }
      }
    }
  }
  set slow [lindex $corners 0]
  set typical [lindex $corners 1]
  set fast [lindex $corners 2]
  set ranked {}
  foreach entry $choices {
    lassign $entry choice figures
    lassign [dict get $figures $slow] slow_least
    if {$slow_least < $separation + $margin} {
      continue
    }
    lassign [dict get $figures $fast] fast_least - - fast_lanes
    lassign [dict get $figures $typical] typical_least - - typical_lanes
    set key [lmap figure [list $fast_least $typical_least $fast_lanes $typical_lanes $slow_least] {expr {round($figure * 1000)}}]
    lappend ranked [list $key $choice $figures]
  }
  puts [format "search: %d choices of lane 0 to 3 taps, %d with %.2f ns or more at slow" [llength $choices] [llength $ranked] \
    [expr {$separation + $margin}]]
  if {[llength $ranked] == 0} {
    puts "search: no choice keeps the slow corner [format %.2f $margin] ns above the separation"
  } else {
    set ranked [lsort -decreasing -command compare_keys $ranked]
    puts "search: taps in pairs from the chain input; least gap with pessimism removed, then that of pairs with lanes 1 to 3"
    foreach entry [lrange $ranked 0 7] {
      lassign $entry key choice figures
      set line [format "search: lane0 %3d lane1 %3d lane2 %3d lane3 %3d |" {*}[lmap group {lane0 lane1 lane2 lane3} {dict get $choice $group}]]
      foreach corner $corners {
        lassign [dict get $figures $corner] least full pair lanes
        append line [format " %s %.3f (%.3f)" [lindex [split $corner _] 0] $least $lanes]
      }
      puts $line
    }
    lassign [lindex $ranked 0] key choice figures
    set steps [lmap group {lane0 lane1 lane2 lane3} index {0 1 2 3} {expr {[dict get $choice $group] - $index * $step}}]
    puts "search: chosen taps [join $steps {, }] pairs into each lane's step"
    foreach corner $corners {
      lassign [dict get $figures $corner] least full pair lanes
      puts [format "search %s: least gap %.3f ns (%s) with pessimism removed, %.3f ns full derate, %.3f ns for pairs with lanes 1 to 3" \
        [lindex [split $corner _] 0] $least $pair $full $lanes]
    }
    foreach corner $corners {
      foreach line [search_edges [dict get $data $corner] $choice] {
        puts "search edges [lindex [split $corner _] 0] $line"
      }
    }
  }
  puts ""

  # VERDICT
  # The requirement holds the separation at the slow corner; the plan aims at every corner.
  set failed [dict keys [dict filter $verdicts value FAIL]]
  if {[llength $failed] == 0} {
    puts "STAGGER AIM PASS: every corner"
  } else {
    puts "STAGGER AIM FAIL: separation missed at [join $failed {, }]"
  }
  if {[dict get $verdicts $slow] ne "PASS"} {
    puts "STAGGER FAIL: separation missed at $slow (gaps with common path pessimism removed)"
    exit 1
  }
  puts "STAGGER PASS: $slow (gaps with common path pessimism removed)"
  exit 0
}

# CORNER SESSION
set corner $::env(CORNER)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set kind [lindex [split $corner _] 0]
file mkdir $out_dir

source flow/common/platform.tcl
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $kind]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
foreach name $macro_names {
  lappend libraries $sram_dir/lib/${name}_$macro_corner.lib
}
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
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

# PARASITICS
# One extraction serves every corner, read with the capacitance scaled as sign-off scales it (1.12 at
# the slow corner, 1 at typical, 0.88 at fast) by rewriting each SPEF's *C_UNIT line.
proc scaled_spef {path kind label} {
  global out_dir
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $kind]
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
set top_scaled [scaled_spef $top_spef $kind top]
read_spef $top_scaled
set lane_scaled [scaled_spef $lane_spef $kind lane]
foreach index {0 1 2 3} {
  read_spef -path u_lane$index $lane_scaled
}
file delete $top_scaled $lane_scaled
report_parasitic_annotation -report_unannotated > $out_dir/${corner}_annotation.txt
set annotation [read [set channel [open $out_dir/${corner}_annotation.txt]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
# Open outputs drive nothing, so only drivers with a load count. Nets through a lane pin are read
# from both files and may be listed as partly annotated, which is not counted.
set driven {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    break
  }
  if {$name eq ""} {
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
puts "annotation $kind: $unannotated drivers without parasitics, [llength $driven] of them with a load, $partial partly annotated"
if {[llength $driven] > 0} {
  fail "[llength $driven] loaded nets without parasitics, first [lindex $driven 0]"
}

# SHIFT MODE
set ::MODE shift
read_sdc $sdc
set_propagated_clock [all_clocks]
set derate_early 0.95
set derate_late 1.05
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set period [get_property [get_clocks clk] period]
if {abs($period - 40.0) > 1e-6} {
  fail "clk period in shift is $period ns, not 40"
}

# The falling edge comes from the SDC, which takes the least stated high time. The fall windows are
# measured from that edge, so at the greatest high time they move later by the difference.
set sdc_high [expr {round([[sta::find_clock clk] time fall] * 1e12) / 1000.0}]  ;# to the ps, since edge times are single precision
if {![info exists ::shift_high_range] || [llength $::shift_high_range] != 2} {
  fail "$sdc states no shift high time range (shift_high_range)"
}
set highs $::shift_high_range
if {abs($sdc_high - [lindex $highs 0]) > 1e-6} {
  fail "clk falls at $sdc_high ns in the SDC, not at the least high time [lindex $highs 0] ns"
}
sta::worst_slack_cmd max

# Latency in ns of one transition at a pin, early (min) or late (max), from the clock's edge. The edge
# is the pin's own transition unless an odd count of inverters lies between them.
proc latency {pin clock_name transition side {edge ""}} {
  if {[llength $pin] != 1} {
    fail "no single pin for [get_full_name $pin]"
  }
  if {$edge eq ""} {
    set edge $transition
  }
  set pin_name [get_full_name $pin]
  set vertices [$pin vertices]
  if {[llength $vertices] == 0} {
    fail "no timing vertex at $pin_name"
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set best ""
  set paths [[lindex $vertices 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock clock_mark]} {
      continue
    }
    if {$clock ne $clock_name || $clock_mark ne $mark} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
      set best $time
    }
  }
  $paths finish
  if {$best eq ""} {
    fail "no $side $transition arrival of $clock_name ($edge edge) at $pin_name"
  }
  return $best
}

# REGISTER CLOCK PINS
# measured: {group {rise|fall {min|max ns}}}, the earliest early and the latest late arrival over the
# group's flops and latches. SRAM clock pins are left out, since the separation holds at the flops.
set measured {}
set extremes {}
set counts {}
foreach group $groups {
  set clock ${group}_group_clk
  set pins {}
  set macros 0
  set outside 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
      continue
    }
    if {$group ne "top" && ![string match u_$group/* [get_full_name $pin]]} {
      incr outside
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    fail "no register clock pin on $clock"
  }
  dict set counts $group [list [llength $pins] $outside $macros]
  foreach transition {rise fall} {
    foreach side {min max} {
      set time ""
      foreach pin $pins {
        set at [latency $pin $clock $transition $side]
        if {$time eq "" || ($side eq "min" && $at < $time) || ($side eq "max" && $at > $time)} {
          set time $at
          set extreme [get_full_name $pin]
        }
      }
      dict set measured $group $transition $side $time
      dict set extremes $group $transition $side $extreme
    }
  }
}

# STAGGER CHAIN
# Each group's tap is traced from its select's shift input back to the clk port. The list holds the
# driver pins, tap first and port last.
proc tap_path {group} {
  set pin [get_pins -quiet u_stagger_$group.u_select.u_mux/A1]
  if {[llength $pin] != 1} {
    fail "no group clock select u_stagger_$group.u_select.u_mux"
  }
  set path {}
  while {[llength $path] < 1000} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1 || [get_full_name $port] ne "clk"} {
        fail "the $group tap net [get_full_name $net] has neither a chain inverter nor the clk port as driver"
      }
      lappend path [sta::get_port_pin $port]
      return $path
    }
    if {[llength $driver] != 1} {
      fail "the $group tap net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ne "sg13g2_inv_1" || ![string match u_stagger_lane*.u_delay [get_full_name $cell]]} {
      fail "the $group tap net [get_full_name $net] is driven by [get_full_name $cell], not a chain inverter"
    }
    lappend path $driver
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  fail "the $group tap does not reach the clk port within 1000 cells"
}

set chain_input {}
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[string match u_stagger_lane0.* [get_full_name $load]] && [get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_inv_1"} {
    lappend chain_input $load
  }
}
if {[llength $chain_input] != 1} {
  fail "the stagger chain does not start on net clk with one inverter of u_stagger_lane0"
}

# chain: the part of each group's arrival from the chain input to its tap; spread: late minus early
# arrival (the derates' share) at the chain input.
set taps {}
set chain {}
set spread {}
foreach transition {rise fall} {
  dict set spread input $transition [expr {[latency $chain_input clk $transition max] - [latency $chain_input clk $transition min]}]
}
foreach group $groups {
  set path [tap_path $group]
  dict set taps $group $path
  set inverters [expr {[llength $path] - 1}]
  foreach transition {rise fall} {
    set pin_transition $transition
    if {$inverters % 2} {
      set pin_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    foreach side {min max} {
      if {$group eq "top"} {
        dict set chain $group $transition $side 0.0
      } else {
        set at [latency [lindex $path 0] clk $pin_transition $side $transition]
        dict set chain $group $transition $side [expr {$at - [latency $chain_input clk $transition $side]}]
        dict set measured $group tap $transition $side \
          [latency [get_pins u_stagger_$group.u_select.u_mux/A1] clk $pin_transition $side $transition]
      }
    }
  }
}

# Common path of two groups: the last driver pin that both taps pass through. commons holds its name,
# its count of inverters from the port and the derate spread there for each transition at the flops.
set commons {}
for {set i 0} {$i < [llength $groups]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
    set first [lindex $groups $i]
    set second [lindex $groups $j]
    set other [lmap pin [dict get $taps $second] {get_full_name $pin}]
    set path [dict get $taps $first]
    set common ""
    for {set index 0} {$index < [llength $path]} {incr index} {
      if {[get_full_name [lindex $path $index]] in $other} {
        set common [lindex $path $index]
        set inverters [expr {[llength $path] - 1 - $index}]
        break
      }
    }
    if {$common eq ""} {
      fail "the taps of $first and $second share no pin"
    }
    foreach transition {rise fall} {
      set pin_transition $transition
      if {$inverters % 2} {
        set pin_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
      set full [expr {[latency $common clk $pin_transition max $transition] - [latency $common clk $pin_transition min $transition]}]
      dict set commons $first $second $transition [list [get_full_name $common] $inverters $full]
    }
  }
}

# LANE CLOCK PINS
# The lane's clk pin is hierarchical, so its arrival is read at the lane's own loads of that net.
foreach group [lrange $groups 1 end] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet u_$group/clk] -filter "direction == input"]
  if {[llength $loads] == 0} {
    fail "no load on u_$group/clk inside the lane"
  }
  set early ""
  set late ""
  foreach load $loads {
    set at [latency $load ${group}_group_clk rise min]
    if {$early eq "" || $at < $early} {
      set early $at
    }
    set at [latency $load ${group}_group_clk rise max]
    if {$late eq "" || $at > $late} {
      set late $at
    }
  }
  dict set measured $group pin rise min $early
  dict set measured $group pin rise max $late
}

set step_pairs ""
regexp {STAGGER_STEP_PAIRS\s*=\s*(\d+)} [read [set channel [open rtl/rsmp_pkg.sv]]] -> step_pairs
close $channel
if {$step_pairs eq ""} {
  fail "no STAGGER_STEP_PAIRS in rtl/rsmp_pkg.sv"
}

# RTL TAPS
# Taps in pairs into each step. RTL without STAGGER_TAP_PAIRS takes every tap at the end of its step.
# Lane 3's step ends at its tap.
set rtl_dir [env_or STAGGER_RTL rtl]
set rtl_text [read [set channel [open $rtl_dir/rsmp_top.sv]]]
close $channel
if {![regexp "STAGGER_TAP_PAIRS \\\[4\\\] = '\\{(\\d+), (\\d+), (\\d+), (\\d+)\\}" $rtl_text -> rtl_tap0 rtl_tap1 rtl_tap2 rtl_tap3]} {
  foreach index {0 1 2 3} {
    set rtl_tap$index $step_pairs
  }
}
# CHAIN NODES
# The chain as placed, from its input inverter to the last inverter of lane 3's step, with the
# arrival after every pair. With a group's branch (its select, lane pin and tree) taken as fixed, a
# tap moved to another node shifts the group's window by the difference of the two nodes' arrivals.
set nodes {}
set cell [get_cells -of_objects $chain_input]
set count 0
while {$cell ne ""} {
  incr count
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {$count % 2 == 0} {
    set arrivals {}
    foreach transition {rise fall} {
      foreach side {min max} {
        dict set arrivals $transition $side [latency $output clk $transition $side]
      }
    }
    dict set nodes [expr {$count / 2}] $arrivals
  }
  set next ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[get_property $load_cell ref_name] eq "sg13g2_inv_1" && [string match u_stagger_lane*.u_delay [get_full_name $load_cell]]} {
      set next $load_cell
    }
  }
  set cell $next
}
set expected [expr {2 * (3 * $step_pairs + $rtl_tap3)}]
if {$count != $expected} {
  fail "the stagger chain has $count inverters, not 2 x (3 x STAGGER_STEP_PAIRS + lane 3's tap) = $expected"
}

set tap_pairs {}
set branches {}
foreach group [lrange $groups 1 end] index {0 1 2 3} {
  set inverters [expr {[llength [dict get $taps $group]] - 1}]
  if {$inverters % 2} {
    fail "the $group tap is after $inverters inverters, an odd count"
  }
  set pairs [expr {$inverters / 2}]
  set expected [expr {$index * $step_pairs + [set rtl_tap$index]}]
  if {$pairs != $expected} {
    fail "the $group tap is after $pairs pairs, where $rtl_dir/rsmp_top.sv gives $expected"
  }
  dict set tap_pairs $group $pairs
  foreach transition {rise fall} {
    foreach side {min max} {
      dict set branches $group $transition $side \
        [expr {[dict get $measured $group $transition $side] - [dict get $nodes $pairs $transition $side]}]
    }
  }
}
puts "taps $kind: [join [lmap group [lrange $groups 1 end] {format "%s %d" $group [dict get $tap_pairs $group]}] {, }] pairs from the chain input, as $rtl_dir/rsmp_top.sv gives"

set channel [open $out_dir/$corner.nodes w]
puts $channel [list kind $kind highs $highs period $period top [dict get $measured top] taps $tap_pairs branches $branches nodes $nodes]
close $channel

# SEPARATION
# Edge windows in one cycle: rise [early, late] from 0, fall from the high time. The chain's share of
# each window scales with the pair count for the search below. Gaps are taken modulo the period, since
# lane 3's fall can end past the next rise of the top group.
proc windows {scale high_time} {
  global groups measured chain
  set found {}
  foreach group $groups {
    foreach transition {rise fall} {
      set offset [expr {$transition eq "fall" ? $high_time : 0.0}]
      set times {}
      foreach side {min max} {
        set part [dict get $chain $group $transition $side]
        lappend times [expr {$offset + [dict get $measured $group $transition $side] - $part + $scale * $part}]
      }
      dict set found $group $transition $times
    }
  }
  return $found
}

proc gap {first second period} {
  lassign $first low high
  set best ""
  foreach shift [list [expr {-$period}] 0.0 $period] {
    lassign $second other_low other_high
    set other_low [expr {$other_low + $shift}]
    set other_high [expr {$other_high + $shift}]
    set distance [expr {max($other_low - $high, $low - $other_high)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Derate spread in ns over the common path of two groups, for one transition at the flops. Scaling
# applies to the chain between the chain input and the common point.
proc common_spread {first second transition scale} {
  global spread commons
  lassign [dict get $commons $first $second $transition] name inverters full
  if {$inverters == 0} {
    return $full
  }
  set input [dict get $spread input $transition]
  return [expr {$input + $scale * ($full - $input)}]
}

# Worst gap between edges of different groups, its pair, and the lead of the last rise on the top fall.
# Two groups that share the chain up to the earlier tap see one physical delay on that segment, so with
# cppr set the derates apply only to the divergent parts, as common path pessimism removal does in STA.
# Opposite transitions cross the segment as separate events and keep the full derate.
proc judge {found scale cppr} {
  global groups period
  set worst ""
  set worst_pair ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
      set first [lindex $groups $i]
      set second [lindex $groups $j]
      foreach one {rise fall} {
        foreach other {rise fall} {
          set distance [gap [dict get $found $first $one] [dict get $found $second $other] $period]
          if {$cppr && $one eq $other} {
            lassign [dict get $found $first $one] low high
            lassign [dict get $found $second $other] other_low other_high
            set credit [common_spread $first $second $one $scale]
            set distance [expr {max($other_low - $high, $low - $other_high) + $credit}]
            foreach shift [list [expr {-$period}] $period] {
              set wrapped [expr {max($other_low + $shift - $high, $low - $other_high - $shift)}]
              set distance [expr {min($distance, $wrapped)}]
            }
          }
          if {$worst eq "" || $distance < $worst} {
            set worst $distance
            set worst_pair "$first $one / $second $other"
          }
        }
      }
    }
  }
  set lead [expr {[lindex [dict get $found top fall] 0] - [lindex [dict get $found [lindex $groups end] rise] 1]}]
  return [list $worst $worst_pair $lead]
}

# REPORT
puts "assume: shift mode from $sdc, clk period [format %.1f $period] ns, high [join $highs { to }] ns at the pin, derates early $derate_early and late $derate_late on cells and nets, propagated clocks"
puts "assume: $top_netlist with $top_spef, $lane_netlist with $lane_spef under each lane instance"
dict for {group count} $counts {
  lassign $count pins outside macros
  set place [expr {$group eq "top" ? "" : " ($outside in the top)"}]
  puts "note: $group group: $pins register clock pins$place, $macros SRAM clock pins left out"
}

set found [windows 1.0 [lindex $highs 0]]
puts ""
puts [format "falls %s: falling edges at the pin %s ns after the rising edge, windows below at %.2f ns" $kind [join $highs { and }] [lindex $highs 0]]
puts [format "group %-6s %-9s %9s %9s %9s %9s %9s" corner "" "rise_min" "rise_max" "fall_min" "fall_max" "chain_r"]
foreach group $groups {
  lassign [dict get $found $group rise] rise_low rise_high
  lassign [dict get $found $group fall] fall_low fall_high
  puts [format "group %-6s %-9s %9.3f %9.3f %9.3f %9.3f %9.3f" $kind $group $rise_low $rise_high $fall_low $fall_high \
    [dict get $chain $group rise max]]
}
puts ""
foreach group $groups {
  puts [format "window %s %s: rise %.3f to %.3f ns, earliest %s, latest %s" $kind $group \
    {*}[dict get $found $group rise] [dict get $extremes $group rise min] [dict get $extremes $group rise max]]
}

puts ""
foreach group [lrange $groups 1 end] {
  set tap [dict get $measured $group tap rise max]
  set pin [dict get $measured $group pin rise max]
  puts [format "branch %s %s: tap %.3f ns, lane clk pin %.3f ns, select and branch %.3f ns (late rise)" $kind $group $tap $pin [expr {$pin - $tap}]]
}
foreach group [lrange $groups 1 end] {
  set early [expr {[dict get $measured $group rise min] - [dict get $measured $group pin rise min]}]
  set late [expr {[dict get $measured $group rise max] - [dict get $measured $group pin rise max]}]
  puts [format "insertion %s %s: lane clk pin to flops %.3f ns early, %.3f ns late (rise, derated)" $kind $group $early $late]
}

set inverters [llength [get_cells -quiet u_stagger_lane0.*u_delay]]
if {$inverters != 2 * $step_pairs} {
  fail "u_stagger_lane0 has $inverters delay cells, not 2 x STAGGER_STEP_PAIRS = [expr {2 * $step_pairs}]"
}

set previous ""
set early_steps {}
set late_steps {}
foreach group [lrange $groups 1 end] {
  set early [expr {[dict get $chain $group rise min] - ($previous eq "" ? 0.0 : [dict get $chain $previous rise min])}]
  set late [expr {[dict get $chain $group rise max] - ($previous eq "" ? 0.0 : [dict get $chain $previous rise max])}]
  lappend early_steps $early
  lappend late_steps $late
  set previous $group
}
set step_early [expr {[tcl::mathop::+ {*}$early_steps] / 4.0}]
set step_late [expr {[tcl::mathop::+ {*}$late_steps] / 4.0}]
set step_nominal [expr {($step_early / $derate_early + $step_late / $derate_late) / 2.0}]
puts [format "step %s: %d pairs, nominal %.3f ns (%.4f ns a pair), early-derated %.3f, late-derated %.3f, spread of four late %.3f" \
  $kind $step_pairs $step_nominal [expr {$step_nominal / $step_pairs}] $step_early $step_late [dict get $chain lane3 rise max]]

puts ""
for {set i 0} {$i < [llength $groups] - 1} {incr i} {
  set first [lindex $groups $i]
  set second [lindex $groups [expr {$i + 1}]]
  lassign [dict get $commons $first $second rise] name inverters full
  puts [format "cppr %s %s / %s: common to %s after %d inverters, derates taken back %.3f ns (rise)" $kind $first $second \
    $name $inverters $full]
}

# JUDGEMENT AT EACH END OF THE HIGH TIME
# The judged gap and lead are the least over both ends of the stated high time.
set worst ""
set lead ""
set full_worst ""
foreach high_time $highs {
  set found [windows 1.0 $high_time]
  lassign [judge $found 1.0 1] high_worst high_pair high_lead
  lassign [judge $found 1.0 0] high_full high_full_pair

  # Every pair of edges, nearest first in the cycle.
  for {set i 0} {$i < [llength $groups]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
      set first [lindex $groups $i]
      set second [lindex $groups $j]
      foreach one {rise fall} {
        foreach other {rise fall} {
          set full [gap [dict get $found $first $one] [dict get $found $second $other] $period]
          set removed $full
          if {$one eq $other} {
            lassign [dict get $found $first $one] low high
            lassign [dict get $found $second $other] other_low other_high
            set removed [expr {max($other_low - $high, $low - $other_high) + [common_spread $first $second $one 1.0]}]
            foreach shift [list [expr {-$period}] $period] {
              set removed [expr {min($removed, max($other_low + $shift - $high, $low - $other_high - $shift))}]
            }
          }
          puts [format "edges %s %.2f high %-5s %-4s / %-5s %-4s %7.3f ns pessimism removed, %7.3f ns full derate" $kind \
            $high_time $first $one $second $other $removed $full]
        }
      }
    }
  }
  puts [format "pair %s %.2f high: least gap %.3f ns between %s, common path pessimism removed" $kind $high_time $high_worst $high_pair]
  puts [format "lead %s %.2f high: lane3 rise ends %.3f ns before the top fall begins" $kind $high_time $high_lead]
  if {$worst eq "" || $high_worst < $worst} {
    set worst $high_worst
    set worst_pair [format "%s at %.2f ns high" $high_pair $high_time]
  }
  if {$full_worst eq "" || $high_full < $full_worst} {
    set full_worst $high_full
    set full_pair [format "%s at %.2f ns high" $high_full_pair $high_time]
  }
  if {$lead eq "" || $high_lead < $lead} {
    set lead $high_lead
  }
}
puts [format "pair %s: least gap %.3f ns between %s, common path pessimism removed (need %.2f, judged)" $kind $worst $worst_pair $separation]
puts [format "pair %s: least gap %.3f ns between %s, full derate (reported only)" $kind $full_worst $full_pair]
puts [format "lead %s: lane3 rise ends %.3f ns before the top fall begins at the least high time (need %.2f)" $kind $lead $separation]

# PAIR COUNT
# A step length passes when it passes at both ends of the high time.
set passing {}
for {set count 1} {$count <= 200} {incr count} {
  set scale [expr {double($count) / $step_pairs}]
  set fits 1
  foreach high_time $highs {
    lassign [judge [windows $scale $high_time] $scale 1] trial_worst trial_pair trial_lead
    if {$trial_worst < $separation || $trial_lead < $separation} {
      set fits 0
    }
  }
  if {$fits} {
    lappend passing $count
  }
}
puts "pairs passing $corner: $passing"
if {[llength $passing] > 0} {
  puts "note: at $kind, [lindex $passing 0] to [lindex $passing end] pairs a step would pass"
} else {
  puts "note: at $kind, no pair count from 1 to 200 passes"
}

set verdict [format "least gap %.3f ns with common path pessimism removed, lead %.3f ns" $worst $lead]
if {$worst >= $separation && $lead >= $separation} {
  puts "STAGGER PASS corner $corner: $verdict"
  exit 0
}
puts "STAGGER FAIL corner $corner: $verdict"
exit 1
