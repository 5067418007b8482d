# KIT AND PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# The platform ships no 512x32 view, so both memories come from the kit's own SRAM library.
set macro_names {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# CORNERS
set corner_names {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib_suffix(slow) slow_1p08V_125C
set macro_lib_suffix(fast) fast_1p32V_m55C

proc macro_lefs {} {
  global sram_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $sram_dir/lef/$name.lef
  }
  return $files
}

proc corner_libs {corner} {
  global sram_dir macro_names cell_lib macro_lib_suffix
  set files [list $cell_lib($corner)]
  foreach name $macro_names {
    lappend files $sram_dir/lib/${name}_$macro_lib_suffix($corner).lib
  }
  return $files
}

# CELL CHOICES
set flop_cell sg13g2_dfrbp_1
set scan_flop_cell sg13g2_sdfrbp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_driver sg13g2_buf_2

# Clock gates are instantiated by hand, never inferred or used by repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every register maps to the one flop that has a scan twin.
set other_flop_cells {
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1
}

# Thread count is fixed so that repeated runs place identically.
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
