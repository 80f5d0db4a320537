# Figures and DEF of the globally routed level
source [file join [file dirname [info script]] report.tcl]
write_def $::env(RESULTS_DIR)/5_1_grt.def
