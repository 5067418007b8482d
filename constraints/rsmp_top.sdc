# MODE
# One file serves the three modes, which share every port and most exceptions.
if {[info exists ::MODE]} {
  set MODE $::MODE
} elseif {[info exists ::env(MODE)]} {
  set MODE $::env(MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set MODE $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set MODE $::env(SIGNOFF_MODE)
} else {
  set MODE func
}
if {$MODE ni {func capture shift}} {
  error "rsmp_top.sdc: unknown mode $MODE"
}

# CORE CLOCK
# The shift clock is high for 19.75 to 20.25 ns of its 40 ns at the clk pin. Shift timing takes the least
# high time by default, which gives the lockup latches the least hold. SHIFT_HIGH=greatest selects the
# other end, and the stagger and scan port checks time both.
set ::shift_high_range {19.75 20.25}
if {$MODE eq "shift"} {
  set clk_period 40.0
  set shift_end least
  if {[info exists ::SHIFT_HIGH]} {
    set shift_end $::SHIFT_HIGH
  } elseif {[info exists ::env(SHIFT_HIGH)] && $::env(SHIFT_HIGH) ne ""} {
    set shift_end $::env(SHIFT_HIGH)
  }
  if {$shift_end ni {least greatest}} {
    error "rsmp_top.sdc: SHIFT_HIGH is $shift_end, not least or greatest"
  }
  set clk_high [lindex $::shift_high_range [expr {$shift_end eq "least" ? 0 : 1}]]
  create_clock -name clk -period $clk_period -waveform [list 0.0 $clk_high] [get_ports clk]
} else {
  set clk_period 8.695
  create_clock -name clk -period $clk_period [get_ports clk]
}

# RING CLOCK
# In capture and shift the ring domain runs on clk through the ring clock mux, so ring_clk exists in func alone.
if {$MODE eq "func"} {
  set ring_period 50.0
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

# TEST CONTROL
if {$MODE eq "func"} {
  set_case_analysis 0 [get_ports test_mode]  ;# functional: synchronizers in use, ring mux on ring_clk
  set_case_analysis 0 [get_ports scan_en]    ;# functional: flops take D, group muxes on clk
} elseif {$MODE eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]  ;# capture: reset synchronizers bypassed, ring domain on clk
  set_case_analysis 0 [get_ports scan_en]    ;# capture: flops take D at the functional period
} else {
  set_case_analysis 1 [get_ports test_mode]  ;# shift: reset synchronizers bypassed, ring domain on clk
  set_case_analysis 1 [get_ports scan_en]    ;# shift: flops take the chain, group muxes on the stagger taps
}

# SHIFT GROUP CLOCKS
# Each group mux selects its stagger tap in shift, so every group gets a clock of its own there. They are
# created in shift alone, where the tree builder never reads them.
set group_names {top lane0 lane1 lane2 lane3}
if {$MODE eq "shift"} {
  foreach group $group_names {
    set group_pin [get_pins u_stagger_$group.u_select.u_mux/X]
    create_generated_clock -name ${group}_group_clk -source [get_ports clk] -divide_by 1 $group_pin  ;# shift group clock at its mux
  }
}

# CLOCK MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The pixel, tile and frame ports count from the mean arrival at their registers, which belong to the
# top group, whose own clock stands for clk in shift.
source /opt/signoff/sdc.tcl
if {$MODE eq "shift"} {
  set core_outside [at_mean_arrival top_group_clk]
} else {
  set core_outside [at_mean_arrival clk]
}

# PIXEL PORT
set pixel_inputs [get_ports {pix_data[*] pix_valid}]
set_input_delay {*}$core_outside -max 5.65 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 5.65 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# TILE PORT
set tile_outputs [get_ports {tile_data[*] tile_valid}]
set_input_delay {*}$core_outside -max 3.9 [get_ports tile_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tile_ready]
set_output_delay {*}$core_outside -max 3.9 $tile_outputs
set_output_delay {*}$core_outside -min 0.0 $tile_outputs

# FRAME SIDEBAND
set_input_delay {*}$core_outside -max 3.5 [get_ports frame_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_start]
set_output_delay {*}$core_outside -max 3.5 [get_ports frame_done]
set_output_delay {*}$core_outside -min 0.0 [get_ports frame_done]

# TEST PORT TIMING
# Scan ports, and the ring ports while the ring domain runs on clk, get a quarter of the period on each side
# of the mean clock arrival: 10 ns in shift. In shift each lane's chain tails launch on its own stagger step,
# so a lane's scan_out counts from that group's clock, while every scan_in is taken by a lockup latch or a
# chain head of the top group.
set test_budget [expr {$clk_period / 4.0}]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max $test_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set lane_chains [llength [get_pins {u_lane0/scan_out[*]}]]
set top_chains [expr {[llength [get_ports {scan_out[*]}]] - 4 * $lane_chains}]
set top_scan_outputs {}
set lane_scan_outputs {{} {} {} {}}
foreach port [get_ports {scan_out[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> index
  if {$index < $top_chains} {
    lappend top_scan_outputs $port
  } else {
    set lane [expr {($index - $top_chains) / $lane_chains}]
    lset lane_scan_outputs $lane [concat [lindex $lane_scan_outputs $lane] [list $port]]
  }
}
set_output_delay {*}$core_outside -max $test_budget $top_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $top_scan_outputs
for {set lane 0} {$lane < 4} {incr lane} {
  if {$MODE eq "shift"} {
    set lane_outside [at_mean_arrival lane${lane}_group_clk]
  } else {
    set lane_outside $core_outside
  }
  set_output_delay {*}$lane_outside -max $test_budget [lindex $lane_scan_outputs $lane]
  set_output_delay {*}$lane_outside -min 0.0 [lindex $lane_scan_outputs $lane]
}

# SCAN INPUTS OUTSIDE SHIFT
# Each scan_in carries hold delay ahead of its lockup latch, sized for a tester that launches on the edge
# at the pins, so outside shift its bit reaches the latch while the latch is open and the half cycle to
# the lane runs short. With scan_en held low every chain head takes D, and the structural scan input check
# shows that a lane's scan_in reaches nothing but chain heads' scan data pins and that each lockup latch
# drives only a lane's scan_in, so the latch-to-lane setup check is false in func and capture, and so is
# the setup check at the latch's D: in release 1.2's first run the delay took up to 4.271 ns of the
# latch's open phase in func at slow, so sign-off read 0 ns of setup there at every corner and the
# flow's setup repair stopped at those latches. Every hold check stays.
if {$MODE ne "shift"} {
  set_false_path -setup -through [get_pins {g_lane_scan*.u_lockup.u_latch/Q}]  ;# scan data unused while scan_en is low
  set_false_path -setup -to [get_pins {g_lane_scan*.u_lockup.u_latch/D}]       ;# scan data unused while scan_en is low
}

# The same check shows that each other scan_in reaches only a top chain head's scan data pin (SCD), whose
# SCE comes from scan_en. The heads of the top chains in the ring domain take their delay for shift, where
# that domain runs on clk, so in capture, where it does too, the scan data's setup check there is false as
# well. In func the ring domain runs on ring_clk and these paths stay timed, so that every scan_in keeps a
# clock. The exception names the heads' pins, not the ports, which stay synchronous inputs. A netlist
# without chains has no such pin and gets no exception.
if {$MODE eq "capture"} {
  set scan_heads {}
  foreach pin [get_fanout -from $scan_inputs -endpoints_only -flat] {
    if {[regexp {/SCD$} [get_full_name $pin]]} {
      lappend scan_heads $pin
    }
  }
  if {[llength $scan_heads] > 0} {
    set_false_path -setup -to $scan_heads  ;# scan data unused while scan_en is low
  }
}

# RING PORT
if {$MODE eq "func"} {
  set ring_outside [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in]
  set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
  set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]
} else {
  set_input_delay {*}$core_outside -max $test_budget [get_ports ring_in]
  set_input_delay {*}$core_outside -min 0.0 [get_ports ring_in]
  set_output_delay {*}$core_outside -max $test_budget [get_ports ring_out]
  set_output_delay {*}$core_outside -min 0.0 [get_ports ring_out]
}

# RING CROSSING
# The ring node and the registers exchange a toggle through two-flop synchronizers, with address, data and
# read data held stable until the toggle has crossed. Each path between the domains must settle within one
# period of the receiving clock, so it is stable before the receiving side sees the toggle two edges later,
# and has no hold relation between the unrelated clocks.
if {$MODE eq "func"} {
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]  ;# ring to core crossing
  set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to [get_clocks ring_clk]  ;# core to ring crossing
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]  ;# asynchronous toggle handshake, bounded above
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]  ;# asynchronous toggle handshake, bounded above
}

# RESETS
# Both resets assert asynchronously. In func they reach only their reset synchronizers, in capture and shift the
# bypass carries them to every register, so the release must settle within one core period.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs  ;# asynchronous reset release bound
set_false_path -hold -from $reset_inputs  ;# asynchronous reset inputs, bounded above

# A lane's view may carry no check on its rst_n pin, and the lane itself takes the release at 60% of the
# period after its clock, so the top's part of that path gets the same 60%.
set_max_delay -ignore_clock_latency [expr {0.6 * $clk_period}] -to [get_pins u_lane*/rst_n]  ;# lane reset release budget

# SHIFT GROUPS
# The scan flop checks setup and hold on D whatever scan_en is, and functional paths between groups would miss
# hold by up to the whole stagger in shift. No chain crosses groups except through the lockup latches, which
# stay timed, so functional paths from the edge-triggered registers of one group to those of another are false
# in shift. The structural chain check and the scan flush prove that no shift path is among them.
proc group_members {group} {
  set members {}
  foreach register [all_registers -edge_triggered] {
    if {[regexp {^u_lane(\d)/} [get_full_name $register] -> index]} {
      set owner lane$index
    } else {
      set owner top
    }
    if {$owner eq $group} {
      lappend members $register
    }
  }
  if {$group ne "top"} {
    foreach lane [get_cells -quiet u_$group] {
      if {![get_property $lane is_hierarchical]} {
        lappend members $lane
      }
    }
  }
  return $members
}

if {$MODE eq "shift"} {
  foreach launch $group_names {
    foreach capture $group_names {
      # Lanes exchange nothing but through the top.
      if {$launch eq $capture || ($launch ne "top" && $capture ne "top")} {
        continue
      }
      set_false_path -from [group_members $launch] -to [group_members $capture]  ;# functional paths between shift groups
    }
  }
}
