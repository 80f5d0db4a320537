# Abstract LEF of the top from its routed database: ODB=... OUT=.../trk_top.lef

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(OUT)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# supply pins on the M9 straps
# The top has no VDD or VSS pins of its own, since the SoC feeds it through vias on M9. They are
# made here in the session only, on the straps' boxes, and the database is never saved.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in $::env(ODB)" }
  if {[$block findBTerm $name] ne "NULL"} { error "$::env(ODB) already has a $name pin" }
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $use
  $term setIoType INOUT
  $term setSpecial
  set pin [odb::dbBPin_create $term]
  $pin setPlacementStatus FIRM
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} { error "net $name has no M9 straps" }
  puts "top_abstract: $name $count M9 straps"
}

set raw $out.writer
write_abstract_lef -bloat_occupied_layers $raw

# obstructions that keep the pins open
# The writer covers the whole die on every layer it finds in use, pins included, and has no
# option to leave them open. Each routing layer's OBS is rewritten here as the die less the pin
# shapes on that layer, with no spacing margin, because the block's own wiring can sit up to
# the minimum spacing from a pin. Signal pins are then reached across the die edge and the
# straps from above, and no track over the die is left free.
proc microns {value} {
  set text [format %.6f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

set holes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set file [open $raw]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -exact $lines "  OBS"]
if {$start < 0} { error "no OBS section in the writer's LEF $raw" }
set end [lsearch -exact -start $start $lines "  END"]
if {$end < 0} { error "no end of the OBS section in the writer's LEF $raw" }

set obs {}
set layer ""
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} continue
  if {![regexp {^\s*RECT } $line]} { error "unexpected line in the writer's OBS: $line" }
  dict lappend obs $layer $line
}

set text {}
set counts {}
foreach layer [dict keys $obs] {
  lappend text "    LAYER $layer ;"
  if {[[$tech findLayer $layer] getType] ne "ROUTING"} {
    foreach line [dict get $obs $layer] { lappend text $line }
    continue
  }
  set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] {
      set open [odb::subtractSet $open [odb::newSetFromRect {*}$hole]]
    }
  }
  set rects [odb::getRectangles $open]
  foreach rect $rects {
    lappend text "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
  }
  lappend counts "$layer [llength $rects]"
}

set file [open $out w]
puts -nonewline $file [join [concat [lrange $lines 0 $start] $text [lrange $lines $end end]] "\n"]
close $file
file delete $raw
puts "top_abstract: OBS rectangles by layer: [join $counts {, }]"
puts "top_abstract: wrote $out"
