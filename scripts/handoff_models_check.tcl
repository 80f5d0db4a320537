# Port slacks of trk_top in flat timing (ROLE=flat: TOP_NETLIST, TOP_SPEF, CLUSTER_NETLIST,
# CLUSTER_SPEF) or from its model (ROLE=model: MODEL, and FLAT to compare with), with MODE, CORNER,
# SDC, REFERENCE and TABLE in the environment

set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag "handoff_models: $mode $corner"
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set start [clock milliseconds]

# bound on each port's difference from flat timing (ps)
# Shift mode's scan ports also time through the partition's views.
set bound [dict get {func 3.0 shift 12.0} $mode]

proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }
proc fail {text} {
  puts "$::tag $::role FAIL $text"
  exit 1
}
proc note {text} { puts "$::tag $::role $text" }
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }
proc read_table {path fields} {
  set rows {}
  if {[catch {open $path} file]} { fail "cannot read $path" }
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != $fields} { fail "$path: cannot read '$line'" }
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $rows
}

if {$role ni {flat model} || $mode ni {func shift} || $corner ni {ss tt ff}} { fail "ROLE, MODE or CORNER not known" }

# libraries of the corner
set process [string toupper $corner]
foreach vt {RVT SLVT} {
  foreach pattern [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# design
if {$role eq "flat"} {
  read_verilog $::env(CLUSTER_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design trk_top]} { fail "$::env(TOP_NETLIST) does not link" }
  set instances [lsort [lmap cell [get_cells -filter "ref_name == trk_cluster" *] { get_full_name $cell }]]
  if {$instances ne {u_cluster0 u_cluster1 u_cluster2 u_cluster3}} { fail "partition instances are {$instances}" }
  read_spef $::env(TOP_SPEF)
  foreach instance $instances { read_spef -path $instance $::env(CLUSTER_SPEF) }
} else {
  # the model alone in a wrapper, as the SoC sees it
  if {[catch {read_liberty $::env(MODEL)} result]} { fail "$::env(MODEL) does not read: $result" }
  set cell [sta::find_liberty_cell trk_top]
  if {$cell eq "NULL" || $cell eq ""} { fail "$::env(MODEL) has no cell trk_top" }
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set port_name [$port name]
    set direction [get_property [get_lib_pins */trk_top/$port_name] direction]
    set range [expr {[regexp {(\[\d+:\d+\])$} [$port bus_name] -> bits] ? "$bits " : ""}]
    lappend names $port_name
    lappend declarations "  $direction $range$port_name;"
  }
  $ports finish
  set wrapper [file rootname $::env(TABLE)].wrapper.v
  set file [open $wrapper w]
  puts $file "module trk_top_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  trk_top u_top ([join [lmap port_name $names { string cat . $port_name ( $port_name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  if {![link_design trk_top_wrapper]} { fail "the wrapper of $::env(MODEL) does not link" }
}
set references [read_table $::env(REFERENCE) 4]
note "design read at [elapsed]"

# constraints
# Both sessions count the port delays from the model's reference register, flat timing as a
# reference pin and the model session by its recorded arrival, so at_mean_arrival is replaced once
# the SDC has sourced it. That also saves the flat session a scan of every register.
set helper /opt/signoff/sdc.tcl
rename source ::tcl_source
proc source {args} {
  set code [catch {uplevel 1 [linsert $args 0 ::tcl_source]} result options]
  if {[file normalize [lindex $args end]] eq $::helper} {
    proc ::at_mean_arrival {clock} {
      foreach other [all_clocks] {
        if {![get_property $other is_propagated]} { set_propagated_clock $other }
      }
      list -clock $clock -reference_pin [list reference $clock]
    }
  }
  return -options $options $result
}

# port delays from the reference
# The timer reads each frame's command as a list to find the SDC line, so these wrappers pass
# their arguments with linsert rather than {*}.
proc shifted {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || [lindex $args $at+1 0] ne "reference"} {
    return [uplevel 1 [linsert $args 0 $command]]
  }
  set clock [lindex $args $at+1 1]
  set args [lreplace $args $at $at+1]
  if {![dict exists $::references $clock]} { fail "$::env(REFERENCE) has no reference for $clock" }
  lassign [dict get $::references $clock] pin_name early late
  if {$::role eq "flat"} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { fail "no pin $pin_name in the flat design" }
    return [uplevel 1 [linsert $args 0 $command -reference_pin $pin]]
  }

  set clock_pin [get_pins u_top/[get_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  # The timer must have timed the design once before it reads a pin's arrival, or it crashes.
  worst_slack -max
  set sides [expr {"-min" in $args ? {min} : "-max" in $args ? {max} : {min max}}]
  set args [lsearch -all -inline -not -regexp $args {^-(min|max)$}]
  set sign [expr {$command eq "::sdc_set_output_delay" ? -1 : 1}]
  foreach side $sides {
    set value_at [lsearch -regexp $args {^-?[0-9.]+$}]
    set offset [expr {($side eq "min" ? $early : $late) + [get_property $clock_pin arrival_${side}_rise]}]
    set value [expr {[lindex $args $value_at] + $sign * $offset}]
    uplevel 1 [linsert [lreplace $args $value_at $value_at $value] 0 $command -$side]
  }
}
rename set_input_delay ::sdc_set_input_delay
rename set_output_delay ::sdc_set_output_delay
proc set_input_delay {args} { uplevel 1 [linsert $args 0 shifted ::sdc_set_input_delay] }
proc set_output_delay {args} { uplevel 1 [linsert $args 0 shifted ::sdc_set_output_delay] }

# latency-free ports
# A model's check arc holds the clock latency inside the block, which a max delay that ignores
# clock latency leaves out, so such ports are kept apart.
set latency_free {}
rename set_max_delay ::sdc_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    foreach object [lindex $args $from+1] {
      if {[sta::object_type $object] eq "Port"} { lappend ::latency_free [get_full_name $object] }
    }
  }
  uplevel 1 [linsert $args 0 ::sdc_set_max_delay]
}

# SDC
set ::clock_tree_built 1
if {[catch {source $::env(SDC)} result]} { fail "$::env(SDC): $result" }
set_propagated_clock [all_clocks]
# The model's delays hold the block's derates, so the SoC must leave its instance out of its own.
if {$role eq "model"} {
  foreach side {early late} { set_timing_derate -$side -cell_delay 1.0 [get_cells u_top] }
}
note "constraints read at [elapsed]"

# per port
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
set rows {}
set objects {}
foreach object [get_ports *] { dict set objects [get_full_name $object] $object }
foreach port [lsort -dictionary [dict keys $objects]] {
  set object [dict get $objects $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    dict set rows $port [list $direction clock - -]
    continue
  }
  foreach key {setup hold} side {max min} {
    set slack [get_property $object slack_$side]
    set $key [expr {[finite $slack] ? [format %.3f $slack] : "-"}]
  }
  # The timer can keep a slack at an input that drives nothing, which no path stands behind.
  if {$direction eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]]} {
    set setup -
    set hold -
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
    set class constant
    set setup -
    set hold -
  } elseif {$setup eq "-" && $hold eq "-"} {
    set class unconstrained
  } else {
    set class [expr {$port in $latency_free ? "latency-free" : "timed"}]
  }
  dict set rows $port [list $direction $class $setup $hold]
}
set file [open $::env(TABLE) w]
puts $file "# $mode $corner $role: port, direction, class, worst setup and hold slack (ps, - for none)"
dict for {port row} $rows { puts $file [format "%-22s %-6s %-13s %10s %10s" $port {*}$row] }
close $file
note "[dict size $rows] ports in $::env(TABLE) at [elapsed]"
if {![dict size $rows]} { fail "no ports" }

if {$role eq "flat"} {
  note ok
  exit 0
}

# comparison with flat timing
set flat [read_table $::env(FLAT) 5]

set report [open [file rootname $::env(TABLE)].compare.rpt w]
puts $report "# $mode $corner: model against flat slack (ps), bound $bound ps"
puts $report [format "%-22s %-6s %-13s %9s %9s %7s %9s %9s %7s  %s" port dir class \
  "flat set" "model set" diff "flat hold" "model hold" diff verdict]
set compared 0
set misses 0
set worst 0.0
set worst_port ""
set classes {}
foreach port [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $rows]]] {
  if {![dict exists $flat $port] || ![dict exists $rows $port]} {
    incr misses
    puts $report [format "%-22s %s" $port "MISS only in the [expr {[dict exists $flat $port] ? "flat design" : "model"}]"]
    continue
  }
  lassign [dict get $flat $port] direction flat_class flat_setup flat_hold
  lassign [dict get $rows $port] model_direction class setup hold
  dict incr classes $flat_class
  set untimed {constant unconstrained}
  set differences {- -}
  if {$direction ne $model_direction} {
    set verdict "MISS direction"
  } elseif {$flat_class eq "clock" || $class eq "clock"} {
    set verdict [expr {$flat_class eq $class ? "clock" : "MISS a clock in one only"}]
  } elseif {$flat_class in $untimed && $class in $untimed} {
    set verdict "untimed ($flat_class in flat, $class in the model)"
  } elseif {$flat_class ne $class} {
    set verdict "MISS $flat_class in flat, $class in the model"
  } else {
    set verdict pass
    set judged 0
    foreach side {0 1} want [list $flat_setup $flat_hold] have [list $setup $hold] {
      if {$want eq "-" && $have eq "-"} continue
      if {$want eq "-" || $have eq "-"} {
        set verdict "MISS timed in one only"
        continue
      }
      set difference [expr {$have - $want}]
      lset differences $side [format %+.2f $difference]
      # The setup side of a latency-free port is shown, not judged.
      if {$class eq "latency-free" && $side == 0} continue
      incr judged
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port $port
      }
      if {abs($difference) > $bound && $verdict eq "pass"} { set verdict "MISS over the bound" }
    }
    if {$verdict eq "pass" && $judged} { incr compared }
    if {$verdict eq "pass" && $class eq "latency-free"} {
      set verdict [expr {$judged ? "pass, setup not judged" : "setup not judged, no hold check"}]
    }
  }
  if {[string match MISS* $verdict]} { incr misses }
  puts $report [format "%-22s %-6s %-13s %9s %9s %7s %9s %9s %7s  %s" $port [string range $direction 0 2] $flat_class \
    $flat_setup $setup [lindex $differences 0] $flat_hold $hold [lindex $differences 1] $verdict]
}
close $report

set kinds [join [lmap {class count} $classes { list $count $class }] ", "]
puts [format "%s %d ports (%s), %d compared, max |diff| %.1f ps%s (bound %.1f ps), %d misses" $tag \
  [dict size $rows] $kinds $compared [expr {abs($worst)}] [expr {$worst_port eq "" ? "" : " at $worst_port"}] $bound $misses]
note "table in [file rootname $::env(TABLE)].compare.rpt"
if {$misses} { fail "$misses misses" }
note ok
exit 0
