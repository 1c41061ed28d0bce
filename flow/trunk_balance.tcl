# ============================================================================
# trunk_balance.tcl  Balancing of the clk_smp branches after the leaf trees
# ============================================================================
# The flow sources this file inside a procedure
global balance_tree balance_fine balance_sinks balance_fine_sinks balance_wide

set block [ord::get_db_block]
set ::balance_block $block
set ::balance_dbu   [$block getDbUnitsPerMicron]
set ::balance_regions {front spectral tracking estimator always_on}

# Wire delay allowed per um when a pin is moved to another tree net
set ::balance_wire_ns_per_um 0.0002

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc balance_arrival {term} {
  get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise
}

proc balance_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::balance_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::balance_dbu}]
}

proc balance_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc balance_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

proc balance_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $values]}
}

proc balance_retime {} {
  estimate_parasitics -placement
}

# Trace the clk_smp network. Per region: the tree buffers (not those below a
# fine-grain gate), the fine-grain gates and every sink term.
proc balance_trace {} {
  global balance_tree balance_fine balance_sinks balance_fine_sinks balance_wide
  array unset balance_tree
  array unset balance_fine
  array unset balance_sinks
  array unset balance_fine_sinks
  set balance_wide {}
  set pending [list [list [[$::balance_block findBTerm clk_smp] getNet] always_on {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region fine
    set loads [balance_loads $net]
    if {[llength $loads] > 8} {
      lappend balance_wide $net
    }
    foreach term $loads {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|mux2|s?lgcp)_} $master] && [[$term getMTerm] getName] in {A A0 A1 CLK}} {
        set below_region $region
        set below_fine $fine
        if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> name] && $name in $::balance_regions} {
          set below_region $name
        } elseif {[regexp {lgcp} $master]} {
          set below_fine $inst
          lappend balance_fine($region) $inst
        } elseif {$fine eq {}} {
          lappend balance_tree($region) $inst
        }
        set out [balance_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $below_region $below_fine]
        }
      } else {
        lappend balance_sinks($region) $term
        if {$fine ne {}} {
          lappend balance_fine_sinks([$fine getName]) $term
        }
      }
    }
  }
}

proc balance_new_buffer {name master x y} {
  set inst [odb::dbInst_create $::balance_block [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $::balance_dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
                    [expr {round($y * $::balance_dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend ::balance_insts $inst
  return $inst
}

# Remove buffers left without loads, up the tree
proc balance_prune {net} {
  while {$net ne "NULL" && [llength [balance_loads $net]] == 0} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

set ::balance_insts {}
set_propagated_clock [all_clocks]

# The flow's constraints leave the mode pins free, and the input delay on
# test_mode then reaches every sink through the root multiplexer's select.
# The functional mode is held while balancing, and the caller reads its
# constraints again afterwards.
set mode_pins [get_ports {test_mode scan_en clk_scan}]
set_case_analysis 0 $mode_pins
balance_retime

# ----------------------------------------------------------------------------
# Wide clock nets
# ----------------------------------------------------------------------------
# The tree builder can leave 16 loads on the root of a small tree. The loads
# are split by position under new buffers, so that all of them keep one depth.
balance_trace
set count 0
foreach net $balance_wide {
  set loads [lsort -real -command {apply {{a b} {expr {[lindex [balance_xy [$a getInst]] 0] < [lindex [balance_xy [$b getInst]] 0] ? -1 : 1}}}} [balance_loads $net]]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set i 0} {$i < [llength $loads]} {incr i $size} {
    set group [lrange $loads $i [expr {$i + $size - 1}]]
    set sx 0.0
    set sy 0.0
    foreach term $group {
      lassign [balance_xy [$term getInst]] x y
      set sx [expr {$sx + $x / [llength $group]}]
      set sy [expr {$sy + $y / [llength $group]}]
    }
    incr count
    set inst [balance_new_buffer clk_split_${count}_buf sg13g2_buf_16 $sx $sy]
    set out [odb::dbNet_create $::balance_block clk_split_$count]
    $out setSigType CLOCK
    foreach term $group {
      $term disconnect
      $term connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
  }
}
utl::info FLW 21 "[llength $balance_wide] clock nets above fanout 8 split"

# ----------------------------------------------------------------------------
# Fine-grain gates
# ----------------------------------------------------------------------------
# A fine-grain gate is a sink of its regional tree, so its own registers come
# a gate and a tree later than the rest. Its clock pin is fed by a new buffer
# beside the tree buffer whose arrival puts its registers at the region's mean.
# The buffer keeps the long wire off the tree's own net.
set ::balance_feed_ns 0.15
set feeds 0
for {set pass 1} {$pass <= 2} {incr pass} {
  balance_retime
  balance_trace
  set fine_names {}
  foreach region [array names balance_fine] {
    foreach fine_gate $balance_fine($region) {
      lappend fine_names [list $region [$fine_gate getName]]
    }
  }
  foreach item $fine_names {
    lassign $item region fine_name
    balance_trace
    set fine_gate [$::balance_block findInst $fine_name]
    set direct {}
    foreach term $balance_sinks($region) {
      if {![regexp {lgcp} [[[$term getInst] getMaster] getName]]} {
        lappend direct $term
      }
    }
    set plain {}
    foreach term $direct {
      set skip 0
      foreach other $balance_fine($region) {
        if {[lsearch -exact $balance_fine_sinks([$other getName]) $term] >= 0} {
          set skip 1
          break
        }
      }
      if {!$skip} {
        lappend plain [balance_arrival $term]
      }
    }
    set target [balance_mean $plain]
    set clock [$fine_gate findITerm CLK]
    set now [balance_arrival $clock]
    set lag [expr {[balance_mean [lmap term $balance_fine_sinks([$fine_gate getName]) {balance_arrival $term}]] - $now}]
    set wanted [expr {$target - $lag}]
    lassign [balance_xy $fine_gate] gx gy
    set best {}
    set best_error [expr {abs($now - $wanted)}]
    foreach buffer $balance_tree($region) {
      set out [balance_output $buffer]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [$out getNet] eq [$clock getNet] ||
          [llength [balance_loads [$out getNet]]] >= 8} {
        continue
      }
      lassign [balance_xy $buffer] bx by
      set estimate [expr {[balance_arrival $out] + $::balance_feed_ns + $::balance_wire_ns_per_um * (abs($bx - $gx) + abs($by - $gy))}]
      if {abs($estimate - $wanted) < $best_error - 0.03} {
        set best $buffer
        set best_error [expr {abs($estimate - $wanted)}]
      }
    }
    if {$best ne {}} {
      incr feeds
      lassign [balance_xy $best] bx by
      set feed [balance_new_buffer clk_fine_feed_${feeds}_buf sg13g2_buf_8 $bx $by]
      set feed_net [odb::dbNet_create $::balance_block clk_fine_feed_$feeds]
      $feed_net setSigType CLOCK
      set old [$clock getNet]
      $clock disconnect
      $clock connect $feed_net
      [$feed findITerm A] connect [[balance_output $best] getNet]
      [$feed findITerm X] connect $feed_net
      balance_prune $old
      utl::info FLW 22 [format "pass %d: %s (%s) fed from %s, wanted %.3f ns, lag %.3f ns" \
                          $pass $fine_name $region [[[balance_output $best] getNet] getName] $wanted $lag]
    }
  }
}

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------
# Buffers ahead of each branch's first trunk buffer, at the hub, bring the
# latest sink of every region to the latest sink overall. The skew is then the
# widest region's spread, and the insertion delay is not raised.
proc balance_windows {} {
  global balance_sinks
  balance_retime
  balance_trace
  set windows {}
  foreach region $::balance_regions {
    set times [lsort -real [lmap term $balance_sinks($region) {balance_arrival $term}]]
    dict set windows $region [list [lindex $times 0] [lindex $times end]]
  }
  return $windows
}

proc balance_entry {region} {
  set block $::balance_block
  if {$region eq "always_on"} {
    set inst [$block findInst clk_aon_tap_buf]
    set term [$inst findITerm A]
  } else {
    set term {}
    foreach inst [$block getInsts] {
      if {[regexp "^u_cg_${region}\[./\]" [$inst getName]] && [regexp {lgcp} [[$inst getMaster] getName]]} {
        set term [$inst findITerm CLK]
      }
    }
  }
  # Up the branch to the first net that other branches share
  while {[llength [balance_loads [$term getNet]]] == 1} {
    set driver {}
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set term [$driver findITerm A]
  }
  return $term
}

set windows [balance_windows]
set latest 0.0
foreach region $::balance_regions {
  lassign [dict get $windows $region] low high($region)
  set latest [expr {max($latest, $high($region))}]
}
foreach region $::balance_regions {
  set needed [expr {$latest - $high($region)}]
  set entry [balance_entry $region]
  lassign [balance_xy [$entry getInst]] ex ey
  set start [balance_arrival $entry]
  set added 0.0
  set stage 0
  while {$needed - $added > 0.06} {
    incr stage
    set inst [balance_new_buffer clk_trunk_${region}_delay_${stage}_buf sg13g2_buf_8 $ex $ey]
    set out [odb::dbNet_create $::balance_block clk_trunk_${region}_delay_$stage]
    $out setSigType CLOCK
    set above [$entry getNet]
    $entry disconnect
    $entry connect $out
    [$inst findITerm A] connect $above
    [$inst findITerm X] connect $out
    balance_retime
    set added [expr {[balance_arrival $entry] - $start}]
  }
  utl::info FLW 23 [format "branch %-9s latest sink %.3f ns, %d delay buffers, %.3f ns added of %.3f" \
                      $region $high($region) $stage $added $needed]
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The leaf trees leave up to 0.45 ns between their clusters. Each leaf buffer
# whose registers all come early gets buffers ahead of it, as long as its
# latest register stays below the latest sink overall. A trim buffer drives
# one buffer input, so sg13g2_buf_2 serves: release 2.0's first run (final-20)
# trimmed 661 leaves with sg13g2_buf_8, which drew 6.48 mW of the workload's
# 79.74 mW.
set ::balance_trim 0.30
for {set pass 1} {$pass <= 2} {incr pass} {
  balance_retime
  balance_trace
  set latest 0.0
  set leaves [dict create]
  foreach region $::balance_regions {
    foreach term $balance_sinks($region) {
      set time [balance_arrival $term]
      set latest [expr {max($latest, $time)}]
      dict lappend leaves [[$term getNet] getName] $time
    }
  }
  set step [expr {$pass == 1 ? 0.10 : 0.07}]
  set trimmed 0
  dict for {name times} $leaves {
    set net [$::balance_block findNet $name]
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] ||
        [$driver getPlacementStatus] eq "FIRM"} {
      continue
    }
    set times [lsort -real $times]
    set room [expr {$latest - [lindex $times end]}]
    set want [expr {$latest - $::balance_trim - [lindex $times 0]}]
    set stages [expr {int(floor(min($room, $want) / $step))}]
    lassign [balance_xy $driver] dx dy
    for {set i 0} {$i < $stages} {incr i} {
      incr trimmed
      set inst [balance_new_buffer clk_trim_${pass}_${trimmed}_buf sg13g2_buf_2 $dx $dy]
      set out [odb::dbNet_create $::balance_block clk_trim_${pass}_$trimmed]
      $out setSigType CLOCK
      set entry [$driver findITerm A]
      set above [$entry getNet]
      $entry disconnect
      $entry connect $out
      [$inst findITerm A] connect $above
      [$inst findITerm X] connect $out
    }
  }
  utl::info FLW 24 "pass $pass: $trimmed buffers ahead of early leaves"
}

# ----------------------------------------------------------------------------
# Legalize the new buffers
# ----------------------------------------------------------------------------
detailed_placement
foreach inst $::balance_insts {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    assign_ndr -ndr clk_trunk -net [[[$inst findITerm X] getNet] getName]
  }
}
global_connect
unset_case_analysis $mode_pins
balance_retime
