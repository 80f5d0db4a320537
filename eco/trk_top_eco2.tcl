# ECO 2 on the routed top of release 1.4: a gather grant that keeps another cluster waiting is
# cut, and BVALID and RVALID are held low by axi_rst_n itself.
# The patch (ECO_PATCH, from eco/cone_patch.py) holds the cones of the patched synthesis that
# differ from the start: their cells, the start's nets that they read, the end points that they
# drive and the new registers. Here those are built into the routed database, the start's old
# cones lose their loads and are removed, the new cells are legalized with every other cell locked,
# and the touched nets are routed again. Writes 5_4_eco.odb, from which the final stage runs.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} { error "eco2: $message" }

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { fail "no cell $name" }
  return $found
}

# instances by their names without escapes, and registers by their names up to the '$'
set by_name [dict create]
set by_key [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set by_name $plain $inst
  if {[string first {$} $plain] > 0} {
    dict set by_key [lindex [split $plain {$}] 0] $inst
  }
}

proc instance {name} {
  if {![dict exists $::by_name $name]} { fail "no instance $name" }
  return [dict get $::by_name $name]
}

proc register {key} {
  if {![dict exists $::by_key $key]} { fail "no register $key" }
  return [dict get $::by_key $key]
}

proc iterm {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $found
}

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# nets whose wires the change makes stale
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set ::touched [$net getName] 1 }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# new registers: scan flops like the others, placed and clocked below
set scan_master [master SDFHx1_ASAP7_75t_R]
set patch_nets [dict create]
set added {}
dict for {key entry} $eco_registers {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  dict set by_key $key $inst
  lappend added $inst
  set output [odb::dbNet_create $block eco2_[string map {[ _ ] _ . _} $key]]
  [iterm $inst QN] connect $output
  dict set patch_nets [dict get $pins QN] $output
}

# the start's nets that the cones read
dict for {net source} $eco_outside {
  set parts [split $source :]
  switch -- [lindex $parts 0] {
    reg {
      set found [[iterm [register [lindex $parts 1]] [lindex $parts 2]] getNet]
    }
    port {
      # an input is read behind its port buffer
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $parts 1]" }
      set found [$bterm getNet]
      foreach pin [$found getITerms] {
        set owner [$pin getInst]
        if {[$pin isInputSignal] && [string match BUF* [[$owner getMaster] getName]]} {
          set found [[iterm $owner Y] getNet]
          break
        }
      }
    }
    macro {
      set found [[iterm [instance [lindex $parts 1]] [join [lrange $parts 2 end] :]] getNet]
    }
    old {
      set found [$block findNet [lindex $parts 1]]
    }
    default { fail "unknown source $source" }
  }
  if {$found eq "NULL"} { fail "no net for $source" }
  dict set patch_nets $net $found
}

# the cones' cells and inner nets
dict for {name entry} $eco_cells {
  lassign $entry cell pins
  set inst [odb::dbInst_create $block [master $cell] eco2$name]
  lappend added $inst
  foreach {pin net} $pins {
    if {![dict exists $patch_nets $net]} {
      dict set patch_nets $net [odb::dbNet_create $block eco2$net]
    }
    [iterm $inst $pin] connect [dict get $patch_nets $net]
  }
}

# end points onto the new cones
set ended 0
dict for {key net} $eco_endpoints {
  if {![dict exists $patch_nets $net]} { fail "end point $key reads $net, which the patch does not build" }
  set target [dict get $patch_nets $net]
  set parts [split $key :]
  switch -- [lindex $parts 0] {
    reg {
      set pin [iterm [register [lindex $parts 1]] [lindex $parts 2]]
      if {[$pin getNet] eq "NULL"} { $pin connect $target; touch $target } else { reconnect $pin $target }
    }
    macro {
      reconnect [iterm [instance [lindex $parts 1]] [join [lrange $parts 2 end] :]] $target
    }
    port {
      # an output port is driven by its port buffer, whose input takes the new cone
      set bterm [$block findBTerm [lindex $parts 1]]
      set driver NULL
      foreach pin [[$bterm getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        fail "port [lindex $parts 1] is not driven by a port buffer"
      }
      reconnect [iterm $driver A] $target
    }
  }
  incr ended
}
puts "eco2: [dict size $eco_registers] registers and [dict size $eco_cells] cells added, $ended end points moved onto them"

# The start's cones that lost every load are removed, buffers and repair cells with them.
set removed 0
set dead 1
set added_names [lmap inst $added {$inst getName}]
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $cell]} continue
    set outputs 0
    set loads 0
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      incr outputs
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$outputs == 0 || $loads > 0} continue
    foreach pin [$inst getITerms] { touch [$pin getNet] }
    # the start's hold buffers are marked do-not-touch for its own repairs
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
    set dead 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco2: $removed cells of the start's cones removed"

# Each new cell starts at the mean of the placed pins that it joins, cells that join only new
# cells in a later pass, and the legalizer then takes the nearest free sites.
proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { return {} }
  return [list $x $y]
}

set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set later {}
  foreach inst $unplaced {
    set points {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || [lsearch -exact $unplaced $owner] >= 0} continue
        set point [pin_location $other]
        if {$point ne {}} { lappend points $point }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] == 0} { lappend later $inst; continue }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $inst setLocation [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} { fail "no place found for [llength $unplaced] cells" }

proc legalize {names} {
  set locked {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {[lsearch -exact $names [$inst getName]] < 0 && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
  check_placement -verbose
}
legalize $added_names

# The new registers take the clock and scan enable of the nearest register whose cone changed,
# all of which are clocked by core_clk without a gate.
set neighbours {}
dict for {key net} $eco_endpoints {
  set parts [split $key :]
  if {[lindex $parts 0] eq "reg" && ![dict exists $eco_registers [lindex $parts 1]]} {
    lappend neighbours [register [lindex $parts 1]]
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  set distance {}
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance eq {} || $d < $distance} { set best $candidate; set distance $d }
  }
  return $best
}
set new_registers [lmap key [dict keys $eco_registers] {register $key}]
foreach inst $new_registers {
  set neighbour [nearest $inst $neighbours]
  foreach pin {CLK SE} {
    set net [[iterm $neighbour $pin] getNet]
    [iterm $inst $pin] connect $net
    touch $net
  }
}

# The new registers join the scan chain of the nearest of those registers, one after another
# in the order of their x coordinates, right behind it.
proc scan_successor {inst} {
  set nets [list [[iterm $inst QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set owner [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} { return $pin }
      if {[regexp {^(BUF|HB)} [[$owner getMaster] getName]]} {
        foreach out [$owner getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return NULL
}
set chained [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_registers]
set head [nearest [lindex $chained 0] $neighbours]
set next_in [scan_successor $head]
if {$next_in eq "NULL"} { fail "[$head getName] has no scan successor" }
set previous [$next_in getNet]
foreach inst $chained {
  [iterm $inst SI] connect $previous
  touch $previous
  set previous [[iterm $inst QN] getNet]
}
reconnect $next_in $previous
puts "eco2: [llength $chained] registers scanned behind [string map {\\ {}} [$head getName]], ahead of [string map {\\ {}} [[$next_in getInst] getName]]"
global_connect

# the touched nets, routed again with everything else in place
proc route_touched {stage} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco2: $stage [dict size $::touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2_$stage.rpt
  set markers $::env(REPORTS_DIR)/eco2_${stage}_drc.rpt
  detailed_route -output_drc $markers -verbose 1
  if {[file exists $markers] && [file size $markers] > 0} { fail "the router left markers after the $stage step ($markers)" }
  filler_placement $::env(FILL_CELLS)
  set ::touched [dict create]
  unset -nocomplain ::extracted
}
foreach inst $added {
  foreach pin [$inst getITerms] { touch [$pin getNet] }
}
route_touched change

# Scan chains of the top, traced from their inputs, for the scan check: the start's report with
# the traced lengths.
proc chain_length {port} {
  set net [[$::block findBTerm $port] getNet]
  set length 0
  while {1} {
    set next NULL
    set nets [list $net]
    while {$next eq "NULL" && [llength $nets] > 0} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} continue
        set owner [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} { set next $owner; break }
        if {[regexp {^(BUF|HB)} [[$owner getMaster] getName]]} {
          foreach out [$owner getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
          }
        }
      }
    }
    if {$next eq "NULL"} { return $length }
    incr length
    set net [[iterm $next QN] getNet]
  }
}
set report [open $::env(SCAN_REPORT) w]
set source [open $::env(START_SCAN_REPORT)]
set chains 0
while {[gets $source line] >= 0} {
  if {![regexp {^(scan chain \d+ on \w+: (scan_in\[\d+\]) to scan_out\[\d+\]), (\d+) flops$} $line -> head port before]} continue
  set length [chain_length $port]
  puts $report "$head, $length flops"
  puts "eco2: $port chain of $before flops now holds $length"
  incr chains
}
close $source
close $report
if {$chains == 0} { fail "no chain in $::env(START_SCAN_REPORT)" }

# report of the timing of one mode on freshly extracted parasitics
set extract_script [file join [file dirname [info script]] .. flow extract.tcl]

proc load_mode {mode} {
  set spef $::env(OBJECTS_DIR)/eco2.spef
  set ::env(EXTRACT_DEF) $::env(OBJECTS_DIR)/eco2.def
  set ::env(EXTRACT_SPEF) $spef
  if {![info exists ::extracted]} {
    write_def $::env(EXTRACT_DEF)
    exec openroad -exit -no_init -no_splash $::extract_script > $::env(LOG_DIR)/eco2_extract.log 2>@1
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
      puts "eco2: $stage $mode [$corner name] setup_ps [format %.1f $setup] hold_ps [format %.1f $hold]"
      if {$setup < 0 || $hold < 0} {
        incr misses
        report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -corner [$corner name] -group_path_count 3 -digits 1 -fields {fanout cap slew} -format full_clock_expanded
      }
    }
  }
  return $misses
}

# timing, and repair only where the change leaves a miss
set misses [slacks after_change]
if {$misses > 0} {
  puts "eco2: $misses corners miss after the change, repairing"
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  # tap cells are locked while the repair works, since it moved two of them otherwise
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && [string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  foreach mode {func shift} {
    load_mode $mode
    repair_timing -setup -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_ARGS) -verbose
    repair_timing -hold {*}$::env(ECO_REPAIR_ARGS) -verbose
  }
  foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
      foreach pin [$inst getITerms] { touch [$pin getNet] }
    }
  }
  puts "eco2: repair added or resized [llength $changed] cells"
  legalize $changed
  route_touched repair
  set misses [slacks after_repair]
  if {$misses > 0} { fail "$misses corners still miss after the repair" }
}

foreach port {s_axi_bvalid s_axi_rvalid} {
  load_mode func
  foreach corner [sta::corners] {
    report_checks -to [get_ports $port] -path_delay max -corner [$corner name] -digits 1 -format full_clock_expanded
  }
}

# what changed against the start
set added_count 0
set moved {}
set resized {}
set removed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $frozen $name]} { incr added_count; continue }
  lassign [dict get $frozen $name] cell x y
  if {$cell ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
dict for {name state} $frozen {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} { incr removed_count }
}
puts "eco2: $added_count cells added, $removed_count removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $moved] > 0} { fail "cells of the start moved: [join $moved {, }]" }

global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]
puts "eco2: $antennas nets break the antenna rules"
if {$antennas > 0} { fail "antenna rules broken on $antennas nets" }

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco2: done"
