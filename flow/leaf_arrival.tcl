# ============================================================================
# leaf_arrival.tcl  Leaf arrivals of one region without the trims
# ============================================================================
# Run as: SBS_LEAF_ODB=4_cts.odb SBS_LEAF_REGION=front openroad -exit leaf_arrival.tcl
# Lists the leaves of the region's tree, latest first, with the delay of the
# trim buffers above each taken off, at slow on placement parasitics.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root_dir [file normalize [file dirname [info script]]/..]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(SBS_LEAF_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {inst pin} {
  set found [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin"]
  if {$found eq ""} {
    return 0.0
  }
  set value [get_property $found arrival_max_rise]
  return [expr {$value in {"" INF} ? 0.0 : $value}]
}

# ----------------------------------------------------------------------------
# Leaves, trims taken off
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_clk_$::env(SBS_LEAF_REGION)_tap" [$inst getName]]} {
    continue
  }
  set trim 0.0
  set current $inst
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set upper [[$net getFirstOutput] getInst]
    if {[string match clk_trim_* [$upper getName]]} {
      set trim [expr {$trim + [arrival $upper X] - [arrival $upper A]}]
    }
    if {![string match *buf* [[$upper getMaster] getName]]} {
      break
    }
    set current $upper
  }
  set leaf [arrival $inst X]
  lassign [$inst getLocation] x y
  lappend rows [list [expr {$leaf - $trim}] $leaf $trim [$inst getName] $x $y]
}

set dbu [$block getDbUnitsPerMicron]
puts [format "%-34s %9s %9s %7s %8s %8s" leaf untrimmed arrival trims x_um y_um]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 24] {
  lassign $row untrimmed leaf trim name x y
  puts [format "%-34s %9.3f %9.3f %7.3f %8.1f %8.1f" $name $untrimmed $leaf $trim \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "[llength $rows] leaves"
