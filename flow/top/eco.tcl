source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl
source flow/top/parasitics.tcl
source flow/common/antenna_margin.tcl

# ECO ROUNDS
# The stage is one round from the routed block, with the clock edits. ECO_ROUND=2 runs a second round
# from its result, repairing on the routed wires what the first could only estimate; tried once, it took
# capacitance from 2 pins to 1 but its full reroute moved a band path from +0.006 to -0.176 ns, so the
# final stage reads the first round.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [dict get {1 route 2 eco} $eco_round]
set eco_name [dict get {1 eco 2 eco2} $eco_round]
load_checkpoint $stage_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints

# Sign-off times the clock gates' enables as gating checks, so repair sees them too.
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# EXTRACTED PARASITICS
# The global route reads some long nets at a third of their routed capacitance, so the last slew,
# capacitance and hold repairs are made on the routed wires, extracted and scaled as sign-off does.
read_signoff_parasitics ${eco_name}_routed

set report_path $stage_dir/${eco_name}_report.txt
file delete $report_path
set channel [open $report_path w]
puts $channel "# routed, before the ECO"
close $channel
report_corner_slack $report_path

# Every cell's master and place, to find what the repairs touch.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The global router takes up the stored guides, so that only the nets that the repairs touch get new
# ones. As after the tree: shift paths stay timed with scan_en free, then capture, where the ring domain
# and the reset bypass run on clk.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
set micron [$block getDbUnitsPerMicron]
set eco_cells {}

proc location_um {inst} {
  global micron
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

proc odb_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

if {$eco_round == 1} {

# CLOCK LEAVES BY LOCATION
# The registers behind one frame controller field gate lie where their fields are read, up to 1,460 um
# apart, and the tree builder drives a handful of them as one leaf: on commit 835e754's top, seven leaves
# of 4 or 5 registers from one sixteen-drive pad each, whose wires gave 185 ps of clock slew at typical
# on 13 pins (sign-off's limit is 150). A sixteen-drive pad on the same wires had already cut 0.55 ns to
# 0.21 ns at slow; the rest is the wire. So a leaf whose sinks and driver span more than leaf_span (one
# such leaf drives four registers 790 um from its pad) is cut by location:
# its sinks, sorted from west to east, form clusters no wider than cluster_span, and every cluster gets an
# eight-drive buffer of its own at its centre, fed from the leaf. The cluster nearest the driver gets one
# too: left on the leaf, its registers still saw the wire to the far buffers (155 ps at typical).
# Leaves into clock gates are left as built: a buffer there would move every register behind the gate.
set leaf_span 700.0
set cluster_span 400.0
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N} &&
        [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set placed {}
  foreach iterm $sinks {
    lappend placed [list {*}[location_um [$iterm getInst]] $iterm]
  }
  lassign [location_um [$driver getInst]] driver_x driver_y
  set xs [concat [lmap member $placed {lindex $member 0}] [list $driver_x]]
  set ys [concat [lmap member $placed {lindex $member 1}] [list $driver_y]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $leaf_span} {
    continue
  }
  set clusters {}
  set cluster {}
  foreach member [lsort -real -index 0 $placed] {
    if {[llength $cluster] > 0 && [lindex $member 0] - [lindex $cluster 0 0] > $cluster_span} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
    set pins [lmap member $cluster {set iterm [lindex $member 2]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set name clk_leaf_split_$split_buffers
    lappend eco_cells [get_full_name [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name $name -net_name $name]]
    incr split_buffers
  }
  puts [format "clock leaf %s: %d sinks over %.0f um, %d clusters" [$net getName] [llength $sinks] $span [llength $clusters]]
  incr split_leaves
}
puts "clock leaves by location: $split_leaves leaves split, $split_buffers buffers"

# LANE CLOCK PINS
# Flat timing reads each lane's registers from its clk pin on, so the spread of the four pins adds to the
# flat skew: 2.083 to 2.252 ns at slow on commit 835e754's top, whose flat skew of 0.715 ns ran from lane 0's
# earliest register. Each lane pin more than lane_pin_tolerance earlier than the latest gets eight-drive
# buffers right in front of it, each worth its own measured delay, until it is within the tolerance.
set lane_pin_tolerance 0.03
set lane_arrivals {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set lane_arrivals $lane [rise_arrival u_lane$lane/clk slow]
}
set lane_latest [tcl::mathfunc::max {*}[dict values $lane_arrivals]]
set lane_pads 0
set step 0.09
for {set lane 0} {$lane < 4} {incr lane} {
  set arrival [dict get $lane_arrivals $lane]
  set box [[[$block findInst u_lane$lane] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMin] / double($micron) - 6.0}]
  set loads [get_pins u_lane$lane/clk]
  set added 0
  # A buffer goes in only while the gap exceeds the tolerance and half the last measured step, so that
  # no pin overshoots the latest by more than the gap that it closes.
  while {$lane_latest - $arrival > max($lane_pin_tolerance, $step / 2.0) && $added < 4} {
    set name clk_lane${lane}_pin_pad_$added
    set pad [get_full_name [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name $name -net_name $name]]
    lappend eco_cells $pad
    set step [expr {[rise_arrival $pad/X slow] - [rise_arrival $pad/A slow]}]
    set arrival [expr {$arrival + $step}]
    set loads [get_pins $pad/A]
    incr added
    incr lane_pads
  }
  puts [format "lane%d clk pin: %.3f ns at slow, latest %.3f ns, %d buffers of %.3f ns, now about %.3f ns" $lane \
    [dict get $lane_arrivals $lane] $lane_latest $added $step $arrival]
}

}
if {[llength $eco_cells] > 0} {
  set_dont_touch [get_cells $eco_cells]
}

# LOADS OF NETS WITHOUT WIRES
# A net whose pins the repairs change loses its extracted parasitics, and repair reads it as its pins
# alone until the block is routed again; the round also routes every net again, so a net near the limit
# on one route can cross it on the next. On commit 635a570's top two such nets broke sign-off's
# capacitance limit at the slow corner: wire22498, a one-drive buffer that repair_design put 1,494 um of
# pin span from lane 0's frm_weight[14] pin (343.2 fF against 300), and g_band[0].acc_data[214]_reg, a
# one-drive scan flop 950 um from its load in the normalizer (314.0 fF); band 0's other output
# registers lie as far from it. So every signal net is given the load that its pin span would carry
# once routed, and its driver is sized up within its family until that load is inside the repair's 20%
# capacitance margin: all nets before the repairs, which then time the new sizes on the extracted
# wires (a resized cell keeps its nets' parasitics), and the nets of new or resized cells after them.
# Span capacitance, measured on that layout's routed and extracted top (final.spef at 1 pF, the 675
# nets whose pins span more than 500 um): 0.197 fF per um of span at the median, 0.245 at the 90th
# percentile and 0.295 at most. The 90th percentile, at the slow corner's scale of 1.12, is used, with
# 5 fF a load pin.
set span_cap_per_um [expr {0.245 * 1.12}]
set span_pin_cap 5.0
set span_cap_margin 0.8

# Largest output capacitance limit of each cell at the slow corner, in fF.
proc liberty_max_caps {path} {
  set channel [open $path]
  set caps {}
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set value [expr {$value * 1000.0}]
      if {![dict exists $caps $cell] || $value > [dict get $caps $cell]} {
        dict set caps $cell $value
      }
    }
  }
  close $channel
  return $caps
}
set max_caps [liberty_max_caps $cell_lib(slow)]
if {[dict get $max_caps sg13g2_buf_1] != 300.0} {
  utl::error FLW 73 "the slow library's sg13g2_buf_1 reads [dict get $max_caps sg13g2_buf_1] fF of capacitance limit, expected 300"
}

proc net_span_um {net} {
  global micron
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
}

# Signal nets on the pins of cells that are new or have a new master since the round began.
proc repaired_nets {} {
  global block before
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Sizes up the driver of each net whose span load exceeds the margin; returns the number resized.
proc size_for_span {nets} {
  global max_caps dont_use_cells span_cap_per_um span_pin_cap span_cap_margin
  set db [ord::get_db]
  set resized 0
  set short 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![dict exists $max_caps $master] ||
        ![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family drive]} {
      continue
    }
    set span [net_span_um $net]
    set load [expr {$span * $span_cap_per_um + ([llength [$net getITerms]] - 1) * $span_pin_cap}]
    if {$load <= $span_cap_margin * [dict get $max_caps $master]} {
      continue
    }
    # The smallest larger size of the family that holds the load inside the margin, else the largest.
    set sizes {}
    foreach candidate [dict keys $max_caps] {
      if {[string first $family $candidate] == 0 &&
          [regexp {^[0-9]+$} [string range $candidate [string length $family] end] size] &&
          $size > $drive && $candidate ni $dont_use_cells && [$db findMaster $candidate] ne "NULL"} {
        lappend sizes [list $candidate $size]
      }
    }
    set choice ""
    foreach candidate [lsort -integer -index 1 $sizes] {
      set choice $candidate
      if {$span_cap_margin * [dict get $max_caps [lindex $candidate 0]] >= $load} {
        break
      }
    }
    if {$choice eq ""} {
      puts [format "span load: %s drives %s, %.0f um, about %.0f fF, no larger %s" [$inst getName] \
        [$net getName] $span $load $master]
      incr short
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex $choice 0]
    puts [format "span load: %s drives %s, %.0f um, about %.0f fF: %s to %s" [$inst getName] \
      [$net getName] $span $load $master [lindex $choice 0]]
    incr resized
  }
  puts "span load: $resized drivers sized up, $short with no larger size"
  return [list $resized $short]
}

# Before the repairs: every signal net. Tried on the ECO database of commit 635a570's flow, the pass sized up
# 223 drivers (98 scan flops, 115 buffers, 10 inverters); one nor2_2 had no larger size.
set signal_nets_all {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend signal_nets_all $net
  }
}
lassign [size_for_span $signal_nets_all] span_resized_before span_short_before

# MARGINS
# The round routes every net again on its stored guides, and the detailed router draws the long nets
# differently each time. On the same cells, the band path from u_mapper.step_height[23]_reg to
# g_band[2].g_map_stage[0].u_stage.in_data[11]_reg/D read +0.128 ns on the routed block before the
# ECO, +0.006 ns after commit 635a570's round and -0.115 ns after the first run of the span sizing (its
# nand2_2 drove 243 fF before and 282 fF after), so the first round repairs setup to 0.35 ns; on the
# routed block before the ECO, 47 endpoints lie within 0.30 ns of setup and 62 within 0.40 ns. Hold at the
# fast corner moved by 0.055 ns the same way (+0.05 at the repair, -0.005 ns on
# u_frame_ctrl.entry_height[12]_reg/SCD after). Hold margins of 0.08 ns (902 buffers) and 0.07 ns (581)
# were tried: their reroutes took 23 and 22 nets of antenna repair, up to 38 diodes on one reset-tree net,
# and the run at 0.08 ns stopped inside the detailed router (vector<bool>::_M_fill_insert). The same 902
# buffers went in with the registers' removal checks set aside, so they are data-hold buffers, not the
# reset tree's. At 0.05 ns, releases 1.0 and 1.1 kept +0.0015 ns at sign-off's fast corner (a Q to SCD
# path in the frame controller), so hold is repaired to 0.06 ns. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
# override them for a trial.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : [dict get {1 0.35 2 0.05} $eco_round]}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.06}]
puts "eco margins: setup $setup_margin ns, hold $hold_margin ns"

# Hold in both modes: scan_en free (shift paths), then capture.
proc repair_hold_modes {margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 5
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 5
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_case_analysis 0 [get_ports test_mode]
}

proc repair_hold {} {
  global hold_margin
  repair_hold_modes $hold_margin
}

# Slew is repaired to 40% under the limit, because the round's reroute draws long nets again: in release
# 1.2's first run, nets that the repair had left under its threshold of 20% reached up to 1.40 times their
# slew after the reroute (u_mapper.u_multiplier.product_next[21], an xor2_1 over 625 um, 1.861 to 2.610 ns
# against the limit of 2.507 ns, with its wire capacitance from 0.14 to 0.20 pF), and sign-off failed it.
free_scan_enable
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold

lassign [size_for_span [repaired_nets]] span_resized span_short
if {$span_resized > 0} {
  # Stronger drivers shorten the paths that they launch, so hold is repaired again in both modes.
  repair_hold
  # Hold buffers are new nets too.
  lassign [size_for_span [repaired_nets]] second_resized second_short
  incr span_resized $second_resized
  set span_short $second_short
}

# Global connection skips cells marked do-not-touch (ODB-0383), so the ECO's own cells are freed now
# that the repairs are done.
if {[llength $eco_cells] > 0} {
  unset_dont_touch [get_cells $eco_cells]
}

# Only new and resized cells may move.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A detailed route in a new session cannot take up the routed wires as they are: it read back 444,000
# violations on the lanes' and ports' off-grid patches, and ended with open pins on untouched nets. So
# every signal wire goes, and the block is routed again on its stored guides; only the touched nets get
# new guides. A fresh global route in their place moved setup and hold by up to 0.1 ns after the repair.
# With ECO_KEEP_CLOCK_WIRES=1 (a trial), clock nets that no changed cell touches keep their wires.
set keep_clock_wires [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES) == 1}]
set signal_nets 0
set kept_clock_nets 0
foreach net [$block getNets] {
  if {$keep_clock_wires && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr kept_clock_nets
    continue
  }
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr signal_nets
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $signal_nets signal nets routed again, $kept_clock_nets clock nets kept"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/${eco_name}_congestion.rpt

# DETAILED ROUTE AND ANTENNAS
detailed_route -output_drc $stage_dir/${eco_name}_drc.rpt -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $stage_dir/${eco_name}_drc.rpt -verbose 1
  incr round
}

# FANOUT AFTER ANTENNA REPAIR
# Antenna repair can put several diodes beside one pin, and the flow's timer counts each diode as a load
# against the library's fanout limit (default_max_fanout, 8). Sign-off counts diodes as capacitance and not
# as fanout (its note on the electrical check), so this step keeps the flow's own count and the diodes'
# load down rather than a sign-off limit. In the first run of the span sizing, six diodes
# went on a net with five flop inputs (fanout 11) and eight on one with four (fanout 12). Where there is
# room, the diodes stay and the sinks farthest from them move to a new buffer at their own centre, as
# many as it takes to bring the net back to the limit. Where the diodes alone fill it, they are removed
# and the net is routed on a new guide. The block is then routed again and its antennas checked again.
set channel [open $cell_lib(slow)]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $channel] -> fanout_limit]} {
  utl::error FLW 74 "no default_max_fanout in $cell_lib(slow)"
}
close $channel

proc iterm_um {iterm} {
  global micron
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Nets whose drivers break the fanout limit, as the timer counts them (it reads some flop-input nets with
# a diode and eight inputs as within the limit).
proc nets_over_fanout {} {
  global block stage_dir
  set path $stage_dir/eco_fanout.txt
  report_check_types -max_fanout -violators > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set over {}
  # The slack column can be empty, and a pattern with \s would then run into the line above.
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t]+\S+[ \t]+\S+[ \t]+(?:\S+[ \t]+)?\(VIOLATED\)[ \t]*$} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    if {$db_net eq "NULL"} {
      utl::error FLW 75 "no net in the database for fanout violator $pin"
    }
    lappend over $db_net
  }
  return $over
}

set fanout_splits 0
set fanout_unsplit 0
set over [nets_over_fanout]
if {[llength $over] > 0} {
  set before_split {}
  foreach inst [$block getInsts] {
    dict set before_split [$inst getName] 1
  }
  global_route -start_incremental
  set split_nets {}
  foreach net $over {
    set diodes {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
      } else {
        lappend sinks $iterm
      }
    }
    set loads [expr {[llength $diodes] + [llength $sinks]}]
    set moved [expr {$loads - $fanout_limit + 1}]
    if {[llength $diodes] == 0} {
      puts [format "fanout: %s has %d loads and no diode, left" [$net getName] $loads]
      incr fanout_unsplit
      continue
    }
    # Where the diodes alone leave no room, they go, and the net gets a new guide and route; the antenna
    # rounds below repair it again.
    if {$moved > [llength $sinks] - 1} {
      foreach iterm $diodes {
        delete_instance [get_cells [[$iterm getInst] getName]]
      }
      puts [format "fanout: %s has %d loads (%d diodes), diodes removed for a new route" [$net getName] \
        $loads [llength $diodes]]
      lappend split_nets $net
      incr fanout_unsplit
      continue
    }
    set dx 0.0
    set dy 0.0
    foreach iterm $diodes {
      lassign [iterm_um $iterm] x y
      set dx [expr {$dx + $x / [llength $diodes]}]
      set dy [expr {$dy + $y / [llength $diodes]}]
    }
    set ranked {}
    foreach iterm $sinks {
      lassign [iterm_um $iterm] x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$moved - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $far {lindex $member 1}]] / double($moved)}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $far {lindex $member 2}]] / double($moved)}]
    set pins [lmap member $far {set iterm [lindex $member 3]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set name fanout_split_$fanout_splits
    # The buffer's output net is found from the buffer: insert_buffer appends a number to the net name.
    set buffer [get_full_name [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -location [list $x $y] \
      -buffer_name $name -net_name $name]]
    puts [format "fanout: %s has %d loads (%d diodes); %d sinks moved to %s at (%.1f, %.1f)" [$net getName] \
      $loads [llength $diodes] $moved $buffer $x $y]
    lappend split_nets $net [[[odb_inst $buffer] findITerm X] getNet]
    incr fanout_splits
  }
  if {[llength $split_nets] > 0} {
    set fixed {}
    foreach inst [$block getInsts] {
      if {[dict exists $before_split [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
    detailed_placement
    foreach inst $fixed {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $split_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_connect
  # No congestion report is asked for here. After this incremental route the router still writes one into
  # the working folder under a garbled name (the same with or without the option); it is not used. The
  # route runs with the stage folder as the working folder, so that the file lands there and not in the
  # checkout (the release 1.0 run found it there as an untracked file named "=").
  set working_folder [pwd]
  cd $stage_dir
  global_route -end_incremental
  cd $working_folder
  detailed_route -output_drc $stage_dir/${eco_name}_drc.rpt -verbose 1
  set split_round 0
  while {[check_antennas] > 0 && $split_round < 2} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $stage_dir/${eco_name}_drc.rpt -verbose 1
    incr split_round
    incr round
  }
}
set fanout_over [llength [nets_over_fanout]]
puts "fanout: $fanout_splits nets split, $fanout_unsplit rerouted or left, $fanout_over over the limit now"

# ANTENNA MARGIN
# The top has no SRAM, and the lanes' abstract gives their inputs no gate area, so one threshold serves.
# A margin diode can join its net above the layer that needs it, so the repair at the limit runs again.
set margin_diodes 0
for {set margin_round 0} {$margin_round < 2} {incr margin_round} {
  set added [repair_antenna_margin $stage_dir $eco_name 180.0 180.0 0.0]
  incr margin_diodes $added
  if {$added == 0} {
    break
  }
}
set margin_round 0
while {[check_antennas] > 0 && $margin_round < 2} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $stage_dir/${eco_name}_drc.rpt -verbose 1
  incr margin_round
  incr round
}

set antenna_nets [check_antennas -report_file $stage_dir/${eco_name}_antennas.txt]
global_connect
check_supplies

set channel [open $report_path a]
puts $channel "span_resized_before_repair $span_resized_before"
puts $channel "span_short_before_repair $span_short_before"
puts $channel "span_resized $span_resized"
puts $channel "span_short $span_short"
puts $channel "fanout_splits $fanout_splits"
puts $channel "fanout_over $fanout_over"
puts $channel "eco_cells $changed_cells"
puts $channel "eco_nets [dict size $touched]"
puts $channel "eco_routed_nets $signal_nets"
puts $channel "router_violations [detailed_route_num_drvs]"
puts $channel "antenna_rounds $round"
puts $channel "antenna_nets $antenna_nets"
puts $channel "antenna_margin_diodes $margin_diodes"
close $channel

write_checkpoint $eco_name
puts [read [open $report_path]]
