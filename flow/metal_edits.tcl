# ============================================================================
# metal_edits.tcl  Edits of the metal-only change (trial mo1)
# ============================================================================
# Read by metal_eco.tcl. On final-23, setup's worst path starts at bank 1's
# read-data register for bit 33, an sg13g2_sdfrbpq_1 at the bank's pins that
# drives 149.5 fF to the accumulator about 560 um west. The spare
# sg13g2_buf_8 of island c4r0, 76 um west of the register on that line,
# takes the two accumulator loads; the scan load beside the register stays
# on the register's own net.
insert_spare_buffer spare_c4r0_buf_8_0 {u_xspec.bank1_data\[33\]$_DFF_P_/Q} eco_metal_bank1_data_33 \
    u_xspec._118575_/A2 u_xspec._118291_/B
