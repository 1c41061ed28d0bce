# ============================================================================
# eco_balance.tcl  clk_smp balance on sign-off's extraction
# ============================================================================
# Sourced by eco.tcl in every ECO round, after the clock split round the
# SRAMs. The tree was balanced on placement estimates, and routing moves
# leaves: base-22's extraction spread its clk_smp sinks over 0.458 ns at slow,
# where the tree's estimate gave 0.373 ns, since leaves routed round SRAMs
# came up to 0.13 ns later. Here a delay stage of the latest branch is taken
# out while that narrows the spread; then each leaf buffer whose sinks come
# more than skew_target ahead of the latest sink gets sg13g2_buf_2 stages
# ahead of it, one at a time, while its own latest sink stays below the latest
# overall; a sink still early after that gets a buffer of its own. The target
# leaves 0.15 ns of the 0.5 ns limit for the round's rerouting and for the new
# nets, which have no extracted parasitics here (on base-22's extraction, 39
# leaves and 53 stages).
set skew_target 0.35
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
# Early leaves
# ----------------------------------------------------------------------------
# The leaf net of each sink, with its driver; trunk buffers (FIRM) and the
# regional gates are not leaves
proc ::balance_leaves {sinks} {
  global block
  set leaves [dict create]
  dict for {region names} $sinks {
    foreach name $names {
      set term [[$block findInst [file dirname $name]] findITerm [file tail $name]]
      dict lappend leaves [[$term getNet] getName] $name
    }
  }
  return $leaves
}

proc ::balance_times {names} {
  lsort -real [lmap name $names {::balance_arrival $name}]
}

lassign [::balance_spread [::balance_windows $sinks]] low high
utl::info FLW 38 [format "ECO: clk_smp sinks from %.3f to %.3f ns at slow, spread %.3f ns" $low $high [expr {$high - $low}]]
set trims 0
set trimmed_leaves 0
dict for {net_name names} [::balance_leaves $sinks] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]] || [$leaf getPlacementStatus] eq "FIRM"} {
    continue
  }
  set times [::balance_times $names]
  if {[lindex $times 0] >= $high - $skew_target} {
    continue
  }
  lassign [$leaf getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set stages 0
  while {[lindex $times 0] < $high - $skew_target && $stages < 6} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$leaf getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_eco_trim_${trims}_buf -net_name clk_eco_trim_$trims
    set trim [[[$leaf findITerm A] getNet] getFirstOutput]
    set after [::balance_times $names]
    # A stage that would bring the leaf's latest sink past the latest overall
    # is taken out again
    if {[lindex $after end] > $high - 0.02} {
      set trim_inst [$trim getInst]
      set above [[$trim_inst findITerm A] getNet]
      set below [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $above
      odb::dbInst_destroy $trim_inst
      odb::dbNet_destroy $below
      break
    }
    set times $after
    incr stages
    incr trims
  }
  if {$stages > 0} {
    incr trimmed_leaves
  }
}
utl::info FLW 39 [format "ECO: %d sg13g2_buf_2 stages ahead of %d early leaves" $trims $trimmed_leaves]

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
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
lassign [::balance_spread [::balance_windows $sinks]] low high
utl::info FLW 35 [format "ECO: %d sinks still more than %.2f ns ahead of the latest buffered; spread %.3f ns before routing" \
                    $early $skew_target [expr {$high - $low}]]

unset_case_analysis [get_ports test_mode]
