include = ["signoff/rsmp_lane.limits.toml", "signoff/rsmp_lane_power_$powermode.toml"]
name = "rsmp_lane-$powermode"
design = "designs/rsmp_lane.json"
patience = 2

# Power mode of the IR run: func (the resampling peak) or shift (50% toggle through every chain).
[vars]
powermode = "func"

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

# The top feeds the lane's TopMetal1 straps only at their north and south ends, so those ends
# are the sources. Straps are 4.4 um wide at a 27 um pitch (the power grid script).
[power]
sources.VDD = [
  ["TopMetal1", 27.3, 2.2], ["TopMetal1", 27.3, 1540.04],
  ["TopMetal1", 54.3, 2.2], ["TopMetal1", 54.3, 1540.04],
  ["TopMetal1", 81.3, 2.2], ["TopMetal1", 81.3, 1540.04],
  ["TopMetal1", 108.3, 2.2], ["TopMetal1", 108.3, 1540.04],
  ["TopMetal1", 135.3, 2.2], ["TopMetal1", 135.3, 1540.04],
  ["TopMetal1", 162.3, 2.2], ["TopMetal1", 162.3, 1540.04],
  ["TopMetal1", 189.3, 2.2], ["TopMetal1", 189.3, 1540.04],
  ["TopMetal1", 216.3, 2.2], ["TopMetal1", 216.3, 1540.04],
  ["TopMetal1", 243.3, 2.2], ["TopMetal1", 243.3, 1540.04],
  ["TopMetal1", 270.3, 2.2], ["TopMetal1", 270.3, 1540.04],
  ["TopMetal1", 297.3, 2.2], ["TopMetal1", 297.3, 1540.04],
  ["TopMetal1", 324.3, 2.2], ["TopMetal1", 324.3, 1540.04],
  ["TopMetal1", 351.3, 2.2], ["TopMetal1", 351.3, 1540.04],
  ["TopMetal1", 378.3, 2.2], ["TopMetal1", 378.3, 1540.04],
  ["TopMetal1", 405.3, 2.2], ["TopMetal1", 405.3, 1540.04],
  ["TopMetal1", 432.3, 2.2], ["TopMetal1", 432.3, 1540.04],
  ["TopMetal1", 459.3, 2.2], ["TopMetal1", 459.3, 1540.04],
  ["TopMetal1", 486.3, 2.2], ["TopMetal1", 486.3, 1540.04],
  ["TopMetal1", 513.3, 2.2], ["TopMetal1", 513.3, 1540.04],
  ["TopMetal1", 540.3, 2.2], ["TopMetal1", 540.3, 1540.04],
  ["TopMetal1", 567.3, 2.2], ["TopMetal1", 567.3, 1540.04],
  ["TopMetal1", 594.3, 2.2], ["TopMetal1", 594.3, 1540.04],
  ["TopMetal1", 621.3, 2.2], ["TopMetal1", 621.3, 1540.04],
  ["TopMetal1", 648.3, 2.2], ["TopMetal1", 648.3, 1540.04],
  ["TopMetal1", 675.3, 2.2], ["TopMetal1", 675.3, 1540.04],
  ["TopMetal1", 702.3, 2.2], ["TopMetal1", 702.3, 1540.04],
  ["TopMetal1", 729.3, 2.2], ["TopMetal1", 729.3, 1540.04],
  ["TopMetal1", 756.3, 2.2], ["TopMetal1", 756.3, 1540.04],
  ["TopMetal1", 783.3, 2.2], ["TopMetal1", 783.3, 1540.04],
  ["TopMetal1", 810.3, 2.2], ["TopMetal1", 810.3, 1540.04],
  ["TopMetal1", 837.3, 2.2], ["TopMetal1", 837.3, 1540.04],
  ["TopMetal1", 864.3, 2.2], ["TopMetal1", 864.3, 1540.04],
  ["TopMetal1", 891.3, 2.2], ["TopMetal1", 891.3, 1540.04],
  ["TopMetal1", 918.3, 2.2], ["TopMetal1", 918.3, 1540.04],
  ["TopMetal1", 945.3, 2.2], ["TopMetal1", 945.3, 1540.04]
]
sources.VSS = [
  ["TopMetal1", 13.8, 2.2], ["TopMetal1", 13.8, 1540.04],
  ["TopMetal1", 40.8, 2.2], ["TopMetal1", 40.8, 1540.04],
  ["TopMetal1", 67.8, 2.2], ["TopMetal1", 67.8, 1540.04],
  ["TopMetal1", 94.8, 2.2], ["TopMetal1", 94.8, 1540.04],
  ["TopMetal1", 121.8, 2.2], ["TopMetal1", 121.8, 1540.04],
  ["TopMetal1", 148.8, 2.2], ["TopMetal1", 148.8, 1540.04],
  ["TopMetal1", 175.8, 2.2], ["TopMetal1", 175.8, 1540.04],
  ["TopMetal1", 202.8, 2.2], ["TopMetal1", 202.8, 1540.04],
  ["TopMetal1", 229.8, 2.2], ["TopMetal1", 229.8, 1540.04],
  ["TopMetal1", 256.8, 2.2], ["TopMetal1", 256.8, 1540.04],
  ["TopMetal1", 283.8, 2.2], ["TopMetal1", 283.8, 1540.04],
  ["TopMetal1", 310.8, 2.2], ["TopMetal1", 310.8, 1540.04],
  ["TopMetal1", 337.8, 2.2], ["TopMetal1", 337.8, 1540.04],
  ["TopMetal1", 364.8, 2.2], ["TopMetal1", 364.8, 1540.04],
  ["TopMetal1", 391.8, 2.2], ["TopMetal1", 391.8, 1540.04],
  ["TopMetal1", 418.8, 2.2], ["TopMetal1", 418.8, 1540.04],
  ["TopMetal1", 445.8, 2.2], ["TopMetal1", 445.8, 1540.04],
  ["TopMetal1", 472.8, 2.2], ["TopMetal1", 472.8, 1540.04],
  ["TopMetal1", 499.8, 2.2], ["TopMetal1", 499.8, 1540.04],
  ["TopMetal1", 526.8, 2.2], ["TopMetal1", 526.8, 1540.04],
  ["TopMetal1", 553.8, 2.2], ["TopMetal1", 553.8, 1540.04],
  ["TopMetal1", 580.8, 2.2], ["TopMetal1", 580.8, 1540.04],
  ["TopMetal1", 607.8, 2.2], ["TopMetal1", 607.8, 1540.04],
  ["TopMetal1", 634.8, 2.2], ["TopMetal1", 634.8, 1540.04],
  ["TopMetal1", 661.8, 2.2], ["TopMetal1", 661.8, 1540.04],
  ["TopMetal1", 688.8, 2.2], ["TopMetal1", 688.8, 1540.04],
  ["TopMetal1", 715.8, 2.2], ["TopMetal1", 715.8, 1540.04],
  ["TopMetal1", 742.8, 2.2], ["TopMetal1", 742.8, 1540.04],
  ["TopMetal1", 769.8, 2.2], ["TopMetal1", 769.8, 1540.04],
  ["TopMetal1", 796.8, 2.2], ["TopMetal1", 796.8, 1540.04],
  ["TopMetal1", 823.8, 2.2], ["TopMetal1", 823.8, 1540.04],
  ["TopMetal1", 850.8, 2.2], ["TopMetal1", 850.8, 1540.04],
  ["TopMetal1", 877.8, 2.2], ["TopMetal1", 877.8, 1540.04],
  ["TopMetal1", 904.8, 2.2], ["TopMetal1", 904.8, 1540.04],
  ["TopMetal1", 931.8, 2.2], ["TopMetal1", 931.8, 1540.04],
  ["TopMetal1", 958.8, 2.2], ["TopMetal1", 958.8, 1540.04]
]

# A window beat pair fills one bank word, so the word index takes win_beat[3:1] and the pair's
# order gives the half.
[[allow]]
what = "unread_input"
names = ["win_beat[0]"]
reason = "win_beat[0] is implied by the beat order within a pair"

# Scan chains are stitched after placement. Functional mode is compared with scan_en held low;
# the scan outputs are rewired from the RTL's constant to the chains' last flops.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
