# SIGN-OFF PARASITICS
# Sign-off extracts the routed layout with OpenRCX on the kit's pattern rules at one process corner,
# with the cut resistances of the kit's technology LEF, and writes each corner's SPEF with the
# capacitance unit scaled: 1.12 pF at the slow corner, 1 at typical and 0.88 at fast (the *C_UNIT line
# of its SPEF files). The flow's extraction had read every capacitance at 1 pF, so at the slow corner its
# loads were 12% lighter than sign-off's: on commit 835e754's top the flow read +0.046 ns of setup where
# sign-off read -0.192 ns, and 300 fF where sign-off read 335 fF. The ECO and final stages read the same
# scaled files, so that repair and reports see sign-off's loads.
set signoff_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set signoff_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Extracts the block into NAME.spef (capacitance at 1 pF) and NAME_CORNER.spef for each corner, and reads
# the scaled files, each into its own corner.
proc read_signoff_parasitics {name} {
  global stage_dir platform_dir corner_names signoff_cap_scale signoff_cut_resistance
  set tech [ord::get_db_tech]
  dict for {layer ohms} $signoff_cut_resistance {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      utl::error FLW 70 "no layer $layer for its cut resistance"
    }
    $found setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  set channel [open $stage_dir/$name.spef]
  set text [read $channel]
  close $channel
  foreach corner $corner_names {
    set scale [dict get $signoff_cap_scale $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      utl::error FLW 71 "$name.spef has $count lines '*C_UNIT 1 PF', expected one"
    }
    set channel [open $stage_dir/${name}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $stage_dir/${name}_$corner.spef
    puts [format "parasitics: %s read at the %s corner with capacitance scaled by %s" $name $corner $scale]
  }
}
