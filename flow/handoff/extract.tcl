# ============================================================================
# extract.tcl  Nominal parasitics of the routed block
# ============================================================================
# Only used where no sign-off extraction of the database exists. Every corner
# then gets the same nominal RC.

read_db $::env(HANDOFF_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
