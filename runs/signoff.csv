name,figure,value
swe_slice,bench_cycles,2462
swe_slice,bench_old_read_peak,1
swe_slice,bench_snoop_latency_cycles,11
swe_slice,bench_snoops_per_kcycle,1000
swe_slice,bench_swaps_per_kcycle,500
swe_slice,cell_area_um2,6031.32
swe_slice,core_area_um2,16151.7
swe_slice,die_area_um2,16603.7
swe_slice,excepted_endpoints,0
swe_slice,exceptions,1
swe_slice,hold_slack_ns,0.003105
swe_slice,period_ns,0.938
swe_slice,power_mw,120.408
swe_slice,setup_slack_ns,0.022911
swe_slice,synth_cells,31655
swe_slice,timed_endpoints,36644
swe_slice,wire_length_um,321012
swe_slice_b0,bench_cycles,2462
swe_slice_b0,bench_full_table_beats,61
swe_slice_b0,bench_full_table_waits,64
swe_slice_b0,bench_old_read_peak,1
swe_slice_b0,bench_snoop_latency_cycles,11
swe_slice_b0,bench_snoops_per_kcycle,1000
swe_slice_b0,bench_swaps_per_kcycle,500
swe_slice_b0,cell_area_um2,6031.32
swe_slice_b0,core_area_um2,16151.7
swe_slice_b0,die_area_um2,16603.7
swe_slice_b0,excepted_endpoints,0
swe_slice_b0,exceptions,1
swe_slice_b0,hold_slack_ns,0.002324
swe_slice_b0,period_ns,0.938
swe_slice_b0,power_mw,120.411
swe_slice_b0,setup_slack_ns,0.023181
swe_slice_b0,synth_cells,31669
swe_slice_b0,timed_endpoints,36640
swe_slice_b0,wire_length_um,321344
swe_top,bench_cycles,2462
swe_top,bench_full_table_beats,61
swe_top,bench_full_table_waits,64
swe_top,bench_held_window_misses,0
swe_top,bench_old_read_peak,1
swe_top,bench_snoop_latency_cycles,11
swe_top,bench_snoops_per_kcycle,1000
swe_top,bench_swaps_per_kcycle,500
swe_top,cell_area_um2,8209.74
swe_top,core_area_um2,193879
swe_top,die_area_um2,195047
swe_top,excepted_endpoints,13472
swe_top,exceptions,8
swe_top,hold_slack_ns,-0.013723
swe_top,max_delays_ns,10.938
swe_top,period_ns,0.938
swe_top,power_mw,1018.62
swe_top,setup_slack_ns,-0.012647
swe_top,synth_cells,29513
swe_top,timed_endpoints,69870
swe_top,wire_length_um,1.31745e+06
swe_top_b0,bench_cycles,2462
swe_top_b0,bench_full_table_beats,61
swe_top_b0,bench_full_table_waits,64
swe_top_b0,bench_old_read_peak,1
swe_top_b0,bench_snoop_latency_cycles,11
swe_top_b0,bench_snoops_per_kcycle,1000
swe_top_b0,bench_swaps_per_kcycle,500
swe_top_b0,cell_area_um2,8209.74
swe_top_b0,core_area_um2,193879
swe_top_b0,die_area_um2,195047
swe_top_b0,excepted_endpoints,13472
swe_top_b0,exceptions,8
swe_top_b0,hold_slack_ns,-0.014164
swe_top_b0,max_delays_ns,10.938
swe_top_b0,period_ns,0.938
swe_top_b0,power_mw,1018.64
swe_top_b0,setup_slack_ns,-0.012184
swe_top_b0,synth_cells,29559
swe_top_b0,timed_endpoints,69886
swe_top_b0,wire_length_um,1.31863e+06
