# Key figures of a stage, one per line, for runs/runs.csv

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set slvt 0
set cell_area 0.0
set used_area 0.0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr scan }
}
puts "figure cells $cells"
puts "figure scan_flops $scan"
puts "figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts "figure cell_area_um2 [format %.1f $cell_area]"
puts "figure utilization_pct [format %.1f [expr {100.0 * $used_area / $core_area}]]"
puts "figure wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "figure hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach corner [sta::corners] {
  set name [$corner name]
  puts "figure hold_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
