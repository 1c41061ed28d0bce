# ============================================================================
# tapcell.tcl  Row cutting around the memories
# ============================================================================
# The kit needs no taps. Rows stop a halo short of every macro, which keeps the
# placer off the memories' pin edges.
set halo_um $::env(SBS_MACRO_HALO)
# Rows in the 40 um gap between the cross-spectrum banks and in the notch
# beside the reorder tower (19 and 32 um after the halos) are dropped: their
# rails needed TopMetal1 stubs of their own, which became extra supply pins
# (final-20's pin table check)
cut_rows -halo_width_x $halo_um -halo_width_y $halo_um -row_min_width 40
