==========================================
Run record: placement regions, regions-1
==========================================

1. Cause
========

In the release placement the placer splits u_xspec and u_estimator, each into
two areas. The unit figures below were measured on the placed database of the
rebuild-1 base variant (``3_place.odb``). The bounding box is over the unit's
cells, and the share is the part of its cell area in the largest connected
group of 100 um bins that each hold at least 2% of the unit.

============  =====  ===========  =============================  =====  =========
unit          cells  area (um2)   bounding box (um)              ratio  share
============  =====  ===========  =============================  =====  =========
u_fft         31832  539,831      10-1850 x 129-1266             3.9    none
u_combiner    11142  146,712      1158-2088 x 522-1289           4.9    85%
u_xspec       7719   97,734       747-2088 x 125-941             11.2   58%, 21%
u_estimator   6482   91,103       581-1320 x 208-1032            6.7    45%, 37%
u_reorder     1183   23,585       1371-2088 x 125-832            21.5   83%
u_pair        546    11,423       1434-1942 x 733-835            4.5    100%
============  =====  ===========  =============================  =====  =========

The ratio is the bounding box area over the cell area. 21% of u_xspec lies in
its channel between the banks and 58% above the gain table (x 1500 to 2088,
y 500 to 800). The estimator has 45% in the centre (y 700 to 1000) and 37%
beside the west end of the cross-spectrum tower (y 200 to 500).

Counted on the floorplan database, without scan nets, u_xspec shares 75 nets
with u_pair, 74 with u_combiner and 73 with u_estimator, and u_estimator 95
with u_regs. The placer therefore pulls u_xspec towards u_pair and u_combiner
in the north-east, while its bank logic must stay at the bank pins in the
channel. The 62 nets between the two units (mostly est_rd_data, the read
port of the completed bank) add up to 19,610 um of HPWL, the longest
est_rd_data[63] at 944 um. The tracking tree (every net below u_cg_tracking,
522 sinks) measures 3,903 um of HPWL at placement and 19,438 um in 123 nets
after the clock tree.

The channel is the one place for the bank logic, and it opens to the east.
u_xspec therefore belongs in the channel and right above bank 1, and
u_estimator directly above u_xspec, between the completed bank and u_regs.

2. Regions
==========

OpenROAD 26Q2 offers no soft guide for global placement. ``global_placement``
has no region option, and ``create_voltage_domain`` makes voltage domains. An
odb region with a group of instances is a fence in both placers. Global
placement places each group within its region as a placement of its own and
keeps every other cell out of it, and detailed placement does the same. It
does not consult the region type, so a guide region acts as a fence too.

Two trials set the form of flow/regions.tcl:

* Fences that stay in place through detailed placement fail. Repair adds
  buffers outside every group, and the legaliser found no legal site for 37
  of them inside the fences (DPL-0034, regions-1a). The clock tree and the
  ECO would add such cells again. flow/regions.tcl is therefore sourced twice,
  and the second time it removes the fences right after global placement.
* Global placement uses the bounding box of a region with several boxes. The
  channel, a strip up the gap between the towers and a block above bank 1
  gave 2,733 u_xspec cells outside the boxes and 867 over bank 1
  (regions-1b). Each region is now a single rectangle, and bank 1 joins the
  u_xspec group, since global placement sees only the group's own fixed
  cells inside a region.

Each region is sized from its unit's cell area, scan flops counted, at the
core utilisation of 54%. The u_xspec rectangle starts on the first row above
bank 0's halo, spans the tower and 50 um of the gap beyond its halo, and
adds the area of bank 1 with its halo. The estimator rectangle sits on top
with the same width. No macro, pin or clock cell is moved.

==========  ============================  ===========  ==========  ====
region      box (um)                      cells (um2)  free (um2)  fill
==========  ============================  ===========  ==========  ====
xspec       776.40 143.64 1620.96 491.40  97,734       182,058     54%
estimator   776.40 491.40 1620.96 691.74  91,103       169,199     54%
==========  ============================  ===========  ==========  ====

The free area of xspec is the rectangle without bank 1 and its halo. Global
placement reported a fill of 56.3% and 60.5% for the two, with its pin
density allowance.

3. Trials
=========

Every trial started from the base variant's floorplan database and ran
placement on 4 threads. They ran on the floorplan and placement files of
commit ec2997f. The clock tree used the working copies of flow/trunk.tcl
and flow/cts_post.tcl, which differ from that commit.

===========  ======================  ================================  ======================================
trial        variant                 regions                           outcome
===========  ======================  ================================  ======================================
regions-1a   regions_trial           three boxes, kept                 detailed placement failed (37 cells)
regions-1b   regions_trial_release   three boxes, removed after GP     placed, boxes not kept (1,717 outside)
regions-1c   regions_trial2          two rectangles, removed after GP  placed, 3 and 6 cells outside
===========  ======================  ================================  ======================================

regions-1c is flow/regions.tcl as it stands. The clock tree of regions-1b
was stopped during its timing repair, which had started from -2.966 ns. The
clock tree of regions-1c ran on 3 threads (11.5 minutes).

4. Results
==========

The figures of the base variant and of the two trials that placed are
compared below. HPWL is measured on the placed database, with the same
script for all three.

=========================================  ==============  ==============  ==============
figure                                     base            regions-1b      regions-1c
=========================================  ==============  ==============  ==============
u_xspec bounding box (um)                  747-2088        749-1614        773-1632
                                           x 125-941       x 144-597       x 144-491
u_xspec ratio and share                    11.2, 58%       4.0, 63%        3.1, 84%
u_estimator bounding box (um)              581-1320        769-1145        768-1623
                                           x 208-1032      x 359-835       x 488-692
u_estimator ratio and share                6.7, 45%        2.0, 82%        1.9, 90%
u_xspec to u_estimator nets, HPWL (um)     62, 19,610      62, 19,060      65, 20,249
longest of them (um)                       944             700             691
total signal HPWL (um)                     2,145,366       2,391,895       2,435,265
u_fft internal HPWL (um)                   824,294         977,681         1,034,521
global placement overflow at end           0.0988          0.0990          0.0994
routability congestion at end              1.0828          1.1514          1.1090
legalised HPWL, detailed placement (um)    2,284,972       2,563,075       2,590,854
setup WNS and TNS at placement (ns)        -0.059, -0.059  -0.495, -5.266  -0.557, -2.401
worst u_xspec to u_estimator slack (ns)    +1.117          +0.321          +0.839
tracking tree HPWL at placement (um)       3,903           2,419           2,228
tracking tree after the tree (um, nets)    19,438, 123     \-              13,520, 126
setup WNS before repair, tree stage (ns)   -1.040          -2.966          -1.606
hold buffers added, tree stage             596             \-              813
=========================================  ==============  ==============  ==============

Overflow, congestion, legalised HPWL and the tree stage's figures are from
the flow's logs. The logged timing-driven worst slack of global placement
reads -1e-08 in all three runs, so the slack rows are from a separate timing
run on the placed database at the slow corner, with placement parasitics and
ideal clocks. Both trials met the
floorplan check (``make check-floorplan``, utilisation 53.91%, every macro
as planned).

The regions do keep each unit in one area, but the trial is worse on every
placement figure that decides closure. The fences take the centre above the
cross-spectrum tower from u_fft, whose own wire grows by 210,000 um, and the
total HPWL grows by 13.5%. The nets between the two units do not get shorter,
since est_rd_data has to pass round bank 1 wherever the estimator sits. The
worst setup path at placement runs from u_xspec.valid_1 to
u_xspec.im_low_1[21], the same start as sign-off's worst path, because the
fence spreads u_xspec evenly over the channel and the block above bank 1.
The tracking tree is 30% shorter after the tree (13,520 against 19,438 um of
HPWL). The tree stage's repair ended at +0.050 ns setup, with 2 endpoints
still counted against the 0.05 ns margin, and +0.100 ns hold (base +0.053 ns
with none, and +0.100 ns).

5. Decision
===========

The regions are not in the flow, and the release 1.1 placement is that of
release 1.0. The split is caused by the banks' read data, which must pass
round bank 1 wherever the estimator sits, and by u_xspec's nets to u_pair and
u_combiner. A placement region moves the cost to u_fft without shortening
those nets. Moving the cross-spectrum banks changes the floorplan and needs a
design review of the changed plan, and was not tried.

flow/regions.tcl repeats the trial. It needs SBS_MACRO_HALO, which config.mk
exports, and is sourced at the end of flow/post_floorplan.tcl, after
``scan_replace`` so that the cell areas include the scan flops, and again at
the top of flow/scan_stitch.tcl, the hook after global placement, where it
removes the fences. Both calls are the line
``source [file dirname [info script]]/regions.tcl``.

6. Not checked
==============

Global and detailed routing, extraction and the sign-off checks were not run
on any trial, and the clock trunk report was not run on regions-1c.
Region sizes other than 54%, and a fence for u_estimator alone, were not
tried.
