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

The committed flow is given in section 5 for the routed database. The tree
stage of run r11 (the committed flow on the release 1.0 placement) sized the
leaves to 905 sg13g2_buf_2, 361 sg13g2_buf_4 and 5 sg13g2_buf_8, and
balancing reported the front branch's latest sink at 2.346 ns at slow
(release 1.0: 2.340 ns).

5. Not checked
==============

The typical clock slew of the trials was read on placement parasitics only.
Sizing looks at slew, not at the skew inside a leaf cluster. Sinks of other
clusters with different leaf cells can differ by a few tens of ps, which hold
repair covers.
