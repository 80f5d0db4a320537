# SRAM clock pins onto the register tree, each on the leaf net of its nearest flop
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
dict for {name entry} $::sram_clocks {
  lassign $entry net_name flops
  set sram [$block findInst $name]
  lassign [center $sram] sram_x sram_y
  set net [$block findNet $net_name]
  set best_distance -1
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} continue
    lassign [center $flop] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set net [[$flop findITerm CLK] getNet]
    }
  }
  [$sram findITerm clk] connect $net
  puts "sram clocks: $name on [$net getName]"
}

# Port budgets count from the registers' mean clock arrival, which only exists once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair and legalization
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
