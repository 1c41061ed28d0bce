==========
Run table
==========

Each run that decided something is listed below, with its stage and figures.
Slack is the worst setup slack at the slow corner and hold the worst hold
slack at the fast corner, in ns. Overflow is that of global placement up to
trunk2 and that of global routing from route-1 on. DRC counts the detailed
router's violations. A dash is a figure that the run did not produce.

==========  ============  ==================  ======  ======  ======  ========  ===  ==========  =====================
run         commit        stage reached       WNS     TNS     hold    overflow  DRC  area (um2)  record
==========  ============  ==================  ======  ======  ======  ========  ===  ==========  =====================
synth-t8    0f282e7       synthesis           \-      \-      \-      \-        \-   994,555     synth_taps.rst
synth-t6    7cc21b9       synthesis           \-      \-      \-      \-        \-   955,336     synth_taps.rst
place-1     9ff8f49       placement           \-      \-      \-      \-        \-   \-          trial_placement.rst
place-2     9ff8f49       detailed placement  +0.49   0       \-      0.099     \-   \-          trial_placement.rst
place-3     5e397e1       detailed placement  +0.03   0       \-      0.194     \-   1,578,541   trial_placement.rst
trunk2      5e397e1       clock tree          +0.057  0       +0.050  \-        \-   \-          trunk_trial.rst
bench-1..6  7cc21b9       RTL simulation      \-      \-      \-      \-        \-   \-          bench_integration.rst
route-1     35ccaf4       GDS                 -0.063  -0.180  -0.120  0         0    1,674,672   route_first_pass.rst
eco-2       35ccaf4       ECO, GDS            +0.053  0       +0.046  \-        0    \-          route_first_pass.rst
eco-3       35ccaf4       ECO, GDS            +0.080  0       +0.046  \-        0    \-          route_first_pass.rst
cts-2       f33c057       clock tree          +0.053  0       +0.100  \-        \-   \-          closure.rst
route-2     f33c057       GDS                 -5.754  -66.41  -0.025  0         0    \-          closure.rst
route-3     f33c057       GDS                 +0.10   \-      -0.09   0         0    \-          closure.rst
final-1     c6fdd61       ECO, whole run      +0.117  0       +0.080  \-        1    1,196,341   closure.rst
route-4     ce0856f       GDS                 -1.74   \-      -0.18   0         0    \-          closure.rst
final-2     ce0856f       ECO, whole run      +0.147  0       +0.003  \-        3    \-          closure.rst
final-3     d7d29d7       two ECOs, --record  +0.149  0       +0.095  \-        0    1,196,844   closure.rst
release-1   862c091       whole, --release    +0.149  0       +0.095  \-        0    1,196,844   closure.rst
rebuild-1   081099b       two ECOs, GDS       -1.74   \-      -0.18   0         0    \-          closure.rst
final-4     545cda1       whole, --record     +0.149  0       +0.095  \-        0    1,196,844   closure.rst
release-2   ecd1c80       whole, --release    +0.149  0       +0.095  \-        0    1,196,844   closure.rst
final-5     5937817       whole run           +0.149  0       +0.095  \-        0    1,196,844   closure.rst
state-1.0   ec2997f       power by state      \-      \-      \-      \-        \-   \-          power_states.rst
corr-1      ec2997f       slack per stage     -1.738  -32.97  \-      \-        \-   \-          correlation.rst
regions-1   ec2997f       placement, tree     -0.557  -2.401  \-      0.0994    \-   \-          regions.rst
tree-1      ec2997f       clock tree trials   \-      \-      \-      \-        \-   \-          clock_tree_power.rst
decap-1     b9ad34a       one ECO round       \-      \-      \-      \-        0    \-          decap.rst
route-5     afc6557       two ECOs, GDS       -0.94   \-      -0.09   0         0    \-          clock_tree_power.rst
final-6     9a10208       two ECOs, --record  +0.110  0       +0.085  \-        0    1,144,348   clock_tree_power.rst
release-3   9a10208       whole, --release    +0.110  0       +0.085  \-        0    1,144,348   clock_tree_power.rst
route-6     0c086da       repair at GRT, GDS  -0.202  -0.56   \-      0         0    \-          correlation.rst
state-1.1   9a10208       power by state      \-      \-      \-      \-        \-   \-          power_states.rst
eco-f1..3   8f6dc26       ECO, routing        \-      \-      \-      \-        \-   \-          eco_window.rst
eco-f4      ce3dbcd       ECO, GDS            -1.48   \-      +0.07   0         0    \-          eco_window.rst
eco-t1, t2  ce3dbcd       ECO repair          -0.05   \-      +0.10   \-        \-   \-          eco_window.rst
eco-t3, t4  86c6ef6       ECO global route    -0.05   \-      +0.10   \-        \-   \-          eco_window.rst
eco-t5      95ba2f7       ECO, GDS            -0.05   \-      +0.10   \-        0    \-          eco_window.rst
early-f     ce3dbcd       sign-off, part      \-      \-      \-      \-        \-   \-          eco_window.rst
probe-t5    95ba2f7       sign-off, part      -0.968  \-      \-      \-        \-   \-          eco_window.rst
exp-a       95ba2f7       ECO repair          -0.19   \-      +0.10   \-        \-   \-          eco_window.rst
fn-3        b454079       sign-off, function  \-      \-      \-      \-        \-   \-          eco_window.rst
eco-f5      b454079       ECO, GDS            -11.38  \-      \-      \-        0    \-          eco_window.rst
probe-f5    b454079       sign-off, part      -11.38  -316.4  \-      \-        \-   \-          eco_window.rst
eco-t6      b454079       ECO repair          -6.16   \-      +0.10   \-        \-   \-          eco_window.rst
eco-f6      0ccd462       ECO, GDS            -3.968  -93.26  +0.049  \-        0    \-          eco_window.rst
eco-t7, t8  0ccd462\*     ECO repair          -1.72   \-      +0.10   \-        \-   \-          eco_window.rst
check11     0ccd462       sign-off, part      +0.110  \-      +0.085  \-        \-   \-          eco_window.rst
fn-4        649fd7f       sign-off, function  \-      \-      \-      \-        \-   \-          eco_window.rst
eco-f7      ff5eed2       ECO, new registers  \-      \-      \-      \-        \-   \-          eco_window.rst
eco-f8      fce7d5f       ECO, GDS            -4.876  -39.8   +0.036  \-        0    \-          eco_window.rst
exp-b       fce7d5f       ECO routing         \-      \-      \-      \-        0    \-          eco_window.rst
eco-f9      754694b       ECO, GDS            \-      \-      \-      \-        0    \-          eco_window.rst
eco-f10     9e669f0       ECO, GDS            -4.962  -34.9   +0.039  \-        0    \-          eco_window.rst
eco-t10     9e669f0       ECO, GDS            -3.624  -31.72  +0.095  \-        0    \-          eco_window.rst
gpl-1       6977204       ECO placement       \-      \-      \-      \-        \-   \-          eco_window.rst
early-f10   9e669f0       sign-off, part      \-      \-      \-      \-        \-   \-          eco_window.rst
eco-f13     8c944bf       ECO, GDS            +0.114  0       +0.048  \-        0    \-          eco_window.rst
eco-t13     8c944bf       ECO, fill (DPL)     \-      \-      \-      \-        0    \-          eco_window.rst
eco-t13b    db9fdb6       ECO, GDS            +0.113  0       +0.099  \-        0    \-          eco_window.rst
final-13    0f6725e       whole, --record     \-      \-      \-      \-        0    \-          eco_window.rst
eco-t14     69e0d17       ECO, GDS            +0.113  0       +0.092  \-        0    \-          eco_window.rst
final-14    69e0d17       whole, --record     +0.113  0       +0.092  \-        0    1,162,609   eco_window.rst
release-4   6d90003       whole, --release    +0.113  0       +0.092  \-        0    1,162,609   eco_window.rst
fn20, fn21  a59ed8d       sign-off, function  \-      \-      \-      \-        \-   \-          release_2.rst
fp1         a428133       GDS                 +0.205  0       \-      0         0    \-          release_2.rst
probe-fp1   a428133       sign-off, part      +0.253  0       -0.064  \-        \-   \-          release_2.rst
final-20    256d2eb       whole, --record     +0.452  0       +0.022  0         0    1,183,103   release_2.rst
state-2.0a  86b1ecc       power by state      \-      \-      \-      \-        \-   \-          power_states.rst
cts22       c8322b3\*     clock tree          \-      \-      \-      \-        \-   \-          release_2.rst
pdn22       c8322b3\*     floorplan           \-      \-      \-      \-        \-   \-          release_2.rst
cts23       aecc65e       global route        +0.127  0       +0.101  0         \-   \-          release_2.rst
final-21    c8322b3       whole, --record     +0.442  0       -0.010  0         0    \-          release_2.rst
rel22       00c8f00       stopped in routing  \-      \-      \-      \-        \-   \-          loop_repairs.rst
b1, b2      trial RTL     bench               \-      \-      \-      \-        \-   \-          loop_repairs.rst
fn01        04c41ea\*     sign-off, function  \-      \-      \-      \-        \-   \-          loop_repairs.rst
base-22     3b3680e       whole, --record     +0.531  0       +0.042  0         0    \-          loop_repairs.rst
eco-22      3b3680e       ECO, GDS            +0.514  0       +0.089  \-        0    \-          loop_repairs.rst
final-22    7a26d37       ECO, --record       +0.514  0       +0.089  \-        0    1,169,900   loop_repairs.rst
release-5   d85497e       ECO, --release      +0.514  0       +0.089  \-        0    1,169,900   loop_repairs.rst
tb1         85f6f8f       sign-off, function  \-      \-      \-      \-        \-   \-          banks_skew.rst
fn02        6980534       sign-off, function  \-      \-      \-      \-        \-   \-          banks_skew.rst
gap1        6980534\*     RTL simulation      \-      \-      \-      \-        \-   \-          banks_skew.rst
trk1        45ec107\*     global route        \-      \-      \-      0         \-   \-          banks_skew.rst
trk2        45ec107\*     clock tree          \-      \-      \-      \-        \-   \-          banks_skew.rst
bal1        3fff3ad\*     ECO, GDS            \-      \-      \-      \-        0    \-          banks_skew.rst
base-23     45ec107       GDS                 +0.201  0       \-      0         0    \-          banks_skew.rst
eco-23      3fff3ad       ECO, GDS            +0.341  0       +0.066  \-        0    \-          banks_skew.rst
final-23    3fff3ad       ECO, --record       +0.341  0       +0.066  \-        0    1,171,090   banks_skew.rst
release-6   39b6f7d       ECO, --release      +0.341  0       +0.066  \-        0    1,171,090   banks_skew.rst
state-2.0b  3c3791c       power by state      \-      \-      \-      \-        \-   \-          power_states.rst
mo1         faa44b7\*     metal ECO, GDS      \-      \-      \-      \-        0    \-          metal_eco.rst
metal1      faa44b7\*     sign-off, frozen    +0.441  0       +0.067  \-        0    1,171,090   metal_eco.rst
density1    0747c1a       sign-off, density   \-      \-      \-      \-        \-   \-          density.rst
fn03        caf07a8       sign-off, function  \-      \-      \-      \-        \-   \-          fault_tests.rst
base-24     caf07a8       GDS                 \-      \-      \-      0         0    \-          rebuild_24.rst
base-el24   caf07a8       sign-off, part      +0.457  \-      +0.050  \-        \-   \-          rebuild_24.rst
eco-24      bbf6ac2       ECO, GDS            +0.341  0       +0.066  \-        0    \-          rebuild_24.rst
final-24    bbf6ac2       ECO, --record       +0.341  0       +0.066  \-        0    1,171,090   rebuild_24.rst
ho-before   f61835d       hand-off            \-      \-      \-      \-        \-   \-          handoff_default.rst
ho-after    2d2524c       hand-off            \-      \-      \-      \-        \-   \-          handoff_default.rst
final-25    2d2524c       whole, --record     +0.341  0       +0.066  \-        0    1,171,090   handoff_default.rst
ho-25       2d2524c       hand-off            \-      \-      \-      \-        \-   \-          handoff_default.rst
==========  ============  ==================  ======  ======  ======  ========  ===  ==========  =====================

Slack at place-2 and place-3 is with ideal clocks; trunk2's is with the built
tree and placement-estimated parasitics. place-1 failed its utilisation check
and place-2 ran before scan stitching. From route-1 on, slack is sign-off's
on extracted parasitics in the func mode.

cts-2 slack is the flow's after repair with placement-estimated parasitics.
route-2 ran with signals limited to Metal5 (the committed flow of f33c057
before its TopMetal1 line); its figures are from the project's timing script
on sign-off's extracted parasitics, before an ECO that was stopped at
-3.156 ns. final-1's area is the sign-off cell area and its DRC figure the
router check's open net.

route-4 moved the coefficient table flush north and the stage-1 delay flush
west below it; its slack is sign-off's on the routed base before any ECO.
final-2 is the whole run on route-4's first ECO, stopped once the drc decks
alone were left; its DRC figure is the router check's three open trunk nets.
final-3 ran every check but drc with --record on the second ECO round; its
area is sign-off's cell area.
release-1 is ``make signoff SIGNOFF_FLAGS=--release`` on the final-3 database:
SIGNOFF PASS, with the kit's extra DRC decks left out by the release.

rebuild-1 is ``make eco`` on a new build machine, from an empty build folder,
with the flow of d7d29d7; its slack is the first ECO round's reading of the
routed base on sign-off's extraction, before repair, and equals route-4's.
final-4 is ``make signoff SIGNOFF_FLAGS=--record`` on rebuild-1's final
database: every check, the kit's extra DRC decks among them, SIGNOFF PASS;
it rewrote runs/signoff.csv with the same figures as final-3. release-2 is
``signoff run signoff/sbs.toml --release`` on the same database. final-5 is
``make signoff`` on commit 5937817, which writes the feed points again
before the run: SIGNOFF PASS with every check, rebuilt and record included.

Release 1.1 recovers clock-tree power. state-1.0 measured release 1.0 by
operating state with sign-off's power check, and corr-1 compared the flow's
slack per stage with sign-off's. regions-1 tried placement fences for
u_xspec and u_estimator (its slack is that of a timing run at placement),
tree-1 the leaf tree sizing at the tree stage, and decap-1 decoupling cells
in one ECO round on a copy. route-5 is ``make eco`` with the sized leaf
trees on the release 1.0 placement; its slack is the first ECO round's
reading of the routed base on sign-off's extraction. final-6 is
``make signoff SIGNOFF_FLAGS=--record`` on it, release-3 the release run on
the same database, and state-1.1 the power by state on it. route-6 repeats
route-5 from its tree with the flow's repair on global-routing parasitics;
its slack is sign-off's extraction of the routed database before any ECO.
eco-f1 to eco-f4 are the functional rounds of release 1.2 on release 1.1's
final database; eco-f4's slack is sign-off's extraction of it, read by the
timing round. eco-t1 to eco-t4 are timing rounds that stopped before
detailed routing, and eco-t5 the first that routed (a fresh global route,
commit 95ba2f7); their slack is the repair's own reading before
routing. early-f is sign-off's
frozen, equiv, rtl and structure checks on eco-f4. probe-t5 is sign-off's
extraction, slack, frozen, goals and electrical checks on eco-t5, exp-a an
OpenROAD session that repaired eco-t5 on that extraction without writing a
database, fn-3 the copy's design, bench, mutants and coverage on the second
patch, eco-f5 and eco-t6 the rounds of the second patch (eco-t6 stopped in
its placement check), and probe-f5 sign-off's slack, equiv, structure,
frozen, goals and electrical checks on eco-f5. eco-f6 is the functional round
with the weighted placement, whose figures are sign-off's (probe-f6), and
eco-t7 and eco-t8 timing rounds on it that stopped in legalisation and in
the global route; they ran earlier states of flow/eco_timing.tcl, whose
fixes commit 0ccd462 holds (marked \*). Their hold is the repair's
reading; probe-t5 and probe-f5 found no hold miss.

check11 is sign-off's extraction and slack check on release 1.1's database
as rebuilt on a new machine (base_eco2, flow of 0ccd462); its figures are
final-6's. fn-4 is the copy's design, bench, mutants and coverage on the
third patch. eco-f7 stopped while hanging the new registers on their leaves
(FLW-0078). eco-f8 to eco-f10 are functional rounds of the third patch, with
the figures of sign-off's probes on them (probe-f8, probe-f10): eco-f8
routed every signal net again, eco-f9 and eco-f10 only the changed ones, and
sign-off found three trunk nets of eco-f9 open (route-f9), which eco-f10
mends. eco-t10 is the timing round on eco-f10, with the figures of
sign-off's probe on it (probe-t10). exp-b is an OpenROAD session that routed only eco-f8's changed nets
without writing a release database.

gpl-1 is an OpenROAD session that placed eco-f10's new cells with the global
placer (placement estimate only). early-f10 is sign-off's equiv, structure
and rtl checks on eco-f10. eco-f13 is the functional round with the global
placer and the new registers at their leaves' nearest sinks, with the
figures of sign-off's probe on it (probe-f13); eco-t13 its timing round,
which stopped in fill, and eco-t13b the timing round again with the fill
fix (probe-t13). eco-f11, eco-f12 and eco-f14 were stopped or failed before
giving a figure (runs/eco_window.rst, section 7).

final-13 is ``make signoff SIGNOFF_FLAGS=--record`` on eco-t13b; it failed
the clocks check (clock slew 206.6 ps at typical) and was stopped during
DRC. eco-t14 is the timing round on eco-f13 with the clock leaves resized,
with the figures of sign-off's probe on it (probe-t14), final-14 the whole
sign-off run with --record on it (SIGNOFF PASS) and release-4 the release
run on the same database (runs/eco_window.rst, sections 8 and 9).

rel22 was a whole run of commit 00c8f00, stopped in detailed routing once
the RTL changed. b1 and b2 are the locked testbench on a trial RTL with an
integration beside each FIT, which was not kept (fn01 marks a run on the
uncommitted state of 04c41ea). base-22 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 3b3680e; it failed electrical
(two SRAM data pins) and was stopped during DRC. eco-22 is ``make eco`` on
it, final-22 ``make signoff SIGNOFF_VARIANT=base_eco SIGNOFF_FLAGS=--record``
on eco-22 (SIGNOFF PASS, 30 checks; cell area from the size of the final
netlist) and release-5 the release run on the same database
(runs/loop_repairs.rst, section 3).

tb1 is the function checks (lock, design, bench) with the changed locked
testbench copied into tb/. fn02 adds coverage and mutants on the RTL with an
integration beside each FIT, and gap1 is a monitor of its loop schedule in a
scratch copy of tb/sbs_loop_tb.sv. trk1 and trk2 are the tree step of
base-22's placement with the clock split at any slew (trk2 also with the
trims' window at 0.20 ns), and trk1 its global routing; bal1 is the ECO
round with the clk_smp balance on base-22 and its extraction (a star marks
a run on the uncommitted state of the commit named). base-23 is ``make
finish`` from commit 45ec107 (WNS from the flow's global-routing estimate),
eco-23 ``make eco`` on it, final-23 ``make signoff SIGNOFF_VARIANT=base_eco
SIGNOFF_FLAGS=--record`` on eco-23 (SIGNOFF PASS, 30 checks; TRUNK PASS) and
release-6 the release run on the same database (runs/banks_skew.rst,
section 3).

state-2.0b is the power by state on final-23's database with the windows
checked against the present RTL (runs/power_states.rst, section 8). mo1 is
``make metal-eco`` on final-23 with flow/metal_eco.tcl, flow/metal_edits.tcl
and the target, then uncommitted on top of faa44b7, and metal1 ``signoff run
signoff/sbs_metal.toml`` on it (31 checks passed, record failed: no row for
the trial in runs/signoff.csv; runs/metal_eco.rst). density1 is sign-off's drc check
with the kit's density rules on final-23 (signoff/sbs_density.toml; 10 density
rules fail without fill; runs/density.rst).

fn03 is the function checks of .ci/run with the runs drain and edge_bins
added to tb/sbs_loop_tb.sv (runs/fault_tests.rst). base-24 is ``make
finish`` in an empty build folder on a machine without earlier results, base-el24 sign-off's
electrical and slack checks on it (electrical failed: three SRAM data pins
over the slew limit), eco-24 the ECO round and final-24 the sign-off run
that plain ``make signoff SIGNOFF_FLAGS=--record`` ran on it (SIGNOFF PASS,
30 checks; TRUNK PASS; eco-24's database has the hash of eco-23's;
runs/rebuild_24.rst).

ho-before is ``make handoff`` alone in final-24's build folder before the
hand-off target took the release by default (13 of 23 tasks, on the routed
base's database against the release's extraction), ho-after the same after
that change (23 of 23, views equal to final-24's). final-25 is ``make
signoff SIGNOFF_FLAGS=--record`` in an empty build folder after the change
(SIGNOFF PASS, 30 checks; TRUNK PASS; hand-off 23 of 23; the database has
final-23's hash) and ho-25 ``make handoff`` alone after it (23 of 23;
runs/handoff_default.rst).
