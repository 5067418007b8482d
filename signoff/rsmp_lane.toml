include = "signoff/rsmp_lane.limits.toml"
design = "designs/rsmp_lane.json"
patience = 2

[files]
synth = "build/rsmp_lane/synth.v"
odb = "build/rsmp_lane/final.odb"
gds = "build/rsmp_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsmp_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "capture"
sdc = ["constraints/rsmp_lane.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_lane.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
