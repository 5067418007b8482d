# Clock arrival at every register's clock pin, per corner, from the same measurement that the
# port budgets use. Macros are reported apart, as they are no part of the register skew.
proc report_clock_arrivals {clock path} {
  set report [open $path a]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set all [::clock_arrival::latencies]
  foreach {label found} [list registers $registers macros $all] {
    if {![dict exists $found $clock]} {
      continue
    }
    set times {}
    dict for {pin corners} [dict get $found $clock] {
      set is_macro [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros]}]
      if {$label eq "macros" && !$is_macro} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e9}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%s %s %s pins %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
        $clock $label $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report
}

# Setup and hold at each corner, written to one short report.
proc report_corner_slack {path} {
  global corner_names
  set report [open $path a]
  foreach corner $corner_names {
    foreach {side label} {max setup min hold} {
      puts $report [format "%s %s wns_ns %.3f tns_ns %.3f" $corner $label \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  close $report
}
