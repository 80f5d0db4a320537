# Top outline: four partitions in a 2x2 around the spine. The outline is handed to the flow as
# DIE_AREA and CORE_AREA, in place of its own sizing.

# The flow's repair after the floorplan runs without the dont-use list unless it is set here.
set_dont_use $::env(DONT_USE_CELLS)

set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set spine_target 87.0
set channel_target 10.0

set cluster_master [[ord::get_db] findMaster trk_cluster]
set cluster_width [ord::dbu_to_microns [$cluster_master getWidth]]
set cluster_height [ord::dbu_to_microns [$cluster_master getHeight]]
set spine [expr {ceil($spine_target / $site_width) * $site_width}]
set channel [expr {floor($channel_target / $row_height) * $row_height}]
set core_width [expr {ceil((2 * $cluster_width + $spine) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $cluster_height + $channel) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
