==========================================
Decoupling cells before detailed routing
==========================================

Release 1.0 of sbs_top carries no decoupling cells. Its rows are filled with
plain fill (sg13g2_fill_1 and sg13g2_fill_2), because the kit's decap cells
(sg13g2_decap_4 and sg13g2_decap_8, LEF class CORE SPACER), placed after
routing, broke the Metal1 spacing rule M1.b beside routed wires.
flow/decap.tcl places the decap cells inside the ECO round instead, after the
antenna repair on the global routes and before every signal net is routed
again, so that the detailed router sees their Metal1. flow/eco.tcl sources it
when SBS_DECAP_TCL names it. Run decap-1 is one ECO round with it on a copy
(variant decap_trial), made like the second round of ``make eco`` and judged
by the sign-off command.

1. Cause
========

Both cells draw Metal1 over most of their area, as VDD and VSS fingers over
the gates of their MOS capacitors, and not only as rails. The router lays out
its Via1 pads and patches at the cell pins for the neighbours it sees, so a
decap dropped into a gap after routing can land within the 0.18 um Metal1
space of a pad or wire. Placed before detailed routing, the fingers are pins
of VDD and VSS to the router and it keeps its spacing to them. The LEF
Metal1 of both cells is exactly the Metal1 of their layout (an XOR of the two
leaves no area in either cell), so the router works on the real shapes.

The failing case itself (decaps placed after routing) was not run again.

2. Placement rule
=================

flow/decap.tcl works on the placed rows as the ECO leaves them, after
remove_fillers, repair, legalisation and the first antenna diodes. Every
instance, every SRAM with its 10 um halo (SBS_MACRO_HALO) and every hard
placement blockage is taken as occupied, so no cell is moved or overlapped.
The kit needs no tap cells and the floorplan has none, so no tap space has to
be kept. The rules are listed below.

=====================  ======================================================
item                   rule
=====================  ======================================================
cells                  sg13g2_decap_8 (7 sites), then one sg13g2_decap_4 (4
                       sites) where the rest allows
sites                  the row's own sites, orientation of the row (R0 or MX)
free sites             at least 3 in every gap that gets a decap, and every gap
                       under 7 sites stays empty
order                  gaps beside the clock tree, then gaps beside an FFT
                       cell (u_fft), then the rest of the whitespace
beside the clock tree  within 10 um along the row, or in the row above or
                       below, of a cell that drives a clock net (trunk, tap
                       and leaf buffers, clock gates)
packing                against the clock cell where the gap has one,
                       otherwise away from the neighbour with more inputs
status and names       FIRM, decap_0 upwards
supplies               global_connect, then an error if a decap pin is left
                       without a net
=====================  ======================================================

The 3 free sites are the width of the flow's diode (sg13g2_antennanp, 1.44 um
at a site of 0.48 um). After detailed routing, repair_antennas holds every
other cell fixed and tries diode sites from the gate's cell outwards, up to
25 sites either side, before it hands the diode to the legaliser. A free slot
in every gap keeps that search short and keeps the legaliser from needing any
cell but the diode. remove_fillers at the start of the next ECO round removes
the decaps with the fill, so that the repair there finds the whitespace free.

3. Capacitance
==============

The capacitance of each cell between VDD and VSS was simulated with ngspice
(small-signal, 1 MHz) on the cells' transistor netlist in the kit's CDL, with
the kit's PSP models (cornerMOSlv). The CDL gives each cell one NMOS and one
PMOS, both 1.0 um long, each with its gate on one rail and source, drain and
body on the other. They are 0.42 um and 1.0 um wide in sg13g2_decap_4, and
0.84 um and 2.0 um wide (two fingers each) in sg13g2_decap_8. The results are
listed below, in fF.

===========================  ==============  ==============
models, supply, temperature  sg13g2_decap_4  sg13g2_decap_8
===========================  ==============  ==============
mos_ss, 1.08 V, 125 C        17.1            33.8
mos_tt, 1.20 V, 25 C         17.9            35.5
mos_ff, 1.32 V, -40 C        18.6            36.9
===========================  ==============  ==============

flow/decap.tcl uses the typical figures. As a bound, the oxide of the same
gates (TOXO 2.2404 nm for NMOS and 1.9704 nm for PMOS, relative permittivity
3.9, so 15.4 and 17.5 fF/um2) gives 24.0 and 48.0 fF. The simulated values
are about 75% of that bound, because the model puts the inversion layer and
the gate depletion in series with the oxide.

decap-1 placed 58,767 sg13g2_decap_8 and 10,492 sg13g2_decap_4. VDD and VSS
carry the same capacitance, as given below.

===========================  ================
models, supply, temperature  per rail (nF)
===========================  ================
mos_ss, 1.08 V, 125 C        2.163
mos_tt, 1.20 V, 25 C         2.274
mos_ff, 1.32 V, -40 C        2.362
===========================  ================

The ECO log of decap-1 gives the count and the typical figure::

    [INFO FLW-0036] Decap: 58767 sg13g2_decap_8, 10492 sg13g2_decap_4, 2.274 nF
    on each of VDD and VSS (17800 beside the clock tree, 18655 in the FFT,
    32804 elsewhere; 3 sites kept free in every gap)

4. Trial decap-1
================

decap-1 read the first ECO round's database (base_eco), the routed base's
constraints and sign-off's extraction of base_eco, as the second round of
``make eco`` does, at 4 threads. It ran from the repository root::

    mkdir -p build/flow/results/ihp-sg13g2/sbs_top/decap_trial
    SBS_DECAP_TCL=$PWD/flow/decap.tcl \
    SBS_ECO_SOURCE=$PWD/build/flow/results/ihp-sg13g2/sbs_top/base_eco/6_final.odb \
    SBS_ECO_SDC=$PWD/build/flow/results/ihp-sg13g2/sbs_top/base/5_route.sdc \
    SBS_ECO_SPEF="$PWD/build/signoff/base_eco/parasitics/%s_*.spef" SBS_ECO_BALANCE=1 \
    make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$PWD/build/flow FLOW_VARIANT=decap_trial \
        SBS_NETLIST=$PWD/build/synth/sbs_top.v SBS_FLOORPLAN=$PWD/build/flow/floorplan/base \
        NUM_CORES=4 run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
    make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$PWD/build/flow FLOW_VARIANT=decap_trial \
        SBS_NETLIST=$PWD/build/synth/sbs_top.v SBS_FLOORPLAN=$PWD/build/flow/floorplan/base \
        NUM_CORES=4 do-6_report do-gds
    signoff run signoff/sbs.toml --only routing,drc,lvs,antenna,grid \
        -D variant=decap_trial -j 4 --out build/decap/signoff

The ECO repaired as the release's second round did (175 hold buffers, 188
cells legalised, 3 diodes on the global routes). The decaps then took 36.0%
of the 1,259,840 row sites, beside 52.4% of logic, and fill took the last
11.7%.
The detailed router ended without violations and the antenna round after it
added one diode, for an SRAM pin (A_DIN[0] of the coefficient table), 8.2 um
further from the pin than in base_eco2 because the nearer sites held decaps.
The legaliser moved that diode alone (DPL-0037 warns of the decaps as
fillers, which is expected while every other cell is fixed).

The sign-off command passed each check that it ran::

    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  lvs          13 of 13 items passed, 738 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 2781 s

The drc check ran 862 KLayout rules, the extra decks among them, and wrote
no marker. M1.b ran in the back-end deck with no marker.

The figures of decap-1 are compared below with the release database
(base_eco2 of the flow of commit d7d29d7). Router figures of base_eco2 are
from its ECO log as it was read before decap-1 (a later rebuild of the base
variants has since rewritten that log), and sign-off figures are final-4's.

==================================  ===================  ===================
figure                              base_eco2, final-4   decap-1
==================================  ===================  ===================
decap cells                         0                    69,259
capacitance per rail, typical       0                    2.274 nF
components at detailed routing      76,211               145,470
Metal1 shapes seen by the router    2,025,148            2,696,754
router violations, iterations 0-4   11,713, 2,195,       11,717, 2,166,
                                    1,768, 11, 0         1,778, 22, 0
diodes after detailed routing       1                    1
second route, iterations            0                    14, 0
router violations, sign-off         0                    0
wire length (um)                    2,694,303            2,694,328
DRC markers, M1.b                   0, 0                 0, 0
LVS items passed                    13 of 13             13 of 13
antenna and grid                    pass                 pass
==================================  ===================  ===================

The detailed router's time is compared below. base_eco2 ran at 8 threads
and decap-1 at 4, on a machine shared with other runs (load averages of 7 to
13 were seen at the end of decap-1 and during its sign-off), so the CPU time
is the fairer figure. The base_eco2 round times come from file times,
between the first round's extraction report and the end of the round's log.

=============================  =================  =================
step                           base_eco2          decap-1
=============================  =================  =================
threads                        8                  4
pin access, CPU and elapsed    11:51, 1:32        12:38, 3:11
first route, CPU               1:02:42            2:03:05
first route, elapsed           8:29               31:34
second route, CPU              8:04               54:35
second route, elapsed          1:04               14:00
whole ECO round, elapsed       under 14:49        55:49
report and GDS, elapsed        about 2:45         4:39
=============================  =================  =================

The decaps about double the router's CPU time in the first route, and the
second route after the diode needed a second iteration. decap-1's sign-off
took 46 minutes, most of it in drc.

5. Not checked
==============

Timing, slew, power and IR drop were not run on decap_trial. The decaps have
no signal pins and the wire length changed by 25 um, but the extraction now
sees their Metal1 beside signal wires. The benefit of the decaps was not
measured, because the flow has no dynamic drop analysis. Their Liberty
leakage is 50.6 uW in all at typical. Only the second ECO round was tried,
on the first round's database without decaps. ``make eco`` now places decaps
in its second round, and a database built that way is not judged here. The
placement check of sign-off (cell area and utilisation) and the density rules
did not run.
