# ============================================================================
# ring_balance.tcl  clk_ring tree fanout and insertion after the trees
# ============================================================================
# Sourced by cts_post.tcl after trunk_balance.tcl, whose procedures it uses
global balance_sinks
set block [ord::get_db_block]

proc ring_sinks {net} {
  set sinks {}
  foreach term [balance_loads $net] {
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set out [balance_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[ring_sinks [$out getNet]]
      }
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

proc ring_wide_nets {net} {
  set wide {}
  set loads [balance_loads $net]
  if {[llength $loads] > 8} {
    lappend wide $net
  }
  foreach term $loads {
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set out [balance_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend wide {*}[ring_wide_nets [$out getNet]]
      }
    }
  }
  return $wide
}

# ----------------------------------------------------------------------------
# Ring root
# ----------------------------------------------------------------------------
set ring_mux {}
foreach term [[[$block findBTerm clk_ring] getNet] getITerms] {
  if {[regexp {^sg13g2_mux2_} [[[$term getInst] getMaster] getName]]} {
    set ring_mux [$term getInst]
  }
}
if {$ring_mux eq {}} {
  utl::error FLW 41 "no scan multiplexer on clk_ring"
}
set ring_root [[balance_output $ring_mux] getNet]

# ----------------------------------------------------------------------------
# Wide nets
# ----------------------------------------------------------------------------
# The tree builder left 32 loads on the root buffer of this small tree. The
# loads of each wide net are split by position under new buffers.
set ring_split 0
foreach net [ring_wide_nets $ring_root] {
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
    incr ring_split
    set inst [balance_new_buffer clk_ring_split_${ring_split}_buf sg13g2_buf_8 $sx $sy]
    set out [odb::dbNet_create $block clk_ring_split_$ring_split]
    $out setSigType CLOCK
    foreach term $group {
      $term disconnect
      $term connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
  }
}
utl::info FLW 42 "$ring_split buffers added below wide clk_ring nets"

# ----------------------------------------------------------------------------
# Insertion matched to the clk_smp tree
# ----------------------------------------------------------------------------
# In shift, clk_scan clocks both trees, and the port registers on the short
# ring tree clocked 1.4 ns before the rest. Delay at the ring multiplexer's
# output brings the mean of the ring sinks to the mean of the clk_smp sinks,
# with clk_scan selected as in shift. Func is unaffected, since the ring
# ports are timed against the ring tree's own mean arrival and the clk_smp
# crossings ignore clock latency.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports clk_scan]
set_case_analysis 1 $mode_pins
balance_retime
balance_trace
set smp_times {}
foreach region $::balance_regions {
  foreach term $balance_sinks($region) {
    lappend smp_times [balance_arrival $term]
  }
}
set target [balance_mean $smp_times]
set ring_terms [ring_sinks $ring_root]
set start [balance_mean [lmap term $ring_terms {balance_arrival $term}]]
lassign [balance_xy $ring_mux] mx my
set stage 0
set added 0.0
while {$target - $start - $added > 0.05 && $stage < 40} {
  incr stage
  set master [expr {$target - $start - $added > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  set inst [balance_new_buffer clk_ring_delay_${stage}_buf $master $mx $my]
  set out [odb::dbNet_create $block clk_ring_delay_$stage]
  $out setSigType CLOCK
  set mux_out [balance_output $ring_mux]
  set above [$mux_out getNet]
  foreach term [balance_loads $above] {
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $above
  [$inst findITerm X] connect $out
  balance_retime
  set added [expr {[balance_mean [lmap term $ring_terms {balance_arrival $term}]] - $start}]
}
utl::info FLW 43 [format "clk_ring tree: mean sink %.3f ns, clk_smp tree mean %.3f ns, %d delay stages, %.3f ns added" \
                    $start $target $stage $added]

detailed_placement
global_connect
unset_case_analysis $mode_pins
balance_retime
