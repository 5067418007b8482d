# MODE
# Signoff names the mode (func, capture or shift). The flow's own runs use mode flow: functional
# clocking with scan_en left free, so that placement and repair also see the shift paths.
set mode flow
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::$name]} {
    set mode [set ::$name]
    break
  } elseif {[info exists ::env($name)]} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {flow func capture shift}} {
  error "rsmp_lane.sdc: unknown mode $mode"
}

# CLOCK
set period 8.695
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
switch $mode {
  flow {
    # Functional clocking for the flow. scan_en stays free on purpose, so that the scan paths
    # are placed with the rest and get their hold repair. test_mode stays free as well, since it
    # selects the co-adder's reset, and capture takes rst_n through that select.
  }
  func {
    # Functional mode holds both test controls low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Scan capture: test logic on, flops take their functional data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: test logic on, flops take their scan data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every lane port is registered next to its pin, so the top gets 60% of the period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN ENABLE IN THE FLOW
if {$mode eq "flow"} {
  # scan_en changes only while clk is held low for 40 ns before and after the change, so its
  # paths get the shift period in the flow too: five cycles for setup, the launch edge for hold.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
