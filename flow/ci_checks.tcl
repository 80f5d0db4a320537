# CI checks on the globally placed partition: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies. Then a copy of the netlist for the
# equivalence check, without scan outputs and taps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb
set failures 0

# constraints that match nothing: each pattern of each query is tried alone
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hierarchical_separator}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::checked_@COMMAND@ {*}$options $pattern]]} {
        lappend ::empty_queries "@COMMAND@ $options $pattern"
      }
    }
    ::checked_@COMMAND@ {*}$args
  }]
}
read_sdc $::env(FUNCTIONAL_SDC)
foreach query $::empty_queries {
  puts "check sdc: matches nothing: $query"
  incr failures
}

# unconstrained endpoints and other gaps in the constraints
# Timing is updated first, so that the libraries' own warnings are not taken for gaps.
with_output_to_variable ignored { report_worst_slack -max }
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
foreach line [split [string trim $setup_text] "\n"] {
  if {$line eq ""} continue
  puts "check constraints: $line"
  incr failures
}

# macros: placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { puts "check macro: $name not placed"; incr failures }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check macro: $name outside the core"; incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { puts "check macro: $name off the manufacturing grid"; incr failures }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check macro: $name overlaps [$other getName]"; incr failures
    }
  }
  lappend macros $inst
}
puts "check macro: [llength $macros] macros"

# supplies: every supply pin on its net, and each net's grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 10} { puts "check supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
if {$unconnected} { puts "check supply: $unconnected supply pins unconnected"; incr failures }
# Cells are not yet on their rows after global placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check supply: $net grid: $message"
    incr failures
  }
}

# netlist for the equivalence check
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
}
write_verilog $::env(EQ_NETLIST)

puts "check result: $failures failures"
if {$failures} { exit 1 }
