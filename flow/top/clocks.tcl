# LANE TREE
# The lanes' own trees are measured on the routed lane (its final report), which reads later than its
# Liberty view. Flat figures add these to the clock arrival at each lane's clk pin.
set lane_report [open build/rsmp_lane/final_report.txt]
set lane_tree {}
foreach line [split [read $lane_report] "\n"] {
  if {[regexp {^clk registers (\S+) pins \d+ insertion_min_ns (\S+) insertion_mean_ns (\S+) insertion_max_ns (\S+)} $line -> corner low mean high]} {
    dict set lane_tree $corner [list $low $mean $high]
  }
}
close $lane_report
if {![dict exists $lane_tree slow] || ![dict exists $lane_tree fast]} {
  utl::error FLW 60 "no lane insertion at slow and fast in build/rsmp_lane/final_report.txt"
}

# Rising clock arrival at a pin in ns, midway between early and late.
proc rise_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [expr {[dict get $found clk $corner] * 1e9}]
}

# Earliest and latest arrival at the top's own registers and latches.
proc top_window {corner} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $registers clk] {
    lappend times [expr {[dict get $corners $corner] * 1e9}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Func-mode insertion and skew over the top's registers and every lane's flops, at each corner.
proc report_flat {label path} {
  global lane_tree
  set channel [open $path a]
  puts $channel "# $label"
  foreach corner {slow fast} {
    lassign [top_window $corner] top_low top_high
    set pins {}
    for {set lane 0} {$lane < 4} {incr lane} {
      lappend pins [rise_arrival u_lane$lane/clk $corner]
    }
    lassign [dict get $lane_tree $corner] lane_low lane_mean lane_high
    set pin_low [tcl::mathfunc::min {*}$pins]
    set pin_high [tcl::mathfunc::max {*}$pins]
    set low [expr {min($top_low, $pin_low + $lane_low)}]
    set high [expr {max($top_high, $pin_high + $lane_high)}]
    puts $channel [format "%s top_registers %.3f to %.3f lane_clk_pins %s lane_pin_spread %.3f lane_flops %.3f to %.3f" \
      $corner $top_low $top_high [join [lmap pin $pins {format %.3f $pin}] " "] [expr {$pin_high - $pin_low}] \
      [expr {$pin_low + $lane_low}] [expr {$pin_high + $lane_high}]]
    puts $channel [format "%s flat insertion_min_ns %.3f insertion_max_ns %.3f skew_ns %.3f" $corner $low $high [expr {$high - $low}]]
  }
  close $channel
}

# Shift paths are timed at the functional period while scan_en is free. It changes only while clk is
# stopped, so nothing is timed from it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Clock-pin slew: the worst over the clock pins of registers, latches and gates and the inputs of the
# tree's buffers, at the slow corner, and the pins over a bound. Sign-off limits it at the typical
# corner, where slews read about two thirds of the slow corner's, so the flow counts pins over 0.22 ns.
proc report_clock_pin_slew {path {bound 0.22}} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  set pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */GATE_N] \
    [get_pins -quiet -of_objects [get_cells -quiet clk*] -filter "direction == input"]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $bound} {
      incr over
    }
  }
  set channel [open $path a]
  puts $channel [format "clock_pin_slew_slow_ns %.3f at %s, %d of %d pins over %.2f" $worst $worst_pin $over $count $bound]
  close $channel
}
