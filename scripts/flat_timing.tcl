# Flat timing of trk_top with its four partitions, one corner a session.
# sta -no_init -exit scripts/flat_timing.tcl, with CORNER (slow or fast) and OUT in the environment,
# and optionally BUILD, PLATFORM_DIR and SDC (default sdc/trk_top.func.sdc).

set corner $::env(CORNER)
set out $::env(OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
file mkdir $out

proc fail {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

# netlists and parasitics: the routed ones where they exist, else placement without wires
set stages {}
set spefs {}
foreach level {trk_cluster trk_top} {
  set results $build/$level/orfs/results/asap7/$level/base
  if {[file exists $build/$level/final.v]} {
    set netlist($level) $build/$level/final.v
    dict set stages $level final
    if {[file exists $build/$level/final.spef]} { dict set spefs $level $build/$level/final.spef }
  } elseif {[file exists $results/6_final.v]} {
    set netlist($level) $results/6_final.v
    dict set stages $level final
    if {[file exists $results/6_final.spef]} { dict set spefs $level $results/6_final.spef }
  } elseif {[file exists $results/3_place.v]} {
    set netlist($level) $results/3_place.v
    dict set stages $level place
  } else {
    fail "no netlist of $level under $results"
  }
}
set estimate [expr {[dict size $spefs] < 2}]
puts "flat_timing: $corner corner on [join [lmap level {trk_cluster trk_top} { set netlist($level) }] {, }]"
puts "flat_timing: $corner parasitics from [expr {[dict size $spefs] ? [join [dict values $spefs] {, }] : {none}}]"
if {$estimate} {
  puts "flat_timing: NOTE estimate, without extracted parasitics at every level"
}

# libraries of the corner
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT SLVT} {
  foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# design: the partition's module under four instances of the top
read_verilog $netlist(trk_cluster)
read_verilog $netlist(trk_top)
link_design trk_top
set instances [lsort [lmap cell [get_cells -filter "ref_name == trk_cluster" *] { get_full_name $cell }]]
if {$instances ne {u_cluster0 u_cluster1 u_cluster2 u_cluster3}} { fail "partition instances are {$instances}" }

if {[dict exists $spefs trk_top]} { read_spef [dict get $spefs trk_top] }
if {[dict exists $spefs trk_cluster]} {
  foreach instance $instances { read_spef -path $instance [dict get $spefs trk_cluster] }
}

# The clocks are ideal until both levels have their trees.
if {[lsort -unique [dict values $stages]] eq "final"} { set ::clock_tree_built 1 }
source [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/trk_top.func.sdc"}]
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

# whole design
set misses 0
foreach {side name} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {$wns eq "" || $wns > 1e20} { fail "no $name path found" }
  set verdict [expr {$wns < 0 ? "MISS" : "pass"}]
  if {$wns < 0} { incr misses }
  puts [format "flat_timing: %s %s WNS %.1f ps TNS %.1f ps %s" $corner $name $wns $tns $verdict]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/$corner.hold.rpt

# partition ports
# Each port is held to its share of the cycle: the top may take 600 ps up to an input pin or from
# an output pin, and the partition 476 ps, counted from the mean clock arrival at the registers.
# The share is read at the leaf pins of the port's inner net, so an input's share includes the
# short stub from the pin to its first cell.
set period 1111.0
set uncertainty 35.0
set outside_budget 600.0
set inside_budget [expr {$period - $uncertainty - $outside_budget}]
set held {scan_en scan_in scan_out}
set mean 0.0
if {[info exists ::clock_tree_built]} { set mean [mean_clock_arrival core_clk] }

# Unreached pins read INF, which Tcl also takes for a number.
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set table [open $out/$corner.ports.rpt w]
puts $table "# $corner corner, shares and slacks in ps; each bus shows its bit of worst setup slack and the worst hold slack of its bits"
puts $table [format "%-26s %-11s %-4s %9s %9s %9s %9s %9s  %s" port instance dir outside inside budget setup hold verdict]
set rows 0
set port_misses 0
foreach instance $instances {
  set inner {}
  foreach net [get_nets $instance/*] { dict set inner [get_full_name $net] $net }
  set worst {}
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set base [regsub {\[\d+\]$} $port {}]
    set direction [get_property $pin direction]
    if {$base eq "core_clk"} continue
    if {$base in $held} {
      dict set worst $base [list $direction held]
      continue
    }

    # leaf pins on the inner net: an input's loads, an output's driver
    if {![dict exists $inner $name]} { fail "no inner net for $name" }
    set leaves [get_pins -quiet -of_objects [dict get $inner $name] -filter "is_hierarchical == 0 && direction == $direction"]
    if {![llength $leaves] && $direction eq "input"} {
      dict set worst $base [list $direction unused]
      continue
    }
    if {![llength $leaves]} { fail "no driver on the inner net of $name" }
    set setup {}
    set hold {}
    set arrival {}
    foreach leaf $leaves {
      foreach {key property} {setup slack_max hold slack_min} {
        set value [get_property $leaf $property]
        if {[finite $value] && ([set $key] eq "" || $value < [set $key])} { set $key $value }
      }
      foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $leaf $property]
        if {[finite $value] && ($arrival eq "" || $value > $arrival)} { set arrival $value }
      }
    }

    # a port without a path must be tied at the top
    if {$setup eq "" || $arrival eq ""} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set tied [expr {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
      set entry [list $direction [expr {$direction eq "input" && $tied ? "tied" : "no path"}]]
    } else {
      set share [expr {$arrival - $mean}]
      set other [expr {$period - $uncertainty - $setup - $share}]
      if {$direction eq "input"} {
        set entry [list $direction timed $share $other $setup $hold $port]
      } else {
        set entry [list $direction timed $other $share $setup $hold $port]
      }
    }

    # keep the bit with the worst setup slack, and the worst hold slack of the bus
    if {[dict exists $worst $base]} {
      set kept [dict get $worst $base]
      if {[lindex $entry 1] ne "timed"} {
        set entry $kept
      } elseif {[lindex $kept 1] eq "timed"} {
        set hold [lindex [lsort -real [concat [lindex $kept 5] [lindex $entry 5]]] 0]
        if {[lindex $kept 4] <= [lindex $entry 4]} { set entry $kept }
        lset entry 5 $hold
      }
    }
    dict set worst $base $entry
  }

  dict for {base entry} $worst {
    lassign $entry direction status outside inside setup hold bit
    set direction [string range $direction 0 2]
    incr rows
    switch $status {
      timed {
        set over [expr {$setup < 0 || ($hold ne "" && $hold < 0)}]
        if {$outside > $outside_budget || $inside > $inside_budget} {
          set over 1
        }
        if {$over} { incr port_misses }
        set hold [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
        set shares [lmap value [list $outside $inside] { expr {$value eq "NaN" ? "-" : [format %.1f $value]} }]
        puts $table [format "%-26s %-11s %-4s %9s %9s %4.0f/%-4.0f %9.1f %9s  %s" $bit $instance $direction \
          {*}$shares $outside_budget $inside_budget $setup $hold [expr {$over ? "MISS" : "pass"}]]
      }
      held { puts $table [format "%-26s %-11s %-4s %49s  %s" $base $instance $direction "" "not timed, held in func mode"] }
      tied { puts $table [format "%-26s %-11s %-4s %49s  %s" $base $instance $direction "" "not timed, tied at the top"] }
      unused { puts $table [format "%-26s %-11s %-4s %49s  %s" $base $instance $direction "" "not timed, no load inside"] }
      default {
        incr port_misses
        puts $table [format "%-26s %-11s %-4s %49s  %s" $base $instance $direction "" "MISS no timed path"]
      }
    }
  }
}
close $table

puts [format "flat_timing: %s partition ports %d rows, %d misses, table in %s" $corner $rows $port_misses $out/$corner.ports.rpt]
incr misses $port_misses

# port register skew
# The registers on both sides of each partition port must sit within 5% of the period of the mean
# clock arrival, as sign-off asks of each level's own port registers. Arrivals are midway between
# the early and late clock arrival at the register's clock pin.
set skew_limit [expr {0.05 * $period}]
proc clock_arrival {cell} {
  if {[string match fakeram* [get_property $cell ref_name]]} { return "" }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} { return "" }
  set early [get_property $clock_pins arrival_min_rise]
  set late [get_property $clock_pins arrival_max_rise]
  if {![finite $early] || ![finite $late]} { return "" }
  expr {($early + $late) / 2}
}

# Port registers are found from the port's pin through buffers and inverters: the driver side
# back to one register, the load side forward to every register.
proc is_repeater {cell} { regexp {^(BUF|INV|HB)} [get_property $cell ref_name] }
proc leaf_pins {net direction} { get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == $direction" }
proc driving_register {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [leaf_pins $net output]
    if {[llength $driver] != 1} { return {} }
    set cell [get_cells -of_objects $driver]
    if {[clock_arrival $cell] ne ""} { return [list $cell] }
    if {![is_repeater $cell]} { return {} }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return {}
}
proc loading_registers {net} {
  set registers {}
  set nets [list $net]
  for {set hops 0} {$hops < 64 && [llength $nets]} {incr hops} {
    set next {}
    foreach net $nets {
      foreach load [leaf_pins $net input] {
        set cell [get_cells -of_objects $load]
        if {[clock_arrival $cell] ne ""} {
          lappend registers $cell
        } elseif {[is_repeater $cell]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return $registers
}

set table [open $out/$corner.port_skew.rpt w]
puts $table "# $corner corner, clock arrival of the port registers against the mean of [format %.1f $mean] ps, limit [format %.1f $skew_limit] ps"
puts $table [format "%-16s %-11s %-9s %9s  %s" port instance side skew register]
set skew_rows 0
set skew_misses 0
set worst_skew 0.0
set worst_register ""
foreach instance $instances {
  set found {}
  set inner {}
  foreach net [get_nets $instance/*] { dict set inner [get_full_name $net] $net }
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set base [regsub {\[\d+\]$} $port {}]
    if {$base eq "core_clk" || $base in $held || ![dict exists $inner $name]} continue
    set inside [dict get $inner $name]
    set outside [get_nets -quiet -of_objects $pin]
    if {$outside eq ""} continue
    # tied and unread ports are listed in the port table, and have no registers
    if {[get_property $pin direction] eq "input"} {
      set driver [leaf_pins $outside output]
      if {![llength [leaf_pins $inside input]]} continue
      if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
      set sides [list top [driving_register $outside] partition [loading_registers $inside]]
    } else {
      set sides [list partition [driving_register $inside] top [loading_registers $outside]]
    }
    # Where logic stands between the pin and its register (a synchronous reset, say), the
    # registers are those of the worst setup path through the pin.
    if {![llength [lindex $sides 1]] || ![llength [lindex $sides 3]]} {
      set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
      if {$path ne ""} {
        foreach index {1 3} end {startpoint endpoint} {
          if {![llength [lindex $sides $index]]} {
            lset sides $index [get_cells -quiet -of_objects [get_pins -quiet [get_property $path $end]]]
          }
        }
      }
    }
    foreach {side cells} $sides {
      if {![llength $cells]} {
        puts $table [format "%-16s %-11s %-9s %9s  %s" $base $instance $side - "MISS no register found"]
        incr skew_misses
        continue
      }
      foreach cell $cells {
        set skew [expr {abs([clock_arrival $cell] - $mean)}]
        set key [list $base $side]
        if {![dict exists $found $key] || [lindex [dict get $found $key] 0] < $skew} {
          dict set found $key [list $skew [get_full_name $cell]]
        }
      }
    }
  }
  foreach key [lsort [dict keys $found]] {
    lassign $key base side
    lassign [dict get $found $key] skew register
    set over [expr {$skew > $skew_limit}]
    incr skew_rows
    incr skew_misses $over
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_register $register
    }
    puts $table [format "%-16s %-11s %-9s %9.1f  %s %s" $base $instance $side $skew $register [expr {$over ? "MISS" : ""}]]
  }
}
close $table
if {!$skew_rows} { fail "no port register found" }
puts [format "flat_timing: %s port register skew %.1f ps at worst (%s), limit %.1f ps, %d rows, %d misses, table in %s" \
  $corner $worst_skew $worst_register $skew_limit $skew_rows $skew_misses $out/$corner.port_skew.rpt]
incr misses $skew_misses
if {$estimate} { puts "flat_timing: NOTE the figures above are estimates without extracted parasitics" }
puts "flat_timing: $corner $misses misses"
exit [expr {$misses ? 1 : 0}]
