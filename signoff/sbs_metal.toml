# ============================================================================
# sbs_metal.toml  sign-off of a metal-only change (make metal-eco)
# ============================================================================
# Every check of sbs.toml, and the frozen check against the start database:
# run with -D variant=base_eco_metal after make metal-eco.
include = ["signoff/sbs.toml"]

[frozen]
start  = "build/flow/results/ihp-sg13g2/sbs_top/base_eco/6_final.odb"
keep   = ["base_layers", "placement", "logic", "clock_tree", "ports", "pins", "outline"]
reason = "a metal-only change joins placed spare cells to signal nets; no cell is added, moved, resized or removed"
