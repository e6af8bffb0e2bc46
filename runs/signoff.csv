name,figure,value
vsr_slice,bench_cycles,31963
vsr_slice,bench_visible_per_kcycle,1000
vsr_slice,cell_area_um2,5892.49
vsr_slice,core_area_um2,14219.3
vsr_slice,die_area_um2,14756.4
vsr_slice,excepted_endpoints,4
vsr_slice,exceptions,5
vsr_slice,hold_slack_ns,0.001171
vsr_slice,max_delays_ns,1.25
vsr_slice,period_ns,1.25
vsr_slice,power_mw,12.2821
vsr_slice,setup_slack_ns,0.089354
vsr_slice,synth_cells,25116
vsr_slice,timed_endpoints,55500
vsr_slice,wire_length_um,216303
vsr_slice_1ghz,bench_cycles,34713
vsr_slice_1ghz,bench_visible_per_kcycle,1000
vsr_slice_1ghz,cell_area_um2,5872.18
vsr_slice_1ghz,core_area_um2,14264
vsr_slice_1ghz,die_area_um2,14802.2
vsr_slice_1ghz,excepted_endpoints,4
vsr_slice_1ghz,exceptions,6
vsr_slice_1ghz,hold_slack_ns,0.005664
vsr_slice_1ghz,max_delays_ns,1
vsr_slice_1ghz,period_ns,1
vsr_slice_1ghz,power_mw,14.8137
vsr_slice_1ghz,setup_slack_ns,0.051892
vsr_slice_1ghz,synth_cells,25326
vsr_slice_1ghz,timed_endpoints,44321
vsr_slice_1ghz,wire_length_um,228195
vsr_slice_1ghz_eco,bench_cycles,34713
vsr_slice_1ghz_eco,bench_visible_per_kcycle,1000
vsr_slice_1ghz_eco,cell_area_um2,5874.15
vsr_slice_1ghz_eco,core_area_um2,14264
vsr_slice_1ghz_eco,die_area_um2,14802.2
vsr_slice_1ghz_eco,excepted_endpoints,4
vsr_slice_1ghz_eco,exceptions,6
vsr_slice_1ghz_eco,hold_slack_ns,0.005665
vsr_slice_1ghz_eco,max_delays_ns,1
vsr_slice_1ghz_eco,period_ns,1
vsr_slice_1ghz_eco,power_mw,14.8179
vsr_slice_1ghz_eco,setup_slack_ns,0.052377
vsr_slice_1ghz_eco,synth_cells,25173
vsr_slice_1ghz_eco,timed_endpoints,44321
vsr_slice_1ghz_eco,wire_length_um,229738
vsr_slice_eco,bench_cycles,31963
vsr_slice_eco,bench_visible_per_kcycle,1000
vsr_slice_eco,cell_area_um2,5914.92
vsr_slice_eco,core_area_um2,14219.3
vsr_slice_eco,die_area_um2,14756.4
vsr_slice_eco,excepted_endpoints,4
vsr_slice_eco,exceptions,5
vsr_slice_eco,hold_slack_ns,0.001171
vsr_slice_eco,max_delays_ns,1.25
vsr_slice_eco,period_ns,1.25
vsr_slice_eco,power_mw,12.2981
vsr_slice_eco,setup_slack_ns,0.08937
vsr_slice_eco,synth_cells,25229
vsr_slice_eco,timed_endpoints,55500
vsr_slice_eco,wire_length_um,221779
vsr_top,bench_cycles,31963
vsr_top,bench_visible_per_kcycle,1000
vsr_top,cell_area_um2,4529.31
vsr_top,core_area_um2,114330
vsr_top,die_area_um2,114330
vsr_top,excepted_endpoints,2804
vsr_top,exceptions,18
vsr_top,hold_slack_ns,0.00781
vsr_top,max_delays_ns,1.65
vsr_top,period_ns,1.25
vsr_top,power_mw,62.6804
vsr_top,setup_slack_ns,0.114527
vsr_top,synth_cells,19542
vsr_top,timed_endpoints,33486
vsr_top,wire_length_um,422762
vsr_top_1ghz,bench_cycles,34713
vsr_top_1ghz,bench_visible_per_kcycle,1000
vsr_top_1ghz,cell_area_um2,4679.36
vsr_top_1ghz,core_area_um2,114663
vsr_top_1ghz,die_area_um2,114663
vsr_top_1ghz,excepted_endpoints,2804
vsr_top_1ghz,exceptions,18
vsr_top_1ghz,hold_slack_ns,0.002331
vsr_top_1ghz,max_delays_ns,1.3
vsr_top_1ghz,period_ns,1
vsr_top_1ghz,power_mw,76.0674
vsr_top_1ghz,setup_slack_ns,0.010468
vsr_top_1ghz,synth_cells,19523
vsr_top_1ghz,timed_endpoints,33486
vsr_top_1ghz,wire_length_um,420857
vsr_top_1ghz_eco,bench_cycles,34713
vsr_top_1ghz_eco,bench_visible_per_kcycle,1000
vsr_top_1ghz_eco,cell_area_um2,4687.64
vsr_top_1ghz_eco,core_area_um2,114663
vsr_top_1ghz_eco,die_area_um2,114663
vsr_top_1ghz_eco,excepted_endpoints,2822
vsr_top_1ghz_eco,exceptions,18
vsr_top_1ghz_eco,hold_slack_ns,0.002192
vsr_top_1ghz_eco,max_delays_ns,1.3
vsr_top_1ghz_eco,period_ns,1
vsr_top_1ghz_eco,power_mw,76.1003
vsr_top_1ghz_eco,setup_slack_ns,0.009596
vsr_top_1ghz_eco,synth_cells,19567
vsr_top_1ghz_eco,timed_endpoints,33514
vsr_top_1ghz_eco,wire_length_um,426671
vsr_top_eco,bench_cycles,31963
vsr_top_eco,bench_visible_per_kcycle,1000
vsr_top_eco,cell_area_um2,4536.57
vsr_top_eco,core_area_um2,114330
vsr_top_eco,die_area_um2,114330
vsr_top_eco,excepted_endpoints,2822
vsr_top_eco,exceptions,18
vsr_top_eco,hold_slack_ns,0.007912
vsr_top_eco,max_delays_ns,1.65
vsr_top_eco,period_ns,1.25
vsr_top_eco,power_mw,62.7568
vsr_top_eco,setup_slack_ns,0.114336
vsr_top_eco,synth_cells,19643
vsr_top_eco,timed_endpoints,33514
vsr_top_eco,wire_length_um,427377
