name,figure,value
rse,bench_hol_latency_cycles,5
rse,bench_idle_end_ns,10098.2
rse,bench_idle_start_ns,1698.2
rse,bench_interleave_playback_gbps,345.6
rse,bench_playback_gbps,345.6
rse,bench_record_gbps,345.6
rse,cell_area_um2,19709.1
rse,core_area_um2,82149.8
rse,die_area_um2,84679.9
rse,excepted_endpoints,2992
rse,exceptions,20
rse,hold_slack_ns,0.007263
rse,max_delays_ns,10.7407
rse,period_ns,0.7407
rse,power_mw,168.649
rse,setup_slack_ns,0.016154
rse,synth_cells,78258
rse,timed_endpoints,149684
rse,wire_length_um,2.0251e+06
rse_eco,bench_hol_latency_cycles,5
rse_eco,bench_idle_end_ns,10098.2
rse_eco,bench_idle_start_ns,1698.2
rse_eco,bench_interleave_playback_gbps,345.6
rse_eco,bench_playback_gbps,345.6
rse_eco,bench_record_gbps,345.6
rse_eco,cell_area_um2,19710.4
rse_eco,core_area_um2,82149.8
rse_eco,die_area_um2,84679.9
rse_eco,eco_cells_changed,27
rse_eco,excepted_endpoints,2992
rse_eco,exceptions,20
rse_eco,hold_slack_ns,0.007645
rse_eco,max_delays_ns,10.7407
rse_eco,period_ns,0.7407
rse_eco,power_mw,168.758
rse_eco,setup_slack_ns,0.012788
rse_eco,synth_cells,78258
rse_eco,timed_endpoints,149684
rse_eco,wire_length_um,2.03878e+06
