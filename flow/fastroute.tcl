# ============================================================================
# fastroute.tcl  Global routing layers and capacity
# ============================================================================
# Sourced with the floorplan and again ahead of global routing, since the
# database keeps the values that the floorplan stored. Metal2 and Metal3 are
# kept loose so that detailed routing has room to reach the pins. Clock nets
# take Metal4 and Metal5, where the trunk's wide rule applies and the wires
# have a third of the resistance of Metal2.
#
# Signals may also use TopMetal1 between the supply straps, since no other
# layer crosses an SRAM upright: in route-2, nets between the FFT logic on
# both sides of the coefficient table detoured up to 900 um round its end
# (-5.75 ns). The placer does not see the macros as barriers, and moving
# cells to the side of their nets left 49 of 58 crossing nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1     0.50
