yosys -import
source flow/common/platform.tcl

set out $::env(STAGE_DIR)
set period_ps 8695

# LIBRARIES
foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}

# RTL
# The lane is hardened on its own, so the top keeps u_lane0 to u_lane3 as instances of its abstract.
read_slang -D SYNTHESIS --ignore-assertions --compat=vcs --top rsmp_top --blackboxed-module rsmp_lane {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top rsmp_top

# The front end records the lane's default parameters on its instances, which the netlist must not carry.
tee -q -o $out/lane_cells.txt dump t:rsmp_lane
set dumped [read [set dump_file [open $out/lane_cells.txt]]]
close $dump_file
set parameters {}
foreach {line parameter} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dumped] {
  lappend parameters $parameter
}
foreach parameter [lsort -unique $parameters] {
  setparam -unset $parameter t:rsmp_lane
}

# GENERIC SYNTHESIS
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top rsmp_top -flatten -noabc -run :fine -extra-map $adder_map
synth -top rsmp_top -flatten -noabc -run fine:check -extra-map $adder_map
chformal -remove
opt -purge

# REGISTER NAMES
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
# The stock area script without its buffering pass: the flow removes those buffers before placement in
# any case, and the netlist then counts the cells that are placed.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script flow/top/abc.script -liberty $cell_lib(slow) \
  {*}$flop_dont_use -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# REPORTS
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib(slow)
tee -o $out/synth_stat.txt stat -liberty $cell_lib(slow)

# CELL AND FLOP COUNT
# Standard cells only: the lanes are counted in their own partition.
package require json
set stat [::json::json2dict [read [set stat_file [open $out/synth_stat.json]]]]
close $stat_file
set counts [dict get [lindex [dict values [dict get $stat modules]] 0] num_cells_by_type]
set cells 0
set flops 0
set lanes 0
dict for {type count} $counts {
  if {$type eq "rsmp_lane"} {
    incr lanes $count
  } else {
    incr cells $count
  }
  if {$type eq $flop_cell} {
    incr flops $count
  }
}
set count_file [open $out/synth_count.txt w]
puts $count_file "cells $cells"
puts $count_file "flops $flops"
puts $count_file "lane_instances $lanes"
puts $count_file [format "cell_area_um2 %.0f" [dict get [lindex [dict values [dict get $stat modules]] 0] area]]
close $count_file
