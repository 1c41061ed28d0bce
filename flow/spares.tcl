# ============================================================================
# spares.tcl  Spare-cell islands for metal-only changes
# ============================================================================
# Sourced after the scan chains are stitched, this lays the islands. Sourced
# again after the clock tree with ::env(SBS_SPARES_STEP) set to "lock", it
# only sets dont_touch on the spare flops, because a dont_touch flop stops
# the tree builder from hanging it on a leaf.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Island plan
# ----------------------------------------------------------------------------
# A change reaches an island and comes back on two Metal2/Metal3 legs, each
# driven by a nand2_1 at its slow edge, within a tenth of the clk_smp period.
# The drive is the nand2_1 fall slope of the slow library, and the wire the
# mean of the platform's Metal2 and Metal3 values.
set period_ns       7.142
set detour_share    0.10
set drive_kohm      6.77
set wire_kohm_um    2.039e-3
set wire_pf_um      1.760e-4
set load_pf         0.0028

# Margins and limits
set macro_halo_um   [expr {[info exists ::env(SBS_MACRO_HALO)] ? $::env(SBS_MACRO_HALO) : 10}]
set edge_margin_um  10
set tie_fanout      8
set min_registers   1
set window_um       20
set gap_window_um   40

# Cells of one island
set island_mix {
  nand2_1    3
  nor2_1     2
  inv_1      1
  inv_2      1
  a21oi_1    1
  o21ai_1    1
  nand3_1    1
  xnor2_1    1
  xor2_1     1
  buf_2      1
  buf_8      1
  mux2_1     1
}
set spare_flop sg13g2_sdfrbpq_1
set regions    {front spectral tracking estimator always_on}

# An island gets a spare flop for each region that holds at least this share
# of its tile's registers, so that the small regions get flops in the tiles
# that the large ones own
set flop_share 0.15

# ----------------------------------------------------------------------------
# Clock region of a net
# ----------------------------------------------------------------------------
# The walk stops at a regional gate or at the clk_smp root multiplexer. With
# through_gates 0 it passes buffers and inverters only, as a leaf of the
# built tree must.
proc ::spare_clock_region {net {through_gates 1}} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_cg_(front|spectral|tracking|estimator)[./]} [$inst getName] -> region]
        && [string match *lgcp* $master]} {
      return $region
    }
    if {[regexp {^u_clk_smp_mux[./]} [$inst getName]]} {
      return always_on
    }
    switch -glob $master {
      *lgcp* {
        if {!$through_gates} {
          return ""
        }
        set net [[$inst findITerm CLK] getNet]
      }
      *buf* - *inv* { set net [[$inst findITerm A] getNet] }
      default       { return "" }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flop lock after the clock tree
# ----------------------------------------------------------------------------
if {[info exists ::env(SBS_SPARES_STEP)] && $::env(SBS_SPARES_STEP) eq "lock"} {
  # The tree builder hangs a sink it leaves out of every cluster straight on
  # a net of the top tree, beside that net's buffers. Such a net counts as a
  # leaf, since the flop still needs no branch of its own.
  set locked 0
  set shared 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_flop} {
      continue
    }
    set net    [[$inst findITerm CLK] getNet]
    set region ""
    set leaf   0
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set region [::spare_clock_region $net 0]
      set leaf   [string match *buf* [[[[$net getFirstOutput] getInst] getMaster] getName]]
    }
    set property [odb::dbStringProperty_find $inst sbs_spare_region]
    if {$property eq "NULL" || $region ne [$property getValue] || !$leaf} {
      utl::error FLW 220 "Spare flop [$inst getName] does not hang on a buffer of its region's clock tree"
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [regexp {buf|inv|lgcp} [[[$term getInst] getMaster] getName]]} {
        incr shared
        break
      }
    }
    $inst setDoNotTouch 1
    incr locked
  }
  utl::info FLW 210 "Spares: $locked flops locked on clock-tree leaves, $shared of them on top-tree nets"
  return
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
foreach kind [concat [dict keys $island_mix] sdfrbpq_1 tielo tiehi] {
  set master($kind) [$db findMaster sg13g2_$kind]
  if {$master($kind) eq "NULL"} {
    utl::error FLW 221 "Spare master sg13g2_$kind not found"
  }
}

# ----------------------------------------------------------------------------
# Design survey
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set leg_ns    [expr {$period_ns * $detour_share / 2}]
set quadratic [expr {$wire_kohm_um * $wire_pf_um / 2}]
set linear    [expr {$drive_kohm * $wire_pf_um + $wire_kohm_um * $load_pf}]
set reach_um  [expr {(sqrt($linear ** 2 + 4 * $quadratic * $leg_ns) - $linear) / (2 * $quadratic)}]
set columns   [expr {int(ceil(($core_x1 - $core_x0) / ($reach_um * $dbu)))}]
set rows_grid [expr {int(ceil(($core_y1 - $core_y0) / ($reach_um * $dbu)))}]
set pitch_x   [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y   [expr {($core_y1 - $core_y0) / double($rows_grid)}]
set halo      [expr {round($macro_halo_um * $dbu)}]
set bin_size  [expr {20 * $dbu}]

set blocked      {}
set logic_cells  0
set clock_net    [dict create]
array set region_of {}
array set registers {}
array set bin {}
foreach inst [$block getInsts] {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box         [$inst getBBox]

  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }

  if {[regexp {^u_cg_(front|spectral|tracking|estimator)[./]} $name -> region] && [string match *lgcp* $master_name]} {
    dict set clock_net $region [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^u_clk_smp_mux[./]} $name]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        dict set clock_net always_on [$term getNet]
      }
    }
  }

  if {[$inst isPlaced] && ![regexp {fill|tap|decap|tie} $master_name] && ![string match spare_* $name]} {
    incr logic_cells
  }

  # Registers
  set clock_term [$inst findITerm CLK]
  if {$clock_term ne "NULL" && ![string match *lgcp* $master_name] && [$clock_term getNet] ne "NULL"} {
    set net_name [[$clock_term getNet] getName]
    if {![info exists region_of($net_name)]} {
      set region_of($net_name) [::spare_clock_region [$clock_term getNet]]
    }
    if {$region_of($net_name) ne ""} {
      lassign [$inst getLocation] x y
      set column [expr {min(int(($x - $core_x0) / $pitch_x), $columns - 1)}]
      set row    [expr {min(int(($y - $core_y0) / $pitch_y), $rows_grid - 1)}]
      incr registers($column,$row,$region_of($net_name))
    }
  }

  # Occupancy bins
  set fixed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
      lappend bin($bx,$by) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fixed]
    }
  }
}

foreach region $regions {
  if {![dict exists $clock_net $region] || [dict get $clock_net $region] eq "NULL"} {
    utl::error FLW 222 "Clock net of spare region $region not found"
  }
}

set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  lappend site_rows [list $y $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
                          [$row getSpacing] [$site getHeight] [$row getOrient]]
}

# ----------------------------------------------------------------------------
# Island points
# ----------------------------------------------------------------------------
proc ::spare_blocked {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Each tile goes to the region with the most registers in it, and a tile
# without registers gets no island. A point under an SRAM or its halo moves
# to the nearest clear point of its own tile, searched on a row-height grid.
set edge    [expr {round($edge_margin_um * $dbu)}]
set step    [lindex $site_rows 0 4]
set islands {}
for {set row 0} {$row < $rows_grid} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set counts {}
    set total  0
    foreach region $regions {
      set count [expr {[info exists registers($column,$row,$region)] ? $registers($column,$row,$region) : 0}]
      lappend counts $count
      incr total $count
    }
    if {$total < $min_registers} {
      continue
    }

    set tile_x0 [expr {$core_x0 + $column * $pitch_x}]
    set tile_y0 [expr {$core_y0 + $row * $pitch_y}]
    set px [expr {round($tile_x0 + $pitch_x / 2)}]
    set py [expr {round($tile_y0 + $pitch_y / 2)}]
    if {[::spare_blocked $px $py $blocked]} {
      set best {}
      set x_low  [expr {max($tile_x0, $core_x0 + $edge)}]
      set x_high [expr {min($tile_x0 + $pitch_x, $core_x1 - $edge)}]
      set y_low  [expr {max($tile_y0, $core_y0 + $edge)}]
      set y_high [expr {min($tile_y0 + $pitch_y, $core_y1 - $edge)}]
      for {set y $y_low} {$y <= $y_high} {set y [expr {$y + $step}]} {
        for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $step}]} {
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {($best eq {} || $distance < [lindex $best 0]) && ![::spare_blocked $x $y $blocked]} {
            set best [list $distance [expr {round($x)}] [expr {round($y)}]]
          }
        }
      }
      if {$best eq {}} {
        utl::error FLW 225 "Spare island c${column}r${row} has registers but no point clear of the SRAMs"
      }
      lassign $best distance px py
    }

    set owner [lindex $regions [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
    set flop_regions [list $owner]
    foreach region $regions count $counts {
      if {$region ne $owner && $count >= $flop_share * $total} {
        lappend flop_regions $region
      }
    }
    lappend islands [list c${column}r${row} $owner $px $py $counts $flop_regions]
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Gaps between the globally placed cells are taken first, site and row
# aligned, so that detailed placement moves little around an island. Where
# the gaps near the point run out, the rest of the island is packed over
# movable cells and legalised later.
proc ::spare_occupancy {window site_rows boxes bins bin_size packed} {
  upvar 1 $bins bin
  lassign $window wx0 wy0 wx1 wy1
  for {set bx [expr {$wx0 / $bin_size}]} {$bx <= $wx1 / $bin_size} {incr bx} {
    for {set by [expr {$wy0 / $bin_size}]} {$by <= $wy1 / $bin_size} {incr by} {
      if {![info exists bin($bx,$by)]} {
        continue
      }
      foreach box $bin($bx,$by) {
        if {!$packed || [lindex $box 4]} {
          lappend boxes $box
        }
      }
    }
  }
  set occupancy {}
  foreach site_row $site_rows {
    lassign $site_row y x0 x1 spacing height
    if {$y < $wy0 || $y + $height > $wy1 || $x1 <= $wx0 || $x0 >= $wx1} {
      continue
    }
    set taken {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + $height && $by1 > $y && $bx1 > $wx0 && $bx0 < $wx1} {
        lappend taken [list $bx0 $bx1]
      }
    }
    lappend occupancy [list $site_row $taken]
  }
  return $occupancy
}

proc ::spare_slot {occupancy width px py window} {
  lassign $window wx0 wy0 wx1 wy1
  set best {}
  set index 0
  foreach entry $occupancy {
    lassign $entry site_row taken
    lassign $site_row y x0 x1 spacing height
    set low  [expr {max($x0, $wx0)}]
    set high [expr {min($x1, $wx1)}]
    set start $low
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $interval t0 t1
      set end [expr {min($t0, $high)}]
      set first [expr {$x0 + int(ceil(($start - $x0) / double($spacing))) * $spacing}]
      set last  [expr {$x0 + int(floor(($end - $width - $x0) / double($spacing))) * $spacing}]
      if {$first <= $last} {
        set x [expr {$x0 + round(($px - $width / 2.0 - $x0) / double($spacing)) * $spacing}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {abs($x + $width / 2.0 - $px) + abs($y + $height / 2.0 - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index $x $y [lindex $site_row 5]]
        }
      }
      set start [expr {max($start, $t1)}]
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set created      {}
set ties         {}
set tie_nets     {}
set report_lines {}
foreach island $islands {
  lassign $island label owner px py counts flop_regions
  set prefix spare_$label

  # Cells and tied pins
  set members {}
  set low  {}
  set high {}
  set cells {}
  dict for {kind count} $island_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells $kind $n ""
    }
  }
  set n 0
  foreach region $flop_regions {
    lappend cells sdfrbpq_1 $n $region
    incr n
  }
  foreach {kind n region} $cells {
    set inst [odb::dbInst_create $block $master($kind) ${prefix}_${kind}_$n]
    lappend members $inst
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK     { $term connect [dict get $clock_net $region] }
        RESET_B { lappend high $term }
        default { lappend low $term }
      }
    }
    if {$region ne ""} {
      odb::dbStringProperty_create $inst sbs_spare_region $region
    }
  }

  # Tie cells, loads dealt round so none drives more than the fanout limit
  set island_ties {}
  foreach {kind level pins} [list tielo low $low tiehi high $high] {
    set count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
    set pin_name [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
    set nets {}
    for {set n 0} {$n < $count} {incr n} {
      set tie [odb::dbInst_create $block $master($kind) ${prefix}_${kind}_$n]
      set net [odb::dbNet_create $block ${prefix}_${level}_$n]
      [$tie findITerm $pin_name] connect $net
      lappend island_ties $tie
      lappend nets $net
    }
    set n 0
    foreach term $pins {
      $term connect [lindex $nets [expr {$n % $count}]]
      incr n
    }
    lappend tie_nets {*}$nets
  }

  # Placement, widest cell first
  set waiting [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} [concat $members $island_ties]]
  set limit    [expr {max($pitch_x, $pitch_y) / 2}]
  set attempts {}
  for {set half $window_um} {$half < $gap_window_um} {set half [expr {2 * $half}]} {
    lappend attempts [list 0 [expr {round($half * $dbu)}]]
  }
  lappend attempts [list 0 [expr {round($gap_window_um * $dbu)}]]
  for {set half [expr {round($window_um * $dbu)}]} {$half < $limit} {set half [expr {2 * $half}]} {
    lappend attempts [list 1 $half]
  }
  lappend attempts [list 1 [expr {round($limit)}]]

  set placed_boxes {}
  set packed_cells 0
  foreach attempt $attempts {
    lassign $attempt packed half
    set window [list [expr {round(max($px - $half, $core_x0 + $edge))}] [expr {round(max($py - $half, $core_y0 + $edge))}] \
                     [expr {round(min($px + $half, $core_x1 - $edge))}] [expr {round(min($py + $half, $core_y1 - $edge))}]]
    set occupancy [::spare_occupancy $window $site_rows [concat $blocked $placed_boxes] bin $bin_size $packed]
    set left {}
    foreach inst $waiting {
      set width [[$inst getMaster] getWidth]
      set slot  [::spare_slot $occupancy $width $px $py $window]
      if {$slot eq {}} {
        lappend left $inst
        continue
      }
      lassign $slot distance index x y orient
      lset occupancy $index 1 [concat [lindex $occupancy $index 1] [list [list $x [expr {$x + $width}]]]]
      lappend placed_boxes [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}] 1]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr packed_cells $packed
    }
    set waiting $left
    if {$waiting eq {}} {
      break
    }
  }
  if {$waiting ne {}} {
    utl::error FLW 223 "Spare island $label has no room for [llength $waiting] cells within [expr {$limit / $dbu}] um of its point"
  }

  lappend created {*}$members
  lappend ties {*}$island_ties
  set line [format "%-6s %-9s %8.1f %8.1f %5d %5d %6d  %s" $label [join $flop_regions /] \
      [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
      [llength $members] [llength $island_ties] $packed_cells $counts]
  lappend report_lines $line
  utl::info FLW 200 [format "Spare island %s (%s) at (%.1f, %.1f) um: %d cells, %d ties, registers %s" \
      $label [join $flop_regions /] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
      [llength $members] [llength $island_ties] [join $counts /]]
}

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------
# The supplies are connected ahead of dont_touch, which refuses any later
# connection to the cell
global_connect
foreach inst [concat $created $ties] {
  foreach pin {VDD VSS} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 224 "Spare [$inst getName] has no $pin connection"
    }
  }
}

foreach inst [concat $created $ties] {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
array set by_master {}
foreach inst $created {
  incr by_master([[$inst getMaster] getName])
}
array set by_region {}
foreach island $islands {
  foreach region [lindex $island 5] {
    incr by_region($region)
  }
}
set masters_line [join [lmap name [lsort [array names by_master]] {string cat "$by_master($name) [string range $name 7 end]"}] ", "]
set regions_line [join [lmap region $regions {string cat "$region [expr {[info exists by_region($region)] ? $by_region($region) : 0}]"}] ", "]
set share [expr {100.0 * [llength $created] / $logic_cells}]
utl::info FLW 201 [format "Spares: %d islands at %.1f x %.1f um pitch (reach %.0f um), %d cells and %d ties, %.2f%% of %d placed cells" \
    [llength $islands] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $reach_um \
    [llength $created] [llength $ties] $share $logic_cells]
utl::info FLW 202 "Spares by master: $masters_line"
utl::info FLW 203 "Spare flops by region: $regions_line"

if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set report [open $::env(REPORTS_DIR)/spares.rpt w]
  puts $report [format "reach %.0f um, grid %d x %d, pitch %.1f x %.1f um" \
      $reach_um $columns $rows_grid [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
  puts $report [format "spares %d, ties %d, placed cells %d, share %.2f%%\n" \
      [llength $created] [llength $ties] $logic_cells $share]
  puts $report [format "%-6s %-9s %8s %8s %5s %5s %6s  %s" island region x_um y_um \
      cells ties packed "registers [join $regions /]"]
  puts $report [join $report_lines "\n"]
  puts $report "\nby master: $masters_line"
  puts $report "flops by region: $regions_line"
  close $report
}
