# ============================================================================
# correlation.tcl  Setup slack of one stage at slow, func mode
# ============================================================================
# One session per database and parasitics. SBS_CORR_ODB names the database,
# SBS_CORR_PARASITICS is placement, global_routing or a SPEF file, and
# SBS_CORR_OUT the prefix of the files written. SBS_CORR_TREE set to 1 times
# the built tree with propagated clocks. Optional: SBS_CORR_LAYER_RC, a file
# of set_layer_rc lines read after the platform's; SBS_CORR_PINS, a file of
# endpoints to report; SBS_CORR_THROUGH, a pin that the path to the first of
# them is reported through; SBS_CORR_SPEF_OUT, where the estimate is written;
# SBS_CORR_BANKS set to 1 adds the cross-spectrum banks' paths.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root_dir [file normalize [file dirname [info script]]/..]
set out      $::env(SBS_CORR_OUT)
set source   $::env(SBS_CORR_PARASITICS)
set tree     [expr {[info exists ::env(SBS_CORR_TREE)] && $::env(SBS_CORR_TREE)}]

proc env_value {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_dir/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(SBS_CORR_ODB)

source $platform/setRC.tcl
if {[env_value SBS_CORR_LAYER_RC] ne ""} {
  source [env_value SBS_CORR_LAYER_RC]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The port budgets are taken at the mean clock arrival, so the parasitics
# are in place before the SDC is read, as sign-off reads them. A placement
# estimate is made again after the SDC, because set_load changes the ports.
proc estimate {source} {
  set spef [env_value SBS_CORR_SPEF_OUT]
  if {$spef ne ""} {
    estimate_parasitics -$source -spef_file $spef
  } else {
    estimate_parasitics -$source
  }
}

if {$source in {placement global_routing}} {
  # Clock nets are estimated on Metal4 and Metal5, as flow/trunk.tcl does
  if {$source eq "placement"} {
    set_wire_rc -clock -layers {Metal4 Metal5}
  }
  estimate $source
} else {
  read_spef $source
}

if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $root_dir/constraints/func.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$source in {placement global_routing}} {
  estimate $source
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Every endpoint within 2 ns of failing, worst first
set file [open $out.endpoints.tsv w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 2.0 -sort_by_slack] {
  puts $file [format "%.4f\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  incr count
}
close $file
puts "CORR endpoints $count"
puts "CORR instances [llength [[ord::get_db_block] getInsts]]"

report_worst_slack -max -digits 4
report_tns -digits 4
report_checks -path_delay max -group_path_count 10 -format end -digits 4 > $out.worst10.rpt

# ----------------------------------------------------------------------------
# Named endpoints
# ----------------------------------------------------------------------------
# Slack of each pin, then the full path to the first three with each net's
# wire delay on its input pin line
set pins [env_value SBS_CORR_PINS]
if {$pins ne ""} {
  set file [open $pins]
  set names [split [string trim [read $file]] "\n"]
  close $file

  set report [open $out.pins.tsv w]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report "$name\tmissing"
      continue
    }
    puts $report [format "%s\t%.4f" $name [get_property $pin slack_max]]
  }
  close $report

  set index 0
  foreach name [lrange $names 0 2] {
    if {[get_pins -quiet $name] ne ""} {
      report_checks -path_delay max -to $name -fields {cap slew input_pins fanout} -digits 4 \
        > $out.path$index.rpt
    }
    incr index
  }

  set through [env_value SBS_CORR_THROUGH]
  if {$through ne ""} {
    report_checks -path_delay max -through $through -to [lindex $names 0] \
      -fields {cap slew input_pins fanout} -digits 4 > $out.through.rpt
  }
}

# ----------------------------------------------------------------------------
# Cross-spectrum banks
# ----------------------------------------------------------------------------
# Worst paths out of the banks' read data, into their inputs and from their
# registered data to u_estimator
if {[env_value SBS_CORR_BANKS] eq "1"} {
  set macros [get_cells {u_xspec.u_bank*.u_macro}]
  set data   [get_pins -quiet {u_xspec.bank*_data*/Q}]
  set report [open $out.banks.tsv w]
  foreach {name from to} [list read $macros "" write "" $macros estimator_read $data [get_cells {u_estimator.*}]] {
    set options {}
    if {$from ne ""} {
      lappend options -from $from
    }
    if {$to ne ""} {
      lappend options -to $to
    }
    report_checks -path_delay max {*}$options -fields {cap slew input_pins fanout} -digits 4 > $out.banks_$name.rpt
    set text [exec cat $out.banks_$name.rpt]
    if {![regexp {Startpoint: (\S+).*?Endpoint: (\S+).*?\n\s*(-?[\d.]+)\s+slack} $text -> start end slack]} {
      puts $report "$name\tmissing"
      continue
    }
    puts $report [format "%s\t%s\t%s\t%s" $name $slack $start $end]
  }

  close $report
  puts "CORR banks [exec cat $out.banks.tsv]"
}

exit 0
