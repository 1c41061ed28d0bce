# ============================================================================
# model.tcl  Liberty timing view of sbs_top at one corner
# ============================================================================
# Each corner runs in a session of its own. With several corners loaded the
# model takes the slow clock-to-output at every corner, which would hide hold
# misses at the chip level.

source [file join [file dirname [info script]] corner.tcl]

set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_ODB)
read_corner_libraries $corner [database_macros]
read_corner_parasitics $::env(HANDOFF_SPEF_FILE)
read_sdc $::env(HANDOFF_SDC)

if {[check_annotation]} {
  puts "Error: the parasitics do not cover the database"
  exit 1
}

write_timing_model -library_name sbs_top_$corner -cell_name sbs_top $::env(HANDOFF_OUT)
