yosys -import
source flow/common/platform.tcl

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set period_ps 8695

# LIBRARIES
read_liberty -lib $cell_lib(slow)
foreach lib [lrange [corner_libs slow] 1 end] {
  read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --compat=vcs --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run :fine -extra-map $adder_map
synth -top $design -flatten -noabc -run fine:check -extra-map $adder_map
chformal -remove
opt -purge

# REGISTER NAMES
# Register bits get the name of the bit they drive, so that scan stitching and equivalence find them.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# FLOPS
set flop_dont_use {}
foreach cell [concat $dont_use_cells $other_flop_cells] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$flop_dont_use
opt -purge

# LOGIC MAPPING
# The area script maps for delay here, and is the faster of the two on this kit.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) \
  {*}$flop_dont_use -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# REPORTS
# Counts leave out ABC's buffers, which the scan stage removes, and the tie cells.
proc count_cells {pattern} {
  set listed [string trim [tee -q -s result.string select -list $pattern]]
  return [llength [split $listed "\n"]]
}
set flops [count_cells t:$flop_cell]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set macros [count_cells t:RM_*]
set cells [count_cells t:*]
set summary [open $out/synth_stat.txt w]
puts $summary "design $design"
puts $summary "cells_without_buffers_ties [expr {$cells - $buffers - $ties - $macros}]"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "abc_buffers $buffers"
puts $summary "ties $ties"
puts $summary ""
close $summary
tee -q -a $out/synth_stat.txt stat -liberty $cell_lib(slow) t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
