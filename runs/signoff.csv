name,figure,value
trk_cluster,bench_correlator_busy_pct,44.71
trk_cluster,bench_updates_per_cycle,0.956
trk_cluster,cell_area_um2,5306.67
trk_cluster,core_area_um2,22009.1
trk_cluster,die_area_um2,22337.3
trk_cluster,excepted_endpoints,0
trk_cluster,exceptions,3
trk_cluster,hold_slack_ns,-0.046648
trk_cluster,period_ns,1.111
trk_cluster,power_mw,50.0922
trk_cluster,setup_slack_ns,0.044197
trk_cluster,synth_cells,30928
trk_cluster,timed_endpoints,29583
trk_cluster,wire_length_um,304323
