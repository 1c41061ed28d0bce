# ============================================================================
# dout_registers.tcl  Read-data registers held at their SRAM pins
# ============================================================================
# The cross-spectrum banks' read-data registers are fixed in two rows in
# front of their A_DOUT pins for global placement, which otherwise pulls bank
# 1's towards the read multiplexer above bank 0 (up to 914 um from their
# pins on trial fp1), where the wire eats the 1 ns that the read leaves.
# global_place_post.tcl frees them again for legalisation.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set halo      [expr {round($::env(SBS_MACRO_HALO) * $dbu)}]
set core      [$block getCoreArea]
set row       [lindex [$block getRows] 0]
set row_y0    [lindex [$row getOrigin] 1]
set row_h     [[$row getSite] getHeight]
set site_w    [[$row getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set anchored  0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![regexp {^u_xspec\.u_bank[01]\.u_macro$} [$macro getName]]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {int(ceil(double([$box yMax] + $halo - $row_y0) / $row_h))}]
    set rows [list $first_row [expr {$first_row + 1}]]
  } else {
    set last_row [expr {int(floor(double([$box yMin] - $halo - $row_y0) / $row_h)) - 1}]
    set rows [list $last_row [expr {$last_row - 1}]]
  }

  # Each A_DOUT bit whose net goes straight to one register's D pin
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pairs [list $pin_x [$load getInst]]
  }

  # Two rows, alternate bits, so that each register sits beside its pin
  set index 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site_w) * $site_w}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {$row_y0 + [lindex $rows [expr {$index % 2}]] * $row_h}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst sbs_dout_anchor 1
    incr index
    incr anchored
  }
}
utl::info FLW 60 "DOUT registers: $anchored fixed at the cross-spectrum banks' pins for global placement"
