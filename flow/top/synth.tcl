yosys -import
source flow/common/platform.tcl

set out $::env(TOP_BUILD)
set period_ps 8695

# LIBRARIES
read_liberty -lib $cell_lib(slow)

# RTL
# The lane is hardened on its own, so the top keeps u_lane0 to u_lane3 as instances of its abstract.
read_slang -D SYNTHESIS --ignore-assertions --compat=vcs --top rsmp_top --blackboxed-module rsmp_lane {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top rsmp_top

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
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib(slow)
tee -o $out/synth_stat.txt stat -liberty $cell_lib(slow)
