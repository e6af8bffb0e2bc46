name,figure,value
vsr_slice,bench_cycles,19155
vsr_slice,bench_visible_per_kcycle,999
vsr_slice,cell_area_um2,7149.27
vsr_slice,core_area_um2,16292.5
vsr_slice,die_area_um2,16878.3
vsr_slice,excepted_endpoints,4
vsr_slice,exceptions,5
vsr_slice,hold_slack_ns,0.007504
vsr_slice,max_delays_ns,1.25
vsr_slice,period_ns,1.25
vsr_slice,power_mw,29.6543
vsr_slice,setup_slack_ns,0.104387
vsr_slice,synth_cells,36633
vsr_slice,timed_endpoints,51858
vsr_slice,wire_length_um,283261
