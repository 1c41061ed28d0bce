# ============================================================================
# flow.sdc  Both modes at once for placement, clock tree and routing
# ============================================================================
# The physical flow repairs one constraint set. It takes the functional one
# and frees test_mode and scan_en, so that the scan enable net gets buffered
# and the shift paths get hold repair. Sign-off times each mode alone, with its
# own file and case analysis.

# The flow copies this file into its results, so it finds its neighbour
# through SBS_CONSTRAINTS where that is set
set constraints_dir [file dirname [info script]]
if {[info exists ::env(SBS_CONSTRAINTS)]} {
  set constraints_dir $::env(SBS_CONSTRAINTS)
}
source [file join $constraints_dir func.sdc]

# ----------------------------------------------------------------------------
# Mode pins free
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports clk_scan]

# ----------------------------------------------------------------------------
# clk_scan
# ----------------------------------------------------------------------------
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# The root multiplexers pass either clk_scan or the functional clocks, never
# both, so no path runs between them
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_smp clk_ring}]

# Shift ports, a quarter of the scan period outside
set scan_outside [at_mean_arrival clk_scan]
set_input_delay  {*}$scan_outside -max 10.0 -add_delay [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -min 0.0  -add_delay [get_ports {scan_en scan_in*}]

# test_mode is set before a test starts and held through it; each sign-off
# mode fixes it by case analysis, so here it only must not be timed as data
set_false_path -from [get_ports test_mode]
set_output_delay {*}$scan_outside -max 10.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  -add_delay [get_ports scan_out*]

# ----------------------------------------------------------------------------
# SRAM hold margin
# ----------------------------------------------------------------------------
# The flow's hold estimate at SRAM input pins has come out 0.11 to 0.16 ns
# short of sign-off's, so in the flow alone the SRAM clock pins get 0.15 ns
# more hold uncertainty than the clock.
set_clock_uncertainty -hold 0.20 [get_pins *u_macro/*_CLK]
