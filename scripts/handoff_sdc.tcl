# Handoff SDC of one level and mode, written and read back by the timer.
# sta -no_init -exit scripts/handoff_sdc.tcl, with in the environment:
#   ROLE      write: source the project's mode SDC (SDC) and write_sdc it to OUT_SDC, keeping the
#                    session's figures in METRICS
#             check: read OUT_SDC into this fresh session and compare its figures with METRICS
#   LEVEL     trk_cluster or trk_top
#   MODE      the mode's name, for the messages
#   NETLIST   the level's final netlist
#   SPEFS     corner=file for each corner (slow, typical and fast)
#   VIEWS     corner=file, the partition's Liberty at each corner (trk_top only)
#   MACROS    the level's SRAMs
#   SDC       the project's mode SDC (write)
#   OUT_SDC   the handoff SDC (written by write, read by check)
#   METRICS   figures of the write session, for the check
#   PLATFORM_DIR (optional, default $FLOW_HOME/platforms/asap7)
# Either role fails on an error or a warning of an unmatched object while its SDC is read or timed,
# and the read-back must give the source session's other warnings. The session ends with the line
# "handoff_sdc: LEVEL MODE ROLE ok" and exit 0, or a FAIL line and exit 1.

set role $::env(ROLE)
set level $::env(LEVEL)
set mode $::env(MODE)
set tag "handoff_sdc: $level $mode $role"
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set start [clock milliseconds]

proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }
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

# A command run at the global level with the timer's messages kept: an error fails, and so does a
# warning of an object that the constraints name but the design lacks. Other warnings are kept,
# without their file and line, so that the read-back can be held to the same ones.
set ::messages {}
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { fail "$script: $result" }
  set bad 0
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    puts "$::tag $line"
    if {[string match Error* $line] || [regexp -nocase {not found|no such|unmatched|does not match} $line]} {
      incr bad
    } else {
      lappend ::messages [regsub {^\S+ line \d+, } [regsub {^Warning \d+: } $line {}] {}]
    }
  }
  if {$bad} { fail "$bad errors or unmatched objects while running $script" }
}

# corners: the platform's libraries of both Vts, the level's SRAMs and, at the top, the partition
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
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$level eq "trk_top"} {
    if {![dict exists $views $corner]} { fail "no partition view at the $corner corner" }
    read_liberty -corner $corner [dict get $views $corner]
  }
}
puts "$tag libraries read at [elapsed]"

read_verilog $::env(NETLIST)
if {![link_design $level]} { fail "$::env(NETLIST) does not link" }
foreach corner $corners {
  if {![dict exists $spefs $corner]} { fail "no SPEF at the $corner corner" }
  if {![read_spef -corner $corner [dict get $spefs $corner]]} { fail "SPEF [dict get $spefs $corner] does not read" }
}
puts "$tag netlist and parasitics read at [elapsed]"

# constraints: the project's, as the flow applies them after the clock tree, or the handoff's
if {$role eq "write"} {
  set ::clock_tree_built 1
  captured [list source $::env(SDC)]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(OUT_SDC)
  # The view stands alone: no line may read another file.
  set file [open $::env(OUT_SDC)]
  set text [read $file]
  close $file
  set outside [lsearch -all -inline -regexp [split $text \n] {^\s*(source|read_\w+|include)\M}]
  if {[llength $outside]} { fail "$::env(OUT_SDC) reads other files: [lrange $outside 0 2]" }
  puts "$tag written $::env(OUT_SDC) from $::env(SDC) at [elapsed]"
} else {
  captured [list read_sdc $::env(OUT_SDC)]
  puts "$tag read $::env(OUT_SDC) at [elapsed]"
}
# the timing that the constraints give, with its messages
captured {worst_slack -max; worst_slack -min}

# figures of the session: clocks, ports without delays, unconstrained endpoints and slack
proc figures {} {
  set found {}
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  dict set found clocks [llength $clocks]
  dict set found warnings [lsort -unique $::messages]
  foreach clock $clocks {
    set object [get_clocks $clock]
    set sources [lsort [lmap pin [get_property $object sources] { get_full_name $pin }]]
    dict set found "clock $clock" [list period [get_property $object period] sources $sources \
      propagated [get_property $object is_propagated] generated [get_property $object is_generated]]
  }
  # check_setup heads each finding with 'There is/are N ...' and lists the objects below it
  foreach {key flag} {no_input_delay -no_input_delay no_output_delay -no_output_delay
                      unconstrained_endpoints -unconstrained_endpoints no_clock -no_clock
                      multiple_clock -multiple_clock generated_clocks -generated_clocks loops -loops} {
    with_output_to_variable text [list check_setup -verbose $flag]
    set count 0
    set names {}
    foreach line [split $text \n] {
      if {[regexp {There (?:is|are) (\d+)} $line -> number]} {
        incr count $number
      } elseif {[string trim $line] ne "" && [llength $names] < 400} {
        lappend names [string trim $line]
      }
    }
    dict set found $key $count
    if {$key in {no_input_delay no_output_delay}} { dict set found "$key ports" [lsort $names] }
  }
  dict set found inputs_with_delay [expr {[llength [all_inputs -no_clocks]] - [dict get $found no_input_delay]}]
  dict set found outputs_with_delay [expr {[llength [all_outputs]] - [dict get $found no_output_delay]}]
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
puts "$tag figures at [elapsed]"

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
  [dict get $figures outputs_with_delay] outputs with delays, same figures and slack at [llength $::corners] corners"
exit 0
