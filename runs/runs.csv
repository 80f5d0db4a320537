run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
flow_bringup,trk_cluster,global placement,16.0,0.0,-5.4,0.10,,3171.6,19069,523bf4c
flow_bringup,trk_cluster,detailed placement,18.2,0.0,-5.6,,,3173.5,19074,523bf4c
flow_bringup,trk_top,detailed placement,295.6,0.0,13.6,,,1353.3,8305,523bf4c
orfs_port,trk_cluster,global placement,7.5,0.0,-5.4,,,3197.1,19475,523bf4c
orfs_port,trk_cluster,detailed placement,49.0,0.0,-5.8,,,3284.9,19598,523bf4c
trial_placement,trk_cluster,global placement,-9.5,-22.4,-6.3,,,4849.7,32406,4ae637e
trial_placement,trk_cluster,detailed placement,45.9,0.0,-8.4,,,4926.3,32337,4ae637e
trial_placement,trk_top,global placement,-17.6,-55.8,5.4,,,2843.0,17839,4ae637e
trial_placement,trk_top,detailed placement,86.7,0.0,5.4,,,2737.4,16515,4ae637e
