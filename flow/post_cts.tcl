# SRAM clock pins onto the register tree
# Each SRAM gets a leaf of its own: a copy of the leaf buffer nearest its pin, driven from that
# buffer's input net and placed at the pin. An SRAM clock pin loads 25 fF, so two of them on a
# shared leaf took its slew to 116 ps and made that leaf's port registers late.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
dict for {name entry} $::sram_clocks {
  lassign $entry net_name flops
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set best_distance -1
  set leaf_buffer NULL
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} continue
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set leaf_buffer [$driver getInst]
    }
  }
  if {$leaf_buffer eq "NULL"} {
    $pin connect [$block findNet $net_name]
    puts "sram clocks: $name back on $net_name, no leaf found"
    continue
  }

  set input [lindex [lmap iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
  }] 0]
  $pin connect [$input getNet]
  set master [[$leaf_buffer getMaster] getName]
  set box [$sram getBBox]
  set margin [ord::microns_to_dbu 2.0]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $margin : [$box xMax] + $margin}]
  insert_buffer -buffer_cell $master -load_pins [get_pins -of_objects [get_cells $name] -filter "name == clk"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  puts "sram clocks: $name on a $master from [[$input getNet] getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from the nearest leaf"
}

# Port budgets count from the registers' mean clock arrival, which only exists once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Repair under the shift constraints
# The functional constraints hold scan_en and scan_in constant, so their trees get no slew
# repair and the scan paths no hold repair from them. Sign-off then found 0.84 ns of slew on a
# held test input and hold misses of up to 66 ps on scan paths in shift. This pass repairs
# those under the shift constraints. Its new cells and the buffer trees of the scan controls are
# untimed in the functional mode, where later repairs sized them away, so they stay as they are.
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] { $inst getName }]
unset_case_analysis [get_ports {scan_en scan_in*}]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set kept [dict create]
foreach name $before { dict set kept $name 1 }
set fixed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr fixed
  }
}
set nets [lmap port [get_ports {scan_en scan_in*}] { $block findNet [get_full_name $port] }]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] == 2} continue
    dict set kept [$inst getName] 2
    set_dont_touch [get_cells [$inst getName]]
    incr fixed
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "shift repair: $fixed cells kept as they are"

# Port delays that only the shift constraints set (the top's reset inputs) would stay behind.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures of the tree
report_clock_skew -digits 1
report_clock_latency -digits 1
source [file join [file dirname [info script]] report.tcl]
