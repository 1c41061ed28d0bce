# ============================================================================
# trunk_report.tcl  clk_smp insertion, skew and enable slack by region
# ============================================================================
# Each corner is timed in a session of its own, started from this script on
# SBS_REPORT_ODB. SBS_REPORT_SPEF, a path with %s for the corner, gives routed
# parasitics in place of the placement estimate.

set root_dir    [file normalize [file dirname [info script]]/..]
set corners     {slow fast}
set regions     {front spectral tracking estimator always_on}
set max_insert  2.7
set max_skew    0.5
set max_fanout  8

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
if {[info exists ::env(SBS_REPORT_CORNER)]} {
  set corner $::env(SBS_REPORT_CORNER)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  array set lib_name {
    slow   {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast   {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign $lib_name($corner) cell_lib sram_corner
  read_liberty $platform/lib/$cell_lib.lib
  foreach lib [glob $sram_dir/RM_IHPSG13_*_$sram_corner.lib] {
    read_liberty $lib
  }
  read_db $::env(SBS_REPORT_ODB)

  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/func.sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SBS_REPORT_SPEF)] && $::env(SBS_REPORT_SPEF) ne ""} {
    read_spef [format $::env(SBS_REPORT_SPEF) $corner]
  } else {
    # Clock nets are routed on Metal4 and Metal5, as flow/trunk.tcl estimates
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  }

  # Walk the clk_smp network from the pin. Sinks behind u_cg_<region> belong
  # to that region, every other sink to the always-on tap.
  set block [ord::get_db_block]
  set widest 0
  set pending [list [list [[$block findBTerm clk_smp] getNet] always_on]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]

      # Antenna diodes are neither loads nor sinks
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      incr loads
      if {[regexp {^sg13g2_(buf|inv|mux2|s?lgcp)_} $master] && [[$term getMTerm] getName] in {A A0 A1 CLK}} {
        if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> name] && "$name" in $regions} {
          set region $name
          set gate($name) $inst
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $region]
          }
        }
      } else {
        lappend sinks($region) "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "FANOUT $corner $widest"

  foreach region $regions {
    if {![info exists sinks($region)]} {
      puts "MISSING $corner $region"
      continue
    }
    set times {}
    foreach name $sinks($region) {
      lappend times [get_property [get_pins $name] arrival_max_rise]
    }
    set times [lsort -real $times]
    set sum 0.0
    foreach t $times {
      set sum [expr {$sum + $t}]
    }
    set setup NA
    set hold  NA
    if {[info exists gate($region)]} {
      set enable [get_pins [$gate($region) getName]/GATE]
      set setup [get_property $enable slack_max]
      set hold  [get_property $enable slack_min]
    }
    puts [format "REGION %s %s %d %.4f %.4f %.4f %s %s" $corner $region [llength $times] \
            [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end] $setup $hold]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
if {![info exists ::env(SBS_REPORT_ODB)] || ![file exists $::env(SBS_REPORT_ODB)]} {
  puts "trunk report: no database given (SBS_REPORT_ODB)"
  exit 2
}

set failures {}
array set row {}
foreach corner $corners {
  set ::env(SBS_REPORT_CORNER) $corner
  if {[catch {exec openroad -exit -no_splash -threads 4 [info script] 2>@1} output]} {
    lappend failures "$corner: the timing session failed"
  }
  unset ::env(SBS_REPORT_CORNER)
  set fanout($corner) {}
  foreach line [split $output "\n"] {
    if {[regexp {^REGION (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> c region count low mean high setup hold]} {
      set row($c,$region) [list $count $low $mean $high $setup $hold]
    } elseif {[regexp {^FANOUT (\S+) (\d+)$} $line -> c widest]} {
      set fanout($c) $widest
    } elseif {[regexp {^MISSING (\S+) (\S+)$} $line -> c region]} {
      lappend failures "$c: no sinks in region $region"
    } elseif {[regexp {Error|ERROR} $line]} {
      puts $line
    }
  }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
proc is_number {value} {
  string is double -strict $value
}

puts ""
puts [format "%-6s %-10s %6s %8s %8s %8s %9s %9s" corner region sinks min mean max "en setup" "en hold"]
puts [string repeat - 70]
foreach corner $corners {
  if {![is_number $fanout($corner)]} {
    lappend failures "$corner: clock network not traced"
  } elseif {$fanout($corner) > $max_fanout} {
    lappend failures "$corner: a clock net has $fanout($corner) loads, so no tree is built"
  }
  set low  Inf
  set high -Inf
  foreach region $regions {
    if {![info exists row($corner,$region)]} {
      lappend failures "$corner: $region not measured"
      continue
    }
    lassign $row($corner,$region) count min mean max setup hold
    puts [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %9s %9s" $corner $region $count $min $mean $max \
            [expr {[is_number $setup] ? [format %.3f $setup] : $setup}] [expr {[is_number $hold] ? [format %.3f $hold] : $hold}]]
    foreach value [list $min $mean $max] {
      if {![is_number $value]} {
        lappend failures "$corner: $region insertion unparsed ($value)"
      }
    }
    if {$count == 0} {
      lappend failures "$corner: $region has no sinks"
    }
    if {[is_number $min] && [is_number $max]} {
      set low  [expr {min($low, $min)}]
      set high [expr {max($high, $max)}]
    }
    if {$region ne "always_on"} {
      foreach {kind value} [list setup $setup hold $hold] {
        if {![is_number $value]} {
          lappend failures "$corner: $region enable $kind slack not measured ($value)"
        } elseif {$value <= 0} {
          lappend failures "$corner: $region enable $kind slack $value ns"
        }
      }
    }
  }
  if {$high > -Inf} {
    set skew [expr {$high - $low}]
    puts [format "%-6s %-10s %6s %8.3f %8s %8.3f   skew %.3f" $corner all "" $low "" $high $skew]
    if {$high > $max_insert} {
      lappend failures [format "%s: insertion %.3f ns above %.1f ns" $corner $high $max_insert]
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s: skew %.3f ns above %.1f ns" $corner $skew $max_skew]
    }
  }
}
puts ""

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "TRUNK FAIL"
  exit 1
}
puts "TRUNK PASS (insertion <= $max_insert ns, skew <= $max_skew ns, enable slack positive)"
exit 0
