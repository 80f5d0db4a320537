# Floorplan DEF for the checks and the early sign-off run
write_def $::env(RESULTS_DIR)/2_floorplan.def
