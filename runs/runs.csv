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
route_trk_cluster,trk_cluster,detailed placement,82.6,0.0,-2.3,,,5012.2,33602,f196ca2
route_trk_cluster,trk_cluster,clock tree,58.4,0.0,10.1,,,5144.9,34903,f196ca2
route_trk_cluster,trk_cluster,global route,55.3,0.0,11.4,77,,5188.4,35392,f196ca2
route_trk_cluster,trk_cluster,final,66.6,0.0,8.2,,0,5188.4,35392,f196ca2
route_trk_top,trk_top,detailed placement,212.6,0.0,7.2,,,2701.0,16041,f196ca2
route_trk_top,trk_top,clock tree,123.0,0.0,10.0,,,2845.9,17366,f196ca2
route_trk_top,trk_top,global route,146.3,0.0,11.7,370,,2931.6,18464,f196ca2
route_trk_top,trk_top,final,146.8,0.0,8.5,,0,2931.6,18464,f196ca2
route_trk_top,trk_top,global route with ring SRAMs on far leaves,-474.8,-22945.2,4.6,1103,,4595.5,34886,2172a59
route_trk_top,trk_top,global route with the stock repair,-129.3,-236.2,11.5,721,,4084.4,29779,2172a59
ci_1092348,trk_cluster,detailed placement,82.6,0.0,-2.3,,,5012.2,33602,1092348
signoff_top,trk_top,sign-off (first whole run),72.1,0.0,0.7,,0,2909.4,18278,54bf6c6
signoff_top,trk_top,final (grid of M8 and M9 at 2 um every 10 um and M7 every 5.4 um),51.5,0.0,10.7,,0,2956.7,18678,d0f2cd1
signoff_top,trk_top,sign-off (second whole run),62.8,0.0,7.0,,0,2956.7,18678,8a443cd
closure,trk_cluster,global route without a setup margin,27.2,0.0,10.5,171,,5196.3,35142,d613d1f
closure,trk_cluster,final without a setup margin,37.3,0.0,7.4,,0,5196.3,35142,d613d1f
closure,trk_cluster,detailed placement,74.9,0.0,-3.9,,,5064.3,33450,5839cd6
closure,trk_cluster,clock tree,72.2,0.0,10.0,,,5266.6,35376,5839cd6
closure,trk_cluster,global route,70.0,0.0,12.1,193,,5320.5,35885,5839cd6
closure,trk_cluster,final,77.9,0.0,11.6,,0,5320.5,35885,5839cd6
closure,trk_top,detailed placement,145.8,0.0,16.1,,,2661.5,15385,5839cd6
closure,trk_top,clock tree,3.5,0.0,10.0,,,2794.0,16654,5839cd6
closure,trk_top,global route,59.9,0.0,10.4,361,,2884.7,17757,5839cd6
closure,trk_top,final,75.1,0.0,9.0,,0,2884.7,17757,5839cd6
signoff_closure,trk_cluster,sign-off (whole run),89.7,0.0,6.0,,0,5320.5,35885,9cf5f3b
signoff_closure,trk_top,sign-off (whole run),86.6,0.0,8.9,,0,2884.7,17757,df5fd2c
release_1_0,trk_cluster,final,77.9,0.0,11.6,,0,5320.5,35885,12a516a
release_1_0,trk_top,final,75.1,0.0,9.0,,0,2884.7,17757,12a516a
release_1_0,trk_cluster,sign-off (release run),89.7,0.0,6.0,,0,5320.5,35885,12a516a
release_1_0,trk_top,sign-off (release run),86.6,0.0,8.9,,0,2884.7,17757,12a516a
release_1_1,trk_cluster,final,77.9,0.0,11.6,,0,5320.5,35885,9d84c38
release_1_1,trk_top,final,75.1,0.0,9.0,,0,2884.7,17757,9d84c38
release_1_1,trk_cluster,sign-off (release run),89.7,0.0,6.0,,0,5320.5,35885,9d84c38
release_1_1,trk_top,sign-off (release run),86.6,0.0,8.9,,0,2884.7,17757,9d84c38
area_recovery_step1,trk_cluster,final,75.2,0.0,13.8,,0,4906.4,33383,-
area_recovery_step2,trk_cluster,final,79.7,0.0,13.7,,0,4864.7,32802,-
area_recovery_step3,trk_cluster,final,71.0,0.0,10.3,,0,4777.6,32752,c0d1471
release_1_2,trk_cluster,final,71.0,0.0,10.3,,0,4777.6,32752,3564097
release_1_2,trk_top,final,161.8,0.0,11.8,,0,2938.5,18436,3564097
release_1_2,trk_cluster,sign-off (release run),80.8,0.0,8.8,,0,4777.6,32752,3564097
release_1_2,trk_top,sign-off (release run),170.2,0.0,3.9,,0,2938.5,18436,3564097
eco_trial_1_2,trk_cluster,timing repair on routed,80.4,0.0,16.1,,0,,32819,4ec7b12
eco_trial_1_2,trk_top,timing repair on routed,169.9,0.0,16.1,,0,,18490,4ec7b12
release_1_3,trk_cluster,timing repair on routed,80.4,0.0,16.1,,0,,32819,42e720a
release_1_3,trk_cluster,final,80.4,0.0,15.7,,0,4782.5,32819,42e720a
release_1_3,trk_top,timing repair on routed,74.7,0.0,16.1,,0,,18312,42e720a
release_1_3,trk_top,final,74.7,0.0,16.1,,0,2917.9,18312,42e720a
release_1_3,trk_cluster,sign-off (release run),80.8,0.0,15.9,,0,4782.5,32819,42e720a
release_1_3,trk_top,sign-off (release run),75.1,0.0,16.1,,0,2917.9,18312,42e720a
eco1_work,trk_top_eco1,ECO 1 gate change,74.7,0.0,16.1,,0,,18313,eadf5ce
eco1_work,trk_top_eco1,sign-off (whole run),75.0,0.0,16.1,,0,2917.9,18313,e730948
release_1_4,trk_cluster,sign-off (release run),80.8,0.0,15.9,,0,4782.5,32819,b06bd68
release_1_4,trk_top,sign-off (release run),75.1,0.0,16.1,,0,2917.9,18312,b06bd68
release_1_4,trk_top_eco1,ECO 1 gate change,74.7,0.0,16.1,,0,,18313,b06bd68
release_1_4,trk_top_eco1,sign-off (release run),75.0,0.0,16.1,,0,2917.9,18313,b06bd68
release_1_5,trk_cluster,sign-off (release run),80.8,0.0,15.9,,0,4782.5,32819,4dd84ae
release_1_5,trk_top_eco1,sign-off (release run),75.0,0.0,16.1,,0,2917.9,18313,4dd84ae
release_1_5,trk_top_eco2,ECO 2 gate change,76.0,0.0,15.9,,0,,18471,4dd84ae
release_1_5,trk_top_eco2,sign-off (release run),76.3,0.0,15.9,,0,2940.5,18471,4dd84ae
