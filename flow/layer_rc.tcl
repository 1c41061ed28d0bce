# ============================================================================
# layer_rc.tcl  Wire RC fitted to sign-off's slow extraction
# ============================================================================
# Read after the platform's setRC.tcl. The values were fitted on the routed
# base of the route-4 floorplan (run corr-1): the global-routing estimate of
# each net of over 100 um against sign-off's slow extraction of the same net,
# by least squares on the ratio. The target is sign-off's slow corner, whose capacitance is the
# nominal extraction's times 1.12. Metal1 and the top vias keep the platform's
# values, since no signal is routed there.
#
# The channel nets between SRAMs still read 0.57 to 0.67 of sign-off's
# capacitance with these values, and their paths read better than with the
# platform's, because the platform's Metal2 and Metal3 resistance is four to
# six times the extraction's. No repair stage reads this file for that reason.

# Signal layers, kOhm/um and pF/um
set_layer_rc -layer Metal2  -resistance 4.495E-04  -capacitance 1.044E-04
set_layer_rc -layer Metal3  -resistance 3.974E-04  -capacitance 1.592E-04
set_layer_rc -layer Metal4  -resistance 4.420E-04  -capacitance 1.217E-04
set_layer_rc -layer Metal5  -resistance 4.806E-04  -capacitance 1.306E-04

# Vias, kOhm each, one value fitted for all four
set_layer_rc -via Via1      -resistance 1.537E-02
set_layer_rc -via Via2      -resistance 1.537E-02
set_layer_rc -via Via3      -resistance 1.537E-02
set_layer_rc -via Via4      -resistance 1.537E-02

# Placement estimate, kOhm/um and pF/um
# The signal values are the platform's times the median ratio of the nets
# above (1.237 and 0.953). A placement estimate still takes the shortest
# tree, so it never sees a net that runs round an SRAM. Clock wires take the
# mean of Metal4 and Metal5, where the tree is routed.
set_wire_rc -signal         -resistance 2.564E-03  -capacitance 1.649E-04
set_wire_rc -clock          -resistance 4.613E-04  -capacitance 1.262E-04
