source flow/common/openroad.tcl
source flow/lane/settings.tcl

load_checkpoint $stage_dir/floorplan.odb
read_constraints

set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' VDD! and VDDARRAY! both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top feeds the TopMetal1 straps only at their north and south ends, so each strap carries its
# share of the lane's current along the whole height. With uniform load the drop at mid-height is
# (I / N) x (0.021 ohm/sq / w) x H / 8. At H = 1.66 mm, 4.4 um straps at a 27 um pitch (N = 33 a
# net) give 30 mohm x I, and 0.6% of 1.08 V (6.5 mV) allows 216 mA, about 233 mW. That covers the
# vectorless estimate at placement (213 mW at 10% input activity), which lies above the workload.
# The pitch also puts a VDD strap over the 38.8 um wide VDD! pin field of every turned bank.
set strap_width 4.4
set strap_pitch 27.0
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 9.0 -extend_to_boundary
# Via stacks to the rails stay two cuts wide to leave the tracks under the straps free.
add_pdn_connect -grid core -layers [list Metal1 $supply_layer] -max_columns 2

# ACCUMULATOR
# Its supply pins run upright on Metal4, parallel to the straps, so Metal5 stripes cross them
# and carry the supply up to TopMetal1.
define_pdn_grid -name accumulator -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary
add_pdn_stripe -grid accumulator -layer Metal5 -width 1.8 -pitch 15.0 -spacing 5.7 -offset 3.0
add_pdn_connect -grid accumulator -layers {Metal4 Metal5}
add_pdn_connect -grid accumulator -layers [list Metal5 $supply_layer]

# WINDOW BANKS
# Turned a quarter, their Metal4 supply pins run east-west under the straps: via stacks join them.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -grid_over_boundary
add_pdn_connect -grid banks -layers [list Metal4 $supply_layer]

pdngen

check_supply

write_checkpoint pdn
