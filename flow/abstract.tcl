# Partition views for the top: an abstract LEF and the timing model of one corner (CORNERS).
# Each corner gets a session of its own, since a model written with several loaded takes the
# slow clock-to-output at every corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The model must not count the driver of the clock port into every arc, so the views are
# written from the constraints without their input drivers.
rename set_driving_cell ::ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)_[dict get {slow ss typ tt fast ff} $corner]
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef }
write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
report_clock_latency -digits 1
puts "abstract $name written"
