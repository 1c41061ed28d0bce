# ============================================================================
# pdn.tcl  Power grid of sbs_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Supply pins on TopMetal1; TopMetal2 is left to the chip. The rails drop
# straight from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 5.0 -pitch 75.6 -offset 13.6 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the rows, each centred on a rail of its own net (rows
# are 3.78 um), so the rail stacks beside them stay clear. In the grid above
# they made pdngen's channel repair fail (PDN-0179), so they form a grid of
# their own joined to TopMetal1 only.
define_pdn_grid -name core_straps -voltage_domains CORE
add_pdn_stripe -grid core_straps -layer Metal5 -width 1.60 -spacing 2.18 -pitch 75.6 -offset 15.12
add_pdn_stripe -grid core_straps -layer TopMetal1 -width 2.20 -spacing 5.0 -pitch 75.6 -offset 13.6 \
    -extend_to_boundary
add_pdn_connect -grid core_straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Every SRAM has VDD!, VDDARRAY! and VSS! as upright Metal4 bars. Metal5 stripes
# at a 10 um pitch cross each of them, VDDARRAY! included, which spans only the
# upper 19 um of the 64-word macro.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
