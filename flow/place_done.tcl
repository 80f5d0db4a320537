# Figures and views of the detailed placed level
source [file join [file dirname [info script]] report.tcl]
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
