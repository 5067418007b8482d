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

# Every lane pin is registered next to it, so the top keeps 60% of the
# period for its own band wiring.
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.217]
output_ns = [0.0, 5.217]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
