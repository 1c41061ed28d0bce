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

9. Not checked
--------------

* The rtl, electrical and clocks checks on the final database were not seen
  before the whole run.
* The floorplan check does not compare macro positions with the plan: an
  SRAM moved 20 um south passed it (runs/negative_checks.rst).
