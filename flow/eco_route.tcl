# ============================================================================
# eco_route.tcl  Detailed routing of the nets that an ECO round changed
# ============================================================================
# Sourced by eco_function.tcl and eco_timing.tcl once the changed nets have
# lost their wires. Every other net keeps its signed wires, which the router
# may still rip up where the new cells' pins need the room.
#
# The router rips up and lays again parts of nets that the round did not
# change. On nets with a non-default rule (the clock trunk's wide Metal5) it
# left three trunk nets open, with Metal5 pieces under the minimum area
# (eco-f9, sign-off's routing check). Every such net whose wires the router
# changed therefore loses them and is routed again whole from its guides.
#
# Should the router stop with DRT-1231 (a pin without an access point), every
# signal net loses its wires and is routed from its guides.
proc ::eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire count] [$wire length]"
}

proc ::eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled $net [::eco_wire_signature $net]
    }
  }
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    utl::warn FLW 95 "ECO: routing the changed nets stopped ($message); every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
    return
  }
  set redone {}
  foreach {net signature} $ruled {
    if {$signature ne "" && [::eco_wire_signature $net] ne $signature} {
      odb::dbWire_destroy [$net getWire]
      lappend redone [$net getName]
    }
  }
  utl::info FLW 97 "ECO: [llength $redone] nets with a non-default rule that the router changed are routed again whole: [join $redone {, }]"
  if {[llength $redone] > 0} {
    detailed_route {*}$route_args
  }
}
