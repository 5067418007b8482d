include = ["signoff/rsmp_top.limits.toml", "signoff/rsmp_top_power_$powermode.toml"]
name = "rsmp_top-$powermode"
design = "design.json"
patience = 4

# Power mode of the IR run: func (the resampling peak) or shift (50% toggle through every chain).
[vars]
powermode = "func"

# The top that is signed off is the hold ECO on the routed top's final database (make top-hold).
[files]
synth = "build/rsmp_top/synth.v"
odb = "build/rsmp_top_eco/final.odb"
gds = "build/rsmp_top_eco/final.gds"

# The ECO adds a delay cell where fill stood and routes only the two nets that it splits, on Metal2 and
# Metal3 with their vias: every other cell, place, port, pin and the outline stay as they were, and so
# do the layers from Via3 up. The check counts no fill cell.
[frozen]
start = "build/rsmp_top/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[mode]]
name = "func"
sdc = ["constraints/rsmp_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "capture"
sdc = ["constraints/rsmp_top.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rsmp_lane"
lef = "build/rsmp_lane/views/rsmp_lane.lef"
gds = "build/rsmp_lane/final.gds"
lib = { slow = "build/rsmp_lane/views/rsmp_lane_slow.lib", typical = "build/rsmp_lane/views/rsmp_lane_typ.lib", fast = "build/rsmp_lane/views/rsmp_lane_fast.lib" }
report = "build/signoff/rsmp_lane-$powermode/report.json"

# Zero-delay simulation sees no difference between a group's delayed tap and
# the undelayed clock, so a mutant inside the chain cannot fail any run.
[[mutants.keep]]
module = "rsmp_shift_stagger"
reason = "its delays are its function; the stagger separation script measures them"

# The twelve taps on TopMetal2, three a rail on each of the north and south edges.
[power]
sources.VDD = [["TopMetal2", 666.54, 13.78], ["TopMetal2", 1999.62, 13.78], ["TopMetal2", 3332.70, 13.78], ["TopMetal2", 666.54, 1975.84], ["TopMetal2", 1999.62, 1975.84], ["TopMetal2", 3332.70, 1975.84]]
sources.VSS = [["TopMetal2", 666.54, 38.78], ["TopMetal2", 1999.62, 38.78], ["TopMetal2", 3332.70, 38.78], ["TopMetal2", 666.54, 1950.84], ["TopMetal2", 1999.62, 1950.84], ["TopMetal2", 3332.70, 1950.84]]

# Scan ports are timed against clk at the block's pins with a quarter of the
# period on each side; the lanes' chain heads sit behind lockup latches.
# The ring runs on clk through its clock mux in capture and shift, and the
# functional ports keep their budgets in shift.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["ring_in"]
modes = ["capture", "shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["ring_out"]
modes = ["capture", "shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["pix_data*", "pix_valid"]
modes = ["shift"]
input_ns = [0.0, 5.65]

[[timing.port]]
name = ["pix_ready"]
modes = ["shift"]
output_ns = [0.0, 5.65]

[[timing.port]]
name = ["tile_ready"]
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["tile_data*", "tile_valid"]
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["frame_start"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["frame_done"]
modes = ["shift"]
output_ns = [0.0, 3.5]

# Each lane's scan_in passes a latch that is open while clk is low, so that every lane takes the bit
# that the tester set one cycle earlier, whatever its stagger delay.
[[allow]]
what = "latch"
names = ["g_lane_scan*"]
reason = "lockup latches ahead of the lanes' scan inputs"

# The top's chains are stitched by location after placement. Functional mode is compared with scan_en
# held low; the top's scan outputs are rewired from the RTL's constant to the chains' last flops.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched by location after placement"

# CLOCK-DOMAIN CROSSINGS
# Ring to core and back: a request toggle and an acknowledge toggle, each through a two-flop
# synchronizer; address, data and the write flag stay held while the request crosses.
[[crossing]]
scheme = "synchroniser"
from = ["ring_request_reg", "ring_acknowledge_reg"]
reason = "toggle handshake between the ring node and the registers"

[[crossing]]
scheme = "qualified"
from = ["ring_request_address[*]_reg", "ring_request_data[*]_reg", "ring_request_write_reg"]
reason = "held by the ring node from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["ring_read_data[*]_reg"]
reason = "held by the registers from the acknowledge toggle until the next request"

# Resets: each is released through its own domain's synchronizer, and each domain sees the
# other's reset through a synchronizer as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into their own and the other domain's synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage_reg", "u_ring_reset.second_stage_reg"]
modes = ["func"]
reason = "synchronized resets, released in their own domain"

# In capture and shift, test_mode bypasses the reset synchronizers and the ring domain runs on clk.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test mode drives every reset straight from its pin, as scan needs"

