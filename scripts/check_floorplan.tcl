# Holds a placed level and the flow's settings to the floorplan and scan targets.
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL (trk_cluster or trk_top),
# DEF and LEFS in the environment. Exits 1 on any miss.

set level $::env(LEVEL)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set misses 0
proc miss {text} {
  puts "check_floorplan: MISS $text"
  incr ::misses
}
proc pass {text} { puts "check_floorplan: pass $text" }
proc um {value} { ord::dbu_to_microns $value }

# targets
set targets {
  trk_cluster {utilization 56.0 tolerance 3.0 chains 8 top_layer M6 pin_layers {M4 M6} halo 2.0
               pin_window 60.0 layer_setting {MAX_ROUTING_LAYER=M6}}
  trk_top     {chains 12 top_layer M7 pin_layers {M4 M5 M6 M7} halo 2.0 channel 10.0
               layer_setting {MAX_ROUTING_LAYER=M7}}
}
set target [dict get $targets $level]

# the flow's settings, from the level's flow configuration and the settings both levels share
set config "[read [open flow/$level/config.mk]]\n[read [open flow/common.mk]]"
proc setting {name} {
  if {[regexp -line "^export $name = (.*)\$" $::config -> value]} { return [string trim $value] }
  return ""
}
set layer [setting MAX_ROUTING_LAYER]
if {$layer eq [dict get $target top_layer]} {
  pass "flow routes $level up to $layer"
} else {
  miss "flow's top routing layer for $level is {$layer}, not [dict get $target top_layer]"
}
if {$level eq "trk_cluster"} {
  set value [setting CORE_UTILIZATION]
  if {$value ne "" && abs($value - [dict get $target utilization]) < 0.01} {
    pass "flow sizes the core for [dict get $target utilization]% utilization"
  } else {
    miss "flow's utilization setting differs from [dict get $target utilization]%"
  }
}

# The core is the die less the flow's margin, since rows cut at macros no longer show it.
set inset [ord::microns_to_dbu [setting CORE_MARGIN]]
set die [$block getDieArea]
set core [odb::new_Rect [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
  [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]]
set ::core $core

# utilization: cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization]} {
  if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
    miss "utilization [format %.1f $utilization]%, target [dict get $target utilization]%"
  } else {
    pass "utilization [format %.1f $utilization]%"
  }
} else {
  puts "check_floorplan: utilization [format %.1f $utilization]% (no target)"
}

# keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu [dict get $target halo]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      if {[incr intruders] <= 5} { miss "[$cell getName] inside the keep-out of [$macro getName]" }
    }
  }
}
if {!$intruders} { pass "keep-outs of [llength $macros] macros clear" } else { miss "$intruders cells inside macro keep-outs" }

# pins: sides, window and layers
set die [$block getDieArea]
set wrong 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer ni [dict get $target pin_layers]} { miss "$name on $layer"; incr wrong }
      if {$level eq "trk_cluster"} {
        set window [ord::microns_to_dbu [dict get $target pin_window]]
        if {[$box xMax] != [$die xMax] || $y < [$die yMax] - $window} { miss "$name off the east edge window"; incr wrong }
      } elseif {[string match sample_* $name]} {
        if {[$box xMin] != [$die xMin]} { miss "$name off the west edge"; incr wrong }
      } else {
        if {[$box yMin] != [$die yMin]} { miss "$name off the south edge"; incr wrong }
      }
    }
  }
}
if {!$wrong} { pass "pin sides, window and layers" }

# macro orientation and position
proc expect {inst orientation side} {
  set box [$inst getBBox]
  set core $::core
  set die [[ord::get_db_block] getDieArea]
  set name [$inst getName]
  if {[$inst getOrient] ne $orientation} { miss "$name is [$inst getOrient], not $orientation"; return }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ok [switch $side {
    west  { expr {[$box xMin] == [$core xMin]} }
    north { expr {[$box yMax] > [$core yMax] - [ord::microns_to_dbu 1.0]} }
    east  { expr {[$box xMax] > [$core xMax] - [ord::microns_to_dbu 1.0]} }
    south_west { expr {$mid_x < $centre_x && $mid_y < $centre_y} }
    north_west { expr {$mid_x < $centre_x && $mid_y > $centre_y} }
    south_east { expr {$mid_x > $centre_x && $mid_y < $centre_y} }
    north_east { expr {$mid_x > $centre_x && $mid_y > $centre_y} }
    north_half { expr {$mid_y > $centre_y} }
    south_half { expr {$mid_y < $centre_y} }
  }]
  if {!$ok} { miss "$name not at the $side" } else { pass "$name $orientation at the $side" }
}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set name [$macro getName]
  if {$level eq "trk_cluster"} {
    switch -glob -- "$master $name" {
      "fakeram_256x128 *" { expect $macro MY west }
      "fakeram_256x64 *filter*" { expect $macro MY west }
      "fakeram_256x64 *sample_bank*" { expect $macro R0 east }
      "fakeram7_64x256 *" { expect $macro [$macro getOrient] north }
      default { miss "$name ($master) is not in the plan" }
    }
  } else {
    switch -glob -- "$master $name" {
      "trk_cluster *" {
        regexp {cluster\D*([0-3])} $name -> index
        expect $macro {*}[lindex {{R0 south_west} {MX north_west} {MY south_east} {R180 north_east}} $index]
      }
      "fakeram7_256x256 *" { expect $macro [$macro getOrient] north_half }
      "fakeram_256x64 *" { expect $macro [$macro getOrient] south_half }
      default { miss "$name ($master) is not in the plan" }
    }
  }
}
if {$level eq "trk_cluster"} {
  set channel [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap m $macros { if {[[$m getMaster] getName] eq "fakeram7_64x256"} { set m } else continue }]]
  if {[llength $channel] != 2 || [[lindex $channel 0] getOrient] ne "MY" || [[lindex $channel 1] getOrient] ne "R0"} {
    miss "channel SRAMs do not face each other"
  } else {
    pass "channel SRAMs face each other"
  }
} else {
  set clusters [lmap m $macros { if {[[$m getMaster] getName] eq "trk_cluster"} { set m } else continue }]
  set widest 0
  foreach a $clusters {
    foreach b $clusters {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] == [$box_b xMin] && [$box_a yMax] < [$box_b yMin]} {
        set widest [expr {max($widest, [$box_b yMin] - [$box_a yMax])}]
      }
    }
  }
  if {[um $widest] > [dict get $target channel]} {
    miss "channel between partitions [um $widest] um wide"
  } else {
    pass "channels between partitions at most [um $widest] um"
  }
}

# scan chains: each scan_in reaches a scan flop or a partition's chain, through port buffers
proc reaches_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [[$inst getMaster] isBlock]} { return 1 }
    set out [$inst findITerm Y]
    if {$depth > 0 && [string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      if {[reaches_chain [$out getNet] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
set chains 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set net [$term getNet]
  if {$net ne "NULL" && [reaches_chain $net 3]} { incr chains }
}
if {$chains != [dict get $target chains]} {
  miss "$chains scan chains, target [dict get $target chains]"
} else {
  pass "$chains scan chains"
}

# routing layers: no signal wire or pin above the top layer
set top_routing [[ord::get_db_tech] findLayer [dict get $target top_layer]]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$wire getShapes]] == 0} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} { incr high }
  }
}
if {$high} { miss "$high signal wires above [dict get $target top_layer]" } else { pass "no signal wire above [dict get $target top_layer]" }

puts "check_floorplan: $level, $misses misses"
exit [expr {$misses ? 1 : 0}]
