# ============================================================================
# fastroute.tcl  Global routing layers and capacity
# ============================================================================
# Sourced with the floorplan and again ahead of global routing, since the
# database keeps the values that the floorplan stored. Metal2 and Metal3 are
# kept loose so that detailed routing has room to reach the pins. Clock nets
# take Metal4 and Metal5, where the trunk's wide rule applies and the wires
# have a third of the resistance of Metal2. Signals stay at or below Metal5,
# the top signal layer of the specification.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
