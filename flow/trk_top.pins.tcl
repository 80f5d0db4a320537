# Top pins: samples on the west edge facing the channel between the west partitions, everything
# else on the south edge under the spine

set core [[ord::get_db_block] getCoreArea]
set cluster_master [[ord::get_db] findMaster trk_cluster]
set cluster_width [ord::dbu_to_microns [$cluster_master getWidth]]
set cluster_height [ord::dbu_to_microns [$cluster_master getHeight]]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
set spine_west [expr {$west + $cluster_width}]
set spine_east [expr {$east - $cluster_width}]
set channel_south [expr {$south + $cluster_height}]
set channel_north [expr {$north - $cluster_height}]

set sample_ports {}
set south_ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match sample_* [$term getName]]} { lappend sample_ports [$term getName] } else { lappend south_ports [$term getName] }
}
set_io_pin_constraint -pin_names $sample_ports \
  -region left:[format %.3f [expr {$channel_south + 0.5}]]-[format %.3f [expr {$channel_north - 0.5}]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[format %.3f [expr {$spine_west + 1.0}]]-[format %.3f [expr {$spine_east - 1.0}]]
