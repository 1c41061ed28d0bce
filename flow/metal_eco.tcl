# ============================================================================
# metal_eco.tcl  Metal-only change on the routed database with spare cells
# ============================================================================
# Run by the flow's run target in its own variant, with SBS_METAL_SOURCE (the
# routed database), SBS_METAL_SDC and SBS_METAL_EDITS (a file of edits) set.
# No cell is added, removed, moved or resized: an edit only takes a placed
# spare cell off its tie net and joins it to signal nets, so that the base
# layers stay as they were and only wires and vias change. Sign-off's frozen
# check judges that (signoff/sbs_metal.toml).
#
# An edit file holds one command a line:
#   insert_spare_buffer SPARE DRIVER_PIN NEW_NET LOAD_PIN...
# which moves the named loads of the net that DRIVER_PIN drives onto NEW_NET,
# driven by the spare buffer SPARE, whose input joins the driver's net. Pins
# are INSTANCE/PIN with the database's names.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
read_db $::env(SBS_METAL_SOURCE)
read_sdc $::env(SBS_METAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::metal_touched {}

proc ::metal_pin {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "metal ECO: no instance for pin $name"
  }
  set term [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$term eq "NULL"} {
    utl::error FLW 121 "metal ECO: no pin $name"
  }
  return $term
}

proc ::metal_touch {net} {
  if {[lsearch -exact $::metal_touched $net] < 0} {
    lappend ::metal_touched $net
  }
}

proc insert_spare_buffer {spare driver_pin new_net args} {
  set block [ord::get_db_block]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    utl::error FLW 122 "metal ECO: $spare is not a spare cell of the database"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {[$output getNet] ne "NULL"} {
    utl::error FLW 123 "metal ECO: spare $spare is already in use"
  }
  set tie [$input getNet]
  set driver [::metal_pin $driver_pin]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    utl::error FLW 124 "metal ECO: $driver_pin drives no net"
  }
  if {[$block findNet $new_net] ne "NULL"} {
    utl::error FLW 125 "metal ECO: net $new_net exists already"
  }
  set loads {}
  foreach name $args {
    set term [::metal_pin $name]
    if {[$term getNet] ne $net} {
      utl::error FLW 126 "metal ECO: $name is not on the net of $driver_pin"
    }
    lappend loads $term
  }
  # Spare cells and their tie nets are dont_touch, so that no repair uses
  # them; the edit lifts that for its own change and sets it again after
  set held {}
  foreach object [list $inst $tie] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set created [odb::dbNet_create $block $new_net]
  $input disconnect
  $input connect $net
  $output connect $created
  foreach term $loads {
    $term disconnect
    $term connect $created
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  foreach touched [list $tie $net $created] {
    ::metal_touch $touched
  }
  utl::info FLW 127 "metal ECO: $spare drives [llength $loads] loads of [$net getName] on $new_net, off tie net [$tie getName]"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(SBS_METAL_EDITS)
if {[llength $::metal_touched] == 0} {
  utl::error FLW 128 "metal ECO: the edit file $::env(SBS_METAL_EDITS) changed nothing"
}
foreach net $::metal_touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 129 "metal ECO: [llength $::metal_touched] nets to route again: [join [lmap net $::metal_touched {$net getName}] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Diodes are cells, so the antenna rules are left to the router's layer
# changes; a violation stays and sign-off's antenna check reports it.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
::eco_detailed_route $route_args
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
