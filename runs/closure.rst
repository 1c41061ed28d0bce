=====================
Closure of route-1
=====================

Route-1 (commit 35ccaf4) left ten sign-off misses. The runs below rebuilt the
block from synthesis with the fixes of commit f33c057. Route-2 is that flow
with signals still limited to Metal2 to Metal5; route-3 adds TopMetal1 for
signals and is otherwise the same database up to the clock tree. Slack in
this record is from the sign-off command's extracted parasitics unless a
line says otherwise.

1. Register matching
--------------------

The rtl check could not pair 92 registers behind u_ingress.i_line. Yosys's
memory pass inside the generic script merged the words of that shift line
into wide write ports, so its bits came out as ``i_line[0][10]`` and the like.
flow/synth.tcl now maps every array to word registers with
``memory -nowiden`` before the generic script, and the netlist names them
``u_ingress.i_line[w][b]`` with b below 8, as in the RTL. The rtl check on the
new final database is part of the whole run.

2. Clock tree structure
-----------------------

The tree builder left 32 loads on the root buffer of the small clk_ring tree.
flow/ring_balance.tcl splits every clk_ring net above 8 loads under new
buffers by position (4 buffers in cts-2). clk_scan now enters through one
sg13g2_buf_16 at its pin, ahead of both root multiplexers. The two clock pins
at 197.5 ps of slew (typical) sat below sg13g2_buf_4 leaf buffers; the leaf
trees now start at sg13g2_buf_8.

3. Shift-mode port skew and output hold
---------------------------------------

In shift, clk_scan clocks both trees, and the ring tree was about 1.4 ns
shorter than the clk_smp tree. With clk_scan selected, ring_balance.tcl adds
delay at the ring multiplexer's output until the mean ring sink matches the
mean clk_smp sink. The ring ports are timed against the ring tree's own mean
arrival and the clk_smp crossings ignore clock latency, so func is unchanged.

==============================  =========  ==========
cts-2, slow, placement RC       before     after
==============================  =========  ==========
mean clk_ring sink (ns)         0.944      2.330
mean clk_smp sink (ns)          2.271      2.271
delay stages added              \-         3
==============================  =========  ==========

4. Trunk skew
-------------

Clock nets are now routed on Metal4 and Metal5 only (flow/fastroute.tcl),
where the trunk's wide rule applies, and the tree and its balancing estimate
clock wires on those layers. The trunk report skips antenna diodes, which it
had counted as loads and sinks on clknet_4_13_0_clk_aon.

=================================================  ==========  ======  =========
trunk report, slow corner                          insertion   skew    run
=================================================  ==========  ======  =========
route-1, sign-off parasitics                       2.538       0.575   route-1
cts-2, placement estimate, platform clock RC       2.545       0.517   cts-2
cts-2, placement estimate, Metal4/Metal5 RC        2.278       0.390   cts-2
route-2, sign-off parasitics                       \-          0.510   route-2
=================================================  ==========  ======  =========

The route-1 figures of the earlier record (2.480 and 0.556 ns) did not
reproduce with the committed trunk report; 2.538 and 0.575 ns are from it on
sign-off's parasitics. The route-2 skew is still 10 ps over the bar. The split
into branch mismatch and leaf spread, and a balancing stage on extracted
parasitics, were not done. The miss stays in signoff/pending.

5. Slew, capacitance, setup and hold
------------------------------------

repair_design now runs after the tree with 20% slew and capacitance margins,
ahead of repair_timing with a setup margin of 0.05 ns and a hold margin of
0.10 ns. In cts-2 it found 4 slew and 3 capacitance violations, took setup
from -1.446 ns (recovery at en_tracking_q) to +0.053 ns, and added 736 hold
buffers.

The long single-load nets of route-1 had the same cause as the worst path of
route-2. The coefficient table (785 x 64 um) stands between the channel that
it shares with the FFT stage-1 delay and the rest of the core. The SRAMs block
Metal1 to Metal4 and Metal5 is horizontal, so nothing crosses a macro
upright, while the global placer sees the two sides as 64 um apart. Route-2
then missed setup by 5.754 ns (project timing script on sign-off's slow
parasitics) on u_fft.index2_q[7] to u_fft.delay2_re[8], whose path crossed
the table three times, with an o21ai_1 and an xnor2_1 driving 0.23 and 0.29
pF. The ECO on route-2 left -3.156 ns and was stopped.

Two fixes were tried:

* Moving each cell in a macro's x span to the side where most of its nets
  lie (a hook after global placement) moved 38 cells in 5.7 minutes and left
  49 of the 58 nets that crossed the table. It was dropped.
* Signals may use TopMetal1 between the supply straps, at half capacity.
  Route-3 then used 3.2% of TopMetal1, routed with 0 violations, and read
  +0.10 ns setup and -0.09 ns hold on sign-off's parasitics before the ECO.

=============================  ===========  ===========  ===========
                               route-1      route-2      route-3
=============================  ===========  ===========  ===========
global-route overflow          0            0            0
router violations              0            0            0
routed wire (um)               2,672,251    2,728,292    \-
detailed route (min)           19.0         17.8         26.2
setup WNS before ECO (ns)      -0.063       -5.754       +0.10
hold WNS before ECO (ns)       -0.120       -0.025       -0.09
=============================  ===========  ===========  ===========

The ECO on route-3's extracted parasitics added 166 hold buffers and routed
771 nets again. Its slack is that of the whole run.

6. Grid
-------

Metal5 straps in the core grid made pdngen's channel repair fail (PDN-0179,
"Remaining channel ... on Metal1"). In a grid of their own, joined to
TopMetal1 only, and centred on a rail of their own net so that the rail
stacks beside them stay clear, they built with no message. They carry current
between TopMetal1 straps and do not feed the rails directly.

7. DRC
------

The whole drc check ran on route-2's GDS alone (-j 4) and passed every deck,
862 rules and 0 markers, in 4,886 s. The two extra-rule parts that had not
finished in route-1's session took most of it.

=========  =======
deck       minutes
=========  =======
front      5.3
back       8.5
wells      4.4
extra0     77.5
extra1     9.2
extra2     12.3
extra3     12.1
extra4     75.8
extra5     6.1
=========  =======

Patience is 8, so the decks' time-outs cover these times. The density rules
were not checked (the check's own note).

8. Whole run final-1
--------------------

``make signoff`` rebuilt the ECO on route-3 and ran the sign-off command whole
on it (commit c6fdd61). It ended in SIGNOFF FAIL with 23 checks passed.

==============  ===================================================
check           result
==============  ===================================================
slack           39 of 39; setup +0.117 ns slow, hold +0.080 ns fast
clocks          13 of 13; port skew 0.092 ns, clock slew 117.4 ps
rtl             7 of 7 (the i_line names match)
ir              0.13% drop
routing         1 open (clk_trunk_tracking_0), 1 Metal5 minimum area,
                134 nets on TopMetal1 above the Metal5 limit
lvs, drc        the same open net and its one M5.d marker
electrical      11 slew pins at slow, coefficient table A_DIN
crossings       scan_out[7] now ends at u_ring.rdata_q[30]
record          no runs/signoff.csv
==============  ===================================================

The ECO rerouted 771 nets, and one trunk branch net came out open. TopMetal1
fixed the setup miss of route-2 but breaks the locked Metal5 limit, so the
next attempt must keep the cells of each net on one side of the coefficient
table (placement regions for the table's channel, or the table moved to a
die edge). The trunk report on final-1 gave 2.246 ns and 0.385 ns at slow and
1.021 ns and 0.200 ns at fast, so its pending row was removed. The gated-share
script counted hold delay cells (sg13g2_dlygate) as latches and stopped on
final-1; it now matches latches as sg13g2_dll, and gave 94.6%.

9. Floorplan change, route-4
----------------------------

Route-3's TopMetal1 signals broke the top-layer limit, so route-4 (commit
ce0856f) keeps signals on Metal2 to Metal5 and removes the cause instead. The
coefficient table now lies flush north (R0) with u_fir under its pins, and the
FFT stage-1 delay flush west 130 um lower (R0), with FFT stage 1 under its
pins. Only the FIR's output passes round the delay's east end. The build ran
from synthesis.

flow/crossing_nets.py counts the nets whose cells all lie within a macro's x
span, some above it and some below. On route-4's placement it gave 0 for the
coefficient table (route-2: 58) and 14 for the stage-1 delay (u_fft.delay2
registers placed above it). The upper macro of each facing pair counts the
nets into its channel, as planned (u_xspec bank 1: 58, u_reorder bank 1: 46,
gain table: 25).

=====================================  ===========  ===========
                                       route-2      route-4
=====================================  ===========  ===========
global-route overflow                  0            0
router violations                      0            0
routed wire (um)                       2,728,292    2,689,051
TopMetal1 wire (um)                    0            0
detailed route (min)                   17.8         16.4
setup WNS, extracted, before ECO (ns)  -5.754       -1.74
hold WNS, extracted, before ECO (ns)   -0.025       -0.18
=====================================  ===========  ===========

Route-4's worst path runs from u_xspec.bank_done to u_estimator.x[31]. A
sg13g2_sdfrbpq_1 and a sg13g2_a21oi_1 in the cross-spectrum channel drive
0.23 pF each to the estimator, which the placer split between the centre and
the area above the cross-spectrum tower. The flow's repair after the tree
judged those nets on placement estimates, which do not see the way round the
SRAM. The ECO on sign-off's parasitics takes it (section 10).

10. ECO and whole run final-2
-----------------------------

The first ECO on route-4 (variant base_eco, commit ce0856f) repaired setup
from -1.74 ns on 52 endpoints to within the 0.05 ns margin but one, added 233
hold buffers and routed 516 nets again. The whole run final-2 on it failed
these checks, while slack (39 of 39), rtl, equivalence, gate-level
simulation, mutants, IR drop and power passed:

* routing, lvs and parasitics: clk_trunk_always_on_0, clk_trunk_tracking_0
  and clk_trunk_spectral_0 open at a buffer's Metal1 pin. The ECO left their
  pins and cells alone, but the router's antenna rounds routed them again
  with their wide rule and did not reach the pin.
* electrical: 16 pins of the coefficient table at slow, worst A_DIN[8] at
  1.023 ns against 0.595 ns. Each write data bit drives two pins half the
  macro apart (A_DIN[8] and A_DIN[40]), and the ECO's repair_design had
  buffered that net with a sg13g2_buf_1, judged without its wire (0.121 pF).
* clocks: 162.37 ps at typical on u_fir.window_q[4][1] and one more clock
  pin. The tree's net clknet_7_46__leaf_clk_front_tap is driven from below
  the stage-1 delay and has four loads above it, so it runs round the
  delay's east end.
* crossings: the entry named u_ring.rdata_q[30], while route-4's chain 7
  ends at u_ring.rdata_q[24].

Commit f0a3312 changes the ECO accordingly. Tree nets whose loads lie beyond
an SRAM from their driver and see more than 0.16 ns at slow get a
sg13g2_buf_16 at the SRAM's open end (eight nets on route-4). Weak buffers on
SRAM input nets are sized up to sg13g2_buf_4 after repair_design (37). The
new global routes get diodes with the base flow's margin, and every signal
net is then routed again from its guides, as the base was. The crossing entry
names the u_ring.rdata_q bus.

11. Second ECO round and branch balance
---------------------------------------

The first round of f0a3312 (variant base_eco) passed routing, parasitics,
slack, clocks, electrical and crossings in a run of those checks alone, with
setup +0.147 ns and hold +0.003 ns. Hold had lost 0.1 ns because the round
judged its new clock buffers and every rerouted wire without parasitics. The
trunk report on sign-off's extraction failed at slow with a skew of 0.598 ns.
The base itself gave 0.576 ns: 25 spectral registers under four leaf
buffers in the reorder channel arrived at 2.597 ns, fed round bank 1 from
above, and three tracking registers on upper tree nets at 2.022 ns. The
spectral branch also carried two delay stages (0.213 ns) that flow/
trunk_balance.tcl had added on placement estimates.

Commit d7d29d7 adds a second round (variant base_eco2) on the first's own
extraction. Before its repair, flow/eco_balance.tcl took one delay stage out
of the spectral branch (0.105 ns, spread 0.598 to 0.531 ns in the round's
view) and gave a sg13g2_buf_4 each to the 12 registers more than 0.45 ns
ahead of the latest. The repair added 17 hold buffers, and every net was
routed again from its guides, with 0 router violations and no antenna round.

===============================  ==========  ==========  ==========
                                 route-4     first ECO   second ECO
===============================  ==========  ==========  ==========
setup WNS, slow (ns)             -1.74       +0.147      +0.149
hold WNS, fast (ns)              -0.18       +0.003      +0.095
clk_smp skew, slow (ns)          0.576       0.598       0.451
clk_smp skew, fast (ns)          0.281       0.287       0.270
clk_smp insertion, slow (ns)     2.597       2.619       2.553
===============================  ==========  ==========  ==========

The figures are from sign-off's extraction of each database (runs of
parasitics, slack and clocks alone) and from the trunk report on it.

12. Release run release-1
-------------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit 862c091 took the second
round's database (nothing was rebuilt) and ended in SIGNOFF PASS, 30 checks
passed and none pending. Its figures equal final-3's. drc passed the main
decks in 688 s. The release leaves the kit's extra decks out above 10,000
cells, so they did not run on this database. The project's own scripts passed
in the same target:

==========================  ===============================================
script                      result
==========================  ===============================================
trunk report, slow          insertion 2.553 ns, skew 0.451 ns
trunk report, fast          insertion 1.178 ns, skew 0.270 ns
enable slack                3.918 ns setup, 0.601 ns hold at least
scan shift                  8 chains of 1,034 or 1,035, 0 errors
gated share                 94.6% (7,825 of 8,276)
four-state simulation       pass
hand-off views              21 of 21 tasks
==========================  ===============================================

13. Rebuild, whole run with the extra decks, release-2
-------------------------------------------------------

The build machine was replaced, so every result was built again from the
committed files in an empty build folder. ``make eco`` on commit 081099b
(run rebuild-1, 8 threads) took synthesis to the second ECO round in 71
minutes: 67,861 synthesised cells with the seven macros, utilisation 53.91%
at the start of placement (``make check-floorplan``), global routing with no
overflow, detailed routing with 0 violations. The first ECO round read
-1.74 ns setup and -0.18 ns hold on the routed base, added 176 hold buffers
and sized the same 37 SRAM input buffers as on route-4.

Commit 01d3e9f feeds the static drop analysis only at the crossings of the
chip's TopMetal2 straps with the block's TopMetal1 straps (504 points a
rail, flow/power_sources.py, integration notes section 4), where it had fed
each rail over all its TopMetal1 pin shapes. Commit 545cda1 adds antenna
data to the hand-off abstract.

``make signoff SIGNOFF_FLAGS=--record`` on commit 545cda1 (run final-4) ended
in SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and
record not applicable. Every figure that it recorded equals final-3's, so
runs/signoff.csv did not change; setup +0.149 ns and hold +0.095 ns again.
The drop fed at the crossings is 1.89 mV (0.158%) on VDD and 1.57 mV on VSS,
against 1.86 mV and 1.57 mV fed over the pins (final-3). drc ran the kit's
main and extra decks, 862 rules, in 4,462 s and found 0 markers:

==========  ===========  =======
deck        seconds      markers
==========  ===========  =======
front       319          0
back        293          0
wells       246          0
extra0      4,159        0
extra1      610          0
extra2      669          0
extra3      680          0
extra4      4,106        0
extra5      364          0
==========  ===========  =======

The seconds are from each deck's command file to its marker database in
build/signoff/sbs/drc, with up to four decks at a time on 15 cores. The
density rules did not run ([decks] density is not set): the block has no
metal fill, which is left to the chip.

The project's own scripts in the same target gave the figures of release-1:
trunk report 2.553/0.451 ns slow and 1.178/0.270 ns fast, enable slack at
least 3.918 ns setup and 0.601 ns hold, scan shift through 8 chains of 1,034
or 1,035 in 2,086 cycles with 0 errors, gated share 94.6%, four-state
simulation passed, and the hand-off views 23 of 23 tasks.

Commit ecd1c80 lets sign-off compare the committed feed points with those
written again from the final database (``[[rebuilt]]``). ``signoff run
signoff/sbs.toml --release`` on that commit (run release-2) ended in SIGNOFF
PASS, 31 checks passed with frozen, levels and faults not applicable: the
rebuilt check found the committed feed points equal to those of the final
database, and the record check found every figure within its bar of
runs/signoff.csv. As a release of over 10,000 cells it ran the main decks
alone (590 rules, 658 s, 0 markers).

``make signoff`` on commit 5937817 (run final-5), with the committed
recipe that writes the feed points into build/signoff before the run, ended
in SIGNOFF PASS with 31 checks passed (frozen, levels and faults not
applicable), the extra decks included (drc 4,535 s, 0 markers), and the
trunk report, scan shift, gated share, four-state simulation and hand-off
views passed in the same target (make exit 0).

14. Not checked
---------------

* The kit's density rules, since the block has no fill.
* The clock buffers that the first ECO round places at an SRAM's east end
  land outside the core where the SRAM is flush with the east edge (reorder
  bank 1, gain table), and the legaliser moves them. The clock slew check
  passes on those nets.
* u_xspec and u_estimator are each placed in two areas. No placement region
  was tried.
* The drop with the chip's TopMetal2 straps at another offset than the one
  of the integration notes was not computed.
