# Liberty model of one level, mode and corner, from LEVEL (trk_top, or trk_cluster for the
# partition's views), MODE, CORNER (ss, tt, ff), NETLIST, SPEF, SDC, OUT_DIR and, for trk_top,
# VIEW (VIEW_DERATED=1 for a view written here) in the environment

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${level}_${mode}_$corner
set tag "handoff_models: $level $mode $corner"
set out_dir $::env(OUT_DIR)
set work $out_dir/$name.work
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set view_derated [expr {[info exists ::env(VIEW_DERATED)] && $::env(VIEW_DERATED) eq "1"}]
set start [clock milliseconds]

proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }
proc fail {text} {
  puts "$::tag FAIL $text"
  exit 1
}
proc note {text} { puts "$::tag $text" }

# commands whose errors and missing objects fail the session
proc checked {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { fail "[lindex $script 0]: $result" }
  set bad [lsearch -all -inline -regexp [split $text \n] {^Error|^Warning.*([Nn]ot found|no such|unmatched|does not match)}]
  if {[llength $bad]} { fail "[lindex $script 0]: [lindex $bad 0] ([llength $bad] such lines)" }
  return $text
}

if {$level ni {trk_top trk_cluster} || $mode ni {func shift} || $corner ni {ss tt ff}} {
  fail "LEVEL, MODE or CORNER not known"
}
file delete -force $work
file mkdir $work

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
if {$level eq "trk_top"} { read_liberty $::env(VIEW) }

proc read_design {} {
  read_verilog $::env(NETLIST)
  if {![link_design $::level]} { fail "$::env(NETLIST) does not link" }
  checked [list read_spef $::env(SPEF)]
}

# at_mean_arrival without its register scan, where no reference is needed
set helper /opt/signoff/sdc.tcl
set quick_reference 0
rename source ::tcl_source
proc source {args} {
  set code [catch {uplevel 1 [linsert $args 0 ::tcl_source]} result options]
  if {$::quick_reference && [file normalize [lindex $args end]] eq $::helper} {
    proc ::at_mean_arrival {clock} { list -clock $clock }
  }
  return -options $options $result
}

# first pass, with the SDC's drivers
# The timer cannot remove a driving cell, so this pass only reads each input's slews, at the port
# and at the pins it drives, and the design is then read again.
read_design
set quick_reference 1
checked [list source $::env(SDC)]
set quick_reference 0
set slews {}
set load_slews {}
foreach port [all_inputs] {
  foreach key {max_rise max_fall min_rise min_fall} {
    dict set slews [get_full_name $port] $key [get_property $port slew_$key]
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"] {
    foreach key {max_rise max_fall min_rise min_fall} {
      dict set load_slews [get_full_name $pin] $key [get_property $pin slew_$key]
    }
  }
}
note "[dict size $slews] input slews and [dict size $load_slews] at their loads from the SDC's drivers at [elapsed]"

# second pass
read_design
note "design read again at [elapsed]"

# constraints without input drivers
# The SoC times its own drivers into the pin capacitance.
rename set_driving_cell ::ignored_set_driving_cell
proc set_driving_cell {args} {}
set loads {}
rename set_load ::sdc_set_load
proc set_load {args} {
  set value [lindex $args end-1]
  if {[llength $args] != 2 || ![string is double -strict $value]} { fail "set_load $args is not handled here" }
  foreach port [lindex $args end] { dict set ::loads [get_full_name $port] $value }
  uplevel 1 [linsert $args 0 ::sdc_set_load]
}
set ::derates {}
rename set_timing_derate ::sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::derates $args
  uplevel 1 [linsert $args 0 ::sdc_set_timing_derate]
}
# SDC, with the register scan for trk_top only
set ::clock_tree_built 1
set quick_reference [expr {$level eq "trk_cluster"}]
checked [list source $::env(SDC)]
set quick_reference 0
set_propagated_clock [all_clocks]
note "constraints read at [elapsed]"

# input slews of the first pass
dict for {port_name values} $slews {
  set port [get_ports $port_name]
  dict for {key slew} $values {
    lassign [split $key _] side edge
    set_input_transition -$side -$edge $slew $port
  }
}
set scene [lindex [sta::scenes] 0]
dict for {pin_name values} $load_slews {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  dict for {key slew} $values {
    lassign [split $key _] side edge
    sta::set_annotated_slew $vertex $scene $side $edge [sta::time_ui_sta $slew]
  }
}

# derate factors: cell and net delays, and lib cells by name
set factors [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0}]
foreach call $::derates {
  set side ""
  set kinds {}
  set words {}
  foreach word $call {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay { lappend kinds cell }
      -net_delay { lappend kinds net }
      default {
        if {[string match -* $word]} { fail "set_timing_derate $word is not handled here" }
        lappend words $word
      }
    }
  }
  if {$side eq "" || ![llength $kinds] || [llength $words] ni {1 2}} { fail "set_timing_derate $call is not handled here" }
  lassign $words value objects
  # the timer ignores a derate on an empty list of objects, and so do the factors
  if {[llength $words] == 1} {
    foreach kind $kinds { dict set factors $kind $side $value }
    continue
  }
  if {$kinds ne "cell"} { fail "set_timing_derate $call is not handled here" }
  foreach object $objects {
    if {[sta::object_type $object] ne "LibertyCell"} { fail "set_timing_derate on a [sta::object_type $object] is not handled here" }
    set key "lib_cell [get_name $object]"
    if {![dict exists $factors $key]} { dict set factors $key [dict get $factors cell] }
    dict set factors $key $side $value
  }
}
# A view written by this script holds its derates already, so its instances take none.
if {$view_derated} {
  set partitions [get_cells -filter "ref_name == trk_cluster" *]
  foreach side {early late} { ::sdc_set_timing_derate -$side -cell_delay 1.0 $partitions }
  dict set factors "lib_cell trk_cluster" {early 1.0 late 1.0}
}
note "derates [dict get $factors cell] on cells, [dict get $factors net] on nets,\
  [llength [lsearch -all [dict keys $factors] {lib_cell *}]] lib cells of their own"

# reference arrivals
# A model has no register for at_mean_arrival, so the SoC gets the early and late arrival of each
# clock at the one that the SDC counts its port delays from.
set reference [open $work/reference w]
puts $reference "# $name: clock, reference register clock pin, early and late arrival of the rising edge (ps)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  set pin $::clock_arrival::chosen($key)
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    fail "no arrival of $clock at $pin_name"
  }
  puts $reference [format "%s %s %.4f %.4f" $clock $pin_name $early $late]
  note [format "reference of %s: %s, %.1f to %.1f ps" $clock $pin_name $early $late]
}
close $reference
# released early for flat timing
if {$level eq "trk_top"} { file rename -force $work/reference $out_dir/$name.reference }

# derated delays through SDF
# write_timing_model sets every derate aside, and no derate of the SoC reaches a check arc. It also
# takes each delay arc from the latest path, so the early SDF holds the early delays negated.
checked [list write_sdf -digits 4 -no_timestamp $work/underated.sdf]
set sides {late early}

# one IOPATH a pair of pins, over all its conditions
# The timer cannot read back the COND arcs that it writes, and it puts an unconditional IOPATH
# on every parallel arc.
proc scaled {triple factor} {
  if {![llength $triple]} { return {() ()} }
  lassign $triple min max
  set low [format %.4f [expr {$min * [dict get $factor early]}]]
  set high [format %.4f [expr {$max * [dict get $factor late]}]]
  set negated [format %.4f [expr {-$low}]]
  list (${low}::$high) (${negated}::$negated)
}
proc triples {words} {
  lmap word $words { expr {[scan $word "(%f::%f" min max] == 2 ? [list $min $max] : {}} }
}
proc put_paths {} {
  upvar #0 paths paths out out scale scale
  dict for {pair triples} $paths {
    lassign $pair from to
    set words {{} {}}
    foreach triple $triples {
      lassign [scaled $triple $scale] late early
      lset words 0 [concat [lindex $words 0] [list $late]]
      lset words 1 [concat [lindex $words 1] [list $early]]
    }
    foreach side {late early} index {0 1} { lappend out($side) "    (IOPATH $from $to [join [lindex $words $index]])" }
  }
  set paths {}
}

# SDF rewrite
set file [open $work/underated.sdf]
set lines [split [string trimright [read $file] \n] \n]
close $file
foreach side $sides { set out($side) {} }
set scale [dict get $factors cell]
set in_checks 0
set paths {}
lassign [dict get $factors net] - net_early - net_late
foreach line $lines {
  if {[scan $line " (INTERCONNECT %s %s (%f::%f) (%f::%f))" from to rise_min rise_max fall_min fall_max] == 6} {
    if {[dict size $paths]} put_paths
    foreach edge {rise fall} {
      set fast($edge) [format %.4f [expr {[set ${edge}_min] * $net_early}]]
      set slow($edge) [format %.4f [expr {[set ${edge}_max] * $net_late}]]
      set negated($edge) [format %.4f [expr {-[set ${edge}_min] * $net_early}]]
    }
    set head "    (INTERCONNECT $from $to"
    lappend out(late) "$head ($fast(rise)::$slow(rise)) ($fast(fall)::$slow(fall)))"
    lappend out(early) "$head ($negated(rise)::$negated(rise)) ($negated(fall)::$negated(fall)))"
    continue
  }
  set head [string range $line [string first ( $line] end]
  if {!$in_checks && [regexp {^\(IOPATH\s+(\([^)]*\)|\S+)\s+(\S+)\s+(.*)$} $head -> from to rest]} {
    set key [list $from $to]
    set triples [triples [split $rest " "]]
    if {[dict exists $paths $key]} {
      set triples [lmap old [dict get $paths $key] new $triples {
        expr {![llength $old] ? $new : ![llength $new] ? $old :
              [list [expr {min([lindex $old 0], [lindex $new 0])}] [expr {max([lindex $old 1], [lindex $new 1])}]]}
      }]
    }
    dict set paths $key $triples
    continue
  }
  if {!$in_checks && [string match (COND* $head]} continue
  if {[dict size $paths]} put_paths
  # Check values stay with the timer, at each session's slews.
  if {$in_checks} {
    if {![string match (* $head]} { set in_checks 0 }
    continue
  }
  if {[string match (INTERCONNECT* $head]} {
    set words [split [string trim $line] " "]
    set new {{} {}}
    foreach triple [triples [lrange $words 3 end]] {
      lassign [scaled $triple [dict get $factors net]] late early
      lset new 0 [concat [lindex $new 0] [list $late]]
      lset new 1 [concat [lindex $new 1] [list $early]]
    }
    foreach side $sides index {0 1} { lappend out($side) "    [join [lrange $words 0 2]] [join [lindex $new $index]])" }
    continue
  }
  if {[string match (CELLTYPE* $head]} {
    regexp {"([^"]+)"} $line -> cell_type
    set key "lib_cell $cell_type"
    set scale [dict get $factors [expr {[dict exists $factors $key] ? $key : "cell"}]]
  } elseif {[string match (TIMINGCHECK* $head]} {
    set in_checks 1
    continue
  }
  foreach side $sides { lappend out($side) $line }
}
foreach side $sides {
  set file [open $work/$side.sdf w]
  puts $file [join $out($side) \n]
  close $file
}
unset lines out
note "SDF derated at [elapsed]"

# annotation check
proc annotated {} {
  set annotation [checked {report_annotated_delay}]
  set totals [lindex [regexp -all -inline -line {^\s+\d+\s+\d+\s+\d+\s*$} $annotation] end]
  if {[llength $totals] != 3} { fail "report_annotated_delay has no total line" }
  return $totals
}
checked [list read_sdf $work/late.sdf]

# output-to-output arcs
# write_sdf leaves out arcs from a cell output (the full adders' CON to SN).
proc factor {cell side} {
  set key "lib_cell [get_property $cell ref_name]"
  dict get $::factors [expr {[dict exists $::factors $key] ? $key : "cell"}] $side
}
proc sdf_name {name} { regsub -all {[^A-Za-z0-9_]} $name {\\&} }
set missed [checked {report_annotated_delay -cell -report_unannotated -max_lines 100000000}]
set pairs {}
foreach line [split $missed \n] {
  if {[regexp {^\s*delay\s+(\S+) -> (\S+)} $line -> from to]} { dict set pairs [list $from $to] 1 }
}
foreach side $sides { set extra($side) {} }
foreach pair [dict keys $pairs] {
  lassign [lmap pin_name $pair { get_pins -quiet [string map {\\ {}} $pin_name] }] from to
  if {$from eq "" || $to eq ""} { fail "no pins for the arc [join $pair { -> }]" }
  set cell [get_cells -of_objects $from]
  foreach side $sides { set delays($side) {} }
  foreach edge {rise fall} {
    set low {}
    set high {}
    foreach arc [get_timing_edges -from $from -to $to] {
      if {[get_property $arc delay_max_$edge] == 0.0} continue
      lappend low [get_property $arc delay_min_$edge]
      lappend high [get_property $arc delay_max_$edge]
    }
    if {![llength $high]} {
      foreach side $sides { lappend delays($side) "()" }
      continue
    }
    set low [format %.4f [expr {[tcl::mathfunc::min {*}$low] * [factor $cell early]}]]
    set high [format %.4f [expr {[tcl::mathfunc::max {*}$high] * [factor $cell late]}]]
    lappend delays(late) (${low}::$high)
    lappend delays(early) ([expr {-$low}]::[expr {-$low}])
  }
  set head " (CELL\n  (CELLTYPE \"[get_property $cell ref_name]\")\n  (INSTANCE [sdf_name [get_full_name $cell]])\n  (DELAY\n   (ABSOLUTE"
  set path "(IOPATH [get_property $from lib_pin_name] [get_property $to lib_pin_name]"
  foreach side $sides { append extra($side) "$head\n    $path [join $delays($side)])\n   )\n  )\n )\n" }
}
foreach side $sides {
  set file [open $work/$side.outputs.sdf w]
  puts $file "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$level\")\n (DIVIDER /)\n (TIMESCALE 1ps)\n$extra($side))"
  close $file
}

proc annotate {side} {
  if {$side ne "late"} { checked [list read_sdf $::work/$side.sdf] }
  if {[dict size $::pairs]} { checked [list read_sdf $::work/$side.outputs.sdf] }
  lassign [annotated] total annotated missing
  if {$missing != 0} { fail "$missing of $total delay arcs are not annotated from $::work/$side.sdf" }
  note "$annotated delay arcs $side through SDF, [dict size $::pairs] pairs of pins of them output to output, at [elapsed]"
}
# model writes
foreach side $sides {
  annotate $side
  checked [list write_timing_model -library_name $name $work/$side.lib]
}

# underated models at other input slews
# A scalar arc holds one slew, and the top drives the partition's pins with 40 to 150 ps.
set slew_points {80 250}
sta::remove_delay_slew_annotations
set data_inputs [all_inputs -no_clocks]
foreach point [concat sdc $slew_points] {
  if {$point eq "sdc"} {
    foreach port $data_inputs {
      dict for {key slew} [dict get $slews [get_full_name $port]] {
        lassign [split $key _] side edge
        set_input_transition -$side -$edge $slew $port
      }
    }
  } else {
    set_input_transition $point $data_inputs
  }
  checked [list write_timing_model -library_name $name $work/slew_$point.lib]
}
note "models at [llength $slew_points] more input slews written at [elapsed]"

# table helpers
# write_timing_model puts an output's delay at the pin capacitance alone, where this session timed
# it with the SDC's load, so each delay table is moved to give it at the capacitance plus the load.
proc interpolated {axis numbers x} {
  set index 0
  while {$index < [llength $axis] - 2 && $x > [lindex $axis $index+1]} { incr index }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $numbers $index $index+1] y0 y1
  expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}
proc numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} { fail "cannot read the table line '[string trim $line]'" }
  split [string map {" " ""} $text] ,
}
proc moved {axis numbers capacitance load} {
  set shift [expr {[interpolated $axis $numbers [expr {$capacitance + $load}]] - [interpolated $axis $numbers $capacitance]}]
  lmap number $numbers { expr {$number - $shift} }
}
proc joined {numbers} { join [lmap number $numbers { format %.5f $number }] ", " }

# rows over the input slew, around the derated row
proc slew_rows {base slew} {
  upvar 1 row row
  set rows [list $slew $base]
  set reference [numbers $row(slew_sdc)]
  foreach point $::slew_points {
    if {abs($point - $slew) < 0.5} continue
    lappend rows $point [lmap value $base new [numbers $row(slew_$point)] old $reference { expr {$value + $new - $old} }]
  }
  lsort -real -index 0 -stride 2 $rows
}

# merge
# The early model's delay groups follow the late ones with an sdf_cond, as in the partition's
# views. All files come from one design, so they must match but for their numbers.
set files [concat $sides [lmap point [concat sdc $slew_points] { string cat slew_ $point }]]
foreach side $files { set model($side) [open $work/$side.lib] }
set merged [open $work/merged.lib w]
set number {-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?}
set line_number 0
set depth 0
set group {}
set kind other
set counts {}
set pins 0
set pin_name ""
set capacitance ""
set load_axis ""
while {[gets $model(late) line] >= 0} {
  set row(late) $line
  incr line_number
  foreach side [lrange $files 1 end] {
    if {[gets $model($side) row($side)] < 0} { fail "$work/$side.lib ends at line $line_number" }
    if {[regsub -all -- $number $row(late) #] ne [regsub -all -- $number $row($side) #]} {
      fail "the late and $side models differ in more than numbers at line $line_number"
    }
  }
  if {$load_axis eq "" && [regexp {^\s*index_1\(} $row(late)]} { set load_axis [string trim $row(late)] }
  if {[regexp {^\s*cell\s*\(} $row(late)]} {
    puts $merged "  lu_table_template(constrained_transition) {\n    variable_1 : constrained_pin_transition;"
    puts $merged "    index_1(\"[join $slew_points {, }]\");\n  }"
    puts $merged "  lu_table_template(transition_load) {\n    variable_1 : input_net_transition;"
    puts $merged "    variable_2 : total_output_net_capacitance;\n    index_1(\"[join $slew_points {, }]\");"
    puts $merged "    [string map {index_1 index_2} $load_axis]\n  }"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $row(late) -> pin_name]} {
    incr pins
    set capacitance ""
  }
  if {$capacitance eq ""} { regexp {^\s*capacitance\s*:\s*([0-9.]+)} $row(late) -> capacitance }
  if {[regexp {^\s*timing\(\)\s*\{} $row(late)]} {
    set group_depth $depth
    set group {}
    set related ""
    set sense positive_unate
    set table ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $row(late) -> related
  regexp {^\s*timing_sense\s*:\s*(\w+)} $row(late) -> sense
  set early_rows {}
  if {[regexp {timing_type\s*:\s*(\w+)} $row(late) -> type]} {
    dict incr counts $type
    set kind [expr {[regexp {^(setup|hold)_} $type -> check] ? $check : [regexp {^(combinational|rising_edge|falling_edge|three_state)} $type] ? "delay" : "other"}]
    if {$kind eq "delay"} { dict incr counts "early $type" }
    set early_rows [list $row(early) "        sdf_cond : \"1'b1\";"]
  }

  # check arcs on data inputs
  if {$kind in {setup hold} && [dict exists $slews $pin_name]} {
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $row(late) -> indent edge]} {
      set row(late) "$indent${edge}_constraint(constrained_transition) \{"
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $row(late) -> indent]} {
      set slew [dict get $slews $pin_name [expr {$kind eq "setup" ? "max" : "min"}]_$table]
      set rows [slew_rows [numbers $row(late)] $slew]
      set row(late) "${indent}index_1(\"[join [lmap {point row_values} $rows { format %.3f $point }] {, }]\");"
      append row(late) "\n${indent}values(\"[join [lmap {point row_values} $rows { joined $row_values }] {, }]\");"
      set table ""
    }
  }

  # delay arcs
  if {$kind eq "delay"} {
    set combinational [expr {$type eq "combinational" && [dict exists $slews $related]}]
    if {[regexp {^(\s*)cell_(rise|fall)\(} $row(late) -> indent edge]} {
      set table $edge
      if {$combinational} { foreach side {late early} { set row($side) "${indent}cell_$edge\(transition_load) \{" } }
    } elseif {$table ne "" && [regexp {^\s*index_1\(} $row(late)]} {
      foreach side {late early} { set axis($side) $row($side) }
      if {$combinational} { foreach side {late early} { set row($side) "" } }
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $row(late) -> indent]} {
      set load_axis_numbers [numbers $axis(late)]
      set delays(late) [numbers $row(late)]
      if {[llength $load_axis_numbers] < 2 || [llength $load_axis_numbers] != [llength $delays(late)]} {
        fail "cannot read the table '[string trim $row(late)]'"
      }
      # The early model's delays are negated, but not what the load adds to them.
      set at_pin [interpolated $load_axis_numbers $delays(late) $capacitance]
      set delays(early) [lmap value [numbers $row(early)] late $delays(late) { expr {2 * ($late - $at_pin) - $value} }]
      foreach side {late early} {
        if {[dict exists $loads $pin_name]} {
          set delays($side) [moved $load_axis_numbers $delays($side) $capacitance [dict get $loads $pin_name]]
        }
        set row($side) "${indent}values(\"[joined $delays($side)]\");"
      }
      if {$combinational} {
        # a negative unate arc takes the input's other edge
        set input_edge [expr {$sense ne "negative_unate" ? $table : $table eq "rise" ? "fall" : "rise"}]
        foreach side {late early} {
          set slew [dict get $slews $related [expr {$side eq "late" ? "max" : "min"}]_$input_edge]
          set rows [slew_rows $delays($side) $slew]
          set row($side) "${indent}index_1(\"[join [lmap {point row_values} $rows { format %.3f $point }] {, }]\");"
          append row($side) "\n${indent}[string map {index_1 index_2} [string trim $axis($side)]]"
          append row($side) "\n${indent}values(\"[join [lmap {point row_values} $rows { joined $row_values }] {", "}]\");"
        }
      }
      set table ""
    }
  }

  if {[llength $early_rows]} {
    lappend group {*}$early_rows
  } else {
    lappend group $row(early)
  }
  if {$row(late) ne ""} { puts $merged $row(late) }
  incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
  if {[info exists group_depth] && $depth == $group_depth} {
    if {$kind eq "delay"} { puts $merged [join [lsearch -all -inline -not -exact $group ""] \n] }
    unset group_depth
    set kind other
  }
}
foreach side [lrange $files 1 end] {
  if {[gets $model($side) other] >= 0} { fail "$work/$side.lib is longer than $work/late.lib" }
}
foreach side $files { close $model($side) }
close $merged

# output
if {$pins == 0 || ![llength $counts]} { fail "the model has no pins or no arcs" }
file rename -force $work/merged.lib $out_dir/$name.lib
file delete -force $work
set arcs [join [lmap {type count} $counts { list $count $type }] ", "]
note "written $out_dir/$name.lib, [file size $out_dir/$name.lib] bytes, $pins pins, arcs: $arcs"
note "ok at [elapsed]"
exit 0
