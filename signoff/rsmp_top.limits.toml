kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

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

[[timing.port]]
name = ["pix_data*", "pix_valid"]
modes = ["func", "capture"]
input_ns = [0.0, 5.65]

[[timing.port]]
name = ["pix_ready"]
modes = ["func", "capture"]
output_ns = [0.0, 5.65]

[[timing.port]]
name = ["tile_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["tile_data*", "tile_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["frame_start"]
modes = ["func", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["frame_done"]
modes = ["func", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# Outline at RTL freeze: 3,999.24 x 1,999.62 um, four lanes in a row above the band.
[[goal]]
figure = "die_area_um2"
max = 7997000

[[goal]]
figure = "quad_cycles_six_taps"
value = "bench_quad_cycles * bench_taps / 6"
max = 7.0
