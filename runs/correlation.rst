=====================================
Parasitics correlation, run corr-1
=====================================

The flow repairs sbs_top on the platform's wire RC with placement estimates
(placement, and after the tree in flow/cts_post.tcl) and does not repair
after global routing. The routed base then read -1.738 ns setup on sign-off's
slow extraction, and the two ECO rounds closed it. Run corr-1 measures how far
each stage's view is from sign-off's, fits wire RC to sign-off's slow corner
and finds why the repair after the tree missed the worst paths. It read the
databases of variant base in the current build (route-4 floorplan) and
changed none of them.

1. Method
---------

flow/correlation.tcl times one database in one session at slow
(1.08 V, 125 C Liberty of the cells and SRAMs), func mode
(constraints/func.sdc), with ``clock_tree_built`` and propagated clocks from
the tree on. Parasitics are read before the SDC, as sign-off reads them. The
placement estimate takes clock wires on Metal4 and Metal5, as flow/trunk.tcl
does. Placement is timed with ideal clocks, since it has no tree. Each
session took 15 to 40 s on one thread.

Sign-off's slow SPEF is its nominal OpenRCX extraction with ``*C_UNIT 1.12
PF``, so capacitance is the nominal one times 1.12 and resistance is
unchanged. The flow's own 6_final.spef is byte for byte sign-off's typical
file, so it is the nominal extraction.

2. Slack per stage
------------------

The worst setup slack of each stage is given below, in ns. Failing counts
endpoints below 0 ns.

======================  =====================  ======  ======  =======
stage                   parasitics             WNS     TNS     failing
======================  =====================  ======  ======  =======
placement (3_place)     placement estimate     -0.059  -0.06   1
after the tree (4_cts)  placement estimate     +0.188  0       0
global route (5_1_grt)  global-route estimate  -0.773  -13.38  77
routed (6_final)        placement estimate     +0.192  0       0
routed (6_final)        flow's extraction      -1.191  -14.25  25
routed (6_final)        sign-off's slow SPEF   -1.738  -32.97  53
======================  =====================  ======  ======  =======

The last line equals sign-off's own figure for the base (-1.74 ns). The
worst endpoints at placement and after the tree are u_xspec.re_low_1 and
re_high_1 bits from u_xspec.valid_1 (+0.19 to +0.32 ns after the tree, with
FFT twiddle registers among them). From global routing on, every one of the
ten worst is a u_estimator.x or y bit from u_xspec.bank_done.

The slack of sign-off's ten worst endpoints at each stage follows, in ns. All
ten start at u_xspec.bank_done.

=================  =========  ======  ============  ==========  ========
endpoint (D pin)   placement  tree    global route  extraction  sign-off
=================  =========  ======  ============  ==========  ========
u_estimator.x[31]  +1.307     +1.076  -0.666        -1.191      -1.738
u_estimator.x[27]  +1.295     +1.056  -0.594        -1.177      -1.710
u_estimator.x[30]  +1.246     +1.104  -0.736        -1.165      -1.710
u_estimator.x[23]  +1.353     +1.103  -0.773        -1.127      -1.671
u_estimator.x[29]  +1.372     +1.179  -0.358        -1.111      -1.668
u_estimator.x[28]  +1.369     +1.130  -0.372        -0.963      -1.496
u_estimator.x[19]  +1.384     +1.147  -0.335        -0.918      -1.467
u_estimator.x[21]  +1.562     +1.350  -0.221        -0.909      -1.456
u_estimator.x[25]  +1.604     +1.389  -0.329        -0.884      -1.417
u_estimator.x[24]  +1.282     +1.046  -0.280        -0.825      -1.362
=================  =========  ======  ============  ==========  ========

Of the 53 endpoints that fail at sign-off, global routing gave 19 a negative
slack and 34 a positive one. Sign-off reads them 0.87 ns worse than global
routing at the median (1.31 ns at most, 0.27 ns better at best).

3. Cause
--------

Both nets of the worst path cross u_xspec bank 1 (x 776 to 1,561 um, y 230
to 349 um). u_xspec.bank_done sits above the bank at (1,201, 367) and drives
its loads in the channel below it at y 200 to 212. The sg13g2_a21oi_1
u_xspec._117326_ in that channel drives est_rd_data[33] to u_estimator above
the bank at x 1,055 to 1,080. The SRAM blocks every vertical layer, so each
net runs round the bank's east end:

===================  =======  =========  =========  ============  ========
net                  HPWL um  routed um  placement  global route  sign-off
===================  =======  =========  =========  ============  ========
u_xspec._52526_ (Q)  187      950        38.8 fF    176.5 fF      215.8 fF
est_rd_data[33]      302      956        52.4 fF    96.6 fF       219.6 fF
===================  =======  =========  =========  ============  ========

The capacitances are wire only (sign-off's slow SPEF). The placement
estimate takes the shortest tree between the pins. After the tree it gave
0.054 pF on the bank_done pin and 0.063 pF on the a21oi output, where
sign-off gives 0.231 and 0.230 pF, so the a21oi took 0.69 ns (slew 0.62 ns)
against 2.45 ns (slew 2.25 ns). Sign-off's slew report of the base lists the
a21oi output at 2.93 ns against its 2.51 ns limit. The repair after the tree
saw +1.08 ns on u_estimator.x[31] (+1.41 ns through the a21oi), far above its
0.05 ns margin, and neither slew nor capacitance near a limit, so it had
nothing to repair on these nets.

Clock skew is not the cause. The path's launch and capture latencies are
2.156 and 1.925 ns after the tree and 2.200 and 1.935 ns at sign-off, 0.034
ns more skew. Global routing finds the detours (980 and 963 um of routes),
but it is still 1.07 ns short on u_estimator.x[31]. Part of that is the
platform's Metal5 capacitance (0.086 fF/um), which est_rd_data[33] uses for
792 um. The rest is the channel itself: both nets see about 0.23 fF/um at
sign-off, against 0.10 to 0.16 fF/um averaged over the block.

4. Calibration
--------------

The global-routing estimate of 5_1_grt.odb was compared net by net with
sign-off's slow SPEF of 6_final.odb, over the 52,152 nets above 1 fF. Each
net's length per layer and via count were taken from estimates with one
layer at 1 fF/um and 1 ohm/um and every other at almost nothing. Capacitance
and summed resistance were then fitted per layer by least squares on the
ratio, over the 8,059 nets with more than 100 um of routes. The result is
flow/layer_rc.tcl:

======  ==================  ========  ===================  =========
layer   platform C (fF/um)  fitted C  platform R (ohm/um)  fitted R
======  ==================  ========  ===================  =========
Metal2  0.169               0.104     2.535                0.450
Metal3  0.183               0.159     1.543                0.397
Metal4  0.166               0.122     0.631                0.442
Metal5  0.086               0.131     0.684                0.481
vias    \-                  \-        2.0 each             15.4 each
======  ==================  ========  ===================  =========

The placement estimate's set_wire_rc values are the platform's times the
median ratio over the same nets (0.953 for capacitance, 1.237 for
resistance). The residual is the ratio of sign-off's value to the estimate's,
per net:

=============================  ===========  =====  ======  =====
ratio (sign-off / estimate)    nets         p10    median  p90
=============================  ===========  =====  ======  =====
C, global route, platform      all          0.381  0.644   0.953
C, global route, fitted        all          0.549  0.897   1.280
R, global route, platform      all          0.901  1.466   2.336
R, global route, fitted        all          0.771  0.945   1.229
C, global route, platform      over 100 um  0.635  0.822   1.208
C, global route, fitted        over 100 um  0.833  1.052   1.325
R, global route, platform      over 100 um  0.718  1.200   1.644
R, global route, fitted        over 100 um  0.909  1.007   1.136
C, placement, platform         over 100 um  0.750  0.953   1.191
C, placement, fitted           over 100 um  0.787  1.000   1.250
R, placement, platform         over 100 um  0.516  1.237   2.219
R, placement, fitted           over 100 um  0.417  1.000   1.794
=============================  ===========  =====  ======  =====

The platform's global-routing estimate overstates short nets (about 0.60 at
the median below 100 um) and understates the longest (1.10 at the median and
1.83 at p90 above 500 um). With the fitted values, four long nets in five lie
between 0.91 and 1.14 of the extraction's resistance, while capacitance still
reads 1.33 at p90, because a layer average cannot see the channels between
SRAMs. The placement estimate cannot be fitted closer than its spread, since
it does not know the routes.

The worst path's two long nets show where the views part. Capacitance is
on the driver's pin (wire and pins, pF), wire delay runs to the next cell's
input and the a21oi delay is its arc (ns), all at slow:

==========================  =====  ======  =====  =====  ======  ======
view                        Q cap  Q wire  a21oi  Y cap  Y wire  slack
==========================  =====  ======  =====  =====  ======  ======
tree, placement estimate    0.054  0.012   0.690  0.063  0.024   +1.411
global route, platform      0.192  0.163   1.469  0.107  0.042   -0.667
global route, layer_rc.tcl  0.161  0.051   1.557  0.135  0.046   -0.308
flow's extraction           0.208  0.069   2.218  0.207  0.084   -1.191
sign-off, slow              0.231  0.077   2.455  0.230  0.094   -1.738
==========================  =====  ======  =====  =====  ======  ======

The slack is that of u_estimator.x[31] through u_xspec._117326_. The
platform's resistance doubles the wire delay of the bank_done net at global
routing (0.163 against 0.077 ns), which hides part of the missing
capacitance.

With flow/layer_rc.tcl read after the platform's file, the slack of the
same stages is:

=====================  ========  ============  ========================
stage                  platform  layer_rc.tcl  capacitance fitted alone
=====================  ========  ============  ========================
after the tree, WNS    +0.188    +0.267        \-
after the tree, x[31]  +1.076    +1.149        \-
global route, WNS      -0.773    -0.345        -0.407
global route, x[31]    -0.666    -0.308        \-
=====================  ========  ============  ========================

The fit brings the critical nets' resistance within 8% of sign-off's (830
against 899 ohm, 733 against 760 ohm), and so takes away the platform's
pessimism in resistance, while their capacitance stays at 0.57 to 0.67 of
sign-off's. The worst paths therefore read more optimistic with the fitted
values, not less.

5. Proposal
-----------

The repair must see the routes round the SRAMs, which only global routing
gives. The smallest change is to repair once more on global-routing
parasitics, in flow/config.mk:

.. code-block:: make

   export SKIP_INCREMENTAL_REPAIR      = 0

That view reads -0.773 ns where sign-off reads -1.738 ns, and finds all ten
of sign-off's worst endpoints failing (19 of its 53). Repaired to the 0.05 ns
margin there, those paths would still miss at sign-off by the offset between
the two views (0.87 ns at the median) unless the buffers that the repair adds
on the detoured nets also close that offset, so the ECO on sign-off's
extraction stays in the flow. A margin that covers every one of the 53 would
be 1.36 ns at global routing, where 965 endpoints lie below it, and 2.9 ns
after the tree, above every one of the 1,143 endpoints within 2 ns there, so
neither is proposed. flow/layer_rc.tcl is not proposed for the
repair stages as it stands, because it makes the worst paths read 0.36 ns
better at global routing. The effect of either change on sign-off's slack was
not measured.

6. Not checked
--------------

* No repair was run with the proposed settings, so their effect on sign-off
  slack, hold and run time is not known.
* ``estimate_parasitics -global_routing`` was run on 5_1_grt.odb only, not on
  6_final.odb. Nets were matched by name between the two.
* Hold and the fast corner were not compared.
* The fit uses one via resistance for Via1 to Via4, and the channel's
  coupling was not separated from its ground capacitance.

7. Release 1.1 base (route-5)
-----------------------------

The same script timed the base of release 1.1 (route-5, commit afc6557),
whose placement is release 1.0's and whose leaf trees are sized to their
loads (runs/clock_tree_power.rst). Run corr-2 gave this, in ns at slow:

======================  =====================  ======  ======  =======
stage                   parasitics             WNS     TNS     failing
======================  =====================  ======  ======  =======
after the tree (4_cts)  placement estimate     +0.245  0       0
global route (5_1_grt)  global-route estimate  -0.740  -12.72  79
routed (6_final)        sign-off's slow SPEF   -0.943  -10.12  25
======================  =====================  ======  ======  =======

The worst sign-off endpoints are again u_estimator.x bits from
u_xspec.bank_done (x[23] at -0.943 ns, +1.081 ns after the tree and -0.740
ns at global routing), and global routing finds 13 of the 25 that fail at
sign-off. The smaller clock tree leaves less to route round the
cross-spectrum tower, and the routed base reads 0.80 ns better than
release 1.0's. The first ECO round read -0.94 ns setup and -0.09 ns hold and
the second +0.09 and +0.01 ns on the first one's extraction. The repair on
global-routing parasitics of section 5 was not run for release 1.1, so the
ECO still carries those paths.

8. Repair after global routing (route-6)
----------------------------------------

Run route-6 repeated route-5 from its tree (variant grtrep, commit 0c086da)
with ``SKIP_INCREMENTAL_REPAIR=0`` given to the flow on the command line,
so that the flow repairs on global-routing parasitics and routes the changed
nets again before detailed routing. The repair took 52 s: 86 cells sized up,
9 buffers and 123 hold buffers, and it ended at +0.050 ns setup and +0.100 ns
hold on the global-routing estimate. Detailed routing ended with 0
violations. Sign-off's extraction of the routed database (``--only
parasitics``, 3 of 3 items passed) timed by flow/correlation.tcl (run corr-3)
gave this, in ns at slow:

=====================================  ========  ========
figure                                 route-5   route-6
=====================================  ========  ========
global route WNS, after the repair     -0.740    +0.055
routed WNS, sign-off's slow SPEF       -0.943    -0.202
routed TNS                             -10.12    -0.56
endpoints below 0, routed              25        4
u_estimator.x[23]                      -0.943    -0.202
=====================================  ========  ========

The repair sees the detour round bank 1 at global routing and takes most of
it, and only four u_estimator.x bits would be left to the ECO. route-6 is not
release 1.1: no ECO, hold or sign-off run was made on it, and the flow of
release 1.1 still skips this repair. Adopting it means building and signing
off the block again.

