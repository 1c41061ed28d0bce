# ============================================================================
# eco_timing.tcl  Timing repair after the functional patch
# ============================================================================
# Run by the flow's run target in its own variant, with SBS_ECO_SOURCE (the
# patched database), SBS_ECO_SDC, SBS_ECO_SPEF (sign-off's extraction of it,
# %s for the corner) and SBS_ECO_FROZEN (the signed database, whose cells keep
# their places and sizes).
set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SBS_ECO_SOURCE)
read_sdc $::env(SBS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob [format $::env(SBS_ECO_SPEF) $corner]]
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Cells of the signed database
# ----------------------------------------------------------------------------
# Their names come from a listing written next to the source, since a second
# database cannot be read into this session. Those that repair leaves at
# their size are locked while the rest are legalised. Held fully (dont_touch),
# repair stopped with RSZ-3006 on the first net it tried to buffer.
set handle [open $::env(SBS_ECO_FROZEN) r]
set frozen [split [string trim [read $handle]] "\n"]
close $handle
set frozen_insts {}
foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend frozen_insts $inst
  }
}
utl::info FLW 80 "ECO: [llength $frozen_insts] cells of the signed database"

# ----------------------------------------------------------------------------
# Net signatures before repair
# ----------------------------------------------------------------------------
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
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fill and decoupling cells go, so that repair finds room; the decaps come
# back ahead of detailed routing
remove_fillers

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The patch's registers joined leaves of the signed tree, some of them far
# from the leaf's other sinks: on eco-t13b six leaves of clk_aon and
# clk_estimator_tap drove their sinks at up to 206.6 ps at typical against
# sign-off's 150 ps (run final-13, clocks), 0.341 ns at slow. Repair does not
# touch clock nets, so a leaf driver whose sinks see more than
# SBS_ECO_LEAF_SLEW at slow (typical is about 0.62 times slow on these
# leaves) takes the next size up where it stands, before repair, which then
# sees the earlier clock. It is resized only where the wider cell overlaps
# no other signed cell; the new cells that it overlaps move in legalisation.
set leaf_limit [expr {[info exists ::env(SBS_ECO_LEAF_SLEW)] ? $::env(SBS_ECO_LEAF_SLEW) : 0.215}]
set leaf_step [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8]
set frozen_set [dict create]
foreach inst $frozen_insts {
  dict set frozen_set [$inst getName] 1
}
set leaf_slew [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set slew [get_property $pin slew_max]
  set key [[$driver getInst] getName]
  if {![dict exists $leaf_slew $key] || [dict get $leaf_slew $key] < $slew} {
    dict set leaf_slew $key $slew
  }
}
set ::clock_resized {}
dict for {name slew} $leaf_slew {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$slew <= $leaf_limit || ![dict exists $leaf_step $master]} {
    continue
  }
  set wider [$db findMaster [dict get $leaf_step $master]]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [$wider getWidth]}]
  set blockers {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [dict exists $frozen_set [$other getName]] &&
        [$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend blockers [$other getName]
    }
  }
  if {[llength $blockers] > 0} {
    utl::warn FLW 97 "ECO: clock leaf $name ([format %.3f $slew] ns at slow) not resized: [join $blockers {, }] in the way"
    continue
  }
  $inst swapMaster $wider
  $inst setPlacementStatus LOCKED
  lappend ::clock_resized $name
  utl::info FLW 98 "ECO: clock leaf $name ([format %.3f $slew] ns at slow) from $master to [$wider getName]"
}
utl::info FLW 99 "ECO: [llength $::clock_resized] clock leaf drivers resized above [format %.3f $leaf_limit] ns at slow"

source $::env(FASTROUTE_TCL)
set cells_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
# The patch's gates joined nets of the signed database, 49 of them beyond the
# kit's fanout limit of 8 (probe-f8), which the constraints do not state
set_max_fanout 8 [current_design]
repair_design_helper
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Where repair changed nothing, the routed database stands as it is
set changed [expr {[llength [$block getInsts]] - $cells_before + [llength $::clock_resized]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]} {
    incr changed
  }
}
utl::info FLW 82 "ECO: repair added or resized $changed cells"

if {$changed == 0} {
  source $::env(SBS_DECAP_TCL)
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  return
}

# Legalisation with every signed cell that kept its size locked. A signed
# cell that repair resized and the legaliser then moved gets its old size and
# place back, and legalisation runs again, so that no signed cell moves (the
# ECO's goal cells_moved = 0, and [frozen] placement).
foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set start_place($name) [list [$inst getLocation] [$inst getOrient]]
  }
}
proc ::eco_legalise {frozen} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set pass 0} {$pass < 3} {incr pass} {
    set held {}
    # After the first pass every signed cell is legal where it stands,
    # resized or not, and all are locked
    foreach name $frozen {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ($pass > 0 || $::master_before($name) eq [[$inst getMaster] getName])} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus $::start_status([$inst getName])
    }
    set reverted 0
    foreach name $frozen {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign $::start_place($name) location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst swapMaster [$db findMaster $::master_before($name)]
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr reverted
      }
    }
    utl::info FLW 85 "ECO: $reverted resized signed cells moved by legalisation take their old size and place again"
    if {$reverted == 0} {
      break
    }
  }
  check_placement -verbose
}
# A signed cell that repair made wider cannot stay where it is among locked
# neighbours (u_regs.loop_shift[1] overlapped loop_shift[0] in eco-t7), so
# it takes its old size back before legalisation
set narrowed 0
foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $master_before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  set old_master [$db findMaster $master_before($name)]
  if {[[$inst getMaster] getWidth] > [$old_master getWidth]} {
    $inst swapMaster $old_master
    incr narrowed
  }
}
utl::info FLW 92 "ECO: $narrowed signed cells made wider by repair take their old size"
::eco_legalise $frozen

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
utl::info FLW 81 "ECO: $touched nets to route again"
# The incremental global route of the functional round's database stopped
# with GRT-0232 (eco-t3), so the global route is made afresh
# The first fresh global route of eco-t8 ended with two gcells over by one
# track each inside the patch's cells (GRT-0116); it is then made again with
# the Metal2 and Metal3 adjustments of fastroute.tcl lowered by 0.05, which
# the detailed router's own spacing checks still judge
if {[catch {global_route -congestion_iterations 100 \
              -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt} message]} {
  utl::warn FLW 93 "ECO: global route with congestion ($message); again with lower adjustments"
  set_global_routing_layer_adjustment Metal2 0.60
  set_global_routing_layer_adjustment Metal3 0.45
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing2.rpt
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
source $::env(SBS_DECAP_TCL)

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------
# Only the nets that repair changed are routed again, as in the functional
# round; after the global route they may carry wires again, which go first.
# On DRT-1231 every signal net is routed again from its guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [::eco_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 96 "ECO: $rerouted nets to route again"
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_timing_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
source $::eco_dir/eco_route.tcl
::eco_detailed_route $route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  ::eco_detailed_route $route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_timing_antennas.log

# The legaliser's view of the rows dates from its last run, before decap.tcl;
# check_placement reads the database again. Without it, a round that needed
# no antenna repair after detailed routing (and so no legalisation) placed
# fill over all 71,419 decaps (DPL-0033 in eco-t13)
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
