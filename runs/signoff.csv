name,figure,value
rsmp_lane-func,bench_peak_from_ns,92360
rsmp_lane-func,bench_peak_to_ns,185860
rsmp_lane-func,bench_quad_cycles,7
rsmp_lane-func,bench_shift_from_ns,92047
rsmp_lane-func,bench_shift_to_ns,140047
rsmp_lane-func,bench_taps,6
rsmp_lane-func,cell_area_um2,528502
rsmp_lane-func,core_area_um2,1.47692e+06
rsmp_lane-func,die_area_um2,1.49902e+06
rsmp_lane-func,excepted_endpoints,0
rsmp_lane-func,exceptions,6
rsmp_lane-func,hold_slack_ns,0.030644
rsmp_lane-func,period_ns,8.695
rsmp_lane-func,power_mw,38.1769
rsmp_lane-func,setup_slack_ns,0.080096
rsmp_lane-func,synth_cells,43215
rsmp_lane-func,timed_endpoints,25000
rsmp_lane-func,wire_length_um,1.72504e+06
rsmp_lane-shift,bench_peak_from_ns,92360
rsmp_lane-shift,bench_peak_to_ns,185860
rsmp_lane-shift,bench_quad_cycles,7
rsmp_lane-shift,bench_shift_from_ns,92047
rsmp_lane-shift,bench_shift_to_ns,140047
rsmp_lane-shift,bench_taps,6
rsmp_lane-shift,cell_area_um2,528502
rsmp_lane-shift,core_area_um2,1.47692e+06
rsmp_lane-shift,die_area_um2,1.49902e+06
rsmp_lane-shift,excepted_endpoints,0
rsmp_lane-shift,exceptions,6
rsmp_lane-shift,hold_slack_ns,0.030644
rsmp_lane-shift,period_ns,8.695
rsmp_lane-shift,power_mw,10.7187
rsmp_lane-shift,setup_slack_ns,0.080096
rsmp_lane-shift,synth_cells,43215
rsmp_lane-shift,timed_endpoints,25000
rsmp_lane-shift,wire_length_um,1.72504e+06
rsmp_top-func,bench_peak_from_ns,92360
rsmp_top-func,bench_peak_to_ns,185860
rsmp_top-func,bench_quad_cycles,7
rsmp_top-func,bench_shift_from_ns,92047
rsmp_top-func,bench_shift_to_ns,140047
rsmp_top-func,bench_taps,6
rsmp_top-func,cell_area_um2,1.01435e+06
rsmp_top-func,core_area_um2,7.9641e+06
rsmp_top-func,die_area_um2,7.99696e+06
rsmp_top-func,excepted_endpoints,34761
rsmp_top-func,exceptions,17
rsmp_top-func,hold_slack_ns,0.020088
rsmp_top-func,max_delays_ns,127.912
rsmp_top-func,period_ns,8.695
rsmp_top-func,power_mw,190.013
rsmp_top-func,quad_cycles_six_taps,7
rsmp_top-func,setup_slack_ns,0.104267
rsmp_top-func,synth_cells,35614
rsmp_top-func,timed_endpoints,76313
rsmp_top-func,wire_length_um,3.38389e+06
rsmp_top-shift,bench_peak_from_ns,92360
rsmp_top-shift,bench_peak_to_ns,185860
rsmp_top-shift,bench_quad_cycles,7
rsmp_top-shift,bench_shift_from_ns,92047
rsmp_top-shift,bench_shift_to_ns,140047
rsmp_top-shift,bench_taps,6
rsmp_top-shift,cell_area_um2,1.01435e+06
rsmp_top-shift,core_area_um2,7.9641e+06
rsmp_top-shift,die_area_um2,7.99696e+06
rsmp_top-shift,excepted_endpoints,34761
rsmp_top-shift,exceptions,17
rsmp_top-shift,hold_slack_ns,0.020088
rsmp_top-shift,max_delays_ns,127.912
rsmp_top-shift,period_ns,8.695
rsmp_top-shift,power_mw,71.7509
rsmp_top-shift,quad_cycles_six_taps,7
rsmp_top-shift,setup_slack_ns,0.104267
rsmp_top-shift,synth_cells,35614
rsmp_top-shift,timed_endpoints,76313
rsmp_top-shift,wire_length_um,3.38389e+06
rsmp_top_eco-func,bench_peak_from_ns,92360
rsmp_top_eco-func,bench_peak_to_ns,185860
rsmp_top_eco-func,bench_quad_cycles,7
rsmp_top_eco-func,bench_shift_from_ns,92047
rsmp_top_eco-func,bench_shift_to_ns,140047
rsmp_top_eco-func,bench_taps,6
rsmp_top_eco-func,cell_area_um2,1.04734e+06
rsmp_top_eco-func,core_area_um2,7.9641e+06
rsmp_top_eco-func,die_area_um2,7.99696e+06
rsmp_top_eco-func,excepted_endpoints,34638
rsmp_top_eco-func,exceptions,14
rsmp_top_eco-func,hold_slack_ns,0.001488
rsmp_top_eco-func,max_delays_ns,127.912
rsmp_top_eco-func,period_ns,8.695
rsmp_top_eco-func,power_mw,196.109
rsmp_top_eco-func,quad_cycles_six_taps,7
rsmp_top_eco-func,setup_slack_ns,0.080979
rsmp_top_eco-func,synth_cells,35878
rsmp_top_eco-func,timed_endpoints,76486
rsmp_top_eco-func,wire_length_um,3.43617e+06
rsmp_top_eco-shift,bench_peak_from_ns,92360
rsmp_top_eco-shift,bench_peak_to_ns,185860
rsmp_top_eco-shift,bench_quad_cycles,7
rsmp_top_eco-shift,bench_shift_from_ns,92047
rsmp_top_eco-shift,bench_shift_to_ns,140047
rsmp_top_eco-shift,bench_taps,6
rsmp_top_eco-shift,cell_area_um2,1.04734e+06
rsmp_top_eco-shift,core_area_um2,7.9641e+06
rsmp_top_eco-shift,die_area_um2,7.99696e+06
rsmp_top_eco-shift,excepted_endpoints,34638
rsmp_top_eco-shift,exceptions,14
rsmp_top_eco-shift,hold_slack_ns,0.001488
rsmp_top_eco-shift,max_delays_ns,127.912
rsmp_top_eco-shift,period_ns,8.695
rsmp_top_eco-shift,power_mw,74.6701
rsmp_top_eco-shift,quad_cycles_six_taps,7
rsmp_top_eco-shift,setup_slack_ns,0.080979
rsmp_top_eco-shift,synth_cells,35878
rsmp_top_eco-shift,timed_endpoints,76486
rsmp_top_eco-shift,wire_length_um,3.43617e+06
