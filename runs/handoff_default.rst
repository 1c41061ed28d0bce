=====================================================
Run record: make handoff on the release by default
=====================================================

Since commit bbf6ac2, ``make signoff`` signs off the ECO round's database
(variant base_eco), which is the release, while ``make handoff`` still took
the routed base by default (HANDOFF_ODB and HANDOFF_GDS named the results of
FLOW_VARIANT) with sign-off's extraction of the release (HANDOFF_SPEF). Since
commit 2d2524c, HANDOFF_ODB and HANDOFF_GDS default to the database of
SIGNOFF_VARIANT, and ``make signoff`` calls the hand-off target with those
defaults. This record holds the hand-off runs before and after that change.

1. Before the change
====================

ho-before is ``make handoff`` at commit f61835d in the build folder of
final-24 (``make signoff SIGNOFF_FLAGS=--record`` at commit bbf6ac2, whose
build/signoff/sbs holds sign-off's extraction of eco-24 and whose
build/handoff holds the views of eco-24, 23 of 23 tasks). The command that
make gave (``make -n handoff``)::

    python3 flow/handoff/handoff.py --odb build/flow/results/ihp-sg13g2/sbs_top/base/6_final.odb \
        --gds build/flow/results/ihp-sg13g2/sbs_top/base/6_final.gds \
        --spef 'build/signoff/sbs/parasitics/%s.spef' --out build/handoff --jobs 3

Excerpt of its summary::

    sta_func_slow_1p08V_125C   FAIL         14  Error: the parasitics do not cover the netlist; port groups differ from the committed SDC's session; ring_in_* setup slack NA against 24.3245 committed; ...
    model_slow_1p08V_125C      FAIL          8  Error: the parasitics do not cover the database
    trunk                      pass         36
    port_timing                not run       0  needs model_slow_1p08V_125C, model_typ_1p20V_25C, model_fast_1p32V_m40C, sta_func_slow_1p08V_125C, sta_func_typ_1p20V_25C, sta_func_fast_1p32V_m40C
    13 of 23 tasks passed in 119 s
    HANDOFF FAIL

All six sta tasks (func and shift at three corners) and all three model
tasks failed in this way. The run wrote the routed base's views over those
of the release: of the 27 files outside logs/, 17 changed by their sha256,
among them sbs_top.gds, sbs_top.lef, sbs_top.v, sbs_top.pg.v, the SDC views
and the trunk report. sbs_top.v held 77,200 cell instances against 77,411
(952 sg13g2_dlygate4sd3_1 against 1,082: the ECO round's 130 hold cells).
The three Liberty views were not written again, since their tasks failed,
and kept the release's sha256.

2. After the change
===================

ho-after is ``make handoff`` at commit 2d2524c in the same build folder, right
after ho-before. ``make -n handoff`` gave
``--odb build/flow/results/ihp-sg13g2/sbs_top/base_eco/6_final.odb --gds
build/flow/results/ihp-sg13g2/sbs_top/base_eco/6_final.gds`` with the same
SPEF; with ``SIGNOFF_VARIANT=base`` it gave the base's database and GDS. The
run passed 23 of 23 tasks in 122 s (HANDOFF PASS). Every file that it wrote
outside logs/ has the sha256 of the file that final-24's ``make signoff``
wrote, except summary.txt, whose task times differ by up to 4 s.
sbs_top.v holds 77,411 cell instances.

3. make signoff, then make handoff, from an empty build folder
==============================================================

final-25 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 2d2524c in a
clean clone with an empty build folder; ho-25 is ``make handoff`` right
after it, in the same clone, with no variable given. The whole of final-25
took 2 h 09 min at 8 threads. It built the base, sign-off's extraction of
it and the ECO round (87 SRAM input buffers sized up, 130 hold buffers, as
in eco-24), whose 6_final.odb has the sha256 of final-23's database
(4e151314...)::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  lvs          13 of 13 items passed, 600 s
    PASS  drc          3 of 3 items passed, 2636 s
    figures: ... power_mw=72.454 period_ns=7.142 setup_slack_ns=0.34086 hold_slack_ns=0.066357 ...
    SIGNOFF PASS sbs: 30 passed; not applicable: frozen, levels, faults, record

runs/signoff.csv was written with the same content as the committed file
(``git status`` of the clone clean). The project's scripts in the same run:
TRUNK PASS (slow 2.156 to 2.509 ns, skew 0.354 ns; fast 0.940 to 1.130 ns,
skew 0.190 ns), scan shift through all 8 chains with 0 errors, gated share
94.3% (7,880 of 8,354 without the 61 spare flops), four-state simulation
pass (14,259 checks, 0 unknown), and the hand-off step, which make gave
``--odb .../base_eco/6_final.odb --gds .../base_eco/6_final.gds``: 23 of 23
tasks passed in 137 s, HANDOFF PASS.

ho-25 gave the same ``--odb`` and ``--gds`` and passed 23 of 23 tasks in
139 s (HANDOFF PASS). Every file that it wrote outside logs/ has the sha256
of the file that final-25's hand-off step wrote, except summary.txt (task
times). Against final-24's views, written in another folder five hours
earlier, the netlists, LEF, Liberty views, antenna table and trunk report
have the same sha256. The SDC views, the pin-table check and the manifest
differ only in the paths that they name (and the manifest in the GDS's
sha256), the SPEF files only in their date line, and sbs_top.gds in its
time stamps: KLayout's LayoutDiff (``klayout.db.LayoutDiff().compare``)
found ho-25's GDS identical to final-24's, and found ho-before's GDS
different from final-24's.

4. Not checked
==============

* A failing hand-off leaves in build/handoff the views of tasks that did not
  run again (the Liberty views in ho-before); the target does not clear the
  folder first. The summary's HANDOFF FAIL is the only mark of it.
* ``make handoff SIGNOFF_VARIANT=base`` after a ``make signoff`` of base_eco
  pairs the base's database with the release's extraction, as ho-before
  did, and fails the same way; it was not run after the change. The
  extraction comes from the last ``make signoff`` run, whatever its variant.
