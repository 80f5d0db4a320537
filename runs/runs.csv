run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
flow_bringup,trk_cluster,global placement,16.0,0.0,-5.4,0.10,,3171.6,19069,523bf4c
flow_bringup,trk_cluster,detailed placement,18.2,0.0,-5.6,,,3173.5,19074,523bf4c
flow_bringup,trk_top,detailed placement,295.6,0.0,13.6,,,1353.3,8305,523bf4c
orfs_port,trk_cluster,global placement,7.5,0.0,-5.4,,,3197.1,19475,523bf4c
orfs_port,trk_cluster,detailed placement,49.0,0.0,-5.8,,,3284.9,19598,523bf4c
