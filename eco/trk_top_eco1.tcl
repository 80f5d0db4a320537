# ECO 1 on the routed top of release 1.3: IRQ_STATUS bit 0 counts a threshold of 0 as 1
# The frozen netlist computes "below the level" (meas_count < meas_threshold) on one net, which
# feeds the interrupt register's enable term and the IRQ_STATUS read. One OR gate with the
# FIFO's existing "empty" net (meas_count == 0) makes it "below max(threshold, 1)". Nothing else
# in the frozen layout moves: only the new gate is legalized, and only the nets that it touches
# are routed again. Writes 5_4_eco.odb, from which the final stage of the frozen flow runs.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

set block [ord::get_db_block]

proc fail {message} { error "eco1: $message" }

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name in $::env(ECO_START)" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "net [$net getName] has no driver"
}

# names of the registers that drive an instance's inputs, through inverters and buffers, without
# the database's escapes
proc source_registers {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match {INV*} $master] || [string match {BUF*} $master]} {
      lappend names {*}[source_registers $driver]
    } elseif {[string match {*DF*} $master]} {
      lappend names [string map {\\ {}} [$driver getName]]
    }
  }
  return $names
}

# each prefix must begin the name of one of those registers
proc has_register {names prefix} {
  foreach name $names {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

proc require_registers {inst prefixes what} {
  set names [source_registers $inst]
  foreach prefix $prefixes {
    if {![has_register $names $prefix]} {
      fail "[$inst getName] is not the $what: no input from $prefix (found [lsort -unique $names])"
    }
  }
}

# the frozen nets
# Both are the synthesized netlist's own nets of release 1.3. They are taken by name, and each
# driver's nearest registers are checked so that a different database stops the ECO.
set below_net [find_net _08027_]
set empty_net [find_net _14012_]
require_registers [driver_of $below_net] [list {u_regs.meas_threshold[9]} {u_gather.count[9]}] "level compare"
require_registers [driver_of $empty_net] [list {u_gather.count[8]} {u_gather.count[9]}] "empty detect"
set enable_loads 0
foreach iterm [$below_net getITerms] {
  if {[$iterm isInputSignal] && [has_register [source_registers [$iterm getInst]] {u_regs.irq_enable[0]}]} {
    incr enable_loads
  }
}
if {$enable_loads != 1} { fail "[$below_net getName] feeds $enable_loads gates with IRQ_ENABLE bit 0, not one" }

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# report of the timing of one mode on freshly extracted parasitics
set extract_script [file join [file dirname [info script]] .. flow extract.tcl]

proc load_mode {mode} {
  set spef $::env(OBJECTS_DIR)/eco1.spef
  set ::env(EXTRACT_DEF) $::env(OBJECTS_DIR)/eco1.def
  set ::env(EXTRACT_SPEF) $spef
  if {![info exists ::extracted]} {
    write_def $::env(EXTRACT_DEF)
    exec openroad -exit -no_init -no_splash $::extract_script > $::env(LOG_DIR)/eco1_extract.log 2>@1
    set ::extracted 1
  }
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

proc slacks {stage} {
  set misses 0
  foreach mode {func shift} {
    load_mode $mode
    foreach corner [sta::corners] {
      set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
      puts "eco1: $stage $mode [$corner name] setup_ps [format %.1f $setup] hold_ps [format %.1f $hold]"
      if {$setup < 0 || $hold < 0} { incr misses }
    }
  }
  return $misses
}

proc report_eco_paths {} {
  load_mode func
  foreach corner [sta::corners] {
    foreach delay {max min} {
      report_checks -through [get_pins eco1_level/Y] -path_delay $delay -corner [$corner name] -digits 1 -format full_clock_expanded
    }
  }
}

# legalize the given new or resized cells with every other cell locked, and route their nets again
proc legalize_and_route {names stage} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set nets [dict create]
  foreach name $names {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco1: $stage [dict size $nets] nets routed again: [lsort [dict keys $nets]]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_$stage.rpt
  set markers $::env(REPORTS_DIR)/eco1_${stage}_drc.rpt
  detailed_route -output_drc $markers -verbose 1
  if {[file size $markers] > 0} { fail "the router left markers after the $stage step ($markers)" }
  filler_placement $::env(FILL_CELLS)
  unset -nocomplain ::extracted
}

# the change
remove_fillers
global_route -start_incremental

set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] eco1_level]
set level_net [odb::dbNet_create $block eco1_below_level]
foreach iterm [$below_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $level_net
  }
}
[$gate findITerm A] connect $below_net
[$gate findITerm B] connect $empty_net
[$gate findITerm Y] connect $level_net
global_connect

# The gate starts at the mean of the pins that it joins, and the legalizer takes the nearest
# free sites.
set x 0
set y 0
set pins 0
foreach net [list $below_net $empty_net $level_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr pins
  }
}
$gate setLocation [expr {round($x / $pins)}] [expr {round($y / $pins)}]
$gate setPlacementStatus PLACED
legalize_and_route [list [$gate getName]] change
lassign [$gate getLocation] gate_x gate_y
puts "eco1: added [$gate getName] [[$gate getMaster] getName] at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]"

# timing, and repair only where the change leaves a miss
set misses [slacks after_change]
if {$misses > 0} {
  puts "eco1: $misses corners miss after the change, repairing"
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  load_mode func
  repair_timing -setup -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_ARGS) -verbose
  repair_timing -hold {*}$::env(ECO_REPAIR_ARGS) -verbose
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { lappend changed $name }
  }
  legalize_and_route $changed repair
  set misses [slacks after_repair]
  if {$misses > 0} { fail "$misses corners still miss after the repair" }
}
report_eco_paths

# what changed against the frozen layout
set added {}
set moved {}
set resized {}
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $frozen $name]} { lappend added $name; continue }
  lassign [dict get $frozen $name] master x y
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
dict for {name state} $frozen {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco1: [llength $added] cells added ([join $added {, }]), $removed removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $moved] > 0} { fail "frozen cells moved: [join $moved {, }]" }

global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
puts "eco1: $antennas nets break the antenna rules"
if {$antennas > 0} { fail "antenna rules broken on $antennas nets" }

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco1: done"
