# ============================================================================
# eco_balance.tcl  clk_smp branch balance on extracted parasitics
# ============================================================================
# Sourced by eco.tcl in the second ECO round. The tree was balanced on
# placement estimates, and routing round the SRAMs moved some leaves: route-4
# spread its clk_smp sinks over 0.576 ns at slow, from 2.022 ns (three
# tracking registers on upper tree nets) to 2.597 ns (four spectral leaves in
# the reorder channel). A delay stage of the latest branch is taken out while
# that narrows the spread, and sinks still more than 0.45 ns ahead of the
# latest get a buffer of their own.
set skew_target 0.45
set regions     {front spectral tracking estimator always_on}
set block       [ord::get_db_block]

# Only clk_smp reaches the sinks in func
set_case_analysis 0 [get_ports test_mode]

# Sinks by region, from the pin through buffers, muxes and the regional gates
proc ::balance_sinks {} {
  global regions block
  set sinks [dict create]
  foreach region $regions {
    dict set sinks $region {}
  }
  set pending [list [list [[$block findBTerm clk_smp] getNet] always_on]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|mux2|s?lgcp)_} $master] && [[$term getMTerm] getName] in {A A0 A1 CLK}} {
        if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> name] && $name in $regions} {
          set region $name
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $region]
          }
        }
      } else {
        dict lappend sinks $region "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc ::balance_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Earliest and latest sink of each region
proc ::balance_windows {sinks} {
  set windows [dict create]
  dict for {region names} $sinks {
    set times [lsort -real [lmap name $names {::balance_arrival $name}]]
    dict set windows $region [list [lindex $times 0] [lindex $times end]]
  }
  return $windows
}

proc ::balance_spread {windows} {
  set low 1e9
  set high -1e9
  dict for {region window} $windows {
    set low  [expr {min($low, [lindex $window 0])}]
    set high [expr {max($high, [lindex $window 1])}]
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# flow/trunk_balance.tcl chains clk_trunk_<region>_delay_<n>_buf ahead of the
# branch, the last stage driving it, so the last stage is taken out first
set sinks [::balance_sinks]
for {set round 0} {$round < 4} {incr round} {
  set windows [::balance_windows $sinks]
  lassign [::balance_spread $windows] low high
  set latest {}
  dict for {region window} $windows {
    if {[lindex $window 1] == $high} {
      set latest $region
    }
  }
  set stage 0
  while {[$block findInst clk_trunk_${latest}_delay_[expr {$stage + 1}]_buf] ne "NULL"} {
    incr stage
  }
  if {$stage == 0} {
    break
  }
  set inst [$block findInst clk_trunk_${latest}_delay_${stage}_buf]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set delay [expr {[::balance_arrival [$inst getName]/X] - [::balance_arrival [$inst getName]/A]}]

  # The spread with the stage taken out
  set after_low 1e9
  set after_high -1e9
  dict for {region window} $windows {
    lassign $window first last
    if {$region eq $latest} {
      set first [expr {$first - $delay}]
      set last  [expr {$last - $delay}]
    }
    set after_low  [expr {min($after_low, $first)}]
    set after_high [expr {max($after_high, $last)}]
  }
  if {$after_high - $after_low > $high - $low - 0.02} {
    break
  }
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  utl::info FLW 34 [format "ECO: %s branch one delay stage shorter (%.3f ns), spread %.3f to %.3f ns" \
                      $latest $delay [expr {$high - $low}] [expr {$after_high - $after_low}]]
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
lassign [::balance_spread [::balance_windows $sinks]] low high
set early 0
dict for {region names} $sinks {
  foreach name $names {
    if {[::balance_arrival $name] < $high - $skew_target} {
      set inst [$block findInst [file dirname $name]]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_early_${early}_buf -net_name clk_early_$early
      incr early
    }
  }
}
utl::info FLW 35 [format "ECO: %d sinks more than %.2f ns ahead of the latest (%.3f ns) buffered" $early $skew_target $high]

unset_case_analysis [get_ports test_mode]
