name,figure,value
trk_cluster,bench_correlator_busy_pct,44.71
trk_cluster,bench_updates_per_cycle,0.956
trk_cluster,cell_area_um2,4782.5
trk_cluster,core_area_um2,21443.7
trk_cluster,die_area_um2,21767.6
trk_cluster,excepted_endpoints,0
trk_cluster,exceptions,2
trk_cluster,hold_slack_ns,0.015922
trk_cluster,period_ns,1.111
trk_cluster,power_mw,46.1742
trk_cluster,setup_slack_ns,0.080849
trk_cluster,synth_cells,26619
trk_cluster,timed_endpoints,26177
trk_cluster,wire_length_um,286599
trk_top,bench_correlator_busy_pct,44.71
trk_top,bench_updates_per_cycle,0.956
trk_top,cell_area_um2,2917.85
trk_top,core_area_um2,121752
trk_top,die_area_um2,122508
trk_top,excepted_endpoints,1046
trk_top,exceptions,14
trk_top,hold_slack_ns,0.016054
trk_top,max_delays_ns,13.333
trk_top,period_ns,1.111
trk_top,power_mw,246.37
trk_top,setup_slack_ns,0.075052
trk_top,synth_cells,12429
trk_top,timed_endpoints,27296
trk_top,wire_length_um,384817
trk_top_eco1,bench_correlator_busy_pct,44.71
trk_top_eco1,bench_updates_per_cycle,0.956
trk_top_eco1,cell_area_um2,2917.94
trk_top_eco1,core_area_um2,121752
trk_top_eco1,die_area_um2,122508
trk_top_eco1,excepted_endpoints,1046
trk_top_eco1,exceptions,14
trk_top_eco1,hold_slack_ns,0.016053
trk_top_eco1,max_delays_ns,13.333
trk_top_eco1,period_ns,1.111
trk_top_eco1,power_mw,246.37
trk_top_eco1,setup_slack_ns,0.075049
trk_top_eco1,synth_cells,12494
trk_top_eco1,timed_endpoints,27296
trk_top_eco1,wire_length_um,384828
trk_top_eco2,bench_correlator_busy_pct,44.71
trk_top_eco2,bench_updates_per_cycle,0.956
trk_top_eco2,cell_area_um2,2940.48
trk_top_eco2,core_area_um2,121752
trk_top_eco2,die_area_um2,122508
trk_top_eco2,excepted_endpoints,1054
trk_top_eco2,exceptions,14
trk_top_eco2,hold_slack_ns,0.015889
trk_top_eco2,max_delays_ns,13.333
trk_top_eco2,period_ns,1.111
trk_top_eco2,power_mw,246.398
trk_top_eco2,setup_slack_ns,0.076319
trk_top_eco2,synth_cells,12482
trk_top_eco2,timed_endpoints,27366
trk_top_eco2,wire_length_um,392312
