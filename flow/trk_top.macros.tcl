# Top macros: partitions with their pin groups facing the centre, ring SRAMs in the spine's north
# half, measurement buffer in its south half

set site_width 0.054
set row_height 0.27
set ring_channel 16.0

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

set clusters [instances_of trk_cluster]
set cluster_master [[lindex $clusters 0] getMaster]
set cluster_width [ord::dbu_to_microns [$cluster_master getWidth]]
set cluster_height [ord::dbu_to_microns [$cluster_master getHeight]]
set spine_west [expr {$west + $cluster_width}]
set spine_east [expr {$east - $cluster_width}]
set upper_row [expr {$north - $cluster_height}]

# A partition pin lines up with the top's routing track of its layer only at certain placements,
# and a mirrored copy puts a pin at y + height - y_pin. Step y from the wanted place (up for the
# south row, down for the north row) until the centre of every pin lies on a track.
proc aligned_y {master y orientation direction} {
  set block [ord::get_db_block]
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set grid [$block findTrackGrid [$box getTechLayer]]
        if {$grid eq "NULL"} continue
        lassign [$grid getGridPatternY 0] origin count pitch
        lappend pins [expr {([$box yMin] + [$box yMax]) / 2}] $origin $pitch
      }
    }
  }
  set y_dbu [ord::microns_to_dbu $y]
  for {set tries 0} {$tries < 1000} {incr tries} {
    set aligned 1
    foreach {pin origin pitch} $pins {
      if {$orientation in {R0 MY}} {
        set top_y [expr {$y_dbu + $pin}]
      } else {
        set top_y [expr {$y_dbu + $height - $pin}]
      }
      if {($top_y - $origin) % $pitch != 0} { set aligned 0; break }
    }
    if {$aligned} { return [ord::dbu_to_microns $y_dbu] }
    incr y_dbu $direction
  }
  error "macro placement: no track-aligned place for a $orientation partition near $y um"
}

# partitions by their number: 0 south-west R0, 1 north-west MX, 2 south-east MY, 3 north-east R180
set slots [list [list $west $south R0 1] [list $west $upper_row MX -1] \
  [list $spine_east $south MY 1] [list $spine_east $upper_row R180 -1]]
foreach inst $clusters {
  regexp {cluster\D*([0-3])} [$inst getName] -> index
  lassign [lindex $slots $index] x y orientation direction
  set y [aligned_y $cluster_master $y $orientation $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "floorplan: [$inst getName] $orientation at [format %.3f $x] [format %.3f $y]"
}

# ring SRAMs: two columns in the north half, pins facing a channel between them
set ring [instances_of fakeram7_256x256]
set ring_width [ord::dbu_to_microns [[[lindex $ring 0] getMaster] getWidth]]
set ring_height [ord::dbu_to_microns [[[lindex $ring 0] getMaster] getHeight]]
set left_x [snap_down [expr {($spine_west + $spine_east - $ring_channel) / 2 - $ring_width}] $site_width]
set right_x [expr {ceil((($spine_west + $spine_east + $ring_channel) / 2) / $site_width) * $site_width}]
set top_y [snap_down [expr {$north - $ring_height}] $row_height]
foreach inst $ring slot {0 1 2 3} {
  set x [expr {$slot % 2 ? $right_x : $left_x}]
  set y [expr {$top_y - ($slot / 2) * ($ring_height + 1.08)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$slot % 2 ? "R0" : "MY"}]
}

# measurement buffer at the south edge, pins facing the AXI bridge between the banks
set buffer [instances_of fakeram_256x64]
set buffer_width [ord::dbu_to_microns [[[lindex $buffer 0] getMaster] getWidth]]
set y [expr {$south + 4 * $row_height + 2.0}]
place_macro -macro_name [[lindex $buffer 0] getName] -location [list [expr {ceil(($spine_west + 2.16) / $site_width) * $site_width}] $y] -orientation MY
place_macro -macro_name [[lindex $buffer 1] getName] -location [list [snap_down [expr {$spine_east - 2.16 - $buffer_width}] $site_width] $y] -orientation R0

# Repair and placement must not move the macros or size the partitions' pins away.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
