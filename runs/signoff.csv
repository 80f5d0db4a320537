name,figure,value
trk_cluster,bench_correlator_busy_pct,44.71
trk_cluster,bench_updates_per_cycle,0.956
trk_cluster,cell_area_um2,5188.37
trk_cluster,core_area_um2,22071.3
trk_cluster,die_area_um2,22400
trk_cluster,excepted_endpoints,0
trk_cluster,exceptions,3
trk_cluster,hold_slack_ns,0.006349
trk_cluster,period_ns,1.111
trk_cluster,power_mw,49.7674
trk_cluster,setup_slack_ns,0.071398
trk_cluster,synth_cells,31416
trk_cluster,timed_endpoints,29025
trk_cluster,wire_length_um,303426
trk_top,bench_correlator_busy_pct,44.71
trk_top,bench_updates_per_cycle,0.956
trk_top,cell_area_um2,2956.69
trk_top,core_area_um2,124784
trk_top,die_area_um2,125550
trk_top,excepted_endpoints,1072
trk_top,exceptions,13
trk_top,hold_slack_ns,0.006973
trk_top,max_delays_ns,13.333
trk_top,period_ns,1.111
trk_top,power_mw,260.703
trk_top,setup_slack_ns,0.0628
trk_top,synth_cells,12663
trk_top,timed_endpoints,27279
trk_top,wire_length_um,387054
