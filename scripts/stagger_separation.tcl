# Shift-group edge separation of rsmp_top in shift mode, one OpenSTA session a corner.
#
#   openroad -exit -no_init -no_splash scripts/stagger_separation.tcl
#
# Without CORNER the script runs itself once for each corner and combines the results. Settings come
# from the environment: STAGGER_DB (placed or routed top), STAGGER_SPEF (parasitics of a routed top,
# else placement estimates), LANE_VIEWS (the lane's Liberty views), LANE_INSERTION ("min max" in ns,
# used in place of the views' clock tree paths), GROUP_SKEW (intra-group skew of a group that has no
# tree yet), SEPARATION and STAGGER_OUT.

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
set db_path [env_or STAGGER_DB build/rsmp_top/place.odb]
set out_dir [env_or STAGGER_OUT build/checks/stagger]
set separation [env_or SEPARATION 1.5]
set group_skew [env_or GROUP_SKEW 0.3]
set groups {top lane0 lane1 lane2 lane3}

# DRIVER
# One session a corner, because a generated clock's latency mixes corners in a shared session.
if {![info exists ::env(CORNER)]} {
  file mkdir $out_dir
  set feasible {}
  set verdicts {}
  foreach corner $corners {
    set log $out_dir/$corner.log
    set ::env(CORNER) $corner
    set status [catch {exec openroad -exit -no_init -no_splash [info script] > $log 2>@1} message]
    unset ::env(CORNER)
    set text [read [set channel [open $log]]]
    close $channel
    foreach line [split $text "\n"] {
      if {[regexp {^(STAGGER|group|branch|pair|step|lead|assume|note)\M} $line]} {
        puts $line
      }
    }
    if {![regexp -line {^STAGGER (PASS|FAIL) corner (\S+)} $text -> verdict seen] || $seen ne $corner} {
      fail "no verdict from the $corner session (exit status $status), see $log"
    }
    if {![regexp -line {^pairs passing (\S+): (.*)$} $text -> seen pairs] || $seen ne $corner} {
      fail "no pair-count search from the $corner session, see $log"
    }
    dict set feasible $corner $pairs
    dict set verdicts $corner $verdict
    puts ""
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

  set failed [dict keys [dict filter $verdicts value FAIL]]
  if {[llength $failed] > 0} {
    puts "STAGGER FAIL: separation missed at [join $failed {, }]"
    exit 1
  }
  puts "STAGGER PASS: every corner"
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
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $kind]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
foreach name $macro_names {
  lappend libraries $sram_dir/lib/${name}_$macro_corner.lib
}
set lane_lib $lane_views/rsmp_lane_$kind.lib
lappend libraries $lane_lib
foreach file [concat $libraries [list $db_path]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $db_path
source $platform_dir/setRC.tcl

# LANE INSERTION
# The lane's pin-to-flop insertion is read from its view's clock tree paths, one figure for each edge.
proc lane_insertion {path} {
  set text [read [set channel [open $path]]]
  close $channel
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $text -> clock_pin]} {
    fail "no clk pin in $path"
  }
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);}]
    if {![regexp $pattern $clock_pin -> rise fall]} {
      fail "no ${side}_clock_tree_path on clk in $path"
    }
    dict set found $side rise $rise
    dict set found $side fall $fall
  }
  return $found
}

if {[info exists ::env(LANE_INSERTION)] && $::env(LANE_INSERTION) ne ""} {
  lassign $::env(LANE_INSERTION) low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    fail "LANE_INSERTION must be two figures in ns, not '$::env(LANE_INSERTION)'"
  }
  set insertion [dict create min [dict create rise $low fall $low] max [dict create rise $high fall $high]]
  set insertion_source "given figure"
} else {
  set insertion [lane_insertion $lane_lib]
  set insertion_source $lane_lib
}

# GROUP ROOTS
# A group clock net that still drives registers has no tree yet. Its loads are taken off in this session
# (the database is not written), the root then drives one root buffer input, and the tree is assumed to
# match the lanes' insertion with GROUP_SKEW of spread.
set block [ord::get_db_block]
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set register_cells {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $block_masters} {
    dict set register_cells [get_full_name $cell] 1
  }
}
set root_buffer_load [get_property [get_lib_pins */sg13g2_buf_8/A] capacitance]
if {![string is double -strict $root_buffer_load]} {
  fail "no input capacitance for sg13g2_buf_8/A"
}
set treeless {}
foreach group $groups {
  set root [get_pins -quiet u_stagger_$group.u_select.u_mux/X]
  if {[llength $root] != 1} {
    fail "no group clock select u_stagger_$group.u_select.u_mux"
  }
  set net_name [get_full_name [get_nets -of_objects $root]]
  set register_loads 0
  foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[dict exists $register_cells [get_full_name [get_cells -of_objects $load]]]} {
      incr register_loads
    }
  }
  if {$register_loads == 0} {
    continue
  }
  if {$group ne "top"} {
    fail "lane group $group drives $register_loads registers of the top"
  }
  set select [$block findInst u_stagger_$group.u_select.u_mux]
  if {$select eq "NULL"} {
    fail "u_stagger_$group.u_select.u_mux is not in the database"
  }
  set net [[$select findITerm X] getNet]
  set detached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      incr detached
    }
  }
  set_load $root_buffer_load [get_nets $net_name]
  lappend treeless $group
  puts "note: $group group has no tree yet: $register_loads registers hang on $net_name, $detached loads taken off"
}

# SHIFT MODE
set ::MODE shift
read_sdc [env_or STAGGER_SDC constraints/rsmp_top.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGGER_SPEF)] && $::env(STAGGER_SPEF) ne ""} {
  read_spef $::env(STAGGER_SPEF)
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
set half [expr {$period / 2.0}]
if {abs($period - 40.0) > 1e-6} {
  fail "clk period in shift is $period ns, not 40"
}
sta::worst_slack_cmd max

# Latency in ns of one transition at a pin, early (min) or late (max), from the clock's matching edge.
proc latency {pin clock_name transition side} {
  if {[llength $pin] != 1} {
    fail "no single pin for [get_full_name $pin]"
  }
  set pin_name [get_full_name $pin]
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock edge]} {
      continue
    }
    if {$clock ne $clock_name || $edge ne $mark} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $transition]) * 1e9}]
    if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
      set best $time
    }
  }
  $paths finish
  if {$best eq ""} {
    fail "no $side $transition arrival of $clock_name at $pin_name"
  }
  return $best
}

# ARRIVALS
# measured: {group {rise|fall {min|max ns}}} at the group's flops; chain: the stagger chain's part of it.
set chain_input {}
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[string match u_stagger_lane0.* [get_full_name $load]] && [get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_inv_1"} {
    lappend chain_input $load
  }
}
if {[llength $chain_input] != 1} {
  fail "the stagger chain does not start on net clk with one inverter of u_stagger_lane0"
}
set measured {}
set chain {}
set derate_early 0.95
set derate_late 1.05
foreach group $groups {
  set clock ${group}_group_clk
  foreach transition {rise fall} {
    foreach side {min max} {
      if {$group eq "top"} {
        set root [latency [get_pins u_stagger_top.u_select.u_mux/X] $clock $transition $side]
        if {"top" in $treeless} {
          set spread [expr {$side eq "min" ? 0.0 : $group_skew}]
          set target [dict get $insertion min $transition]
          set derate [expr {$side eq "min" ? $derate_early : $derate_late}]
          set time [expr {$root + $derate * ($target + $spread)}]
        } else {
          set time ""
          foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set at [latency $pin $clock $transition $side]
            if {$time eq "" || ($side eq "min" && $at < $time) || ($side eq "max" && $at > $time)} {
              set time $at
            }
          }
          if {$time eq ""} {
            fail "no register clock pin on $clock"
          }
        }
        dict set chain $group $transition $side 0.0
      } else {
        set pin_time [latency [get_pins u_$group/clk] $clock $transition $side]
        set derate [expr {$side eq "min" ? $derate_early : $derate_late}]
        set time [expr {$pin_time + $derate * [dict get $insertion $side $transition]}]
        set tap [latency [get_pins u_stagger_$group.u_select.u_mux/A1] clk $transition $side]
        set start [latency $chain_input clk $transition $side]
        dict set chain $group $transition $side [expr {$tap - $start}]
        dict set measured $group tap $transition $side $tap
        dict set measured $group pin $transition $side $pin_time
      }
      dict set measured $group $transition $side $time
    }
  }
}

# SEPARATION
# Edge windows in one cycle: rise [early, late] from 0, fall from the half period. Gaps are taken
# modulo the period, since lane 3's fall can end past the next rise of the top group.
proc windows {scale} {
  global groups measured chain half
  set found {}
  foreach group $groups {
    foreach transition {rise fall} {
      set offset [expr {$transition eq "fall" ? $half : 0.0}]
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

# Worst gap between edges of different groups, its pair, and the lead of the last rise on the top fall.
# Two lanes share the chain up to the earlier one's tap, so for edges of one transition the derate on
# that common part is taken back (clock reconvergence pessimism). Rise against fall keeps it.
proc judge {found scale} {
  global groups period chain
  set worst ""
  set worst_pair ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
      set first [lindex $groups $i]
      set second [lindex $groups $j]
      foreach one {rise fall} {
        foreach other {rise fall} {
          set distance [gap [dict get $found $first $one] [dict get $found $second $other] $period]
          if {$first ne "top" && $one eq $other} {
            set common [expr {$scale * ([dict get $chain $first $one max] - [dict get $chain $first $one min])}]
            lassign [dict get $found $first $one] low high
            lassign [dict get $found $second $other] other_low other_high
            set distance [expr {$other_low - $high + $common}]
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
puts "assume: shift mode from the SDC, clk period [format %.1f $period] ns, derates early $derate_early and late $derate_late"
puts "assume: lane insertion pin to flop from $insertion_source, rise [format %.3f [dict get $insertion min rise]] to [format %.3f [dict get $insertion max rise]] ns, fall [format %.3f [dict get $insertion min fall]] to [format %.3f [dict get $insertion max fall]] ns, derated"
if {[llength $treeless] > 0} {
  puts "assume: no tree yet for [join $treeless {, }]: root at the group select, tree insertion taken as the lanes' least insertion with $group_skew ns intra-group skew"
}
if {![info exists ::env(STAGGER_SPEF)] || $::env(STAGGER_SPEF) eq ""} {
  puts "assume: placement parasitics (estimate_parasitics -placement) on $db_path"
}

set found [windows 1.0]
puts ""
puts [format "group %-6s %-9s %9s %9s %9s %9s %9s" corner "" "rise_min" "rise_max" "fall_min" "fall_max" "chain_r"]
foreach group $groups {
  lassign [dict get $found $group rise] rise_low rise_high
  lassign [dict get $found $group fall] fall_low fall_high
  puts [format "group %-6s %-9s %9.3f %9.3f %9.3f %9.3f %9.3f" $kind $group $rise_low $rise_high $fall_low $fall_high \
    [dict get $chain $group rise max]]
}

puts ""
foreach group [lrange $groups 1 end] {
  set tap [dict get $measured $group tap rise max]
  set pin [dict get $measured $group pin rise max]
  puts [format "branch %s %s: tap %.3f ns, lane clk pin %.3f ns, select and branch %.3f ns (late rise)" $kind $group $tap $pin [expr {$pin - $tap}]]
}

set step_pairs ""
regexp {STAGGER_STEP_PAIRS\s*=\s*(\d+)} [read [set channel [open rtl/rsmp_pkg.sv]]] -> step_pairs
close $channel
if {$step_pairs eq ""} {
  fail "no STAGGER_STEP_PAIRS in rtl/rsmp_pkg.sv"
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

lassign [judge $found 1.0] worst worst_pair lead
puts [format "pair %s: least gap %.3f ns between %s (need %.2f)" $kind $worst $worst_pair $separation]
puts [format "lead %s: lane3 rise ends %.3f ns before the top fall begins (need %.2f)" $kind $lead $separation]

# PAIR COUNT
# The chain's share of each window scales with the pair count, the rest (select, branch, tree) stays.
set passing {}
for {set count 1} {$count <= 200} {incr count} {
  set scale [expr {double($count) / $step_pairs}]
  lassign [judge [windows $scale] $scale] trial_worst trial_pair trial_lead
  if {$trial_worst >= $separation && $trial_lead >= $separation} {
    lappend passing $count
  }
}
puts "pairs passing $corner: $passing"
if {[llength $passing] > 0} {
  puts "note: at $kind, [lindex $passing 0] to [lindex $passing end] pairs a step would pass"
} else {
  puts "note: at $kind, no pair count from 1 to 200 passes"
}

if {$worst >= $separation && $lead >= $separation} {
  puts "STAGGER PASS corner $corner"
  exit 0
}
puts "STAGGER FAIL corner $corner"
exit 1
