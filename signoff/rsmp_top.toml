include = "signoff/rsmp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rsmp_top/synth.v"
odb = "build/rsmp_top/final.odb"
gds = "build/rsmp_top/final.gds"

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
report = "build/signoff/rsmp_lane/report.json"

# Zero-delay simulation sees no difference between a group's delayed tap and
# the undelayed clock, so a mutant inside the chain cannot fail any run.
[[mutants.keep]]
module = "rsmp_shift_stagger"
reason = "its delays are its function; the stagger separation script measures them"

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
