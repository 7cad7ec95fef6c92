name,figure,value
rse,bench_hol_latency_cycles,5
rse,bench_idle_end_ns,10098.2
rse,bench_idle_start_ns,1698.2
rse,bench_interleave_playback_gbps,345.6
rse,bench_playback_gbps,345.6
rse,bench_record_gbps,345.6
rse,cell_area_um2,20120.2
rse,core_area_um2,82149.8
rse,die_area_um2,84679.9
rse,excepted_endpoints,2992
rse,exceptions,20
rse,hold_slack_ns,0.007133
rse,max_delays_ns,10.7407
rse,period_ns,0.7407
rse,power_mw,180.516
rse,setup_slack_ns,0.019037
rse,synth_cells,78195
rse,timed_endpoints,151268
rse,wire_length_um,2.03412e+06
rse_eco,bench_hol_latency_cycles,5
rse_eco,bench_idle_end_ns,10098.2
rse_eco,bench_idle_start_ns,1698.2
rse_eco,bench_interleave_playback_gbps,345.6
rse_eco,bench_playback_gbps,345.6
rse_eco,bench_record_gbps,345.6
rse_eco,cell_area_um2,20294.2
rse_eco,core_area_um2,82149.8
rse_eco,die_area_um2,84679.9
rse_eco,eco_cells_changed,1793
rse_eco,excepted_endpoints,2992
rse_eco,exceptions,20
rse_eco,hold_slack_ns,0.006795
rse_eco,max_delays_ns,10.7407
rse_eco,period_ns,0.7407
rse_eco,power_mw,180.641
rse_eco,setup_slack_ns,0.012037
rse_eco,synth_cells,78195
rse_eco,timed_endpoints,151268
rse_eco,wire_length_um,2.04821e+06
rse_metal,bench_hol_latency_cycles,5
rse_metal,bench_idle_end_ns,10098.2
rse_metal,bench_idle_start_ns,1698.2
rse_metal,bench_interleave_playback_gbps,345.6
rse_metal,bench_playback_gbps,345.6
rse_metal,bench_record_gbps,345.6
rse_metal,cell_area_um2,20294.2
rse_metal,core_area_um2,82149.8
rse_metal,die_area_um2,84679.9
rse_metal,excepted_endpoints,2992
rse_metal,exceptions,20
rse_metal,hold_slack_ns,0.006796
rse_metal,max_delays_ns,10.7407
rse_metal,metal_cells_changed,0
rse_metal,period_ns,0.7407
rse_metal,power_mw,180.646
rse_metal,setup_slack_ns,0.011284
rse_metal,synth_cells,79374
rse_metal,timed_endpoints,151268
rse_metal,wire_length_um,2.05123e+06
