name,figure,value
l1d_release,bench_hit_latency_cycles,7
l1d_release,bench_load_hits_per_cycle,2
l1d_release,bench_release_rows_per_cycle,1
l1d_release,bench_release_rows_per_cycle_one_slice,0.311
l1d_release,cell_area_um2,8467.22
l1d_release,core_area_um2,14594
l1d_release,die_area_um2,15676.4
l1d_release,excepted_endpoints,0
l1d_release,exceptions,2
l1d_release,hold_slack_ns,0.002
l1d_release,period_ns,1
l1d_release,power_mw,35.5608
l1d_release,setup_slack_ns,0.010018
l1d_release,synth_cells,41606
l1d_release,timed_endpoints,49452
l1d_release,wire_length_um,423540
l1d_slice,bench_hit_latency_cycles,7
l1d_slice,bench_load_hits_per_cycle,2
l1d_slice,bench_release_rows_per_cycle,1
l1d_slice,bench_release_rows_per_cycle_one_slice,0.311
l1d_slice,cell_area_um2,6064.27
l1d_slice,core_area_um2,21216.3
l1d_slice,die_area_um2,22530.2
l1d_slice,excepted_endpoints,0
l1d_slice,exceptions,2
l1d_slice,hold_slack_ns,0.002553
l1d_slice,period_ns,1
l1d_slice,power_mw,56.1463
l1d_slice,setup_slack_ns,0.002883
l1d_slice,synth_cells,31649
l1d_slice,timed_endpoints,35422
l1d_slice,wire_length_um,300414
l1d_top,bench_hit_latency_cycles,7
l1d_top,bench_load_hits_per_cycle,2
l1d_top,bench_release_rows_per_cycle,1
l1d_top,bench_release_rows_per_cycle_one_slice,0.311
l1d_top,cell_area_um2,8105.79
l1d_top,core_area_um2,193622
l1d_top,die_area_um2,197523
l1d_top,excepted_endpoints,0
l1d_top,exceptions,4
l1d_top,hold_slack_ns,-0.032036
l1d_top,period_ns,1
l1d_top,power_mw,21.9114
l1d_top,setup_slack_ns,-0.176572
l1d_top,synth_cells,22888
l1d_top,timed_endpoints,36852
l1d_top,wire_length_um,2.63469e+06
