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
