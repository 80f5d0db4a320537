name,figure,value
trk_cluster,bench_correlator_busy_pct,44.71
trk_cluster,bench_updates_per_cycle,0.956
trk_cluster,cell_area_um2,5320.55
trk_cluster,core_area_um2,22133.5
trk_cluster,die_area_um2,22462.7
trk_cluster,excepted_endpoints,0
trk_cluster,exceptions,2
trk_cluster,hold_slack_ns,0.006058
trk_cluster,period_ns,1.111
trk_cluster,power_mw,49.8368
trk_cluster,setup_slack_ns,0.089717
trk_cluster,synth_cells,31284
trk_cluster,timed_endpoints,29355
trk_cluster,wire_length_um,316878
trk_top,bench_correlator_busy_pct,44.71
trk_top,bench_updates_per_cycle,0.956
trk_top,cell_area_um2,2884.7
trk_top,core_area_um2,125106
trk_top,die_area_um2,125872
trk_top,excepted_endpoints,1046
trk_top,exceptions,14
trk_top,hold_slack_ns,0.008857
trk_top,max_delays_ns,13.333
trk_top,period_ns,1.111
trk_top,power_mw,260.959
trk_top,setup_slack_ns,0.086633
trk_top,synth_cells,12429
trk_top,timed_endpoints,27296
trk_top,wire_length_um,382714
