# Hold repair on the global routes
# The stock repair at this step buffered some 12,000 nets into and over the partitions for slew
# margins that no limit asks for, and took setup from +53 ps to -129 ps. Slew, load and fanout
# limits were all met without it, so only hold is repaired here.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] global_route_done.tcl]
