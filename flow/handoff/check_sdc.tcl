# ============================================================================
# check_sdc.tcl  Stand-alone SDC read by OpenSTA on the final netlist
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

set corner  $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)

read_corner_libraries $corner [netlist_macros $netlist]
read_verilog $netlist
link_design sbs_top
read_corner_parasitics $::env(HANDOFF_SPEF_FILE)

# The driver counts every warning and error between the two marks
puts "SDC BEGIN"
read_sdc $::env(HANDOFF_SDC)
check_setup -verbose
puts "SDC END"

if {[check_annotation]} {
  puts "Error: the parasitics do not cover the netlist"
  exit 1
}
report_port_slack handoff $::env(HANDOFF_PORTS)
