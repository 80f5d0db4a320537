# Timing repair on the routed and extracted level
# Runs on the routed database in a session of its own and writes 5_4_eco.odb. The estimates that
# the earlier repairs used leave hold a few ps short once the wires are extracted, so hold is
# repaired again in both modes on the extracted parasitics, and setup where it misses.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1

# The router's own extraction gave nets about 1 fF more than sign-off's (5.9 against 4.8 fF on
# the top's scan_in[10] buffer), which read hold 5 ps better. So each round extracts the level
# in OpenROAD from a DEF, as sign-off does.
set ::extract_script [file join [file dirname [info script]] extract.tcl]

proc extract {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -exit -no_init -no_splash $::extract_script > [file rootname $spef].log 2>@1
}

# One mode's constraints over the other's, as after the tree: the functional ones hold the scan
# inputs by case analysis, and port delays that only one mode sets are dropped first. A later load
# is timed wrongly until the SPEF is read again. Nets that the repair changes lose their extracted
# parasitics and are estimated from the placement.
proc load_mode {mode spef} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  unset_case_analysis [get_ports {scan_en scan_in*}]
  read_sdc [expr {$mode eq "func" ? $::env(FUNCTIONAL_SDC) : $::env(SHIFT_SDC)}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

proc report_mode {stage mode} {
  foreach corner [sta::corners] {
    set name [$corner name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts "eco: $stage $mode $name setup_ps [format %.1f $setup] hold_ps [format %.1f $hold]"
  }
  foreach corner [sta::corners] {
    report_checks -path_delay min -corner [$corner name] -group_path_count 2 -digits 1
  }
}

proc net_names_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
  }
  return $names
}

# One round: extract, repair in one mode, legalize only the new and resized cells so that the
# routed ones stay where their wires are, and route the nets of every changed cell again.
proc repair_round {mode} {
  set block [ord::get_db_block]
  set spef $::env(OBJECTS_DIR)/eco_$mode.spef
  extract $spef
  load_mode $mode $spef
  report_mode before $mode

  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental

  if {$mode eq "func" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_ARGS) -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS) -verbose

  set added 0
  set resized 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    } elseif {![dict exists $changed $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      incr moved
      dict set changed $name 1
    }
  }
  check_placement -verbose
  puts "eco: $mode $added cells added, $resized resized, $moved moved"
  foreach name [lsort [dict keys $changed]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set state [expr {[dict exists $before $name] ? "resized" : "added"}]
    puts "eco: $mode $state $name [[$inst getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }

  set nets [dict create]
  foreach name [dict keys $changed] {
    foreach net_name [net_names_of [$block findInst $name]] { dict set nets $net_name 1 }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $mode [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
  set markers $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt
  detailed_route -output_drc $markers -verbose 1
  if {[file size $markers] > 0} { error "eco: the router left markers after the $mode round ($markers)" }
  filler_placement $::env(FILL_CELLS)
}

repair_round func
repair_round shift

global_connect
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antennas nets break the antenna rules"
if {$antennas > 0} { error "eco: antenna rules broken on $antennas nets" }

# extracted timing after repair
set spef $::env(OBJECTS_DIR)/eco_after.spef
extract $spef
load_mode shift $spef
report_mode after shift
load_mode func $spef
report_mode after func

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco: done"
