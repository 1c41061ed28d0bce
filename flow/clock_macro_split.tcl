# ============================================================================
# clock_macro_split.tcl  Clock loads beyond an SRAM on a buffer of their own
# ============================================================================
# A macro blocks every vertical layer, so a tree net whose driver lies on one
# side of an SRAM and some loads on the other runs round the SRAM's end. Where
# such a load sees more than 0.16 ns at slow (about 130 ps at typical), the
# loads beyond the SRAM get a buffer of their own at its open end (route-4:
# 162 ps at typical on u_fir.window_q[4][1], fed from below the stage-1 delay).
# ::split_slew sets that limit. The tree round sets it to 0, since the
# placement estimate does not see the way round the SRAM: at base-22's tree,
# clknet_7_43_0_clk_front_tap showed 0.075 ns at its far loads, after routing
# 0.216 ns, and the ECO's split then put a buffer stage ahead of 12 front
# leaves after the branches were balanced (0.25 ns later, skew 0.531 ns).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix [expr {[info exists ::split_prefix] ? $::split_prefix : "clk_macro"}]
set limit  [expr {[info exists ::split_slew] ? $::split_slew : 0.16}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc ::eco_point {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$term getInst] getLocation]
}

set core [$block getCoreArea]
set core_east  [expr {[$core xMax] / double($dbu) - 10.0}]
set core_south [expr {[$core yMin] / double($dbu) + 10.0}]
set core_north [expr {[$core yMax] / double($dbu) - 10.0}]
set split 0
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  lassign [::eco_point [lindex $drivers 0]] driver_x driver_y
  foreach macro $macros {
    set box [$macro getBBox]
    if {$driver_x <= [$box xMin] || $driver_x >= [$box xMax]} {
      continue
    }
    set below [expr {$driver_y < [$box yMin]}]
    if {!$below && $driver_y < [$box yMax]} {
      continue
    }
    set far {}
    set far_terms {}
    set worst 0.0
    foreach term $loads {
      lassign [::eco_point $term] x y
      if {$x <= [$box xMin] || $x >= [$box xMax]} {
        continue
      }
      if {($below && $y >= [$box yMax]) || (!$below && $y < [$box yMin])} {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        lappend far $pin
        lappend far_terms $term
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$far eq {} || $worst <= $limit} {
      continue
    }
    # An SRAM flush with the core's east edge is passed at its west end
    set x [expr {[$box xMax] / double($dbu) + 20.0}]
    if {$x > $core_east} {
      set x [expr {[$box xMin] / double($dbu) - 20.0}]
    }
    set y [expr {$below ? [$box yMax] / double($dbu) + 20.0 : [$box yMin] / double($dbu) - 20.0}]
    set y [expr {min(max($y, $core_south), $core_north)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location [list $x $y] \
      -buffer_name ${prefix}_buf_$split -net_name ${prefix}_net_$split

    # The new buffer is fed from the tree node above that lies nearest its
    # place, since the net's own driver may sit far along the SRAM's other
    # side (final-21: the buffer at the stage-1 delay's east end was fed from
    # x 207 um, and its leaves in the pocket west of it came 0.19 ns after
    # every other front leaf)
    # insert_buffer appends a number to the name, so the buffer is found as
    # the new driver of the far loads
    set new_buffer [[[[lindex $far_terms 0] getNet] getFirstOutput] getInst]
    set best_net $net
    set best_distance [expr {abs($driver_x - $x * $dbu) + abs($driver_y - $y * $dbu)}]
    set upper [[lindex $drivers 0] getInst]
    for {set depth 0} {$depth < 12} {incr depth} {
      if {![string match *buf* [[$upper getMaster] getName]]} {
        break
      }
      set input [[$upper findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        break
      }
      set upper [[$input getFirstOutput] getInst]
      if {![string match *buf* [[$upper getMaster] getName]] || [$input getITermCount] >= 8} {
        continue
      }
      lassign [$upper getLocation] ux uy
      set distance [expr {abs($ux - $x * $dbu) + abs($uy - $y * $dbu)}]
      if {$distance < $best_distance} {
        set best_net $input
        set best_distance $distance
      }
    }
    if {$best_net ne $net} {
      lappend feeds [list $new_buffer $best_net]
    }
    utl::info FLW 32 "ECO: [$net getName] round [$macro getName], [llength $far] loads at up to [format %.3f $worst] ns behind ${prefix}_buf_$split"
    incr split
  }
}

# The feeds change after the last timing query, since odb edits leave the
# parasitics of the loop's nets out of date; the caller estimates them again
if {![info exists ::split_refeed] || !$::split_refeed} {
  set feeds {}
}
foreach feed $feeds {
  lassign $feed buffer net
  set entry [$buffer findITerm A]
  $entry disconnect
  $entry connect $net
  utl::info FLW 33 "[$buffer getName] fed from [$net getName] instead"
}
