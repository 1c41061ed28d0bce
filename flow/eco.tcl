# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================
# Run by the flow's run target in the ECO variant, with SBS_ECO_SOURCE (the
# routed database), SBS_ECO_SDC and SBS_ECO_SPEF set. SBS_ECO_SPEF may hold
# %s for the corner and a wildcard, as sign-off writes one file a corner.
set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SBS_ECO_SOURCE)
read_sdc $::env(SBS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob [format $::env(SBS_ECO_SPEF) $corner]]
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Net signatures before repair
# ----------------------------------------------------------------------------
# A net whose pins change, or whose cells move or change size, loses its
# wires below and is routed again
set block [ord::get_db_block]

proc ::eco_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set before([$net getName]) [::eco_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock nets round an SRAM, then the clk_smp balance
# ----------------------------------------------------------------------------
set ::split_prefix clk_macro
source [file join $::eco_dir clock_macro_split.tcl]
source [file join $::eco_dir eco_balance.tcl]

repair_design_helper

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------
# A byte-masked word drives two pins half the macro apart (A_DIN[8] and
# A_DIN[40]), and repair_design judges the nets that it builds without their
# wires (route-4's first ECO put a sg13g2_buf_1 there, and the pin saw 1.023
# ns against 0.595 ns). Weak buffers on a net to an SRAM input are sized up
# where the pin sees more than 0.45 ns at slow or the net spans over 150 um.
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set sized {}
foreach macro $macros {
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins "[$macro getName]/[[$term getMTerm] getName]"]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [::eco_point $other] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[get_property $pin slew_max] <= 0.45 && $span <= 150.0} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]
          && [lsearch -exact $sized [$inst getName]] < 0} {
        $inst swapMaster $strong
        lappend sized [$inst getName]
      }
    }
  }
}
utl::info FLW 33 "ECO: [llength $sized] buffers on SRAM inputs sized up to sg13g2_buf_4"

repair_timing_helper

# Only new and resized cells move: the rest are locked while they are
# legalised, so that the clock tree and the trunk keep their routed wires
# (final-1 moved cells beside its 166 hold buffers, rerouted 771 nets and
# left clk_trunk_tracking_0 open)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [::eco_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 31 "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The new global routes get diodes now, with the base flow's margin, so that
# detailed routing ends without antenna violations
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Decoupling cells go in ahead of detailed routing, so that the router sees
# their Metal1 (placed after routing, they broke M1.b beside routed wires)
if {[info exists ::env(SBS_DECAP_TCL)] && $::env(SBS_DECAP_TCL) ne ""} {
  source $::env(SBS_DECAP_TCL)
}

# Every signal net is routed again from its guides. Routing only the touched
# nets left three trunk nets with their wide rule open at a buffer's Metal1
# pin in route-4's first ECO, and one in final-1.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again, so diodes go in and the
# router runs again until none is left
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
