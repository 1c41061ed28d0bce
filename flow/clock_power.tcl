# ============================================================================
# clock_power.tcl  Clock tree power estimate on a placed database
# ============================================================================
# An estimate for judging tree settings before routing, not a sign-off
# figure. SBS_POWER_ODB names the database and SBS_POWER_ACTIVITY the activity
# file of a sign-off power run (the workload). Pins of that run keep their
# activity; a clock buffer or inverter that the run did not see takes the
# activity of the clock net that feeds it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $sram_dir/RM_IHPSG13_*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $::env(SBS_POWER_ODB)

source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
set annotated 0
set file [open $::env(SBS_POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
    set ::so::activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $file

proc activity_name {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# ----------------------------------------------------------------------------
# Clock network from the ports
# ----------------------------------------------------------------------------
# Buffers, inverters, multiplexers and gates pass their input's activity on
# where the workload run has none for their output
set block [ord::get_db_block]
set clock_cells {}
set filled 0
set pending {}
foreach port {clk_smp clk_ring clk_scan} {
  lappend pending [list [[$block findBTerm $port] getNet] $::so::activity($port)]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net activity
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|mux2|s?lgcp|dlygate)} $master] || [info exists seen([$inst getName])]} {
      continue
    }
    if {[regexp {^sg13g2_(mux2|s?lgcp)} $master] && [[$term getMTerm] getName] ni {A0 A1 CLK}} {
      continue
    }
    set seen([$inst getName]) 1
    lappend clock_cells $inst
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
      set name [activity_name $pin]
      if {[info exists ::so::activity($name)]} {
        set below $::so::activity($name)
      } else {
        set below $activity
        sta::set_power_pin_activity $pin {*}$below
        set input [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        sta::set_power_pin_activity $input {*}$activity
        incr filled
      }
      lappend pending [list [$out getNet] $below]
    }
  }
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
array set group_mw {}
array set group_count {}
set clock_names {}
foreach inst $clock_cells {
  dict set clock_names [$inst getName] 1
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[dict exists $clock_names [string map {\\ {}} $name]]} {
    set group "clock [regsub {^sg13g2_} $cell {}]"
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set group sequential
  } elseif {[regexp {^RM_IHPSG13} $cell]} {
    set group macro
  } else {
    set group other
  }
  if {![info exists group_mw($group)]} {
    set group_mw($group) 0.0
    set group_count($group) 0
  }
  set group_mw($group) [expr {$group_mw($group) + 1e3 * $total}]
  incr group_count($group)
}

set clock_mw 0.0
set clock_count 0
set total_mw 0.0
foreach group [lsort [array names group_mw]] {
  puts [format "POWER %-22s %6d  %8.2f mW" $group $group_count($group) $group_mw($group)]
  set total_mw [expr {$total_mw + $group_mw($group)}]
  if {[string match "clock *" $group]} {
    set clock_mw [expr {$clock_mw + $group_mw($group)}]
    incr clock_count $group_count($group)
  }
}
puts [format "POWER %-22s %6d  %8.2f mW" "clock network" $clock_count $clock_mw]
puts [format "POWER %-22s %6s  %8.2f mW" total "" $total_mw]
puts "ACTIVITY $annotated pins from the workload, $filled clock outputs filled from their nets"

# ----------------------------------------------------------------------------
# Clock pin slew at typical
# ----------------------------------------------------------------------------
set worst 0.0
set worst_pin {}
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > 0.120} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
foreach pin [get_pins -hierarchical */A_CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SLEW typical clock pins: worst %.1f ps at %s, %d pins over 120 ps" [expr {1e3 * $worst}] $worst_pin $over]
