kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: 969.6 x 1,568.7 um, 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 1521100
