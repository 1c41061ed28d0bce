# ============================================================================
# decap.tcl  Decoupling cells ahead of detailed routing
# ============================================================================
# Sourced after the antenna repair on the global routes, by the flow's hook
# and by an ECO round when SBS_DECAP_TCL names it. remove_fillers takes the
# decaps out again at the start of an ECO round, so each round places its own.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set decap_large [[ord::get_db] findMaster sg13g2_decap_8]
set decap_small [[ord::get_db] findMaster sg13g2_decap_4]
set diode       [[ord::get_db] findMaster sg13g2_antennanp]

# Small-signal capacitance between VDD and VSS in fF, from the cells'
# transistor netlist simulated with the kit's PSP models at typical (1.20 V,
# 25 C); see the run record "Decoupling cells before detailed routing",
# section 3
set cap_fF [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]

# ----------------------------------------------------------------------------
# Rows and occupied spans
# ----------------------------------------------------------------------------
set rows        [$block getRows]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set row_base    [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set large_sites [expr {[$decap_large getWidth] / $site_width}]
set small_sites [expr {[$decap_small getWidth] / $site_width}]

# A gap keeps one diode's width (3 sites) free, and a gap too short for that
# and a decap_4 stays empty. The antenna repair after detailed routing fixes
# every other cell and looks for a diode site within 25 sites either side of
# the gate's cell, so a free slot in each gap keeps the diodes beside their
# gates.
set reserve_sites [expr {([$diode getWidth] + $site_width - 1) / $site_width}]

array unset spans
proc ::decap_occupy {x_min y_min x_max y_max owner} {
  global spans row_base row_height
  set first [expr {int(floor(double($y_min - $row_base) / $row_height))}]
  set last  [expr {int(ceil(double($y_max - $row_base) / $row_height)) - 1}]
  for {set level $first} {$level <= $last} {incr level} {
    lappend spans($level) [list $x_min $x_max $owner]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  ::decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
}

# Rows stop a halo short of each SRAM. The halo is blocked here too, so that a
# row left inside it gets no decap.
set halo [expr {int(round($::env(SBS_MACRO_HALO) * $dbu))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    ::decap_occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] halo
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    ::decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
  }
}

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
set gaps {}
foreach row $rows {
  lassign [$row getOrigin] row_x row_y
  set level   [expr {($row_y - $row_base) / $row_height}]
  set spacing [$row getSpacing]
  set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
  set cursor  $row_x
  set left    ""
  set level_spans [expr {[info exists spans($level)] ? $spans($level) : {}}]
  foreach span [lsort -integer -index 0 [concat $level_spans [list [list $row_end $row_end ""]]]] {
    lassign $span x_min x_max owner
    if {$x_max <= $cursor} {
      if {$x_max == $cursor && $owner ne ""} {
        set left $owner
      }
      continue
    }
    if {$x_min > $cursor} {
      set first [expr {($cursor - $row_x + $spacing - 1) / $spacing}]
      set count [expr {([tcl::mathfunc::min $x_min $row_end] - $row_x) / $spacing - $first}]
      if {$count > 0} {
        lappend gaps [list $row $first $count $left $owner]
      }
    }
    set cursor [tcl::mathfunc::max $cursor $x_max]
    set left $owner
    if {$cursor >= $row_end} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock neighbourhood
# ----------------------------------------------------------------------------
# Cells that drive a clock net: trunk, tap and leaf buffers and the clock
# gates. A gap within 10 um of one along its row, or in the row above or
# below, counts as beside the tree.
set near_x [expr {10 * $dbu}]
array unset clock_cell
array unset clock_windows
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell($inst) 1
      set box [$inst getBBox]
      set level [expr {([$box yMin] - $row_base) / $row_height}]
      foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        lappend clock_windows($near) [list [expr {[$box xMin] - $near_x}] [expr {[$box xMax] + $near_x}]]
      }
      break
    }
  }
}

array unset inputs
proc ::decap_inputs {owner} {
  global inputs
  if {$owner in {"" halo blockage}} {
    return 0
  }
  if {![info exists inputs($owner)]} {
    set inputs($owner) 0
    foreach term [$owner getITerms] {
      if {[$term isInputSignal]} {
        incr inputs($owner)
      }
    }
  }
  return $inputs($owner)
}

# ----------------------------------------------------------------------------
# Order and packing
# ----------------------------------------------------------------------------
# Gaps beside the clock tree come first, then gaps beside an FFT cell, then
# the rest. Decaps are packed against a clock cell where the gap has one;
# elsewhere the free sites stay beside the neighbour with more inputs, where a
# diode for one of them lands first.
set ordered [dict create clock {} fft {} other {}]
foreach gap $gaps {
  lassign $gap row first count left right
  if {$count - $reserve_sites < $small_sites} {
    continue
  }
  set row_x   [lindex [$row getOrigin] 0]
  set spacing [$row getSpacing]
  set x_min   [expr {$row_x + $first * $spacing}]
  set x_max   [expr {$x_min + $count * $spacing}]
  set level   [expr {([lindex [$row getOrigin] 1] - $row_base) / $row_height}]

  set group other
  if {[info exists clock_windows($level)]} {
    foreach window $clock_windows($level) {
      if {[lindex $window 0] < $x_max && [lindex $window 1] > $x_min} {
        set group clock
        break
      }
    }
  }
  if {$group eq "other"} {
    foreach owner [list $left $right] {
      if {$owner ni {"" halo blockage} && [string match u_fft.* [$owner getName]]} {
        set group fft
      }
    }
  }

  if {$left ni {"" halo blockage} && [info exists clock_cell($left)]} {
    set side left
  } elseif {$right ni {"" halo blockage} && [info exists clock_cell($right)]} {
    set side right
  } elseif {[::decap_inputs $left] >= [::decap_inputs $right]} {
    set side right
  } else {
    set side left
  }
  dict lappend ordered $group [list $row $first $count $side]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set index 0
set placed [dict create clock 0 fft 0 other 0]
set masters_placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
foreach group {clock fft other} {
  foreach gap [dict get $ordered $group] {
    lassign $gap row first count side
    set usable  [expr {$count - $reserve_sites}]
    set masters [lrepeat [expr {$usable / $large_sites}] $decap_large]
    if {$usable % $large_sites >= $small_sites} {
      lappend masters $decap_small
    }
    set width 0
    foreach master $masters {
      incr width [expr {[$master getWidth] / $site_width}]
    }
    set site [expr {$side eq "left" ? $first : $first + $count - $width}]
    lassign [$row getOrigin] row_x row_y
    foreach master $masters {
      while {[$block findInst decap_$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master decap_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$row_x + $site * [$row getSpacing]}] $row_y
      $inst setPlacementStatus FIRM
      incr site [expr {[$master getWidth] / $site_width}]
      dict incr placed $group
      dict incr masters_placed [$master getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies and summary
# ----------------------------------------------------------------------------
global_connect

set open 0
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
if {$open} {
  utl::error FLW 37 "Decap: $open supply pins left unconnected after global_connect"
}

set total_fF 0.0
dict for {name count} $masters_placed {
  set total_fF [expr {$total_fF + $count * [dict get $cap_fF $name]}]
}
utl::info FLW 36 [format "Decap: %d sg13g2_decap_8, %d sg13g2_decap_4, %.3f nF on each of VDD and VSS (%d beside the clock tree, %d in the FFT, %d elsewhere; %d sites kept free in every gap)" \
  [dict get $masters_placed sg13g2_decap_8] [dict get $masters_placed sg13g2_decap_4] [expr {$total_fF / 1e6}] \
  [dict get $placed clock] [dict get $placed fft] [dict get $placed other] $reserve_sites]
