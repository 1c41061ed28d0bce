# ============================================================================
# global_place_post.tcl  Scan chains and spare islands after global placement
# ============================================================================
# The read-data registers that dout_registers.tcl held at their pins are
# freed for legalisation
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst sbs_dout_anchor] ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# The spares come after the stitching, so that they stay off the chains
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
