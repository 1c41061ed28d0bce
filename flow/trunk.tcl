# ============================================================================
# trunk.tcl  Planned clk_smp trunk ahead of the leaf trees
# ============================================================================
set block            [ord::get_db_block]
set dbu              [$block getDbUnitsPerMicron]
set ::trunk_block    $block
set ::trunk_dbu      $dbu
set ::trunk_step       450.0
set ::trunk_master     sg13g2_buf_16
set ::trunk_tap_master sg13g2_buf_8

# Clock nets are routed on Metal4 and Metal5 (flow/fastroute.tcl), so the
# tree and its balancing estimate their wires there
set_wire_rc -clock -layers {Metal4 Metal5}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc trunk_inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]
}

proc trunk_move {inst x y} {
  set master [$inst getMaster]
  set lx [expr {round($x * $::trunk_dbu - [$master getWidth] / 2.0)}]
  set ly [expr {round($y * $::trunk_dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
}

proc trunk_is_clock_cell {inst} {
  regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]
}

proc trunk_driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# Leaf sinks below a net, through buffers and clock gates
proc trunk_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[trunk_is_clock_cell $inst] && [[$term getMTerm] getName] in {A CLK}} {
      set below [trunk_driven_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[trunk_sinks $below]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc trunk_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [trunk_inst_xy $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

proc trunk_in_macro {x y} {
  foreach box $::trunk_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 5 && $x <= $x1 + 5 && $y >= $y0 - 5 && $y <= $y1 + 5} {
      return 1
    }
  }
  return 0
}

# Points every trunk_step along an L from (x0,y0) to (x1,y1), the end
# included. The leg order that keeps every point off the macros is taken.
proc trunk_path {x0 y0 x1 y1} {
  foreach order {xy yx} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set points {}
    set clear 1
    for {set i 1} {$i <= $count} {incr i} {
      set d [expr {$length * $i / $count}]
      if {$order eq "xy"} {
        set first [expr {abs($x1 - $x0)}]
        if {$d <= $first} {
          set x [expr {$x0 + ($x1 > $x0 ? $d : -$d)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $first)}]
        }
      } else {
        set first [expr {abs($y1 - $y0)}]
        if {$d <= $first} {
          set x $x0
          set y [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]
        } else {
          set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($d - $first)}]
          set y $y1
        }
      }
      if {[trunk_in_macro $x $y]} {
        set clear 0
      }
      lappend points [list $x $y]
    }
    if {$clear} {
      return $points
    }
  }
  utl::error FLW 11 "no trunk path clear of macros from ($x0,$y0) to ($x1,$y1)"
}

# A buffer at (x,y) driven by net, taking over the given load terms
proc trunk_buffer {name master x y net loads} {
  set inst [odb::dbInst_create $::trunk_block [[ord::get_db] findMaster $master] ${name}_buf]
  set out [odb::dbNet_create $::trunk_block $name]
  $out setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  trunk_move $inst $x $y
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $out
  return $out
}

# A chain of buffers from the driver of net along a path to one load term
proc trunk_chain {name net path load} {
  set i 0
  foreach point $path {
    incr i
    set net [trunk_buffer ${name}_$i $::trunk_master {*}$point $net [list $load]]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Root, gates and sinks by query
# ----------------------------------------------------------------------------
set ::trunk_insts {}
set ::trunk_nets  {}

set ::trunk_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set clk_pin [$block findBTerm clk_smp]
set mux {}
foreach term [[$clk_pin getNet] getITerms] {
  if {[regexp {^sg13g2_mux2_} [[[$term getInst] getMaster] getName]]} {
    set mux [$term getInst]
  }
}
if {$mux eq {}} {
  utl::error FLW 12 "no scan multiplexer on clk_smp"
}
set root [trunk_driven_net $mux]
$root rename clk_smp_root

set regions {front spectral tracking estimator}
array set gate {}
foreach term [$root getITerms] {
  set inst [$term getInst]
  if {[regexp {^u_cg_([a-z]+)[./]} [$inst getName] -> region] && $region in $regions} {
    set gate($region) $inst
  }
}
foreach region $regions {
  if {![info exists gate($region)]} {
    utl::error FLW 13 "regional gate u_cg_$region not found on [$root getName]"
  }
}

set aon_loads {}
foreach term [$root getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && $inst ne $mux && [lsearch -exact [array get gate] $inst] < 0} {
    lappend aon_loads $term
  }
}

# ----------------------------------------------------------------------------
# Scan multiplexer at the pin
# ----------------------------------------------------------------------------
set pin_box [[lindex [$clk_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set top_y [expr {[$core yMax] / double($dbu) - 6.0}]
trunk_move $mux $pin_x $top_y
lappend ::trunk_insts $mux

# ----------------------------------------------------------------------------
# clk_scan port buffer
# ----------------------------------------------------------------------------
# clk_scan feeds both root multiplexers through one buffer at its pin
set scan_pin [$block findBTerm clk_scan]
set scan_box [[lindex [$scan_pin getBPins] 0] getBBox]
set scan_x [expr {min(max(([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu, [$core xMin] / double($dbu) + 8.0), [$core xMax] / double($dbu) - 8.0)}]
set scan_y [expr {min(max(([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu) + 8.0), [$core yMax] / double($dbu) - 16.0)}]
set scan_loads {}
foreach term [[$scan_pin getNet] getITerms] {
  if {[$term isInputSignal]} {
    lappend scan_loads $term
  }
}
trunk_buffer clk_scan_port $::trunk_master $scan_x $scan_y [$scan_pin getNet] $scan_loads

# ----------------------------------------------------------------------------
# Tap positions
# ----------------------------------------------------------------------------
# Each gate goes to the centroid of its sinks, drawn a quarter of the way
# toward the pin, where its leaf tree and its trunk branch are shortest
set pull 0.25
foreach region $regions {
  lassign [trunk_centroid [trunk_sinks [trunk_driven_net $gate($region)]]] cx cy
  set tap($region) [list [expr {$cx + $pull * ($pin_x - $cx)}] [expr {$cy + $pull * ($top_y - $cy)}]]
}

# The tracking gate sits above the gap between the two cross-spectrum banks
# that its tree clocks, just clear of their pin row
set banks {}
foreach inst [trunk_sinks [trunk_driven_net $gate(tracking)]] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 17 "[llength $banks] cross-spectrum banks found below u_cg_tracking"
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [list [[lindex $banks 0] getBBox] [[lindex $banks 1] getBBox]]]
lassign $boxes west east
set gap_x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set gap_y [expr {max([$west yMax], [$east yMax]) / double($dbu) + 20.0}]
set tap(tracking) [list $gap_x $gap_y]

set aon_sinks {}
foreach term $aon_loads {
  lappend aon_sinks [$term getInst]
}
set tap(always_on) [trunk_centroid $aon_sinks]

# ----------------------------------------------------------------------------
# Pin buffer, spine and hub
# ----------------------------------------------------------------------------
# The hub sits on the spine at the median height of the taps
set heights [lsort -real [lmap region [array names tap] {lindex $tap($region) 1}]]
set hub [list $pin_x [lindex $heights [expr {[llength $heights] / 2}]]]

set tap_terms {}
foreach region $regions {
  lappend tap_terms [$gate($region) findITerm CLK]
}

# The always-on sinks leave the root for their own tap buffer
set aon_net [trunk_buffer clk_aon_tap $::trunk_tap_master {*}$tap(always_on) $root $aon_loads]
set aon_buffer [lindex $::trunk_insts end]
$aon_net rename clk_aon
lappend tap_terms [$aon_buffer findITerm A]

set trunk [trunk_buffer clk_trunk_pin $::trunk_master $pin_x [expr {$top_y - 8.0}] $root $tap_terms]
set spine [trunk_path $pin_x [expr {$top_y - 8.0}] {*}$hub]
set i 0
foreach point $spine {
  incr i
  set trunk [trunk_buffer clk_trunk_spine_$i $::trunk_master {*}$point $trunk $tap_terms]
}

# ----------------------------------------------------------------------------
# Branches to the taps
# ----------------------------------------------------------------------------
# Each branch starts with its own buffer at the hub, ahead of which the
# balancing step adds delay
foreach region [concat $regions always_on] term $tap_terms {
  set branch [trunk_buffer clk_trunk_${region}_0 $::trunk_master {*}$hub $trunk [list $term]]
  lassign $tap($region) tx ty
  set path [trunk_path {*}$hub $tx $ty]
  set branch [trunk_chain clk_trunk_$region $branch [lrange $path 0 end-1] $term]
  if {$region ne "always_on"} {
    trunk_move $gate($region) $tx $ty
    lappend ::trunk_insts $gate($region)
  } else {
    trunk_move $aon_buffer $tx $ty
  }
  utl::info FLW 14 [format "trunk branch %-9s tap at (%7.1f, %7.1f), %d buffers" $region $tx $ty [expr {[llength $path]}]]
}

# ----------------------------------------------------------------------------
# Gate output buffers
# ----------------------------------------------------------------------------
# A strong buffer abuts each gate, because sg13g2_slgcp_1 alone gave a 0.6 ns
# slew into the root of its leaf tree
foreach region $regions {
  set gated [trunk_driven_net $gate($region)]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate($region) findITerm GCLK]]
  lassign $tap($region) tx ty
  set leaf [trunk_buffer clk_${region}_tap $::trunk_master [expr {$tx - 8.0}] $ty $gated $loads]
  set ::trunk_leaf($region) $leaf
}

# ----------------------------------------------------------------------------
# Enable registers beside their gates
# ----------------------------------------------------------------------------
foreach region $regions {
  set gate_term [$gate($region) findITerm GATE]
  set enable_net [$gate_term getNet]
  set enable {}
  foreach term [$enable_net getITerms] {
    if {[$term isOutputSignal]} {
      set enable [$term getInst]
    }
  }
  if {$enable eq {} || ![string match "en_${region}_q*" [$enable getName]]} {
    utl::error FLW 15 "enable register of u_cg_$region not found"
  }
  lassign $tap($region) tx ty
  trunk_move $enable [expr {$tx + 12.0}] $ty
}

# ----------------------------------------------------------------------------
# Legalize, then hold the trunk (FIRM is DEF FIXED)
# ----------------------------------------------------------------------------
detailed_placement
foreach inst $::trunk_insts {
  $inst setPlacementStatus FIRM
}
global_connect

# Double width and spacing on the upper layers. The rule sets no layer, so the
# trunk reaches Metal4 and Metal5 only where the router takes them.
create_ndr -name clk_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [concat $root $::trunk_nets] {
  if {[string match clk_trunk_* [$net getName]] || $net eq $root} {
    assign_ndr -ndr clk_trunk -net [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Every net below a tap gets its own tree, the fine-grain gates' outputs
# included. The flags are repeated here because CTS_ARGS replaces the flow's.
set leaf_nets [list clk_aon]
foreach region $regions {
  lappend leaf_nets [$::trunk_leaf($region) getName]
}
foreach region $regions {
  foreach term [$::trunk_leaf($region) getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      lappend leaf_nets [[trunk_driven_net $inst] getName]
    }
  }
}
set ring_mux [[[$block findBTerm clk_ring] getNet] getITerms]
foreach term $ring_mux {
  if {[regexp {^sg13g2_mux2_} [[[$term getInst] getMaster] getName]]} {
    lappend leaf_nets [[trunk_driven_net [$term getInst]] getName]
  }
}
set ::trunk_leaf_nets $leaf_nets

# The SRAM clock pins are balanced as pins (-no_insertion_delay), because the
# targets count to the pin. The tree is built of sg13g2_buf_8 and
# sg13g2_buf_16, and flow/clock_sizing.tcl then sizes the leaf buffers to
# their clusters. Dummy loads are left out, since they were strong buffers
# that drove nothing (1.4 mW in release 1.0). Buffers 250 um apart took about
# 0.5 ns off the front tree against 100 um.
set ::env(CTS_ARGS) [list \
  -clk_nets                      $leaf_nets \
  -buf_list                      {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                      sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -distance_between_buffers      250 \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets]
utl::info FLW 16 "leaf trees on [llength $leaf_nets] nets: $leaf_nets"
