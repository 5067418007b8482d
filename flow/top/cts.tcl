source flow/top/views.tcl
source flow/common/clock_report.tcl
source flow/top/clocks.tcl

load_checkpoint $stage_dir/chains.odb
read_constraints

# Sign-off times the clock gates' enables as gating checks, so repair sees them too.
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set groups {top lane0 lane1 lane2 lane3}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]]
}

# Puts a cell on the row nearest to y (um), on the site grid, fixed until the tree is built.
proc place_fixed {inst x y} {
  global block micron
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > round($x * $micron) || [$box xMax] < round($x * $micron)} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y * $micron)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set origin_x [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set column [expr {round(($x * $micron - $origin_x) / double($site))}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin_x + $column * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# BAND CENTRE
set core [$block getCoreArea]
set lane_bottom [expr {[[[$block findInst u_lane0] getBBox] yMin] / double($micron)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set centre_y [expr {([$core yMin] / double($micron) + $lane_bottom) / 2.0}]
set row_height 3.78

# STAGGER CHAIN
# The five group selects stand in a column at the band centre. Each step's inverters run in four rows,
# east and west in turn, so that every tap returns to the selects. The step of 40 pairs was sized on the
# placer's spread of the chain (0.0451 ns a pair at the fast corner), which a packed chain undercuts, so
# the spacing of the inverters is set to give that delay. Nothing may resize or remove them later.
set pair_target 0.0451
set stagger_cells {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  set select [$block findInst u_stagger_[lindex $groups $index].u_select.u_mux]
  place_fixed $select [expr {$centre_x - 12.0}] [expr {$centre_y + ($index - 2) * $row_height}]
  lappend stagger_cells $select
}
set steps {}
for {set lane 0} {$lane < 4} {incr lane} {
  set delays {}
  set pattern [format {^u_stagger_lane%d\.g_step\[(\d+)\]\.u_delay$} $lane]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> step]} {
      dict set delays $step $inst
    }
  }
  lappend steps $delays
  lappend stagger_cells {*}[dict values $delays]
}
set pair_count [expr {([dict size [lindex $steps 1]] + [dict size [lindex $steps 2]]) / 2}]

proc place_stagger {pitch} {
  global steps centre_x centre_y row_height
  for {set lane 0} {$lane < 4} {incr lane} {
    set delays [lindex $steps $lane]
    set per_row [expr {([dict size $delays] + 3) / 4}]
    dict for {step inst} $delays {
      set row [expr {$step / $per_row}]
      set column [expr {$step % $per_row}]
      if {$row % 2} {
        set column [expr {$per_row - 1 - $column}]
      }
      place_fixed $inst [expr {$centre_x + $column * $pitch}] [expr {$centre_y + (4 * $lane - 8 + $row) * $row_height}]
    }
  }
}

# Fast-corner delay of one inverter pair, over the two full steps of lanes 1 and 2. Taps inside a step
# and the last step's length leave these two steps whole.
proc pair_delay {} {
  global pair_count
  estimate_parasitics -placement
  set first [rise_arrival {u_stagger_lane1.g_step\[0\].u_delay/A} fast]
  set last [rise_arrival {u_stagger_lane3.g_step\[0\].u_delay/A} fast]
  return [expr {($last - $first) / double($pair_count)}]
}

set_propagated_clock [all_clocks]
set trials {}
foreach pitch {4.8 14.4} {
  place_stagger $pitch
  lappend trials $pitch [pair_delay]
}
lassign $trials near near_delay far far_delay
set stagger_pitch [expr {$near + ($pair_target - $near_delay) * ($far - $near) / ($far_delay - $near_delay)}]
set stagger_pitch [expr {min(40.0, max(2.4, round($stagger_pitch / 0.48) * 0.48))}]
place_stagger $stagger_pitch
set pair [pair_delay]
puts [format "stagger: pitch %.2f um %.4f ns a pair, %.2f um %.4f ns, chosen %.2f um %.4f ns a pair at the fast corner" \
  $near $near_delay $far $far_delay $stagger_pitch $pair]
puts "stagger: [llength $stagger_cells] cells placed at the band centre ([format %.1f $centre_x], [format %.1f $centre_y])"

# TRUNK
# Two placed buffers carry clk from its pin on the south edge to the selects' functional inputs at the
# band centre. The stagger chain and the top group's shift input stay on the pin's own net, so that
# in shift every group's edge starts from one point.
set clock_cells {}
set trunk_cell sg13g2_buf_8
set clk_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $micron}]
set select_inputs [get_pins -quiet {u_stagger_*.u_select.u_mux/A0}]
set trunk_end [get_full_name [insert_buffer -load_pins $select_inputs -buffer_cell $trunk_cell \
  -location [list [expr {$centre_x - 20.0}] $centre_y] -buffer_name clk_trunk_1 -net_name clk_trunk_1]]
set trunk_start [get_full_name [insert_buffer -load_pins [get_pins $trunk_end/A] -buffer_cell $trunk_cell \
  -location [list $pin_x 8.0] -buffer_name clk_trunk_0 -net_name clk_trunk_0]]
lappend clock_cells $trunk_start $trunk_end
puts "trunk: [llength $select_inputs] selects"

# LANE BRANCHES
# Each lane's select feeds its clk pin through buffers about every 300 um, placed along the path that
# runs just under the lane row, from the pin back to the select.
set branch_cell sg13g2_buf_8
set branch_spacing 300.0
set branch_depth 15.0
for {set lane 0} {$lane < 4} {incr lane} {
  set select [$block findInst u_stagger_lane$lane.u_select.u_mux]
  set net [get_full_name [get_nets -of_objects [get_pins u_stagger_lane$lane.u_select.u_mux/X]]]
  set pin_box [[[$block findInst u_lane$lane] findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
  set pin_y [expr {[$pin_box yMin] / double($micron)}]
  lassign [location_um $select] select_x select_y
  set turn_y [expr {$pin_y - $branch_depth}]
  set across [expr {abs($pin_x - $select_x)}]
  set length [expr {$branch_depth + $across + abs($turn_y - $select_y)}]
  set direction [expr {$select_x > $pin_x ? 1.0 : -1.0}]
  set index 0
  set loads [get_pins u_lane$lane/clk]
  for {set distance $branch_depth} {$distance < $length - $branch_spacing / 2} {set distance [expr {$distance + $branch_spacing}]} {
    if {$distance <= $branch_depth + $across} {
      set x [expr {$pin_x + $direction * ($distance - $branch_depth)}]
      set y $turn_y
    } else {
      set x $select_x
      set y [expr {$turn_y - ($distance - $branch_depth - $across)}]
    }
    set name clk_lane${lane}_branch_$index
    set buffer [get_full_name [insert_buffer -load_pins $loads -buffer_cell $branch_cell -location [list $x $y] \
      -buffer_name $name -net_name $name]]
    lappend clock_cells $buffer
    set loads [get_pins $buffer/A]
    incr index
  }
  puts "branch lane$lane: [format %.0f $length] um, $index buffers"
}

# TOP GROUP SPLIT
# The tree builder does not balance registers behind a clock gate against free ones. The select's
# loads are therefore split under two roots, one for the gates and the ring clock mux, one for the
# registers and lockup latches, and the earlier side is delayed after its root once both trees are
# built. Each root is a pair of inverters, because the tree builder skips a net that a buffer drives.
set top_select u_stagger_top.u_select.u_mux
set select_inst [$block findInst $top_select]
lassign [location_um $select_inst] select_x select_y
set select_net [[$select_inst findITerm X] getNet]
set gate_loads {}
set register_loads {}
foreach iterm [$select_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_1}} {
    lappend gate_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set roots {}
set offset 8.0
foreach {side loads} [list gates $gate_loads registers $register_loads] {
  set middle [odb::dbNet_create $block clk_top_${side}_inverted]
  set output [odb::dbNet_create $block clk_top_$side]
  set first [odb::dbInst_create $block $inverter_master clk_top_${side}_root_0]
  set second [odb::dbInst_create $block $inverter_master clk_top_${side}_root_1]
  [$first findITerm A] connect $select_net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach inst [list $first $second] {
    place_fixed $inst [expr {$select_x + $offset}] [expr {$select_y + ($side eq "gates" ? 1 : -1) * $row_height}]
    $inst setPlacementStatus PLACED
    lappend clock_cells [$inst getName]
    set offset [expr {$offset + 4.0}]
  }
  dict set roots $side [$second getName]
}
puts "top group: [llength $gate_loads] gates and muxes, [llength $register_loads] registers and latches"

# TOP GROUP TREE
# The tree is built on the two root nets, each clock gate's output and the ring clock mux's output,
# since a net behind a gate gets no tree unless it is named. The trunk and the lane branches are not
# listed, so they stay as placed. CTS looks the nets up by their database names.
set tree_nets {}
dict for {side root} $roots {
  lappend tree_nets [[[$block findInst $root] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[[$block findInst u_ring_clock.u_mux] findITerm X] getNet]
set tree_nets [lmap net $tree_nets {$net getName}]
puts "tree nets: [llength $tree_nets]"

# The tree builder's wire repair would buffer the trunk and the branches again.
set placed_nets [get_nets -of_objects [get_pins -of_objects [get_cells {clk_trunk_* clk_lane*_branch_*}] -filter "direction == output"]]
foreach lane {0 1 2 3} {
  lappend placed_nets [get_nets -of_objects [get_pins u_stagger_lane$lane.u_select.u_mux/X]]
}
set_dont_touch $placed_nets
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
unset_dont_touch $placed_nets

# CLOCK FANOUT
# The tree builder drives a small gated net of up to 16 registers from one root buffer, past the
# kit's fanout limit of 8. The root is copied beside itself for each further eight loads, grouped
# from west to east, so that the registers keep their depth in the tree. A copy's net is named apart
# from the copy: with both named alike, the written parasitics read back the net's nodes as pins of the
# cell (STA-1652), and the routed timing lost those nets' wires.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set group_count [expr {([llength $placed] + 7) / 8}]
  set group_size [expr {([llength $placed] + $group_count - 1) / $group_count}]
  set input_net [[$inst findITerm A] getNet]
  for {set start $group_size} {$start < [llength $placed]} {incr start $group_size} {
    set group [lrange $placed $start [expr {$start + $group_size - 1}]]
    set name clk_split_$split_buffers
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $output
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend clock_cells $name
    incr split_buffers
  }
}
puts "clock fanout: $split_buffers buffers"
detailed_placement

# BALANCE
# The top tree's middle is put on the middle of the lanes' flop window, and every lane branch on the
# latest one, with buffers just after the selects.
lassign [dict get $lane_tree slow] lane_low lane_mean lane_high
set lane_middle [expr {($lane_low + $lane_high) / 2.0}]

# Register clock pins below a net, through buffers, gates and muxes of the tree.
proc sinks_below {root} {
  global block
  return [sinks_of_net [[[$block findInst $root] findITerm Y] getNet]]
}

proc sinks_of_net {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$master eq "sg13g2_mux2_1"} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc window_of {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {[dict exists $found clk $corner]} {
      lappend times [expr {[dict get $found clk $corner] * 1e9}]
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 61 "no clk arrival at [llength $pins] sinks from [lindex $pins 0]"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc first_load {driver_pin} {
  set net [get_nets -of_objects [get_pins $driver_pin]]
  return [get_full_name [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]
}

# Adds buffers after a driver until its first load is later by delay (slow corner, ns).
proc pad_after {driver delay prefix} {
  global block clock_cells
  set pad_cell sg13g2_buf_4
  set output [lindex [get_full_name [get_pins -of_objects [get_cells $driver] -filter "direction == output"]] 0]
  set probe [first_load $output]
  set start [rise_arrival $probe slow]
  set arrival $start
  set index 0
  set step 0.0
  while {$start + $delay - $arrival > $step / 2.0 && $index < 40} {
    set net [get_full_name [get_nets -of_objects [get_pins $output]]]
    lassign [location_um [$block findInst $driver]] x y
    lappend clock_cells [get_full_name [insert_buffer -net $net -buffer_cell $pad_cell \
      -location [list [expr {$x + 6.0}] $y] -buffer_name ${prefix}_$index -net_name ${prefix}_$index]]
    estimate_parasitics -placement
    set now [rise_arrival $probe slow]
    set step [expr {$now - $arrival}]
    set arrival $now
    incr index
  }
  return $index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATE BALANCE
# Each gate's registers are brought to the latest gate's mean by buffers right after the gate, in two
# passes. The ring domain behind its clock mux runs on ring_clk in func and is left as built.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list [$inst getName] GCLK]
  }
}

proc gate_mean {gate pin} {
  global block
  set net [[[$block findInst $gate] findITerm $pin] getNet]
  set sinks [sinks_of_net $net]
  return [lindex [window_of $sinks slow] 1]
}

set pad_cell sg13g2_buf_4
set pad_delay 0.1
set means {}
foreach gate $gates {
  dict set means $gate [gate_mean {*}$gate]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set gate_pads 0
foreach pass {1 2} {
  set counts {}
  foreach gate $gates {
    lassign $gate name pin
    set count [expr {int(round(($target - [dict get $means $gate]) / $pad_delay))}]
    dict set counts $gate $count
    lassign [location_um [$block findInst $name]] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
      set pad_name clk_gate_pad_$gate_pads
      lappend clock_cells [get_full_name [insert_buffer -net $net -buffer_cell $pad_cell \
        -location [list [expr {$x + 3.0}] $y] -buffer_name $pad_name -net_name $pad_name]]
      incr gate_pads
    }
  }
  estimate_parasitics -placement
  set moved {}
  foreach gate $gates {
    set now [gate_mean {*}$gate]
    if {[dict get $counts $gate] > 0} {
      lappend moved [expr {($now - [dict get $means $gate]) / [dict get $counts $gate]}]
    }
    dict set means $gate $now
  }
  if {[llength $moved] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "gate balance pass %d: target %.3f ns, %d buffers so far, %.3f ns a buffer, gate means spread %.3f ns" \
    $pass $target $gate_pads $pad_delay $spread]
}

# Gated against free registers next.
set family_pins {}
dict for {side root} $roots {
  dict set family_pins $side [sinks_below $root]
  dict set family $side [window_of [dict get $family_pins $side] slow]
  puts [format "family %s: %d registers, %.3f / %.3f / %.3f ns (slow)" $side [lindex [dict get $family $side] 3] \
    {*}[lrange [dict get $family $side] 0 2]]
}
set gap [expr {[lindex [dict get $family gates] 1] - [lindex [dict get $family registers] 1]}]
if {$gap > 0} {
  set added [pad_after [dict get $roots registers] $gap clk_top_registers_pad]
} else {
  set added [pad_after [dict get $roots gates] [expr {-$gap}] clk_top_gates_pad]
}
puts [format "families %.3f ns apart, %d buffers" $gap $added]

# LEAF TRIM
# Registers of a leaf that come early against the latest leaf get buffers in front of them, so that
# the top's own registers end within a window of about leaf_window. Only the registers are moved, not
# a subtree that shares their driver.
set leaf_window 0.2
proc leaf_groups {} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  dict for {pin corners} [dict get $registers clk] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend groups [get_full_name $driver] [list [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]]
  }
  return $groups
}
proc group_mean {members} {
  return [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
}
# The pad next to the registers drives the whole leaf. A frame controller field gate's registers lie
# up to 1,300 um apart, and a four-drive pad there gave 0.55 ns of clock slew at the slow corner, where
# a sixteen-drive one gave 0.21 ns on the same wires. Every leaf driver whose registers see more than
# leaf_slew is made stronger, one size at a time, after each pass; a third pass trims the leaves
# that a stronger driver made early.
set leaf_slew 0.2
proc size_leaf_drivers {} {
  global block leaf_slew
  set resized 0
  foreach size {sg13g2_buf_8 sg13g2_buf_16} {
    dict for {driver members} [leaf_groups] {
      set cell [file dirname $driver]
      set master [[[$block findInst [string map {[ \\[ ] \\]} $cell]] getMaster] getName]
      if {$master ni {sg13g2_buf_4 sg13g2_buf_8} || $master eq $size} {
        continue
      }
      set slew [tcl::mathfunc::max {*}[lmap member $members {get_property [get_pins [lindex $member 0]] slew_max}]]
      if {$slew > $leaf_slew} {
        replace_cell [get_cells $cell] $size
        incr resized
      }
    }
    estimate_parasitics -placement
  }
  return $resized
}
set resized_leaves 0
set groups [leaf_groups]
set latest [tcl::mathfunc::max {*}[lmap {driver members} $groups {group_mean $members}]]
set leaf_pads 0
set leaf_delay 0.13
foreach pass {1 2 3} {
  set trimmed 0
  dict for {driver members} $groups {
    set mean [group_mean $members]
    if {$mean >= $latest - $leaf_window} {
      continue
    }
    set count [expr {max(1, int(round(($latest - $leaf_window / 2.0 - $mean) / $leaf_delay)))}]
    lassign [location_um [$block findInst [string map {[ \\[ ] \\]} [file dirname $driver]]]] x y
    set loads [get_pins [lmap member $members {lindex $member 0}]]
    for {set index 0} {$index < $count} {incr index} {
      set pad_name clk_leaf_pad_$leaf_pads
      set pad [get_full_name [insert_buffer -load_pins $loads -buffer_cell $pad_cell \
        -location [list [expr {$x + 3.0}] $y] -buffer_name $pad_name -net_name $pad_name]]
      lappend clock_cells $pad
      set loads [get_pins $pad/A]
      incr leaf_pads
    }
    incr trimmed
  }
  estimate_parasitics -placement
  incr resized_leaves [size_leaf_drivers]
  set groups [leaf_groups]
  set group_means [lmap {driver members} $groups {group_mean $members}]
  puts [format "leaf trim pass %d: %d leaves trimmed, %d buffers so far, %d drivers resized, leaf means %.3f to %.3f ns" \
    $pass $trimmed $leaf_pads $resized_leaves [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means]]
}

lassign [top_window slow] top_low top_high
set top_middle [expr {($top_low + $top_high) / 2.0}]
set pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set pins $lane [rise_arrival u_lane$lane/clk slow]
}
set latest [tcl::mathfunc::max {*}[dict values $pins]]
puts [format "before balance: top %.3f to %.3f ns, lane pins %s ns (slow)" $top_low $top_high \
  [join [lmap pin [dict values $pins] {format %.3f $pin}] " "]]

if {$top_middle >= $latest + $lane_middle} {
  set lane_target [expr {$top_middle - $lane_middle}]
} else {
  set lane_target $latest
  set added [pad_after $top_select [expr {$latest + $lane_middle - $top_middle}] clk_top_pad]
  puts "top tree: $added buffers"
}
for {set lane 0} {$lane < 4} {incr lane} {
  set added [pad_after u_stagger_lane$lane.u_select.u_mux [expr {$lane_target - [dict get $pins $lane]}] clk_lane${lane}_pad]
  puts "lane$lane branch: $added buffers"
}

# RING DOMAIN IN TEST MODES
# In capture and shift the ring domain takes the top group's clock through its mux, from a leaf of the
# gates' tree, about 0.7 ns ahead of the top's registers. Buffers ahead of the mux's test input bring
# its registers to the top registers' mean, so that its paths to and from the core, and its port
# registers, see no more skew than the rest. In func it runs on ring_clk, which they do not touch.
set ring_mux u_ring_clock.u_mux
set ring_sinks [sinks_of_net [[[$block findInst $ring_mux] findITerm X] getNet]]
estimate_parasitics -placement
set top_times [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] \
  {expr {[dict get $corners slow] * 1e9}}]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set ring_pads 0
set loads [get_pins $ring_mux/A1]
lassign [location_um [$block findInst $ring_mux]] x y
foreach pass {1 2 3} {
  estimate_parasitics -placement
  lassign [window_of $ring_sinks slow] ring_low ring_mean ring_high
  puts [format "ring domain pass %d: %.3f / %.3f / %.3f ns against the top registers' mean %.3f ns, %d buffers" \
    $pass $ring_low $ring_mean $ring_high $top_mean $ring_pads]
  set count [expr {int(round(($top_mean - $ring_mean) / 0.13))}]
  if {$count <= 0} {
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    set name clk_ring_pad_$ring_pads
    set pad [get_full_name [insert_buffer -load_pins $loads -buffer_cell $pad_cell \
      -location [list [expr {$x - 3.0}] $y] -buffer_name $name -net_name $name]]
    lappend clock_cells $pad
    set loads [get_pins $pad/A]
    incr ring_pads
  }
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_connect
set_dont_touch [get_cells -quiet {u_stagger_*}]
set_dont_touch [get_cells $clock_cells]

# PROPAGATED CLOCKS
# Port delays count from the registers' mean arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set report_path $stage_dir/cts_report.txt
file delete $report_path
report_flat "after the tree, before repair" $report_path
report_clock_arrivals clk $report_path
report_corner_slack $report_path

# TIMING REPAIR
# With scan_en free the chains' own paths (flop to flop, and scan_in to each chain head and lockup
# latch) get hold repair too.
free_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

# CAPTURE HOLD
# In capture the ring domain and the reset bypass run on clk, which func does not time. scan_en is held
# low here: left free with test_mode high, the group selects would pass the stagger taps as well, and
# the lanes' late shift edges would call for hold buffers on functional paths.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
unset_case_analysis [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports test_mode]

# SCAN INPUT HOLD
# Timing repair leaves the lockup latches' data inputs alone, and its margin at the chain heads counts from
# the top group's mean arrival. A tester that launches scan_in on the edge at the block's pins sees the
# tree's whole insertion (3.6 to 4.2 ns at slow) as a hold requirement. So each scan_in gets delay cells
# in front of its first latch or flop until hold is met from the pins at both corners, and the SDC is
# read again after.
proc hold_slack {port pin corner} {
  set path [find_timing_paths -from $port -to $pin -path_delay min -corner $corner -group_path_count 1]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1.0}]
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
set delay_cell sg13g2_dlygate4sd3_1
set cell_delay {fast 0.25 slow 0.6}
set scan_hold_target 0.10
set scan_delays 0
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
foreach pass {1 2 3} {
  set added 0
  # A chain head in the ring domain runs on ring_clk in func, unrelated to scan_in's clock, and on clk
  # through the ring mux's padded test input in shift: its hold is judged with test_mode high too.
  set counts {}
  foreach test_mode_value {0 1} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis $test_mode_value [get_ports test_mode]
    estimate_parasitics -placement
    foreach port [get_ports {scan_in[*]}] {
      foreach data [scan_input_ends $port] {
        set key [list [get_full_name $port] [get_full_name $data]]
        set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        foreach corner {fast slow} {
          set missing [expr {$scan_hold_target - [hold_slack $port $data $corner]}]
          set count [expr {max($count, int(ceil($missing / [dict get $cell_delay $corner])))}]
        }
        dict set counts $key $count
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  foreach port [get_ports {scan_in[*]}] {
    foreach data [scan_input_ends $port] {
      set count [dict get $counts [list [get_full_name $port] [get_full_name $data]]]
      set loads $data
      set cell [get_full_name [get_cells -of_objects $data]]
      lassign [location_um [$block findInst [string map {[ \\[ ] \\]} $cell]]] x y
      for {set index 0} {$index < $count} {incr index} {
        set name scan_hold_$scan_delays
        set delay [get_full_name [insert_buffer -load_pins $loads -buffer_cell $delay_cell \
          -location [list $x [expr {$y + 4.0}]] -buffer_name $name -net_name $name]]
        set loads [get_pins $delay/A]
        incr scan_delays
        incr added
      }
    }
  }
  estimate_parasitics -placement
  puts "scan input hold pass $pass: $added delay cells, $scan_delays in all"
  if {$added == 0} {
    break
  }
}
read_constraints
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Outside shift a lockup latch's data arrives while the latch is open. Setup repair does not credit the
# time that a latch lends, so in the respin's first ECO it took the delay cells ahead of the latches for
# slow paths and swapped them for buffers, and hold from the pins failed again. They are marked
# do-not-touch only now, since global connection skips such cells.
if {$scan_delays > 0} {
  set_dont_touch [get_cells scan_hold_*]
}

# REPORT
estimate_parasitics -placement
set channel [open $report_path a]
puts $channel "# after repair, scan_en free"
close $channel
report_corner_slack $report_path
set_case_analysis 0 [get_ports scan_en]
check_top_constraints
report_flat "after repair" $report_path
report_clock_arrivals clk $report_path
report_clock_pin_slew $report_path
report_corner_slack $report_path

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set channel [open $report_path a]
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel "cells [llength [get_cells *]]"
puts $channel "tree_buffers [llength [get_cells -quiet clkbuf*]]"
puts $channel "trunk_branch_pad_buffers [llength $clock_cells]"
puts $channel "hold_buffers [llength [get_cells -quiet hold*]]"
puts $channel "scan_input_delay_cells $scan_delays"
close $channel
puts [read [open $report_path]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 > $stage_dir/cts_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $stage_dir/cts_timing.txt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout} >> $stage_dir/cts_timing.txt

write_checkpoint cts
