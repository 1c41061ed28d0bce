# ============================================================================
# sbs_density.toml  the kit's density rules on the block without fill
# ============================================================================
# The block carries no metal or active fill, which is left to the chip. Run
# with --only drc to measure how far each layer lies from the kit's density
# rules before the chip's fill (run record runs/density.rst).
include = ["signoff/sbs.toml"]

[decks]
density = true
