# ============================================================================
# abstract.tcl  LEF abstract and final netlists of sbs_top
# ============================================================================

set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells without signal pins (fill) are left out of both netlists
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "PHYSICAL $physical"
write_verilog -remove_cells $physical $out/sbs_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/sbs_top.pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is blocked whole here, and lef_abstract.py then clears
# the pins, so the chip routes over the block on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $out/sbs_top.lef
