# Synthesis for one level: gatesyn synth.tcl TOP SDC OUT_DIR FILE_LIST [BLACKBOX ..]
lassign $argv top sdc out file_list
set blackboxes [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# libraries: slow corner, RVT first for the units, SLVT beside it, macros last
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin, so only DFFHQN is left; scan replacement swaps it for SDFH
# after the floorplan. Weak cells are barred as in the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources
# Units kept apart for a report by hierarchy (KEEP_UNITS); the sign-off netlist is flat.
if {[info exists ::env(KEEP_UNITS)]} { set_keep_hierarchy {*}$::env(KEEP_UNITS) }

set files [split [string trim [read [open $file_list]]] "\n"]
set options {}
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl -top $top {*}$options {*}$files

# Registers pair by name with the RTL for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc

synthesize -effort medium -stages $out/stages
write_netlist $out/synth.v
report_results
if {[info exists ::env(KEEP_UNITS)]} { report_cell_usage } else { report_cell_usage -flat }
