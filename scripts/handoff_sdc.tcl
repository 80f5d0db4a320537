# Handoff SDC of one level and mode, written and read back by the timer.
# sta -no_init -exit scripts/handoff_sdc.tcl, with in the environment:
#   ROLE      write: source the project's mode SDC and write_sdc it to OUT_SDC, with the session's
#                    figures in METRICS
#             check: read OUT_SDC into this fresh session and compare its figures with METRICS
#   LEVEL     trk_cluster or trk_top
#   MODE      func or shift (names the mode in the messages only)
#   NETLIST   the level's final netlist
#   SPEFS     corner=file for each of slow, typical and fast
#   VIEWS     corner=file Liberty of the partition at each corner (trk_top only)
#   SDC       the project's mode SDC (write)
#   OUT_SDC   the handoff SDC (written by write, read by check)
#   METRICS   figures of the write session, for the check
#   PLATFORM_DIR (optional, default $FLOW_HOME/platforms/asap7)
# The session ends with "handoff_sdc: LEVEL MODE ROLE ok" and exit 0, or a FAIL line and exit 1.

set role $::env(ROLE)
set level $::env(LEVEL)
set mode $::env(MODE)
set tag "handoff_sdc: $level $mode $role"
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM

proc fail {text} {
  puts "$::tag FAIL $text"
  exit 1
}
proc pairs {name} {
  set found {}
  foreach item [expr {[info exists ::env($name)] ? $::env($name) : ""}] {
    lassign [split $item =] key value
    dict set found $key $value
  }
  return $found
}

# corners: the platform's libraries of both Vts and every SRAM, and the partition's view at the top
set corners {slow typical fast}
set spefs [pairs SPEFS]
set views [pairs VIEWS]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT SLVT} {
    foreach pattern [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$pattern
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$level eq "trk_top"} {
    if {![dict exists $views $corner]} { fail "no partition view at the $corner corner" }
    read_liberty -corner $corner [dict get $views $corner]
  }
}

read_verilog $::env(NETLIST)
if {![link_design $level]} { fail "$::env(NETLIST) does not link" }
foreach corner $corners {
  if {![dict exists $spefs $corner]} { fail "no SPEF at the $corner corner" }
  if {![read_spef -corner $corner [dict get $spefs $corner]]} { fail "SPEF [dict get $spefs $corner] does not read" }
}

# constraints: the project's, as the flow applies them after the clock tree, or the handoff's
if {$role eq "write"} {
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(OUT_SDC)
  puts "$tag written $::env(OUT_SDC) from $::env(SDC)"
} else {
  puts "$tag reading $::env(OUT_SDC)"
  with_output_to_variable messages { read_sdc -echo $::env(OUT_SDC) }
  set unmatched {}
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { lappend unmatched $line }
  }
  if {[llength $unmatched]} {
    foreach line $unmatched { puts "$tag $line" }
    fail "[llength $unmatched] warnings while reading $::env(OUT_SDC)"
  }
}

# figures of the session: clocks, constrained ports, endpoints and slack at every corner
proc figures {} {
  set found {}
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  dict set found clocks [llength $clocks]
  foreach clock $clocks {
    set object [get_clocks $clock]
    set sources [lsort [lmap pin [get_property $object sources] { get_full_name $pin }]]
    dict set found "clock $clock" [list period [get_property $object period] sources $sources \
      propagated [get_property $object is_propagated] generated [get_property $object is_generated]]
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  # check_setup lists each port without a delay and each unconstrained endpoint on a line of its own
  foreach {key flag} {no_input_delay -no_input_delay no_output_delay -no_output_delay
                      unconstrained_endpoints -unconstrained_endpoints no_clock -no_clock
                      generated_clocks -generated_clocks loops -loops} {
    set text [with_output_to_variable text { check_setup -verbose $flag }]
    set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
    set count [llength [lsearch -all -inline -not -regexp $lines {^(Warning|Error)?:?\s*[A-Za-z ]+:?$}]]
    dict set found $key [llength $lines]
  }
  dict set found inputs_with_delay [expr {[llength $inputs] - [dict get $found no_input_delay]}]
  dict set found outputs_with_delay [expr {[llength $outputs] - [dict get $found no_output_delay]}]
  foreach corner $::corners {
    foreach side {max min} {
      set wns [worst_slack -$side -corner $corner]
      set tns [total_negative_slack -$side -corner $corner]
      dict set found "slack $corner $side" [format "WNS %.2f TNS %.2f" $wns $tns]
    }
  }
  return $found
}
set figures [figures]
dict for {key value} $figures { puts "$tag $key: $value" }

if {$role eq "write"} {
  set file [open $::env(METRICS) w]
  puts $file $figures
  close $file
  puts "$tag ok"
  exit 0
}

# the read-back must see what the writing session saw
set file [open $::env(METRICS)]
set expected [read $file]
close $file
set differences 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : "(none)"}]
  set have [expr {[dict exists $figures $key] ? [dict get $figures $key] : "(none)"}]
  if {$want ne $have} {
    puts "$tag DIFF $key: source session {$want}, read back {$have}"
    incr differences
  }
}
if {$differences} { fail "$differences figures differ from the source session" }
puts "$tag ok: [dict get $figures clocks] clocks, [dict get $figures inputs_with_delay] inputs and\
  [dict get $figures outputs_with_delay] outputs with delays, same slack at [llength $::corners] corners"
exit 0
