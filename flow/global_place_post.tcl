# ============================================================================
# global_place_post.tcl  Scan chains and spare islands after global placement
# ============================================================================
source [file join [file dirname [info script]] scan_stitch.tcl]

# The spares come after the stitching, so that they stay off the chains
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
