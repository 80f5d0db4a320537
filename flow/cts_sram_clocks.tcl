# SRAM clock pins off the tree builder's macro tree
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the flops,
# and hold repair then pays for the difference. Each SRAM's clock pin is disconnected here and
# hung on the register tree by post_cts.tcl, next to the nearest flop of its clock net.

set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  dict set ::sram_clocks [$inst getName] [list [$net getName] $flops]
  $pin disconnect
}
puts "sram clocks: [dict size $::sram_clocks] SRAM clock pins held back from the tree"
