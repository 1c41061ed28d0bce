.. ============================================================================
.. density.rst  run record of the kit's density rules on final-23, density1
.. ============================================================================

=====================================================
Run record: density rules without fill (density1)
=====================================================

1. Run
======

The block carries no metal or active fill; fill is left to the chip. Until
this run the kit's density rules had not been run on the block, so how far
each layer lies from them was not known. signoff/sbs_density.toml includes
signoff/sbs.toml and sets ``density = true`` under [decks], which adds the
kit's density rules to sign-off's drc check. Run density1 ran it on
final-23's database at commit 0747c1a::

    signoff run signoff/sbs_density.toml --only drc -D variant=base_eco -j 4 --out build/signoff/density1

It took 2,294 s and ended in SIGNOFF FAIL on drc, 3 of 13 items passed: the
GDS matched the database (wires and cells), the main and extra decks (862
rules) found no marker, and 10 density rules failed.

2. Figures
==========

The density table of the deck (drc/density.log) is listed below, over the
whole die of 2,934,123 um2.

==========  ==========  =========  ======================  ========
Layer       Area (um2)  Density    Rule (min, max)         Verdict
==========  ==========  =========  ======================  ========
Activ       1,095,472   37.34%     35% to 55%              pass
GatPoly     667,884     22.76%     at least 15%            pass
Metal1      1,077,593   36.73%     35% to 60%              pass
Metal2      363,448     12.39%     35% to 60% (M2.j)       fail
Metal3      444,609     15.15%     35% to 60% (M3.j)       fail
Metal4      298,608     10.18%     35% to 60% (M4.j)       fail
Metal5      345,426     11.77%     35% to 60% (M5.j)       fail
TopMetal1   172,308     5.87%      25% to 70% (TM1.c)      fail
TopMetal2   0           0%         25% to 70% (TM2.c)      fail
==========  ==========  =========  ======================  ========

Metal2 to Metal5 also fail the rule on any 800 x 800 um area (M2Fil.h to
M5Fil.h, at least 25% with fill), each in 15 windows. Activ, GatPoly and
Metal1 pass with the cells' own shapes.
TopMetal2 carries nothing of the block; the chip's supply straps run on it
(marseille-sbs Integration Notes, section 4).

3. Consequences and what was not checked
========================================

* The chip's fill must bring Metal2 to Metal5, TopMetal1 and TopMetal2 over
  the block's area to the kit's densities, on the merged layout; the block's
  LEF abstract blocks Metal1 to Metal5 and TopMetal1 over its outline, so a
  fill step that reads only the abstract leaves the block's area empty.
* No fill was drawn here, so the effect of fill on the block's parasitics
  and timing was not measured; sign-off's extraction has no fill.
* The run is not part of the release's sign-off, which runs the main and
  extra decks without the density rules.
