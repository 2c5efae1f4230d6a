name,figure,value
npa_slice,bench_commit_cycles,52
npa_slice,bench_lanes,4
npa_slice,bench_pass_cycles,2304
npa_slice,bench_start_cycles,9
npa_slice,cell_area_um2,12193
npa_slice,core_area_um2,30895.1
npa_slice,die_area_um2,31659.1
npa_slice,excepted_endpoints,0
npa_slice,exceptions,4
npa_slice,hold_slack_ns,0.007065
npa_slice,period_ns,0.714
npa_slice,power_mw,118.585
npa_slice,setup_slack_ns,0.00508
npa_slice,synth_cells,62198
npa_slice,timed_endpoints,34828
npa_slice,wire_length_um,490211
npa_top,bench_commit_cycles,52
npa_top,bench_lanes,4
npa_top,bench_pass_cycles,2304
npa_top,bench_start_cycles,9
npa_top,cell_area_um2,5530.18
npa_top,core_area_um2,226232
npa_top,die_area_um2,228447
npa_top,excepted_endpoints,1475
npa_top,exceptions,15
npa_top,hold_slack_ns,0.012107
npa_top,max_delays_ns,9.714
npa_top,pass_lane_cycles,9216
npa_top,period_ns,0.714
npa_top,power_mw,519.183
npa_top,setup_slack_ns,0.005616
npa_top,synth_cells,16863
npa_top,timed_endpoints,29061
npa_top,wire_length_um,465432
