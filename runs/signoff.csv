name,figure,value
rse,bench_hol_latency_cycles,5
rse,bench_idle_end_ns,10098.2
rse,bench_idle_start_ns,1698.2
rse,bench_interleave_playback_gbps,345.6
rse,bench_playback_gbps,345.6
rse,bench_record_gbps,345.6
rse,cell_area_um2,19951.8
rse,core_area_um2,82149.8
rse,die_area_um2,84679.9
rse,excepted_endpoints,2992
rse,exceptions,20
rse,hold_slack_ns,0.007536
rse,max_delays_ns,10.7407
rse,period_ns,0.7407
rse,power_mw,179.582
rse,setup_slack_ns,0.032464
rse,synth_cells,78258
rse,timed_endpoints,151112
rse,wire_length_um,2.01729e+06
rse_eco,bench_hol_latency_cycles,5
rse_eco,bench_idle_end_ns,10098.2
rse_eco,bench_idle_start_ns,1698.2
rse_eco,bench_interleave_playback_gbps,345.6
rse_eco,bench_playback_gbps,345.6
rse_eco,bench_record_gbps,345.6
rse_eco,cell_area_um2,20129.2
rse_eco,core_area_um2,82149.8
rse_eco,die_area_um2,84679.9
rse_eco,eco_cells_changed,1827
rse_eco,excepted_endpoints,2992
rse_eco,exceptions,20
rse_eco,hold_slack_ns,0.007534
rse_eco,max_delays_ns,10.7407
rse_eco,period_ns,0.7407
rse_eco,power_mw,179.711
rse_eco,setup_slack_ns,0.013075
rse_eco,synth_cells,78258
rse_eco,timed_endpoints,151112
rse_eco,wire_length_um,2.03199e+06
rse_metal,bench_hol_latency_cycles,5
rse_metal,bench_idle_end_ns,10098.2
rse_metal,bench_idle_start_ns,1698.2
rse_metal,bench_interleave_playback_gbps,345.6
rse_metal,bench_playback_gbps,345.6
rse_metal,bench_record_gbps,345.6
rse_metal,cell_area_um2,20129.2
rse_metal,core_area_um2,82149.8
rse_metal,die_area_um2,84679.9
rse_metal,excepted_endpoints,2992
rse_metal,exceptions,20
rse_metal,hold_slack_ns,0.007532
rse_metal,max_delays_ns,10.7407
rse_metal,metal_cells_changed,0
rse_metal,period_ns,0.7407
rse_metal,power_mw,179.714
rse_metal,setup_slack_ns,0.014947
rse_metal,synth_cells,78658
rse_metal,timed_endpoints,151112
rse_metal,wire_length_um,2.03394e+06
