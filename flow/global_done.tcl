# Figures and views of the globally placed level
source [file join [file dirname [info script]] report.tcl]
write_def $::env(RESULTS_DIR)/3_global.def
write_verilog $::env(RESULTS_DIR)/3_global.v
