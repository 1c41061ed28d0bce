.. ============================================================================
.. integration.rst  integration notes of sbs_top for the chip
.. ============================================================================

###############################
marseille-sbs Integration Notes
###############################

sbs_top is delivered as a hardened block of 2,097.90 x 1,398.60 um. The ASIC
carries four instances, one for each IF channel pair, each placed between the
ADC capture block and the spectrometer core. The block routes its signals on
Metal2 to Metal5, and its supply straps on Metal5 and TopMetal1. It brings its
supplies out on TopMetal1 and leaves TopMetal2 to the chip. Its function,
registers and port protocols are specified in
marseille-sbs Block Specification and marseille-sbs Interface. Figures marked
with a run are measured on that run's routed database. The block is delivered
as release 2.0, the database that ``make signoff SIGNOFF_VARIANT=base_eco``
builds from commit 3fff3ad (a routed base and one ECO round) and signs off as
run final-23, and that plain ``make signoff`` built again from commit
bbf6ac2 (run final-24, the same database by its hash), with the release run
release-6 on the same database at commit 39b6f7d. Its changes that concern
the chip are in sections 5.2 and 6.6.
Sections 1 to 9 give the figures of release 2.0 (run final-23 and its
hand-off views) unless another run is named; section 6.5 sets them beside
those of releases 1.1 and 1.2.

========
1. Views
========

The views are built into build/handoff by ``make handoff``, which is also
the last step of ``make signoff``. By default they come from the database
that ``make signoff`` signs off, the ECO round's (variant base_eco, the
release), and are timed on the extraction that its sign-off run wrote
(build/signoff/sbs/parasitics). Given SIGNOFF_VARIANT, both targets take
that variant's database instead; ``make handoff`` then needs the extraction
of a ``make signoff`` run of the same variant, and fails where the SPEF does
not cover the database. HANDOFF_ODB, HANDOFF_GDS and HANDOFF_SPEF (with %s
for the corner) name another database, its GDS and its extraction. The
views are listed below.

========================  ====================================  =====================================================================
View                      File                                  Source
========================  ====================================  =====================================================================
layout                    sbs_top.gds                           copy of the GDS that sign-off reads
abstract                  sbs_top.lef                           write_abstract_lef -bloat_occupied_layers, pins cleared (section 5.1)
netlist                   sbs_top.v, sbs_top.pg.v               write_verilog without and with supply pins, fill cells left out
timing                    lib/sbs_top_CORNER.lib                write_timing_model in func mode, one corner a session
constraints               sdc/sbs_top_MODE_CORNER.sdc           stand-alone SDC of func and shift (section 3.3)
parasitics                spef/sbs_top_CORNER.spef              copy of sign-off's extraction, else a nominal one (manifest.txt)
clock trunk               trunk/trunk.rpt                       trunk report at slow and fast
checks                    checks/, summary.txt                  layer, pin, SDC and timing-view checks with their verdicts
========================  ====================================  =====================================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAM
views of the fast corner are the kit's fast_1p32V_m55C.

The timing views have limits that the chip must allow for:

* They carry no derate. The chip must apply its own 5% early and late
  derates to the block's arcs.
* They hold only the late clock-to-output of each output, so a hold check at
  the chip on an output is timed with it.
* Their clock paths start at the pins with no driver. The chip times its own
  clock drivers into the pin loads of section 2.1.
* The capacitance of each output pin is the block's own wire to the pin. The
  clock-to-output tables count it into the load, as OpenSTA does.

The LEF abstract carries antenna data on every signal pin, written by
flow/handoff/antenna.py from the final database: the gate area of the cell
inputs on the pin's net (ANTENNAGATEAREA, OXIDE1) for an input, the
diffusion area of the driver and of any diode on the net (ANTENNADIFFAREA)
for an output, and the area of the net's own wire on each routing layer
(ANTENNAPARTIALMETALAREA). The areas are given on the pin's layer. The wire
areas add the segments of the routed paths, so bends count twice and the
figures are high, never low; vias and their cuts are not counted. Each
input drives one or two cell inputs of little gate area, and only a few
inputs have a diode of the block's routing on their net, which then shows
as ANTENNADIFFAREA on the input (checks/antenna.json of the hand-off lists
every pin). A long chip wire on an input pin therefore needs the chip's own
diode or a layer change near the pin, as the chip's antenna check will
find from these figures.

=============
2. Pin Layout
=============

2.1 Pins
--------

The origin of the block is its lower left corner. The core lies 10.08 um
inside the west edge, 10.38 um inside the east edge and 11.34 um inside the
north and south edges. The pins are placed on the routing tracks of the block,
with their outer edge on the die boundary. The tables below are generated
from the routed database of run final-23 by flow/handoff/pin_table.py, and
``make handoff`` reports any difference from the database it is given.

.. Pin tables generated by flow/handoff/pin_table.py from the routed database.

The north edge carries 63 pins on Metal2, each a 0.30 x 1.00 um shape, listed
from west to east. Positions are the x of the pin centre in um.

==============  ======  ======  ========  ========  =====
Pins            Dir     Layer   First     Last      Step
==============  ======  ======  ========  ========  =====
sample_q[0..7]  input   Metal2  985.440   1005.600  2.880
sample_i[0..7]  input   Metal2  1008.480  1028.640  2.880
sample_valid    input   Metal2  1031.520  \-        \-
sample_sync     input   Metal2  1034.400  \-        \-
rst_smp_n       input   Metal2  1045.920  \-        \-
clk_smp         input   Metal2  1048.800  \-        \-
clk_scan        input   Metal2  1051.680  \-        \-
spec_frame      output  Metal2  1063.200  \-        \-
spec_valid      output  Metal2  1066.080  \-        \-
spec_sideband   output  Metal2  1068.960  \-        \-
spec_bin[0..6]  output  Metal2  1071.840  1089.120  2.880
spec_re[0..15]  output  Metal2  1092.000  1135.200  2.880
spec_im[0..15]  output  Metal2  1138.080  1181.280  2.880
==============  ======  ======  ========  ========  =====

The west edge carries 21 pins on Metal3, each a 0.30 x 1.00 um shape, listed
from north to south. Positions are the y of the pin centre in um.

==================  =====  ======  =======  =======  ======
Pins                Dir    Layer   First    Last     Step
==================  =====  ======  =======  =======  ======
clk_ring            input  Metal3  769.860  \-       \-
rst_ring_n          input  Metal3  758.100  \-       \-
ring_in_strobe      input  Metal3  745.920  \-       \-
ring_in_data[0..7]  input  Metal3  734.160  650.160  12.000
scan_en             input  Metal3  637.980  \-       \-
test_mode           input  Metal3  625.800  \-       \-
scan_in[0..7]       input  Metal3  614.040  530.040  12.000
==================  =====  ======  =======  =======  ======

A step is the mean spacing of the bus. The pins sit on routing tracks, so
single steps differ from it by up to 0.24 um.

The east edge carries 17 pins on Metal3, each a 0.30 x 1.00 um shape, listed
from north to south. Positions are the y of the pin centre in um.

===================  ======  ======  =======  =======  =====
Pins                 Dir     Layer   First    Last     Step
===================  ======  ======  =======  =======  =====
ring_out_strobe      output  Metal3  638.400  \-       \-
ring_out_data[0..7]  output  Metal3  633.360  598.080  5.040
scan_out[0..7]       output  Metal3  593.040  557.760  5.040
===================  ======  ======  =======  =======  =====

The south edge has no pins.

The supply pins are full-height straps, listed below with the x of their
centres in um.

===  =========  ======  =====  ======  ========  ======
Net  Layer      Straps  Width  First   Last      Pitch
===  =========  ======  =====  ======  ========  ======
VDD  TopMetal1  28      2.20   30.880  2072.080  75.600
VSS  TopMetal1  28      2.20   23.680  2064.880  75.600
===  =========  ======  =====  ======  ========  ======

.. End of the generated pin tables.

Most inputs load the chip lightly, but a few reach far into the block. The
largest input capacitances in the slow timing view of run final-23 are listed
below, with clk_scan and clk_smp for comparison.

==============  ========================
Pin             Capacitance at slow (pF)
==============  ========================
clk_ring        0.1008
test_mode       0.1001
rst_ring_n      0.0985
ring_in_strobe  0.0985
scan_en         0.0585
clk_scan        0.0200
clk_smp         0.0038
==============  ========================

2.2 North Buses
---------------

The sample bus faces the capture block and the spectrum bus the spectrometer
core, both on the north edge with the clock and reset pins of clk_smp between
them. Their pin order in the R0 orientation is listed below. Every bus runs
from bit 0 in the west to its top bit in the east.

=========  ================================================================================
Bus        Pins from west to east
=========  ================================================================================
sample     sample_q[0..7], sample_i[0..7], sample_valid, sample_sync
clocks     rst_smp_n, clk_smp, clk_scan
spectrum   spec_frame, spec_valid, spec_sideband, spec_bin[0..6], spec_re[0..15], spec_im[0..15]
=========  ================================================================================

=========
3. Timing
=========

3.1 Clocks
----------

The clocks enter as listed below. Each root passes a multiplexer at the pin
(u_clk_smp_mux, u_clk_ring_mux) that selects clk_scan when test_mode is 1.

========  =====  ==============  =========  =====================================================
Clock     Edge   Position (um)   Frequency  Reaches
========  =====  ==============  =========  =====================================================
clk_smp   north  x 1,048.800     140 MHz    trunk to four regional gates and the always-on tap
clk_ring  west   y 769.860       20 MHz     register ring node u_ring
clk_scan  north  x 1,051.680     25 MHz     both roots in shift
========  =====  ==============  =========  =====================================================

The clk_smp insertion from the pin to the registers and SRAMs is listed below
in ns from the trunk report of run final-23, with sign-off's extraction of
the routed database. The figures carry the 5% late derate. The always-on tap
clocks the 359 sinks of the always-on region, the port registers of the
north buses among them.

======  ========  =====  =====  =====  ==============
Corner  Run       Min    Max    Skew   Always-on mean
======  ========  =====  =====  =====  ==============
slow    final-23  2.156  2.509  0.354  2.344
fast    final-23  0.940  1.130  0.190  1.027
======  ========  =====  =====  =====  ==============

The targets at slow are 2.7 ns of insertion and 0.5 ns of skew. A chip clock
tree that balances against the block uses these figures. The timing views
give this insertion without the derate to within 0.04 ns, as
min_clock_tree_path and max_clock_tree_path of clk_smp.

3.2 Port Budgets
----------------

Each budget counts from the mean arrival of its clock at the block's
registers. Every input is driven by sg13g2_buf_4, every output drives 20 fF,
and ring_out drives 50 fF for the next ring node. The budgets of the
functional mode are listed below.

================  ========  ===========  ============
Ports             Clock     Input delay  Output delay
================  ========  ===========  ============
sample_*          clk_smp   0 to 2.5 ns
spec_*            clk_smp                0 to 2.9 ns
scan_in*          clk_smp   0 to 3.5 ns
scan_out*         clk_smp                0 to 3.5 ns
ring_in_*         clk_ring  0 to 22 ns
ring_out_*        clk_ring               0 to 25 ns
================  ========  ===========  ============

The scan chain ends are live clk_smp paths in this mode, so they have half a
cycle outside. rst_smp_n and rst_ring_n are asynchronous and are bounded to
5 ns into their synchronisers, with no hold check. test_mode, scan_en and
clk_scan are held at 0.

In shift every data pin is timed against clk_scan. scan_in*, sample_* and
ring_in_* have an input delay of 0 to 10 ns, and scan_out*, spec_* and
ring_out_* an output delay of 0 to 10 ns. test_mode and scan_en are held at 1,
clk_smp and clk_ring at 0, and both resets are bounded to 20 ns.

3.3 Stand-Alone Constraints
---------------------------

The committed constraints tie each port delay to the register nearest the
mean arrival of its clock, and timing takes that register's late arrival for
a maximum delay and its early arrival for a minimum delay. The hand-off SDC
writes the same delays as plain numbers against the clock pins, one file for
each mode and corner. An input delay is the budget plus the reference
arrival, and an output delay the budget less it. The arrivals of run
final-23 are listed below in ns.

========  =====  ======  ==============  ==============  ==============
Clock     Mode   Kind    slow            typical         fast
========  =====  ======  ==============  ==============  ==============
clk_smp   func   mean    2.222           1.431           0.989
clk_smp   func   early   2.106           1.357           0.939
clk_smp   func   late    2.338           1.505           1.040
clk_ring  func   mean    2.432           1.522           1.019
clk_ring  func   early   2.308           1.445           0.967
clk_ring  func   late    2.556           1.600           1.070
clk_scan  shift  mean    2.374           1.520           1.050
clk_scan  shift  early   2.251           1.442           0.996
clk_scan  shift  late    2.498           1.599           1.104
========  =====  ======  ==============  ==============  ==============

OpenSTA reads each file with the final netlist, the kit's Liberty and the
SPEF without a warning. On run final-23 it gave the port slack of the
committed constraints to within 1 ps in both modes at every corner.

3.4 Port Timing from the Views
------------------------------

The slack that the chip times from the views and the hand-off SDC is compared
with the block's own slack on its netlist in checks/port_timing.txt. The
binding checks of run final-23 are listed below in ns. The two differ because
the views carry no derate and see the clock pins undriven, and because output
hold from a view uses the late clock-to-output. Every group keeps positive
slack either way.

==========  ===========  ============  ==========  ===========
Ports       Setup, slow  Setup, slow   Hold, fast  Hold, fast
            (view)       (block)       (view)      (block)
==========  ===========  ============  ==========  ===========
sample_*    3.162        3.039         0.286       0.214
spec_*      2.963        2.769         0.469       0.151
scan_in*    1.929        1.787         0.156       0.086
scan_out*   2.249        2.049         0.517       0.206
ring_in_*   24.333       24.324        0.206       0.094
ring_out_*  22.311       21.926        0.504       0.368
==========  ===========  ============  ==========  ===========

========
4. Power
========

The supply pins VDD and VSS are the block's TopMetal1 straps of section 2.1.
They run north to south over the whole height of the block. The chip must run
horizontal TopMetal2 straps of VDD and of VSS across the block, each net at a
pitch of 75.6 um, with a TopVia2 to each TopMetal1 strap of the same net that
it crosses. The block has no other supply connection. Its IR-drop analysis
places the straps, in block coordinates of an R0 instance, with VDD centred
at y = 37.8 + k x 75.6 um and VSS at y = 75.6 + k x 75.6 um (k = 0 to 17),
and feeds each rail only at the crossings: 28 straps by 18 crossings, 504
feed points per rail (flow/power_sources.py writes them into the sign-off
configuration). A chip grid at the same pitch with another offset moves each
feed point along its strap by less than one pitch; that case was not run.

The block holds its static drop to 3% of the supply per rail (36 mV at
1.20 V), measured from the feed points. The drop of the chip's grid up to the
feed points adds to it, so the chip's own grid may use its total limit less
these 3%. Sign-off measured 2.59 mV (0.22%) on VDD and 1.27 mV (0.11%) on VSS
on run final-23 at the workload's power, and 3.67 mV (0.31%) on VDD and
1.56 mV (0.13%) on VSS at the power of RUN with the loop closed (state-2.0b
loop), with each rail fed only at its 504 crossings.

The block carries 70,831 decoupling cells (60,051 sg13g2_decap_8 and 10,780
sg13g2_decap_4), 2.325 nF between VDD and VSS at typical by flow/decap.tcl's
sum, placed beside the clock tree and in the FFT first (run final-23).

4.1 Power by State
------------------

The power of one instance at the typical corner (1.20 V, 25 C) in each
operating state is listed below, from sign-off's power check on the release
2.0 database with the activity of a testbench run over the given window
(runs/power_states.rst, section 8).

======================================  ==================  ========  ==============================
State                                   Run                 Power     Window
======================================  ==================  ========  ==============================
RUN, loop closed (integration and fit)  state-2.0b loop     124.5 mW  one loop round, 53.0 us
RUN, loop open, samples streaming       state-2.0b stream   114.8 mW  10.8 us of streaming
Workload (mostly HOLD, tables loading)  final-23            72.5 mW   whole workload run
STANDBY                                 state-2.0b standby  4.2 mW    77.9 us
======================================  ==================  ========  ==============================

The chip's power budget should carry RUN with the loop closed, 124.5 mW for
each instance. The loop round runs with INT_FRAMES = 8 and a load in each
round. With fits that load nothing the FITs follow at once and the
estimator's clock runs most of the time, so the mean is expected to be
higher; it was not measured. The workload figure is the one held to the
specification's limit of 78 mW. Slow and fast corners, HOLD and DRAINING
alone, and glitch power were not measured.

============
5. Placement
============

5.1 Keep-Outs
-------------

The LEF abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline,
except one routing pitch around each pin shape, which stays open so that the
chip's router can reach the pin. It has no shape on TopVia2 or TopMetal2. The
chip can therefore route over the block on TopMetal2 only, and must keep its
own cells and lower-layer wiring out of the outline.

Around each instance the chip keeps a placement halo of 10 um on every side:
no standard cell of the chip lies within 10 um of the outline, while its
wires may. The block's own rows start 10.08 um inside the west and east
edges and 11.34 um inside the south and north edges, so the halo leaves about
20 um between the block's cells and the chip's. That space is where the
Metal2 wires of the north pins (2.88 um apart) and the Metal3 wires of the
side pins (5.04 um apart) leave the outline, and where the chip's buffers for
the north buses and the ring start. The block's TopMetal1 straps run to the
north and south edges, so the chip's TopMetal1 keeps its spacing rule to the
outline there; the abstract's TopMetal1 obstruction makes the chip's router
do that. The halo holds on the south edge too, which has no pins in R0, so
neighbouring instances stand at least 20 um apart, two halos. These distances were chosen from the pin pitches and the row margins;
no chip-level run has tried them.

5.2 Macros Inside the Block
---------------------------

Release 2.0 moves the two cross-spectrum banks (u_xspec.u_bank0 and
u_bank1) from a facing pair south of centre to a row flush with the south
edge, at x 10.08 and 834.56 um in block coordinates, MX, with their pins up.
The other five SRAMs, the outline, the pins and the supply straps stay where
release 1.x had them. The LEF abstract blocks Metal1 to Metal5 and TopMetal1
over the whole outline in every release (section 5.1), so the move changes
no obstruction that the chip sees. The block's south edge now has SRAMs along
most of its length, which matters to the chip only through the block's own
IR drop (section 4).

5.3 Orientations
----------------

The pin order of section 2 was chosen for R0. An orientation must keep the
TopMetal1 straps vertical, so that the chip's horizontal TopMetal2 straps
cross them. The orientations are listed below with their effect on the pins.

=============  =======  ===============================================================================
Orientation    Allowed  Pins
=============  =======  ===============================================================================
R0             yes      as in section 2
MY             yes      north pins run from spec_im[15] in the west to sample_q[0] in the east, ring in on the east edge and out on the west edge
MX             yes      the north buses move to the south edge in the same order, west and east pins run from south to north
R180           yes      the buses on the south edge in reverse, ring in on the east edge and out on the west edge
R90, R270      no       TopMetal1 straps horizontal, parallel to TopMetal2
MXR90, MYR90   no       TopMetal1 straps horizontal, parallel to TopMetal2
=============  =======  ===============================================================================

A mirrored bus reverses its bit order along the edge. The capture and
spectrometer blocks must then connect bit 0 at the other end of each bus, or
the chip crosses the bus in its own wiring. The block is 3,330 Metal3 pitches
high, so MX keeps the west and east pins on the Metal3 tracks. Its width
exceeds a whole number of Metal2 pitches by 0.30 um, so the north pins of an
MY or R180 instance lie 0.30 um off the tracks on which an R0 instance at
the same origin grid has them, and its origin must be moved to match.

============
6. Operation
============

6.1 Resets
----------

Each clock domain has its own reset pin, asserted asynchronously and released
through a two-register synchroniser. A domain leaves reset at the second
rising edge of its clock after the pin rises, or at the third when the rise
falls within the setup window of an edge, so its clock must run for the
release. In test_mode the synchronisers pass the pins straight through. The
resets are listed below.

==========  ========  ============================================================================
Pin         Clock     After the release
==========  ========  ============================================================================
rst_smp_n   clk_smp   STANDBY, loop open, delay 512, regional clocks stopped, both tables undefined
rst_ring_n  clk_ring  the node waits for a cycle with ring_in_strobe low, then the next byte 0 starts a packet
==========  ========  ============================================================================

While rst_smp_n is low, and within four clk_ring cycles of its rise, the ring
node answers each addressed packet with NOT_READY and writes nothing. An
access whose byte 7 arrives nine or more clk_ring cycles after the rise is
performed. The earliest packet after rst_ring_n starts at the fourth rising
edge of clk_ring after the pin rises. The outputs of a domain in reset are 0.

6.2 Start-Up
------------

The coefficient and gain tables are SRAMs that no reset clears, and a reset
can corrupt a word being written. After any clk_smp reset the block is
therefore brought up in this order:

1. Write MODE = HOLD and wait until STATUS shows HOLD.
2. Write the coefficient table (128 half-words) and the gain table (256
   words).
3. Write DELAY, LOOP_CTRL with the loop open, INT_FRAMES, WAIT_FRAMES and
   THRESHOLD as needed.
4. Write MODE = RUN. Samples are accepted from the next frame boundary.
5. Close the loop in LOOP_CTRL once a calibration signal is present.

The gain table is accessible only in HOLD, and the coefficient table in RUN
and HOLD. A MODE write that leaves RUN takes effect at the next frame boundary
and a drain of 800 cycles, as marseille-sbs Block Specification, section 6.1,
gives. Software waits for the state in STATUS rather than counting cycles.

6.3 Test Modes
--------------

The pins select the functional or the shift mode as listed below. test_mode
is set before a test starts and held through it.

=====  =========  =======  ==============================  ===========================
Mode   test_mode  scan_en  Clocks                          Resets
=====  =========  =======  ==============================  ===========================
func   0          0        clk_smp and clk_ring, clk_scan  through their synchronisers
                           held low
shift  1          1        clk_scan at 25 MHz, clk_smp     straight from the pins, held
                           and clk_ring held low           inactive by the tester
=====  =========  =======  ==============================  ===========================

6.4 Delay Window
----------------

Release 1.2 added one register and one status bit to the map of release 1.1,
and release 2.0 holds them in its RTL. They are listed below. Software written for release 1.1 runs unchanged, because the
reset window of 0 to 1,023 loads the same delays. The address 0x000C, which
returned BAD_ADDRESS in release 1.1, is now mapped.

======  ============  ======  ==========  ==========================================================
Addr    Name          Access  Reset       Content
======  ============  ======  ==========  ==========================================================
0x000C  DELAY_WINDOW  RW      0x03FF0000  [9:0] lower and [25:16] upper bound of closed-loop loads
0x0002  STATUS bit 6  W1C     0           sticky, set by a fit limited by the window
======  ============  ======  ==========  ==========================================================

The host normally calibrates the delay open loop, then writes a window a few
samples either side of the calibrated delay before it closes the loop
(marseille-sbs Block Specification, section 7.1).

Release 1.2 was made as an ECO on the routed database of release 1.1. That
database has no spare cells, so the ECO placed new cells on the base layers
and routed every signal net again. Release 2.0 carries spare cells for such a
change (section 6.6).

6.5 Figures by Release
----------------------

The figures below are those of release 2.0 (run final-23, its trunk report
and its hand-off views), which sections 3, 4, 7 and 8 give, beside those of
release 1.2 (run final-14 on commit 69e0d17) and release 1.1 (run final-6).
Pins, pin order, outline and supply straps are the same in all three: the
hand-off of final-23 holds the pin tables of section 2.1 to its database, and
final-14's frozen check held release 1.2 to release 1.1.

=================================================  =================  =================  =================
Figure                                             1.1 (final-6)      1.2 (final-14)     2.0 (final-23)
=================================================  =================  =================  =================
clk_smp insertion min / max / skew, slow (ns)      2.050 / 2.492      2.060 / 2.497      2.156 / 2.509
                                                   / 0.442            / 0.437            / 0.354
clk_smp insertion min / max / skew, fast (ns)      0.901 / 1.099      0.906 / 1.103      0.940 / 1.130
                                                   / 0.198            / 0.197            / 0.190
Always-on mean insertion, slow (ns)                2.321              2.351              2.344
clk_smp mean / early / late arrival, slow (ns)     2.173 / 2.059      2.188 / 2.072      2.222 / 2.106
                                                   / 2.288            / 2.304            / 2.338
clk_ring mean arrival, slow (ns)                   2.676              2.667              2.432
clk_scan mean arrival, slow (ns)                   2.338              2.349              2.374
ring_out clock-to-output, slow / fast (ns)         4.063 / 1.647      4.056 / 1.644      3.745 / 1.521
ring_in setup, slow / fast (ns)                    -0.587 / -0.355    -0.568 / -0.349    -0.389 / -0.261
ring_in hold, slow / fast (ns)                     1.632 / 0.750      1.624 / 0.747      1.581 / 0.711
Power on the workload, typical                     71.98 mW           72.30 mW           72.45 mW
Static drop on the workload                        0.122%             0.122%             0.216%
Registers                                          8,276              8,340              8,415 (61 spare)
Chain lengths 0 to 7                               1,034 to 1,035     1,034, 1,035,      1,044, except
                                                                      1,034, 1,043,      chain 3: 1,045
                                                                      1,058, 1,062,
                                                                      1,039, 1,034
Scan shift simulation                              2,086 cycles       2,140 cycles       2,106 cycles
=================================================  =================  =================  =================

The port timing of the views of release 1.2 (checks/port_timing.txt) is
listed below in ns, for comparison with section 3.4; every group keeps
positive slack.

==========  ===========  ============  ==========  ===========
Ports       Setup, slow  Setup, slow   Hold, fast  Hold, fast
            (view)       (block)       (view)      (block)
==========  ===========  ============  ==========  ===========
sample_*    3.086        2.970         0.274       0.202
spec_*      3.105        2.917         0.423       0.166
scan_in*    1.916        1.785         0.198       0.135
scan_out*   2.083        1.875         0.559       0.316
ring_in_*   24.257       24.358        0.264       0.120
ring_out_*  22.255       21.732        0.533       0.345
==========  ===========  ============  ==========  ===========

Release 1.2 added 2,143 cells (64 of them registers) and removed 569 on
release 1.1's database, and its workload power is 0.32 mW higher; its power
by operating state was not measured. Release 2.0 is a new layout: its 61
spare registers are on no scan chain (section 6.6), and the power by state
of section 4.1 is its own.

6.6 Spare Cells and Metal-Only Changes
--------------------------------------

Release 2.0 carries 40 spare islands on a grid of 259.7 x 275.2 um over the
core, 661 spare cells and 240 tie cells in all (marseille-sbs Block
Specification, section 11). Each island holds 15 gates (three nand2_1, two
nor2_1, inv_1, inv_2, a21oi_1, o21ai_1, nand3_1, xnor2_1, xor2_1, buf_2,
buf_8 and mux2_1) and one to three spare scan registers (sg13g2_sdfrbpq_1),
one on each clock region that holds a fair share of the registers around the
island. Every spare instance is named spare_<island>_<cell>_<n>, every input
is tied to a tie cell of its island, no tie cell drives more than 8 inputs,
and the outputs are open. The spare registers hang on leaves of their
region's clock tree and are on no scan chain.

A change after tape-out that uses them alters Metal1 and the layers above it
(Via1 to TopMetal2 as needed), while Activ, GatPoly, Cont and the implants
stay. It cuts the branch of a tie net at the input that it takes, joins the
input to the new net and routes on Metal2 to Metal5. A net that goes to an
island and back within its cell's reach (286 um each way) adds at most a
tenth of the clk_smp period at slow. A spare register taken into use is not
covered by scan, and the chains and their patterns stay as they are. Such a
change alters the block's netlist, so the chip takes new views of the block
from it (section 1).

The project's build applies such a change with ``make metal-eco`` and signs
it off with sign-off's frozen check against the start database, which keeps
base layers, placement, logic and clock tree. Trial mo1 on release 2.0's
database took the spare sg13g2_buf_8 of island c4r0 into a read-data net of
u_xspec: no cell was added, removed, moved or resized, 83 nets were routed
again, and DRC, LVS, equivalence and timing passed (runs/metal_eco.rst).

======================
7. Register Ring Chain
======================

The four instances form one register ring with a master outside them. The
master drives ring_in of the first instance, ring_out of each instance drives
ring_in of the next, and ring_out of the last returns to the master. Every
instance has its own clk_ring and rst_ring_n pins. A node forwards each byte
two clk_ring cycles after it arrives and decrements the hop count in byte 0,
and the node that receives a hop count of 0 is addressed. A packet with hop count k
therefore reaches the instance k + 1 places down the chain.

With all instances in R0 and side by side, each ring_out meets the next
ring_in across the gap between them. ring_in_strobe sits 107.52 um above
ring_out_strobe, so the chip's wiring rises by that much from one instance to
the next. The ring timing of the views of run final-23 is listed below in ns.

======  ========================  =============  ============
Corner  ring_out clock-to-output  ring_in setup  ring_in hold
======  ========================  =============  ============
slow    3.745                     -0.389         1.581
fast    1.521                     -0.261         0.711
======  ========================  =============  ============

The clock-to-output is at the 50 fF of the next node, and all three figures
count from the clk_ring pin. The clk_ring tree's insertion is 2.432 ns mean
at slow (the shift mode's clk_scan mean is 2.374 ns), so ring_in needs a hold
time after the pin's edge and has a negative setup time. Hold between neighbours depends on the early
clock-to-output, which the views do not hold (section 1), and on the clk_ring
skew between the instances. The chip checks it on the final netlists with
their SPEF.

=======
8. Scan
=======

The registers form 8 chains from scan_in[i] to scan_out[i], shifted at 25 MHz
in the shift mode of section 6.3. A chain stays within one clock tree, except
chain 7, which passes from the clk_smp tree to the clk_ring tree through a
lock-up latch. Its last register, u_ring.rdata_q[26] on final-23, is in the
clk_ring domain; placement picks the bit. The chain lengths of run final-23
are listed below; the 61 spare registers are on no chain.

=====  ========  ==============
Chain  Length    Lock-up latches
=====  ========  ==============
0      1,044     0
1      1,044     0
2      1,044     0
3      1,045     0
4      1,044     0
5      1,044     0
6      1,044     0
7      1,044     1
=====  ========  ==============

A load of the longest chain takes 1,045 cycles, 41.8 us at 25 MHz. The shift
simulation of the routed netlist of run final-23 passed through all eight
chains in 2,106 cycles with 0 errors.

=======
9. Open
=======

Release 2.0 is signed off on final-23 (SIGNOFF PASS) and release-6 (the
release run): 72.45 mW on the workload, setup +0.341 ns and hold +0.066 ns
after one ECO round. Its pins, pin order, outline and 28 supply straps per
net are those of release 1.2, and the hand-off passes all 23 tasks, the pin
table among them. Its trunk report gives clk_smp insertion 2.509 ns and
skew 0.354 ns at slow, and 1.130 ns and 0.190 ns at fast.

final-23 ran the kit's extra DRC decks (0 markers) and the drop fed at the
TopMetal2 crossings. Releases 1.1 and 1.2 were signed off in the same way
(final-6 and release-3, final-14 and release-4). The following items stand
open:

* The drop with the chip's TopMetal2 straps at another offset than that of
  section 4 has not been computed.
* The placement halo of section 5.1 was set from the pin pitches and the row
  margins; no chip-level run has tried it.
* The orientation of each of the four instances is for the chip floorplan to
  decide.
* The block has no fill, which is left to the chip. Without it, the kit's
  density rules fail on Metal2 to Metal5 (10.2 to 15.2% of the die against
  35%, and under 25% in 800 um windows), TopMetal1 (5.9% against 25%) and
  TopMetal2 (0%); Activ (37.3%), GatPoly (22.8%) and Metal1 (36.7%) pass
  (run density1, runs/density.rst). The chip's fill on the merged layout
  must cover the block's area, since the abstract blocks Metal1 to Metal5
  and TopMetal1 over it; its effect on the block's timing was not
  measured.
* The wire areas of the abstract's antenna data count bends twice and leave
  vias out (section 1).
* The power by state of section 4.1 is at the typical corner only, and the
  benefit of the decoupling cells was not measured (no dynamic drop
  analysis).
