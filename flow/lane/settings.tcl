# FLOORPLAN
set die_width 969.6                       ;# 4 lanes and 3 channels fill a 2:1 block with a 410 um band
set target_utilization 0.52
set core_margin {4.8 3.78}                ;# x, y: whole tracks and rows
set macro_halo 20.0
set coadder_strip 60.0                    ;# full-width rows under the accumulator
set pin_layer Metal4
set pin_order_file flow/lane/pin_order.txt

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_layer TopMetal1

# PLACEMENT
set place_density 0.60
set timing_driven_placement 1
