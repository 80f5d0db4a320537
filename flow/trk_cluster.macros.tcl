# Partition SRAMs: firmware and loop-filter SRAMs on the west edge, channel SRAMs on the north
# edge, sample buffers on the east edge below the pin window

set site_width 0.054
set row_height 0.27
set pin_window 60.0

# SRAM groups by instance name
set firmware_pattern *firmware*
set loop_filter_pattern *filter*
set sample_buffer_pattern *sample_bank*
set channel_pattern *

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A group that finds the wrong number of SRAMs would leave some unplaced or stacked.
proc expect_count {group count} {
  if {[llength $group] != $count} {
    error "macro placement: expected $count SRAMs, found [llength $group]"
  }
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

# west column, pins facing east: loop-filter banks below the firmware SRAM
set y $south
expect_count [macros_of fakeram_256x64 $loop_filter_pattern] 2
expect_count [macros_of fakeram_256x128 $firmware_pattern] 1
foreach inst [concat [macros_of fakeram_256x64 $loop_filter_pattern] [macros_of fakeram_256x128 $firmware_pattern]] {
  lassign [master_size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $west [snap $y $row_height]] -orientation MY
  set y [expr {$y + $height + 1.08}]
}

# north row: channel SRAMs face each other across a routing channel over the correlator
set channel_width 12.0
set first_x [snap [expr {$west + 16.72 + 6.0}] $site_width]
set channel_sram [macros_of fakeram7_64x256 $channel_pattern]
expect_count $channel_sram 2
lassign [master_size [lindex $channel_sram 0]] width height
set top_y [snap [expr {$north - $height}] $row_height]
if {$top_y + $height > $north} { set top_y [expr {$top_y - $row_height}] }
place_macro -macro_name [[lindex $channel_sram 0] getName] -location [list $first_x $top_y] -orientation MY
set second_x [snap [expr {$first_x + $width + $channel_width}] $site_width]
place_macro -macro_name [[lindex $channel_sram 1] getName] -location [list $second_x $top_y] -orientation R0

# sample buffers on the east edge below the pin window, pins facing west
set sample_buffers [macros_of fakeram_256x64 $sample_buffer_pattern]
expect_count $sample_buffers 2
lassign [master_size [lindex $sample_buffers 0]] width height
set x [snap [expr {$east - $width}] $site_width]
if {$x + $width > $east} { set x [expr {$x - $site_width}] }
set y [expr {$north - $pin_window - 4.0}]
foreach inst $sample_buffers {
  set y [snap [expr {$y - $height}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y - 2.16}]
}

# Repair and placement must not move the SRAMs or size their pins away.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
