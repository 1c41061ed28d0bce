# ============================================================================
# clock_sizing.tcl  Leaf tree buffers sized to their loads
# ============================================================================
# The tree builder sizes every buffer of a tree alike. Here each leaf buffer
# gets the smallest cell whose sinks see at most 130 ps at the slow corner,
# so a cluster of flops within a short diameter gets
# a small cell and a net round a macro a strong one. The levels above keep
# sg13g2_buf_16, because their delay adds up along the tree's depth and they
# are few (sg13g2_buf_8 there added 0.16 ns of insertion at slow in the tree trials). The trunk
# (FIRM) and the gates are left alone. Balancing moves fine-grain gates onto
# upper tree nets, so a second pass after it only sizes up, where a net's loads
# have come to see more than 130 ps.
set ::sizing_block       [ord::get_db_block]
set ::sizing_cells       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::sizing_upper_cells {sg13g2_buf_16}
set ::sizing_leaf_slew   0.130
set ::sizing_upper_slew  0.130

proc sizing_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

proc sizing_worst_load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Tree buffers and their height above the sinks
# ----------------------------------------------------------------------------
proc sizing_height {name} {
  if {[info exists ::sizing_height($name)]} {
    return $::sizing_height($name)
  }
  set height 0
  set inst [$::sizing_block findInst $name]
  foreach term [[[sizing_output $inst] getNet] getITerms] {
    set load [[$term getInst] getName]
    if {[$term isInputSignal] && [info exists ::sizing_member($load)]} {
      set height [expr {max($height, [sizing_height $load] + 1)}]
    }
  }
  set ::sizing_height($name) $height
  return $height
}

# ----------------------------------------------------------------------------
# Smallest cell that meets the slew, from the sinks upward
# ----------------------------------------------------------------------------
# Mode all tries every cell from the smallest, mode up only the current cell
# and those above it
proc sizing_run {mode} {
  array unset ::sizing_member
  array unset ::sizing_height
  foreach inst [$::sizing_block getInsts] {
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      set out [sizing_output $inst]
      if {$out ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
        set ::sizing_member([$inst getName]) 1
      }
    }
  }
  set order [lsort -command {apply {{a b} {expr {[sizing_height $a] - [sizing_height $b]}}}} [array names ::sizing_member]]

  foreach cell $::sizing_cells {
    set count($cell) 0
  }
  set changed 0
  foreach name $order {
    set inst [$::sizing_block findInst $name]
    set net [[sizing_output $inst] getNet]
    set slew [expr {[sizing_height $name] == 0 ? $::sizing_leaf_slew : $::sizing_upper_slew}]
    set current [[$inst getMaster] getName]
    set cells [expr {[sizing_height $name] == 0 ? $::sizing_cells : $::sizing_upper_cells}]
    if {[lsearch -exact $cells $current] < 0 && $mode eq "up"} {
      set cells [concat $current $cells]
    }
    if {$mode eq "up"} {
      set cells [lrange $cells [lsearch -exact $cells $current] end]
    }
    set chosen [lindex $cells end]
    foreach cell $cells {
      replace_cell [get_cells $name] $cell
      if {[sizing_worst_load_slew $net] <= $slew} {
        set chosen $cell
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell [get_cells $name] $chosen
    }
    if {$chosen ne $current} {
      incr changed
    }
    if {[info exists count($chosen)]} {
      incr count($chosen)
    }
  }
  utl::info FLW 40 [format "clock buffers sized (%s) for %.0f ps at the leaves and %.0f ps above, at slow, %d changed: %s" \
    $mode [expr {1e3 * $::sizing_leaf_slew}] [expr {1e3 * $::sizing_upper_slew}] $changed \
    [join [lmap cell $::sizing_cells {format {%s %d} $cell $count($cell)}] {, }]]
}
