# ============================================================================
# cts_post.tcl  Branch balancing and timing repair after the tree
# ============================================================================
# Loads beyond an SRAM get their own buffer before the tree is sized, at any
# slew, so that the branch balancing below sees the buffer
set ::split_prefix clk_split
set ::split_refeed 1
set ::split_slew   0.0
source [file dirname [info script]]/clock_macro_split.tcl
estimate_parasitics -placement
source [file dirname [info script]]/clock_sizing.tcl
sizing_run all
source [file dirname [info script]]/trunk_balance.tcl
source [file dirname [info script]]/ring_balance.tcl
estimate_parasitics -placement
sizing_run up

# Port budgets follow the built tree, so the constraints are read again
# before repair. The flow has dropped SDC_FILE by now.
# Spare flops are left free for the tree builder and locked once they hang
# on their leaves
set ::env(SBS_SPARES_STEP) lock
uplevel #0 [list source [file dirname [info script]]/spares.tcl]
unset ::env(SBS_SPARES_STEP)

set ::clock_tree_built 1
read_sdc $::env(SBS_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the tree and repair buffers
global_connect
