=================================
Run record: release 2.0, final-20
=================================

Release 2.0 is the base that the next tape-out would use. It holds the delay
window of release 1.2 in its RTL, moves the cross-spectrum banks so that
their pins face their logic, repairs timing on the global routes, places the
decoupling cells before detailed routing and carries spare cells for
metal-only changes. Outline, pins, pin order, clock plan and power grid are
those of release 1.x. Runs fp1 (trial, commit a428133), final-20 (`make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 256d2eb in an empty
build folder), the trials cts22 and pdn22 and final-21 (commit c8322b3) are
recorded here. Release 2.0 is not signed off: final-20 missed the power
goal, the rtl check's random runs and the trunk report's insertion.

1. Floorplan
============

1.1 Cause
---------

In release 1.1 the two banks formed a facing pair south of centre, with the
bank logic in the 100 um channel between them. u_xspec's other logic and
u_estimator sat above bank 1, so the bank flag u_xspec.bank_done and the
estimator's read data est_rd_data ran round the bank's east end, and these
were the worst paths of the routed base at sign-off (-0.943 ns, run record
"Parasitics correlation, run corr-1", sections 3 and 8). The placer also split u_xspec and
u_estimator, each into two areas (run record "Placement regions,
regions-1").

1.2 Change
----------

flow/floorplan.py puts both banks flush with the south core edge from the
west edge, MX (pins up), 40 um apart, and keeps every other macro. The
outline is now taken as the frozen one (364 rows), so that the new netlist
does not move it, and the pins come out identical to release 1.1's (pins.tcl
compared). flow/trunk.tcl puts the tracking tap 20 um above the gap between
the banks. The floorplan was reviewed on trial fp1 before the flow changed
further (doc/design_review.rst, section 7). Finding DR-34 (bank 1's
read-data registers up to 914 um from their pins) led to
flow/dout_registers.tcl, which fixes the 128 read-data registers in two rows
in front of their A_DOUT pins for global placement and frees them for
legalisation.

1.3 Before and after
--------------------

flow/bank_nets.py measures the nets on the banks' pins and the read port to
u_estimator (est_rd_data and the bank flag). flow/correlation.tcl with
SBS_CORR_BANKS=1 gives the worst path out of a bank (read), into a bank
(write) and from the banks' registered data to u_estimator, in ns at slow,
func mode. Release 1.1 is its routed base (variant base of commit 9a10208,
before the ECO rounds); placement is timed with ideal clocks, the later
stages with the built tree.

=====================================================  ===============  =========  ==========
figure                                                 release 1.1      fp1        final-20
=====================================================  ===============  =========  ==========
bank data nets (A_DIN, A_DOUT), HPWL at placement, um  17,276           68,908     66,196
bank data nets, routed, um                             18,136           \-         67,160
read port (est_rd_data, bank flag), HPWL, um           19,531           3,477      3,654
read port, routed, um                                  33,976           \-         4,044
longest read-port net, HPWL, um                        944              255        241
bank read, placement                                   +1.165           +0.403     +1.178
bank read, global routing                              +0.961           +0.402     +1.063
bank read, sign-off's extraction                       +0.942           \-         +1.064
registered bank data to u_estimator, placement         +1.778           +1.327     +0.819
registered bank data to u_estimator, global routing    +0.484           +0.694     +0.267
registered bank data to u_estimator, sign-off          +0.212           \-         +0.577
worst setup of the block, sign-off's extraction        -0.943           \-         +0.452
=====================================================  ===============  =========  ==========

The worst path of release 1.1's base at sign-off starts at u_xspec.bank_done,
the bank flag, and ends at u_estimator.x[23]; on final-20 no path through the
banks is among the worst. Writes into the banks keep over 1.7 ns at every
stage. The fp1 bank read (+0.40 ns) is bank 1's, whose read-data registers
the placer had pulled away from their pins (DR-34); with them held at their
pins (final-20) the bank read keeps +1.06 ns at sign-off.

Bit k of the two banks lies 824 um apart, so the banks' data nets are about
four times as long as in the facing pair. Each of them spans one
register-to-register cycle, which the slack rows above show. The read port
to u_estimator, which ran round bank 1, is a fifth of its length.

Measured as regions-1 did (share of the unit's cell area in the largest
connected group of 100 um bins that each hold at least 2% of the unit), on
the placed database:

=============  ==============  ============  ===============
unit           release 1.1     fp1           final-20
=============  ==============  ============  ===============
u_xspec        58% and 21%     80%           80%
u_estimator    44% and 38%     89%           93%
=============  ==============  ============  ===============

Each unit sits in one area without fences. u_xspec's bounding box spans
both banks (x 10 to 1,641 um), since its bank logic follows the two pin
rows.

2. Flow
=======

* Timing repair on global-routing parasitics (SKIP_INCREMENTAL_REPAIR = 0,
  route-6's form), with 0.20 ns of setup margin and 0.10 ns of hold margin
  set in flow/global_route_pre.tcl. route-6 read 0.26 ns worse at sign-off
  than at global routing, hence the setup margin.
* flow/decap.tcl in the hook after global routing, after the antenna
  repair, so that the decoupling cells are in place before detailed routing
  (final-20: 59,643 sg13g2_decap_8 and 10,759 sg13g2_decap_4, 2.31 nF on
  each rail, 0 router violations after them).
* Spare islands after global placement (flow/spares.tcl via
  flow/global_place_post.tcl, after the scan stitching), and the spare flops
  locked after the tree in flow/cts_post.tcl. final-20's placement: 40
  islands, 663 spare cells (600 gates, 63 flops) and 240 tie cells, 1.04% of
  63,801 placed cells; flops by region front 31, spectral 14, tracking 8,
  estimator 6, always-on 4; all 63 locked on leaves of their region's tree,
  16 of them on nets of the upper tree levels.
* `make signoff` routes once and signs off the routed base; `make eco`
  keeps one timing round for a residue, which final-20 did not need.

3. Stage by stage
=================

The base of final-20, stage by stage, is listed below. Setup is at slow in
func mode, from flow/correlation.tcl on each stage's database for the first
three rows and from sign-off's slack check for the last two. Hold is the
flow's own repair log at fast for the first rows and sign-off's at fast.

=========================  ==========  ========  ======  ========  ==========  ==========
stage                      WNS (ns)    TNS (ns)  hold    overflow  router      instances
=========================  ==========  ========  ======  ========  ==========  ==========
placement (ideal clocks)   +0.455      0         \-      \-        \-          74,526
clock tree, after repair   +0.126      0         +0.100  \-        \-          77,766
global routing, repaired   +0.180      0         +0.100  0         \-          148,387
detailed routing           \-          \-        \-      \-        0           \-
sign-off, slow             +0.452      0         +0.174  \-        \-          236,530
sign-off, fast             +2.771      0         +0.022  \-        \-          \-
=========================  ==========  ========  ======  ========  ==========  ==========

The flow's repair logs read, after the tree::

    final |  0 |  26 |  3 | 0 | 1 | +0.0% | 0.027 | 0.0 | 0.0 | 6 | u_reorder.out_im[3]...
    final |  0 | 878 |  0 | +0.9% | 0.100 | 0.000 | u_xspec.valid_4$_DFF_PN0_/SCD

and after global routing (setup margin 0.20 ns, hold margin 0.10 ns)::

    final |  0 | 160 |  8 | 0 | 6 | +0.0% | 0.181 | 0.0 | 0.0 | 9 | u_fft.twiddle2_re_part0_q[14]...
    final |  0 | 111 |  0 | +0.1% | 0.100 | 0.000 | u_combiner.u_gain.u_macro/A_DIN[8]

Setup at sign-off (+0.452 ns, u_xspec.first_4 to u_xspec.total_im_5[31], the
accumulator's add) is 0.27 ns better than at global routing, so the 0.20 ns
margin more than covers the extraction. Hold at fast is thin at the gain
SRAM's address pins: +0.022 ns (u_combiner.sram_addr[4] to A_ADDR[4]) where
the flow's repair saw its 0.10 ns margin. The trial fp1 (no spare cells, no
read-data registers held) missed there by 0.064 ns on one endpoint
(u_combiner.sram_addr[0] to A_ADDR[0]) with setup at +0.253 ns, in a
sign-off run of parasitics and slack only (probe-fp1).

4. Sign-off
===========

final-20 ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8` from a
clean clone of commit 256d2eb in an empty build folder; synthesis to GDS took
about an hour (detailed routing 33 minutes), and so did sign-off (DRC 57
minutes). The sign-off
command's verdict::

    FAIL  rtl          6 of 7 items passed, 1696 s
            fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_fft.write_data_q[1] in cycle 18552
    PASS  drc          3 of 3 items passed, 3438 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 79.738 (at most 78)
    SIGNOFF FAIL sbs (not signed off): 27 passed; failed: rtl, goals; not applicable: lock, frozen, levels, faults, record

Lock was not applicable because the clone stood outside the project
folder; `signoff lock` in the project gives LOCK PASS. The project's scripts
in the same run: scan shift through all 8 chains with 0 errors (chains of
1,042 and 1,043), gated share 94.3% (94.4% without the spare flops),
four-state simulation pass, and::

    slow   front        5509    2.331    2.451    2.745     4.188     2.358
    slow   all                  2.315             2.745   skew 0.430
    fast   all                  1.009             1.228   skew 0.219
      slow: insertion 2.745 ns above 2.7 ns
    TRUNK FAIL

The hand-off failed its pin-table check: each supply net had 30 TopMetal1
straps instead of 28. pdngen had laid a short TopMetal1 strap in the 40 um
gap between the banks and in the 52 um notch beside the reorder tower, to
reach the rails of the few rows there, and the grid's pin option made them
pins. flow/tapcell.tcl now cuts rows under 40 um, and the floorplan of trial
pdn22 has 28 straps per net again.

Power. The per-instance table gives 79.74 mW: clock buffers 19.77 mW, 661
trim buffers 6.48 mW, flip-flops 39.92 mW, SRAMs 10.44 mW, spare cells and
ties 0.29 mW, the rest 2.84 mW. The trunk balancing logged::

    branch front     latest sink 2.676 ns, 0 delay buffers, 0.000 ns added of 0.000
    branch always_on latest sink 1.701 ns, 10 delay buffers, 0.994 ns added of 0.976
    pass 1: 224 buffers ahead of early leaves
    pass 2: 437 buffers ahead of early leaves

against 2.346 ns and 5 and 1 trims on release 1.1's base. Every branch is
padded to the front branch's latest leaf, and each leaf more than 0.30 ns
early gets trims up to it, so the later front leaf costs both insertion and
power. Trial cts22 built the tree again from final-21's placement with the
spare flops kept from the tree builder and joined to leaves afterwards
(FLW-0211, 63 flops): the front branch's latest leaf read 2.692 ns, so the
spares are not the cause. That trial placed 1,180 trims, and it left the
placed database with unclocked spare flops, which the gated-share check of
CI refuses, so the flow went back to clocking them before the tree
(commit 8ec35d7).

flow/leaf_arrival.tcl lists a region's leaves with the trims above each
taken off. On final-21's tree (4_cts.odb, placement parasitics) it gave::

    leaf                               untrimmed   arrival   trims     x_um     y_um
    clkbuf_leaf_240_clk_front_tap          2.652     2.652   0.000     78.7   1220.9
    clkbuf_leaf_241_clk_front_tap          2.652     2.652   0.000    107.0   1217.2
    clkbuf_leaf_248_clk_front_tap          2.642     2.642   0.000    155.0   1292.8
    clkbuf_leaf_249_clk_front_tap          2.629     2.629   0.000    113.3   1232.3
    clkbuf_leaf_247_clk_front_tap          2.592     2.592   0.000    160.8   1243.6
    clkbuf_leaf_699_clk_front_tap          2.463     2.731   0.268   1715.5    166.3

The five latest leaves clock u_fir.dout_q and u_fft.delay2 registers in the
pocket between the coefficient table and the stage-1 delay, which opens only
to the east. flow/clock_macro_split.tcl had put their split buffer at the
stage-1 delay's east end (732, 1213 um), but fed it from the tree node that
drove them before, clkbuf_7_42_0 at (207, 1039 um) below the SRAM, so the
clock ran 525 um east and 650 um back west. The split buffer is now fed from
the tree node above that lies nearest it (commit aecc65e). Trial cts23 built
the tree again on final-21's placement::

    clk_split_buf_120426 fed from clknet_2_1_0_clk_front_tap instead
    branch front     latest sink 2.412 ns, 0 delay buffers, 0.000 ns added of 0.000
    pass 1: 16 buffers ahead of early leaves
    pass 2: 5 buffers ahead of early leaves

and the trunk report on its tree (placement parasitics)::

    slow   all                  2.049             2.439   skew 0.390
    fast   all                  0.899             1.117   skew 0.217
    TRUNK PASS (insertion <= 2.7 ns, skew <= 0.5 ns, enable slack positive)

=====================================  ========  ========  =====
figure                                 final-20  final-21  cts23
=====================================  ========  ========  =====
front branch's latest leaf, tree (ns)  2.676     2.676     2.412
trim buffers                           661       797       21
insertion, slow (ns)                   2.745     2.767     \-
=====================================  ========  ========  =====

The insertion of final-20 and final-21 is sign-off's; cts23 was taken on to
global routing only, and at the tree it read 2.439 ns. Its global routing
with repair and decaps ended with 0 overflow, setup +0.127 ns (the flow's
estimate, 58 endpoints inside the 0.20 ns margin; final-20 read +0.181 ns
there), hold +0.101 ns and 2.347 nF of decaps on each rail.

RTL. The random runs found one difference, at u_fft.write_data_q[1] in cycle
18,552 of one run. The register's cone (the stage-1 butterfly on the delay
SRAM's read data) is not among the 134 undecided points, equiv against the
synthesised netlist passed (6 of 6), and the testbench passed on the netlist
(gatesim 24 of 24). Release 1.2's netlist kept release 1.1's FFT gates; this
one synthesises the whole FFT again. The cause was not found.

final-21 (commit c8322b3, trims of sg13g2_buf_2) ran the same way from a
clean clone inside the project's parent folder, so that lock applies.
It ended in SIGNOFF FAIL with 28 checks passed (lock 3 of
3, goals 9 of 9, DRC 3 of 3 with the extra decks in 3,078 s, LVS 13 of 13),
and these misses::

    FAIL  slack        37 of 39 items passed, 176 s
            fail hold/func/fast_1p32V_m40C: -0.010402 ns (at least 0), u_combiner.sram_addr[5]$_DFFE_PP_/Q to u_combiner.u_gain.u_macro/A_ADDR[5]; 1 of 17144 endpoints miss, by 0.0104 ns in all
    PASS  power        4 of 4 items passed, 547 s
    FAIL  rtl          6 of 7 items passed, 1555 s
            fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_fft.write_data_q[1] in cycle 18552

Setup is +0.442 ns at slow. The trunk balancing placed 224 and 573 trims of
sg13g2_buf_2 (797), which drew 2.52 mW, and the per-instance table gives
74.92 mW on the workload against final-20's 79.74 mW. The trunk report on
its database and sign-off's extraction (make trunk-report, run by hand
while DRC ran) read::

    slow   front        5509    2.334    2.453    2.767     4.171     2.374
    slow   all                  2.334             2.767   skew 0.433
      slow: insertion 2.767 ns above 2.7 ns
    TRUNK FAIL

The rtl check's random runs found the same difference as in final-20, so it
repeats with the same netlist logic. Hold at the gain SRAM's address pins,
+0.022 ns on final-20 and -0.064 ns on fp1, is now -0.010 ns: the flow's hold
estimate there is short of sign-off's by 0.11 to 0.16 ns, and one ECO round
(make eco) or a larger hold margin on those pins would cover it.

5. Not checked
==============

* No release run (`--release`) on release 2.0, and no ECO round.
* The fixes after final-20 were each tried on their own (buf_2 trims to the
  end of final-21, rows under 40 um cut to the floorplan in pdn22, the split
  buffer's feed to the tree in cts23); no whole run has all of them.
* The rtl random difference was not reproduced or explained.
* Power by group on release 2.0 comes from final-20's table; the power by
  state (runs/power_states.rst, section 7) is on final-20's database.
* No metal-only change was tried on the spare cells.
* The figures that final-20 and final-21 wrote with ``--record`` stayed in
  their clones; runs/signoff.csv keeps those of the signed releases.
