# ============================================================================
# eco_function.tcl  Functional patch on the routed database
# ============================================================================
# Run by the flow's run target in its own variant, with SBS_ECO_SOURCE (the
# signed routed database), SBS_ECO_SDC, SBS_ECO_PATCH (flow/eco_patch.py's
# output) and SBS_ECO_CHAINS (the source's scan chain lengths).
set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SBS_ECO_SOURCE)
read_sdc $::env(SBS_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(SBS_ECO_PATCH)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Nets whose pins change, or whose cells move, lose their wires and are
# routed again. Every other wire stays as signed.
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
  set ::before([$net getName]) [::eco_signature $net]
}
# The timing round holds every cell of the signed database but its fill
set handle [open $::env(RESULTS_DIR)/frozen_cells.txt w]
foreach inst [$block getInsts] {
  set ::start_status([$inst getName]) [$inst getPlacementStatus]
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle


# Fill goes now; decoupling cells go only where the new cells need room
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill_masters $inst
  }
}
foreach inst $fill_masters {
  odb::dbInst_destroy $inst
}
utl::info FLW 61 "ECO: [llength $fill_masters] fill cells removed"

source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# References into the database
# ----------------------------------------------------------------------------
set ::new_cells {}
set ::tie_count 0

# The database keeps bus brackets of instance names escaped
proc ::eco_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc ::eco_term {inst_name pin} {
  set inst [::eco_find $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 62 "ECO: no cell $inst_name in the database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    utl::error FLW 63 "ECO: no pin $pin on $inst_name"
  }
  return $term
}

proc ::eco_new_net {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc ::eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 64 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 65 "ECO: cell name $name is taken"
  }
  lappend ::new_cells $inst
  return $inst
}

proc ::eco_connect {term net} {
  if {$term eq "NULL" || $net eq "NULL" || $net eq ""} {
    utl::error FLW 79 "ECO: no pin or net to connect ($term, $net)"
  }
  $term connect $net
}

# A reference is n:NET (a net of the patch), q:REGISTER (its output), p:PORT,
# m:CELL/PIN (a macro output) or c:0 and c:1 (a tie cell of its own)
proc ::eco_net {reference} {
  set kind  [string range $reference 0 0]
  set value [string range $reference 2 end]
  switch -- $kind {
    n {
      return [::eco_new_net "eco_$value"]
    }
    q {
      set term [::eco_term $value Q]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [::eco_new_net "eco_[[$term getInst] getName]_q"]
        $term connect $net
      }
      return $net
    }
    p {
      set bterm [$::block findBTerm $value]
      if {$bterm eq "NULL"} {
        utl::error FLW 66 "ECO: no port $value"
      }
      return [$bterm getNet]
    }
    m {
      set parts [split $value /]
      return [[::eco_term [join [lrange $parts 0 end-1] /] [lindex $parts end]] getNet]
    }
    c {
      incr ::tie_count
      set cell [::eco_cell "eco_tie_$::tie_count" [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set net [::eco_new_net "eco_tie_net_$::tie_count"]
      ::eco_connect [$cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] $net
      return $net
    }
  }
  utl::error FLW 67 "ECO: reference $reference not understood"
}

# ----------------------------------------------------------------------------
# Patched cones
# ----------------------------------------------------------------------------
set dead_nets {}
foreach {register reference} $::eco_changed {
  set term [::eco_term $register D]
  lappend dead_nets [[$term getNet] getName]
  $term disconnect
  ::eco_connect $term [::eco_net $reference]
}

foreach {name master terms} $::eco_gates {
  set inst [::eco_cell "eco_$name" $master]
  foreach {pin reference} $terms {
    ::eco_connect [$inst findITerm $pin] [::eco_net $reference]
  }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each takes the scan twin of its flop. A register behind a new fine-grain
# clock gate in the patch gets a hold multiplexer instead, so that it hangs
# on a leaf of its region's tree.
set new_registers {}
foreach {name master data output enable clock reset} $::eco_added {
  regsub {^sg13g2_dfrbpq} $master sg13g2_sdfrbpq scan_master
  set inst [::eco_cell $name $scan_master]
  set q_net [::eco_new_net "eco_$output"]
  ::eco_connect [$inst findITerm Q] $q_net
  if {$enable eq ""} {
    ::eco_connect [$inst findITerm D] [::eco_net $data]
  } else {
    set hold [::eco_cell "eco_hold_[llength $new_registers]" sg13g2_mux2_1]
    ::eco_connect [$hold findITerm A0] $q_net
    ::eco_connect [$hold findITerm A1] [::eco_net $data]
    ::eco_connect [$hold findITerm S] [::eco_net $enable]
    set hold_net [::eco_new_net "eco_hold_net_[llength $new_registers]"]
    ::eco_connect [$hold findITerm X] $hold_net
    ::eco_connect [$inst findITerm D] $hold_net
  }
  lappend new_registers [list $inst $clock $reset]
}

# Scan chains: their lengths, and the chain of a register found by following
# its output through scan inputs to a scan_out port
set chain_lengths {}
set handle [open $::env(SBS_ECO_CHAINS) r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\d+)} $line -> chain length lockups]} {
    dict set chain_lengths $chain [list $length $lockups]
  }
}
close $handle

proc ::eco_chain_of {inst} {
  # Follow Q through buffers to the next scan input, then on to scan_out
  set current $inst
  for {set step 0} {$step < 4000} {incr step} {
    set net [[$current findITerm Q] getNet]
    set next ""
    set todo [list $net]
    while {[llength $todo] && $next eq ""} {
      set hop [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach bterm [$hop getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      foreach term [$hop getITerms] {
        set name [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq* $master])} {
          set next [$term getInst]
          break
        }
        if {$name eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend todo [[[$term getInst] findITerm X] getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set current $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------
# Synthesis drops a register whose output nothing reads any more. Each such
# register leaves its scan chain, whose next scan input takes the removed
# register's scan input, and is removed. The sweep below then takes the gates
# that read it; a reader left after the sweep is an error.
set removed_outputs {}
foreach name $::eco_removed {
  set inst [::eco_find $name]
  if {$inst eq "NULL"} {
    utl::error FLW 86 "ECO: removed register $name is not in the database"
  }
  set chain [::eco_chain_of $inst]
  set q_net [[$inst findITerm Q] getNet]
  set scan_in [[$inst findITerm SCD] getNet]
  if {$chain eq "" || $scan_in eq "NULL" || [llength [$q_net getBTerms]]} {
    utl::error FLW 87 "ECO: removed register $name is not inside a scan chain"
  }
  # The next scan input, directly or behind the buffers and delay cells of
  # the chain; those become dead once the input is moved
  set successors {}
  set todo [list $q_net]
  while {[llength $todo]} {
    set hop [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach term [$hop getITerms] {
      set pin [[$term getMTerm] getName]
      set master [[[$term getInst] getMaster] getName]
      if {[$term getInst] ne $inst && $pin eq "SCD"} {
        lappend successors $term
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend todo [[[$term getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $successors] != 1} {
    utl::error FLW 88 "ECO: removed register $name is not followed by one scan input"
  }
  set successor [lindex $successors 0]
  lappend dead_nets [[$successor getNet] getName]
  $successor disconnect
  ::eco_connect $successor $scan_in
  lassign [dict get $chain_lengths $chain] length lockups
  dict set chain_lengths $chain [list [expr {$length - 1}] $lockups]
  utl::info FLW 89 "ECO: $name leaves chain $chain and is removed"
  # Its inputs go to the sweep: the data input (the hold multiplexer of an
  # enable flop reads its output) and the tie cell of its reset pin
  set input_nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend input_nets [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend dead_nets {*}$input_nets
  lappend removed_outputs [$q_net getName]
  lappend dead_nets [$q_net getName]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A cell whose outputs reach nothing but antenna diodes is removed, with the
# diodes, and its inputs are checked in turn. Registers, macros, clock cells
# and ports are never swept.
set removed_cells {}
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  set diodes {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$master getName] eq "sg13g2_antennanp"} {
      lappend diodes [$term getInst]
    } else {
      lappend loads $term
    }
  }
  if {[llength $loads] || $driver eq ""} {
    continue
  }
  set driver_master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {dfrbp|dllrq|slgcp} $driver_master]} {
    continue
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend dead_nets [[$term getNet] getName]
    }
  }
  foreach inst [concat [list $driver] $diodes] {
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
utl::info FLW 68 "ECO: [llength $removed_cells] dead cells removed"
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      utl::error FLW 90 "ECO: net $name of a removed register still has readers"
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# The new cells are placed by the global placer with every start cell fixed.
# Up to eco-f10 each new cell took the weighted mean of its neighbours' places,
# pass after pass; the cells of one cone then met on a few spots, and
# legalisation spread them ring by ring around those spots: the nets of the
# patch had a median half-perimeter of 58 um, and the routed FFT cones missed
# setup by up to 4.96 ns (probe-f10). On eco-f10's database the placer and
# legalisation below gave a median of 20.5 um, and took the FFT cones from
# -1.82 ns to +1.00 ns at the placement estimate (placement experiment gpl-1,
# runs/eco_window.rst).
#
# Every decoupling cell goes first, so that the placer sees the whole free
# area; decap.tcl lays them again in the gaps before detailed routing, as in
# the timing round.
set removed_decaps {}
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
  }
}
foreach inst $decaps {
  lappend removed_decaps [$inst getName]
  odb::dbInst_destroy $inst
}
utl::info FLW 75 "ECO: [llength $removed_decaps] decoupling cells removed"

foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $::new_cells {
  $inst setPlacementStatus PLACED
}
global_placement -density 0.75 -skip_io -pad_left 0 -pad_right 0
foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])]} {
    $inst setPlacementStatus $::start_status([$inst getName])
  }
}
foreach inst $::new_cells {
  set ::placed_at($inst) [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Clock, reset and scan of new registers
# ----------------------------------------------------------------------------
# The leaf is the nearest one, by its driver, that clocks registers of the
# same region clock in the patch and has fewer sinks than the kit's fanout
# limit of 8, which holds on clock nets too.
foreach {name clock reset} $::eco_domains {
  lappend ::domain_members($clock) $name
  set ::register_reset($name) $reset
}

proc ::eco_sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A scan flop clocked by the leaf whose output drives a scan input directly
proc ::eco_scan_link {leaf inst} {
  foreach term [$leaf getITerms] {
    set other [$term getInst]
    if {$other eq $inst || [[$term getMTerm] getName] ne "CLK" || [[$other getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
      continue
    }
    set q_net [[$other findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach load [$q_net getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        return $other
      }
    }
  }
  return ""
}

set chain_inserts {}
foreach entry $new_registers {
  lassign $entry inst clock reset
  lassign $::placed_at($inst) x y
  if {![info exists ::domain_members($clock)]} {
    utl::error FLW 69 "ECO: no register of the patch's clock $clock is in the database"
  }
  set leaves [dict create]
  foreach member $::domain_members($clock) {
    set other [::eco_find $member]
    if {$other eq "NULL" || $::register_reset($member) ne $reset} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if {[dict exists $leaves $leaf]} {
      continue
    }
    # The leaf's cost is the distance to its nearest sink, new registers
    # that it took already included: each new register lengthens its leaf
    # by about that much. With the distance to the leaf's driver, leaves took
    # up to five registers 115 to 181 um from their sinks in eco-f10, and
    # their sinks came 0.2 ns later than in release 1.1 (clk_smp skew
    # 0.522 ns in probe-t10)
    set nearest ""
    set near_place ""
    foreach term [$leaf getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set sink [$term getInst]
      if {[info exists ::placed_at($sink)]} {
        lassign $::placed_at($sink) sx sy
      } else {
        lassign [$sink getLocation] sx sy
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set near_place [list $sx $sy]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    dict set leaves $leaf [list $nearest $other $near_place]
  }
  # The nearest leaf with a free sink and a scan flop whose output drives
  # the next scan input directly, so that the chain can go on from it: on
  # some leaves every such link passes through a hold buffer (FLW-0078 on
  # u_estimator.window_hit in eco-f7)
  set best ""
  set link ""
  foreach {leaf entry} [lsort -stride 2 -integer -index {1 0} $leaves] {
    lassign $entry distance other place
    if {[::eco_sinks $leaf] >= 8} {
      continue
    }
    set link [::eco_scan_link $leaf $inst]
    if {$link ne ""} {
      set best $leaf
      set best_distance $distance
      set best_place $place
      set sibling $other
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "ECO: no leaf of clock $clock with a free sink and a direct scan link for [$inst getName]"
  }
  ::eco_connect [$inst findITerm CLK] $best
  ::eco_connect [$inst findITerm RESET_B] [[$sibling findITerm RESET_B] getNet]
  ::eco_connect [$inst findITerm SCE] [[$sibling findITerm SCE] getNet]
  utl::info FLW 71 [format "ECO: %s on leaf %s (%d sinks, nearest %.0f um away), beside %s" [$inst getName] \
    [$best getName] [::eco_sinks $best] [expr {double($best_distance) / $dbu}] [$sibling getName]]
  lappend chain_inserts [list $link $inst]
  set ::placed_at($inst) $best_place
}

# Each new register joins the chain of its sibling, right after it. The
# sibling's successor now takes the new register's output.
foreach insert $chain_inserts {
  lassign $insert sibling inst
  set scan_net [[$sibling findITerm Q] getNet]
  set successor ""
  foreach term [$scan_net getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
      set successor $term
      break
    }
  }
  set chain [::eco_chain_of $sibling]
  if {$successor eq "" || $chain eq ""} {
    utl::error FLW 72 "ECO: [$sibling getName] is not followed directly by a scan input"
  }
  $successor disconnect
  ::eco_connect $successor [[$inst findITerm Q] getNet]
  ::eco_connect [$inst findITerm SCD] $scan_net
  lassign [dict get $chain_lengths $chain] length lockups
  dict set chain_lengths $chain [list [expr {$length + 1}] $lockups]
  utl::info FLW 73 "ECO: [$inst getName] joins chain $chain after [$sibling getName]"
}

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# chain length lockups"
dict for {chain entry} $chain_lengths {
  puts $handle "$chain [lindex $entry 0] [lindex $entry 1]"
}
close $handle

# ----------------------------------------------------------------------------
# New registers beside their leaves
# ----------------------------------------------------------------------------
# Each new register goes to the nearest sink of the leaf that it took (set
# above), and the placer places the patch's gates again with the registers
# fixed there. Leaves with a free sink lay up to 331 um from the registers
# that the placer had put beside their logic (FLW-0071 in the first round with
# the placer, eco-f11, stopped in routing): each such register lengthens
# its leaf by that much and makes every sink on it late, while a long data
# net can take repair buffers.
# The registers are legalised first, with every other cell locked, so that
# they hold sites of their own; fixed on top of start cells, they had left
# the placer an overflow that it could not clear (1,603 iterations), and it
# spread the FFT cones, which have no new register, to -3.77 ns at the
# placement estimate (eco-f12, stopped before routing). The placer then
# starts from its first placement.
foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set new_gates {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  lassign $::placed_at($inst) x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::new_register($inst) 1
}
foreach inst $::new_cells {
  if {![info exists ::new_register($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend new_gates $inst
  }
}
detailed_placement
foreach entry $new_registers {
  [lindex $entry 0] setPlacementStatus LOCKED
}
foreach inst $new_gates {
  $inst setPlacementStatus PLACED
}
global_placement -skip_initial_place -density 0.75 -skip_io -pad_left 0 -pad_right 0
foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])]} {
    $inst setPlacementStatus $::start_status([$inst getName])
  }
}
foreach inst $::new_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $new_gates {
  set ::placed_at($inst) [$inst getLocation]
}
utl::info FLW 98 "ECO: [llength $new_gates] new gates placed again beside [llength $new_registers] new registers"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The new cells are legalised where the placer put them, with every start
# cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus $::start_status([$inst getName])
}
check_placement -verbose

set moved 0
foreach inst $::new_cells {
  lassign $::placed_at($inst) x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
utl::info FLW 76 [format "ECO: %d cells added, largest legalisation move %.1f um" [llength $::new_cells] [expr {double($moved) / $dbu}]]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_connect
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists ::before($name)] || $::before($name) ne [::eco_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}

utl::info FLW 77 "ECO: [llength $touched] nets changed"
# The global route is made afresh: the incremental one crashed in
# endIncremental (signal 11) once the patch removed registers, and every
# signal net is routed again below anyway
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Decaps fill the gaps that the new cells left. Names of removed decaps are
# not reused, so that no start cell seems to have moved.
set before_decap {}
foreach inst [$block getInsts] {
  lappend before_decap [$inst getName]
}
set before_decap [lsort $before_decap]
if {[info exists ::env(SBS_DECAP_TCL)] && $::env(SBS_DECAP_TCL) ne ""} {
  foreach name $removed_decaps {
    odb::dbInst_create $block [$db findMaster sg13g2_fill_1] $name
  }
  source $::env(SBS_DECAP_TCL)
  foreach name $removed_decaps {
    set holder [$block findInst $name]
    if {$holder ne "NULL" && [[$holder getMaster] getName] eq "sg13g2_fill_1"} {
      odb::dbInst_destroy $holder
    }
  }
}

# The state before detailed routing, with the signed wires of unchanged nets
# and the guides of all, is kept for routing experiments
write_db $::env(RESULTS_DIR)/6_0_eco_function_guides.odb

# Only the changed nets are routed again; every other net keeps its signed
# wires, which the router may still rip up where a new cell's pins need the
# room. The first patch's tries of this (eco-f1 to eco-f3) stopped with
# DRT-1231 on pins of new cells; on the second patch with the placement
# above it routed clean (a routing experiment on eco-f8's database,
# runs/eco_window.rst). Should DRT-1231 come again, every signal net loses
# its wires and is routed from its guides, as in eco-f4 to eco-f8.
# After the global route and its antenna repair, nets without wires carry
# wires again (seen on new nets in eco-f8), so every changed net loses its
# wires again here.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists ::before($name)] || $::before($name) ne [::eco_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 96 "ECO: $rerouted nets to route again"
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_function_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
source $::eco_dir/eco_route.tcl
::eco_detailed_route $route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  ::eco_detailed_route $route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log

# The legaliser's view of the rows dates from its last run, before decap.tcl;
# check_placement reads the database again. Without it, a round that needed
# no antenna repair after detailed routing (and so no legalisation) placed
# fill over all 71,419 decaps (DPL-0033 in eco-t13)
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set handle [open $::env(REPORTS_DIR)/eco_function.rpt w]
puts $handle "cells added   [llength $::new_cells]"
puts $handle "cells removed [llength $removed_cells]"
puts $handle "decaps removed [llength $removed_decaps]"
puts $handle "nets changed [llength $touched]"
foreach name $removed_cells {
  puts $handle "removed $name"
}
foreach name $removed_decaps {
  puts $handle "decap $name"
}
close $handle

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
