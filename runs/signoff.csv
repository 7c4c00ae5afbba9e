name,figure,value
mae_slice,bench_cycles,4052
mae_slice,bench_read_latency_cycles,9
mae_slice,bench_read_stream_sectors_per_kcycle,1000
mae_slice,bench_slice_sectors_per_kcycle,1000
mae_slice,bench_workload_from_ns,2005
mae_slice,bench_workload_latency24_sectors_per_kcycle,824
mae_slice,bench_workload_latency32_sectors_per_kcycle,684
mae_slice,bench_workload_to_ns,2745
mae_slice,bench_write_stream_sectors_per_kcycle,1000
mae_slice,cell_area_um2,27873.6
mae_slice,core_area_um2,52778.2
mae_slice,die_area_um2,54965.4
mae_slice,excepted_endpoints,0
mae_slice,exceptions,2
mae_slice,hold_slack_ns,0.019408
mae_slice,period_ns,0.74
mae_slice,power_mw,147.23
mae_slice,setup_slack_ns,0.002798
mae_slice,synth_cells,126592
mae_slice,timed_endpoints,163784
mae_slice,wire_length_um,1.90951e+06
