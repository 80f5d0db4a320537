# Final figures with the extracted parasitics on every corner
# The final report reads the SPEF once, which leaves the fast corner a few ps off sign-off.
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] report.tcl]
