# ============================================================================
# global_route_post.tcl  Antennas and decaps on the global routes
# ============================================================================
# A margin of 30% covers the ratio that detailed routing adds to the guides,
# so the later rounds after detailed routing have little left
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Decaps take the gaps that repair and the diodes left, ahead of detailed
# routing, since beside routed wires they break M1.b. The hook runs inside a
# procedure, and decap.tcl shares its spans with procedures of its own.
uplevel #0 [list source [file join [file dirname [info script]] decap.tcl]]
check_placement -verbose
global_connect
