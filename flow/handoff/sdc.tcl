# ============================================================================
# sdc.tcl  Stand-alone SDC of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

set corner $::env(HANDOFF_CORNER)
set committed $::env(HANDOFF_SOURCE)

read_db $::env(HANDOFF_ODB)
read_corner_libraries $corner [database_macros]
read_corner_parasitics $::env(HANDOFF_SPEF_FILE)

# ----------------------------------------------------------------------------
# Committed constraints, as sign-off reads them
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $committed

set stream [open $committed]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

# The helper ties each port delay to the register nearest the mean arrival.
# Timing takes that register's late arrival for -max delays and its early
# arrival for -min delays, so both are written out.
set arrival [dict create]
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set arrival $clock [dict create \
      mean  [mean_clock_arrival $clock] \
      pin   [get_full_name $pin] \
      late  [get_property $pin arrival_max_rise] \
      early [get_property $pin arrival_min_rise]]
  }
}
dict for {clock values} $arrival {
  dict with values {
    puts [format "MEAN %s %s %.4f %.4f %.4f %s" $corner $clock $mean $early $late $pin]
  }
}
report_port_slack committed $::env(HANDOFF_PORTS)

# ----------------------------------------------------------------------------
# Plain numbers in place of the helper
# ----------------------------------------------------------------------------
# Against the clock pin, an input delay grows by the reference arrival and an
# output delay shrinks by it. A delay without -max or -min becomes two lines.
proc plain_delays {line clock} {
  set words [regexp -all -inline {\S+} $line]
  set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
  set index [lsearch -regexp $words {^[0-9]+(\.[0-9]+)?$}]
  if {$index < 0} {
    error "no delay in '$line'"
  }
  set value [lindex $words $index]
  set rest [lsearch -all -inline -not -regexp [lreplace $words $index $index] {^(-max|-min|\{\*\}\$\w+)$}]
  set sign [expr {[lindex $rest 0] eq "set_output_delay" ? -1 : 1}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set result {}
  foreach side $sides {
    set reference [dict get $::arrival $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set delay [format %.3f [expr {$value + $sign * $reference}]]
    lappend result [join [linsert $rest 1 -clock $clock $side $delay] " "]
  }
  return $result
}

set handoff {}
set outside [dict create]
set banner 0
foreach line $lines {
  if {$banner < 3 && [regexp {^# (=+|\S+\.sdc\s)} $line]} {
    incr banner
    continue
  }
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend handoff "# The routed tree carries every clock" "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    dict set outside $name $clock
    dict with arrival $clock {
      lappend handoff \
        [format "# %s arrives at its registers at %.3f ns on average. The delays below" $clock $mean] \
        [format "# count from %s, early %.3f ns, late %.3f ns." $pin $early $late]
    }
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> name]} {
    if {![dict exists $outside $name]} {
      error "$committed: \$$name is not a mean arrival"
    }
    lappend handoff {*}[plain_delays $line [dict get $outside $name]]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} $line] && ![string match "#*" [string trim $line]]} {
    error "$committed: helper left in '$line'"
  }
  lappend handoff $line
}

proc write_sdc_file {path title lines} {
  set stream [open $path w]
  puts $stream "# [string repeat = 76]"
  puts $stream "# [file tail $path]  $title"
  puts $stream "# [string repeat = 76]"
  puts $stream "# Written by flow/handoff/sdc.tcl from [file tail $::committed] at $::corner,"
  puts $stream "# on [file normalize $::env(HANDOFF_ODB)]"
  puts $stream [join $lines "\n"]
  close $stream
}

write_sdc_file $::env(HANDOFF_OUT) "$::env(HANDOFF_MODE) mode of sbs_top, stand-alone" $handoff

# ----------------------------------------------------------------------------
# Timing-view variant
# ----------------------------------------------------------------------------
# write_timing_model adds the clock pins' driving cell to every arc, so the
# views are written with the clock pins undriven
if {[info exists ::env(HANDOFF_MODEL_OUT)]} {
  set model {}
  set replaced 0
  foreach line $handoff {
    if {[regexp {^set_driving_cell .*\[all_inputs\]} $line]} {
      set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
      incr replaced
    }
    lappend model $line
  }
  if {!$replaced} {
    error "$committed: no set_driving_cell on all inputs to keep off the clock pins"
  }
  write_sdc_file $::env(HANDOFF_MODEL_OUT) "timing-view constraints of sbs_top" $model
}
