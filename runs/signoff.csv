name,figure,value
l1d_slice,bench_hit_latency_cycles,7
l1d_slice,bench_load_hits_per_cycle,2
l1d_slice,bench_release_rows_per_cycle,1
l1d_slice,bench_release_rows_per_cycle_one_slice,0.311
l1d_slice,cell_area_um2,6053.16
l1d_slice,core_area_um2,21216.3
l1d_slice,die_area_um2,22530.2
l1d_slice,excepted_endpoints,0
l1d_slice,exceptions,2
l1d_slice,hold_slack_ns,0.001971
l1d_slice,period_ns,1
l1d_slice,power_mw,56.0249
l1d_slice,setup_slack_ns,-0.018044
l1d_slice,synth_cells,31645
l1d_slice,timed_endpoints,35422
l1d_slice,wire_length_um,295346
