# Scan stitching by location, after the global placement without pins. Chains hold flops of one clock
# each, in serpentine order within horizontal bands, and end on scan_out through an AND with
# scan_en, which keeps the outputs low in functional mode.

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 20} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "scan stitching: no clock port found for [$inst getName]" }
  dict lappend flops $root $inst
}

# A chain is stitched only where the netlist ties scan_out low. At the top, scan_out[7:0] already
# carry the partitions' chains in series, so only the top's own ports take its flops.
proc tied_low {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set ports [lsort -dictionary [lmap term [$block getBTerms] {
  set name [$term getName]
  if {![string match scan_in* $name]} continue
  if {![tied_low $block [string map {scan_in scan_out} $name]]} continue
  set name
}]]
if {[llength $ports] == 0} { error "scan stitching: no scan_out port is free for a chain" }

# chains per clock, in proportion to its flops, at least one each
set chain_count [llength $ports]
set total 0
dict for {clock insts} $flops { incr total [llength $insts] }
set share {}
set given 0
foreach clock [lsort [dict keys $flops]] {
  set count [expr {max(1, int(floor(double([llength [dict get $flops $clock]]) / $total * $chain_count)))}]
  dict set share $clock $count
  incr given $count
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $share] 0]
dict incr share $largest [expr {$chain_count - $given}]

set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set row_pitch [ord::microns_to_dbu 10.0]
set chain 0
foreach clock [lsort [dict keys $flops]] {
  set insts [dict get $flops $clock]
  set count [dict get $share $clock]
  set sorted [lsort -integer -index 1 [lmap inst $insts { lassign [center $inst] x y; list $inst $y $x }]]
  set per_chain [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $sorted [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    # serpentine: rows of about 10 um, alternate direction
    set rows {}
    foreach entry $members {
      lassign $entry inst y x
      dict lappend rows [expr {$y / $row_pitch}] [list $inst $x]
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 1 [dict get $rows $row]]
      if {$flip} { set line [lreverse $line] }
      foreach entry $line { lappend order [lindex $entry 0] }
      set flip [expr {!$flip}]
    }
    # A chain must not end on a synchronizer's first stage.
    if {[llength $order] > 1 && [string match *sync*stage1* [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set port [lindex $ports $chain]
    set index [string range $port [string first \[ $port] end]
    set previous [[$block findBTerm $port] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out[i] = scan_en & chain end, in place of the RTL's constant
    set out_term [$block findBTerm scan_out$index]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block scan_out_net$chain]
      $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    # Pins are placed after this step, so the gate starts at the chain's last flop.
    set gate [odb::dbInst_create $block $and_master "scan_out_gate$chain"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    puts "scan chain $chain on $clock: $port to scan_out$index, [llength $order] flops"
    incr chain
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

# supplies of the new gates
global_connect
