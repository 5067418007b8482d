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

# SCAN
set scan_chain_limit 400
# The co-adder's reset flops and the accumulator enable clear while shifting, so they stay plain flops.
set scan_excluded {u_coadder_reset.first_stage_reg u_coadder_reset.second_stage_reg u_coadder.acc_enable_reg}
set scan_band_height 15.0                 ;# serpentine band of a chain leg, four rows
set port_buffer_cell sg13g2_buf_2

# CLOCK TREE
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8                    ;# the kit's fanout limit of 8 binds the leaves
set cts_cluster_diameter 60.0
set cts_buffer_distance 200.0               ;# about 1.8 ns insertion at the slow corner
set setup_margin 0.05
set hold_margin 0.05

# ROUTING REPAIR
set antenna_ratio_margin 20
set antenna_cell_ratio 180.0              ;# diode beside a gate over this after routing
set antenna_macro_ratio 100.0             ;# the same at SRAM inputs, whose abstract shows less metal
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
