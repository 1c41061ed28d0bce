# ============================================================================
# regions.tcl  Placement fences for u_xspec and u_estimator
# ============================================================================
# Sourced twice. After the floorplan it fences each unit into one area, and
# after global placement it removes the fences again. The resizer and the
# clock tree add cells outside every group, and the legaliser keeps such cells
# out of a fence, so the fences must not reach detailed placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[$block findRegion xspec] ni {"" NULL}} {
    foreach name {xspec estimator} {
        set fence [$block findRegion $name]
        foreach members [$fence getGroups] {
            foreach inst [$members getInsts] {
                $members removeInst $inst
            }
            odb::dbGroup_destroy $members
        }
        odb::dbRegion_destroy $fence
    }
    utl::info FLW 51 "Regions: fences of u_xspec and u_estimator removed"
    return
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set utilisation 0.54
set halo        [expr {round($::env(SBS_MACRO_HALO) * $dbu)}]
set margin      [expr {round(50.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Grid and banks
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set row_y0 [$core yMin]
set row_h  [[$row getSite] getHeight]
set site_w [[$row getSite] getWidth]

proc snap {value origin step direction} {
    set steps [expr {double($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$origin + int($steps) * $step}]
}

foreach inst [$block getInsts] {
    if {[regexp {^u_xspec[./]u_bank([01])[./]u_macro$} [$inst getName] -> bank]} {
        set bank_inst($bank) $inst
        set bank_box($bank) [$inst getBBox]
    }
}

set x0         [$bank_box(0) xMin]
set x1         [snap [expr {[$bank_box(0) xMax] + $halo + $margin}] [$core xMin] $site_w up]
set channel_y0 [snap [expr {[$bank_box(0) yMax] + $halo}] $row_y0 $row_h up]

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------
set area(xspec)     0.0
set area(estimator) 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_(xspec|estimator)[./]} [$inst getName] -> unit]} {
        set master [$inst getMaster]
        set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight]}]
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Global placement places a group within the bounding box of its region and
# sees only the group's own fixed cells there, so each region is a single
# rectangle. The u_xspec one runs from the channel over bank 1 and takes bank
# 1 into its group as an obstruction. It reaches a little east of the tower,
# so the channel opens to the block above. u_estimator lies right above it,
# between the completed bank and u_regs.
set bank1_area   [expr {double([$bank_box(1) getDX] + 2 * $halo) * ([$bank_box(1) getDY] + 2 * $halo)}]
set xspec_y1     [snap [expr {$channel_y0 + ($area(xspec) / $utilisation + $bank1_area) / ($x1 - $x0)}] $row_y0 $row_h up]
set estimator_y1 [snap [expr {$xspec_y1 + $area(estimator) / $utilisation / ($x1 - $x0)}] $row_y0 $row_h up]

set box(xspec)     [list $x0 $channel_y0 $x1 $xspec_y1]
set box(estimator) [list $x0 $xspec_y1 $x1 $estimator_y1]

foreach unit {xspec estimator} {
    set region($unit) [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region($unit) {*}$box($unit)
    set group($unit) [odb::dbGroup_create $region($unit) $unit]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_(xspec|estimator)[./]} [$inst getName] -> unit]} {
        $group($unit) addInst $inst
    }
}
$group(xspec) addInst $bank_inst(1)

foreach unit {xspec estimator} {
    lassign [lmap value $box($unit) {expr {double($value) / $dbu}}] bx0 by0 bx1 by1
    utl::info FLW 52 [format "Regions: u_%s %d cells, %.0f um2, in (%.2f %.2f) (%.2f %.2f)" $unit \
        [llength [$group($unit) getInsts]] [expr {$area($unit) / $dbu / $dbu}] $bx0 $by0 $bx1 $by1]
}
