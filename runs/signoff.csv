name,figure,value
rsmp_lane-func,bench_peak_from_ns,92360
rsmp_lane-func,bench_peak_to_ns,185860
rsmp_lane-func,bench_quad_cycles,7
rsmp_lane-func,bench_shift_from_ns,92047
rsmp_lane-func,bench_shift_to_ns,140047
rsmp_lane-func,bench_taps,6
rsmp_lane-func,cell_area_um2,538423
rsmp_lane-func,core_area_um2,1.49869e+06
rsmp_lane-func,die_area_um2,1.52101e+06
rsmp_lane-func,excepted_endpoints,0
rsmp_lane-func,exceptions,6
rsmp_lane-func,hold_slack_ns,0.04947
rsmp_lane-func,period_ns,8.695
rsmp_lane-func,power_mw,38.4636
rsmp_lane-func,setup_slack_ns,0.22777
rsmp_lane-func,synth_cells,45356
rsmp_lane-func,timed_endpoints,25170
rsmp_lane-func,wire_length_um,1.77529e+06
rsmp_lane-shift,bench_peak_from_ns,92360
rsmp_lane-shift,bench_peak_to_ns,185860
rsmp_lane-shift,bench_quad_cycles,7
rsmp_lane-shift,bench_shift_from_ns,92047
rsmp_lane-shift,bench_shift_to_ns,140047
rsmp_lane-shift,bench_taps,6
rsmp_lane-shift,cell_area_um2,538423
rsmp_lane-shift,core_area_um2,1.49869e+06
rsmp_lane-shift,die_area_um2,1.52101e+06
rsmp_lane-shift,excepted_endpoints,0
rsmp_lane-shift,exceptions,6
rsmp_lane-shift,hold_slack_ns,0.04947
rsmp_lane-shift,period_ns,8.695
rsmp_lane-shift,power_mw,10.8246
rsmp_lane-shift,setup_slack_ns,0.22777
rsmp_lane-shift,synth_cells,45356
rsmp_lane-shift,timed_endpoints,25170
rsmp_lane-shift,wire_length_um,1.77529e+06
