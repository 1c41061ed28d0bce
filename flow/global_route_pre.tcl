# ============================================================================
# global_route_pre.tcl  Layers and repair margins for global routing
# ============================================================================
source [file join [file dirname [info script]] fastroute.tcl]

# Repair on the global routes aims above sign-off's extraction, which read
# setup 0.26 ns worse than the global-routing estimate on route-6
set ::env(SETUP_SLACK_MARGIN) $::env(SBS_GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(SBS_GRT_HOLD_SLACK_MARGIN)
