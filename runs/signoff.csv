name,figure,value
swe_slice,bench_cycles,2440
swe_slice,bench_snoop_latency_cycles,11
swe_slice,bench_snoops_per_kcycle,1000
swe_slice,bench_swaps_per_kcycle,500
swe_slice,cell_area_um2,5308.43
swe_slice,core_area_um2,16151.7
swe_slice,die_area_um2,16603.7
swe_slice,excepted_endpoints,0
swe_slice,exceptions,1
swe_slice,hold_slack_ns,0.005789
swe_slice,period_ns,0.938
swe_slice,power_mw,118.958
swe_slice,setup_slack_ns,0.005748
swe_slice,synth_cells,28179
swe_slice,timed_endpoints,28768
swe_slice,wire_length_um,297143
