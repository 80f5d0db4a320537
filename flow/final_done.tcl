# Final figures with the extracted parasitics on every corner
# The final SPEF is extracted again in OpenROAD from the final DEF, as sign-off does, since the
# router's own extraction gives wires about 1 fF more (flow/eco.tcl). The views and flat timing
# read this file.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final.spef
exec openroad -exit -no_init -no_splash [file join [file dirname [info script]] extract.tcl] \
  > $::env(LOG_DIR)/6_extract.log 2>@1

# The final report reads the SPEF once, which leaves the fast corner a few ps off sign-off.
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] report.tcl]
