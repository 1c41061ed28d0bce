=============================================
Run record: leaf tree sizing, trials tree-1
=============================================

1. Cause
========

Release 1.0 drew 93.2 mW on the workload (final-5), of which the clock
buffers and inverters drew 39.6 mW and the flip-flops 40.3 mW (power by group
in runs/power_groups_1.0.rst). 1,689 of the clock buffers were
sg13g2_buf_16, 985 of them in the front region. flow/trunk.tcl gave the leaf
trees only sg13g2_buf_8 and sg13g2_buf_16, because two u_reorder clock pins
had reached 197.5 ps at typical with sg13g2_buf_4 leaves. The tree builder
then took sg13g2_buf_16 almost everywhere, each driving at most 8 sinks
within a 60 um cluster. The two slow pins were on a leaf net that ran round
a macro, and one setting answered them for the whole tree. The tree builder
had also added 495 dummy loads (clkload*), strong buffers that drive nothing,
at 1.39 mW.

2. Fix
======

flow/clock_sizing.tcl runs after the tree (flow/cts_post.tcl) and sizes each
leaf buffer, from the sinks upward, to the smallest of sg13g2_buf_2, 4, 8 and
16 that keeps its sinks within 130 ps at the slow corner. The levels above the
leaves keep sg13g2_buf_16. Balancing moves some fine-grain gates onto upper
tree nets, so a second pass after it sizes up wherever a net's loads have
come to see more than 130 ps. The tree builder now runs with
``-dont_use_dummy_load``. Loads beyond an SRAM from their tree driver get a
buffer of their own at the SRAM's open end already at the tree stage
(flow/clock_macro_split.tcl, shared with the ECO), so that such a net is not
answered by sizing alone. In the ECO, that buffer goes to the west end of an
SRAM that is flush with the core's east edge, inside the core.

3. Trials
=========

Each trial built the trunk and the leaf trees on the release 1.0 placement in
one OpenROAD session, sized the tree and balanced the branches as the flow
does, without the flow's repair. The trunk report (flow/trunk_report.tcl)
timed the result with placement parasitics, and flow/clock_power.tcl
estimated its power on the activity of final-5's workload at typical. That
estimate read 93.77 mW (clock network 40.17 mW) on the release 1.0 tree,
against sign-off's 93.19 mW (39.66 mW) on the routed database. The trials ran
a working copy of flow/clock_sizing.tcl in which the slews and the cells of
the upper levels were set from the environment; the committed script holds
trial p13's values.

The trials are listed below. Leaf and upper give the slew target at slow and,
for the upper levels, the cells allowed. Insertion and skew are the trunk
report's clk_smp figures at slow, power the estimate in mW.

=====  ==========  =====================  =========  ======  =========  =======  =====================
trial  leaf (ps)   upper                  insertion  skew    clock      total    dummy loads
=====  ==========  =====================  =========  ======  =========  =======  =====================
1.0    \-          as built               2.381      0.362   40.17      93.77    kept
p4     180         80 ps, all cells       3.78 (a)   \-      20.06      72.76    kept
p6     180         120 ps, buf_8, buf_16  2.571      0.368   18.62      71.33    kept
p8     130         120 ps, buf_8, buf_16  2.559      0.377   19.54      72.46    kept
p10    130         70 ps, buf_8, buf_16   2.543      0.362   19.58      72.50    kept
p11    130         buf_16                 2.401      0.360   22.53      75.46    kept
p12    100         buf_16                 2.405      0.359   24.03      77.22    kept
p13    130         buf_16                 2.391      0.366   19.49      72.43    left out
=====  ==========  =====================  =========  ======  =========  =======  =====================

(a) The latest sink of the trial's own session, not the trunk report.

Sizing every level to its slew put sg13g2_buf_2 and sg13g2_buf_4 on the
upper levels as well (p4), and the insertion delay rose above 3.5 ns, since
the delay of each level adds up along the front tree's seven levels. With
sg13g2_buf_8 above the leaves the insertion was still 0.16 to 0.19 ns above
release 1.0 at this stage, which the routed tree would have carried close to
the 2.7 ns limit (release 1.0: 2.381 ns here, 2.553 ns routed). With
sg13g2_buf_16 above the leaves the insertion stays within 0.02 ns of release
1.0 and the skew within 0.01 ns. Leaving out the dummy loads took 3 mW off
the estimate at no cost in skew (p11 against p13).

4. Figures
==========

The tree stage of run route-5 (commit afc6557, the committed flow on the
release 1.0 placement) sized the leaves to 905 sg13g2_buf_2, 361
sg13g2_buf_4 and 5 sg13g2_buf_8, and balancing reported the front branch's
latest sink at 2.346 ns at slow (release 1.0: 2.340 ns). No clock net needed
a split at an SRAM at the tree stage. On route-5's tree with placement
parasitics, the trunk report and the power estimate gave the figures below.

==============================  ===========  ===========
figure                          1.0 tree     route-5 tree
==============================  ===========  ===========
clk_smp insertion, slow (ns)    2.381        2.389
skew, slow (ns)                 0.362        0.363
insertion, fast (ns)            1.069        1.057
skew, fast (ns)                 0.163        0.161
clock network estimate (mW)     40.17        19.56
total estimate (mW)             93.77        72.54
clock cells                     2,200        1,706
==============================  ===========  ===========

The ECO's first round on route-5 put clock buffers at the east ends of the
u_xspec bank 1 and the FFT stage-1 delay, neither of which is flush with the
core's edge, so the west-end placement of the ECO was not exercised in this
build.

5. Signed-off figures
=====================

Run final-6 (``make signoff SIGNOFF_FLAGS=--record`` on commit 9a10208)
signed off the release 1.1 database of route-5 after its two ECO rounds, with
SIGNOFF PASS and 30 checks passed. The figures against release 1.0 are
listed below.

================================  ============  ============
figure                            1.0 final-5   1.1 final-6
================================  ============  ============
power on the workload (mW)        93.19         71.98
clock power, sign-off (mW)        39.66         18.95
sequential power (mW)             40.34         39.77
clock buffers and inverters       2,198         1,684
setup WNS, slow (ns)              +0.149        +0.110
hold WNS, fast (ns)               +0.095        +0.085
clock slew at typical (ps)        123.9         116.6
insertion and skew, slow (ns)     2.553, 0.451  2.492, 0.442
insertion and skew, fast (ns)     1.178, 0.270  1.099, 0.198
enable slack, setup and hold      3.918, 0.601  4.064, 0.570
cell area (um2)                   1,196,844     1,144,348
routed wire (um)                  2,694,303     2,691,637
================================  ============  ============

The clock slew at typical is worst at u_xspec.step_im_4[12] (116.6 ps).
The ECO's first round read -0.94 ns setup and -0.09 ns hold on the routed
base (release 1.0: -1.74 and -0.18 ns).

6. Not checked
==============

The typical clock slew of the trials was read on placement parasitics only.
Sizing looks at slew, not at the skew inside a leaf cluster. Sinks of other
clusters with different leaf cells can differ by a few tens of ps, which hold
repair covers.
