# Partition pins: east edge, in the window nearest the die centre

set pin_window 60.0
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

set signal_ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend signal_ports [$term getName] }
}
set_io_pin_constraint -pin_names $signal_ports \
  -region right:[format %.3f [expr {$die_height - $pin_window}]]-[format %.3f $die_height]
