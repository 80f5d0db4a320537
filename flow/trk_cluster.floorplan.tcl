# Partition outline: portrait core at CORE_UTILIZATION of cells, taps and SRAMs. The outline is
# handed to the flow as DIE_AREA and CORE_AREA, in place of its own sizing.

# The flow's repair after the floorplan runs without the dont-use list unless it is set here.
set_dont_use $::env(DONT_USE_CELLS)

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_ROWS_HALO_X)
set site_width 0.054
set row_height 0.27

# core area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Scan replacement after the floorplan swaps each DFFHQN for the wider SDFH of its drive, and
# the clock tree, the clock gates' branches and repair add about 13% more, so the core is sized
# for the cells as they will be at the end of routing.
set scan_growth 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set extra_width [expr {[ord::dbu_to_microns [$scan_master getWidth]] - [ord::dbu_to_microns [$master getWidth]]}]
  set scan_growth [expr {$scan_growth + $extra_width * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area [expr {($cell_area + $scan_growth) * 1.13}]
puts "floorplan: cells [format %.0f $cell_area] um2 with [format %.0f $scan_growth] um2 of scan flops and 13% for repair"
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The west column holds 168 um of SRAM and the north row two 33 um SRAMs beside a channel,
# so a small netlist gets no smaller core than that.
set least_height [expr {84.0 + 2 * 42.0 + 2 * $halo}]
set least_width 110.0
if {$core_height < $least_height || $core_width < $least_width} {
  puts "floorplan: core of [format %.1f $core_width] x [format %.1f $core_height] um held at the SRAM minimum"
  set core_height [expr {max($core_height, $least_height)}]
  set core_width [expr {max($core_width, $least_width)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
