set_dont_use $::env(DONT_USE_CELLS)

# Port buffers that buffer_ports leaves out
# It skips ports that the functional constraints hold constant (scan_en, scan_in and
# the scan outputs behind their gates), yet these switch in shift and sign-off wants a buffer at
# every port that switches. dont_touch keeps repair from taking them out again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "port buffer: [$term getName]"
}

# Setup repair ahead of legalization
# The repair aims 25 ps above zero, because legalization takes back about 20 ps of setup.
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_vt_swap -repair_tns 100
