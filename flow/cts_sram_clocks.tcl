# SRAM clock pins off the tree builder's macro tree
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the flops,
# and hold repair then pays for the difference. Each SRAM's clock pin with a flop of its clock
# nearby is disconnected here and hung on the register tree by post_cts.tcl. An SRAM with no
# flop within reach (the top's ring) stays on the tree, since a leaf 100 um away would clock it
# later than any flop.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reach [ord::microns_to_dbu 40.0]

set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lassign [center [$pin getBBox]] pin_x pin_y
  set flops {}
  set nearest -1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops [[$iterm getInst] getName]
      lassign [center [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
  }
  if {$nearest < 0 || $nearest > $reach} {
    puts "sram clocks: [$inst getName] left on the tree, nearest flop [format %.1f [ord::dbu_to_microns $nearest]] um"
    continue
  }
  dict set ::sram_clocks [$inst getName] [list [$net getName] $flops]
  $pin disconnect
}
puts "sram clocks: [dict size $::sram_clocks] SRAM clock pins held back from the tree"

# Clock wires are estimated on M5, where the tree is routed. The platform's clock value
# (51 ohm/um) is over twice M5's, and the tree builder would pad for it.
set_wire_rc -clock -layer M5
