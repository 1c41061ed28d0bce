# marseille-sbs

marseille-sbs is a digital sideband separator with I/Q delay-slope tracking for
one IF channel pair of a heterodyne spectrometer, built in IHP SG13G2. It takes
8-bit I and Q samples at 140 MHz, aligns Q to I with an integer delay and a
fractional-delay FIR, transforms I + jQ in a 256-point pipelined FFT, recovers
the two real spectra and applies per-bin sideband gains, and streams 128 USB and
128 LSB bins per frame. A slow loop integrates the I/Q cross-spectrum, fits its
phase slope and corrects the Q delay. The block is flat (top module `sbs_top`),
with seven SRAM macros, three clocks (clk_smp, clk_ring, clk_scan), two sign-off
modes (func, shift) and four regional clock gates on a planned trunk.

![Release 2.0, routed](doc/images/release_2.png)

The picture shows release 2.0's final database (final-20, commit 256d2eb) by unit: SRAMs in
dark grey, FFT blue, FIR and ingress light blue, reorder and pair light
green, combiner dark green, cross-spectrum orange, estimator red, control
grey, and the spare islands in magenta. The cross-spectrum banks lie side by
side along the south edge, pins up, with u_xspec above them and u_estimator
above u_xspec.

**Release 2.0 is not signed off, and release 1.2 remains the signed
release** (section Release 1.2). Release 2.0 is the next base: the delay
window in the RTL, the cross-spectrum banks facing their logic, timing
repair after global routing, decoupling cells before detailed routing and
spare cells for metal-only changes (section Release 2.0). Its first whole
run, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
256d2eb in an empty build folder (run final-20), met setup and hold on the
routed base without an ECO round (+0.452 ns at slow, +0.022 ns at fast) and
passed 27 checks, DRC with the kit's extra decks, LVS and IR among them. It
failed the power goal (79.74 mW against 78 mW) and the rtl check (one
difference in 64 random runs), and the project's trunk report (insertion
2.745 ns against 2.7 ns); the hand-off's pin-table check also failed. The second whole run (final-21, commit c8322b3, the trims
of sg13g2_buf_2) drew 74.92 mW and passed lock, but missed hold by 0.010 ns
at the gain SRAM's address pins, the rtl check in the same way and the
trunk report (2.767 ns). It ended in SIGNOFF FAIL with 28 checks passed,
lock, goals (9 of 9) and DRC with the extra decks among them; scan shift,
gated share and the four-state simulation passed, and the hand-off failed on
the pin table and the trunk as final-20's did. The insertion's cause, a clock split buffer fed round an SRAM,
was found and fixed after final-21 (trial cts23: 2.439 ns at the tree, 21
trims instead of 797), but not yet routed; the hold margin at the SRAM pins
and the rtl difference are open (section Status). The misses of the latest
runs stand in signoff/pending with their causes.

## Targets and results

Each figure names the run that made it; runs/ holds the records. final-20
is the whole run with `--record` on release 2.0's routed base (commit
256d2eb); it ran outside the project folder, so its lock check was not
applicable, and `signoff lock` in the project gives LOCK PASS. The last
column gives release 1.2's figure (final-14, commit 69e0d17), the signed
release.

| Target | Limit | Release 2.0 (final-20) | Run | Release 1.2 |
|---|---|---|---|---|
| Samples and bins per cycle (sustained workload) | 1.0 | 1.0 and 1.0 | final-20, bench | 1.0 and 1.0 |
| Testbench runs passing | 12 of 12 | 12 of 12 (bench 17 of 17 items) | final-20, bench | 12 of 12 |
| Mutants caught, all modules and control | 85% and 70% | 90.0% and 90.0% | final-20, mutants | 90.0% and 90.0% |
| Line and branch coverage | 90% | 99.3% and 98.9% | final-20, coverage | 99.3% and 98.9% |
| Synthesised cells (logic, without ABC buffers) | 99,000 (1.5 x the cells setting of 66,000) | 60,465 logic, 68,408 synthesised; size passes | final-20, size | 60,465 and 68,408 |
| Outline | 2,097.90 x 1,398.60 um | the same (goals pass) | final-20, goals | the same |
| Power on the workload, typical | 78.0 mW | **79.74 mW** (clock 26.31 mW): fails | final-20, goals | 72.30 mW |
| Setup WNS, slow, func | 0 | +0.452 ns, no ECO round | final-20, slack | +0.113 ns after two ECO rounds |
| Hold WNS, fast, func and shift | 0 | +0.022 ns, no ECO round | final-20, slack | +0.092 ns |
| Clock slew at typical, port skew | 150 ps, 1.2 ns | 136.5 ps, 0.217 ns; clocks passes | final-20, clocks | 127.3 ps, 0.139 ns |
| clk_smp insertion and skew, slow | 2.7 / 0.5 ns | **2.745** / 0.430 ns: fails | final-20, make signoff trunk report | 2.497 / 0.437 ns |
| clk_smp insertion and skew, fast | 2.7 / 0.5 ns | 1.228 / 0.219 ns | final-20, make signoff trunk report | 1.103 / 0.197 ns |
| Regional enable slack, slow and fast | positive | 4.188 ns setup, 0.656 ns hold at least | final-20, make signoff trunk report | 4.047 / 0.608 ns |
| Static IR drop, fed at the chip's TopMetal2 crossings | 3% | 0.133% (1.60 mV) | final-20, ir | 0.122% |
| RTL match, equivalence, gate-level simulation | pass | **rtl 6 of 7** (1 difference in 64 random runs), equiv 6 of 6, gatesim 24 of 24 | final-20 | 7 of 7, 6 of 6, 24 of 24 |
| Routing | no open, Metal5 at most | 0 router violations, 2,783,726 um, none on TopMetal1 | final-20, routing | 0, 2,774,739 um |
| LVS | clean | 13 of 13 | final-20, lvs | 13 of 13 |
| DRC, main and extra decks | 0 markers | 0 (3 of 3 items, 3,438 s) | final-20, drc | 0 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | all pins within; electrical passes | final-20, electrical | the same |
| Registers behind clock gates | 85% | 94.3% (7,928 of 8,403), 94.4% without the 63 spare flops | final-20, make gated-share | 94.3% |
| Scan shift through all 8 chains | pass | pass, 0 errors, chains 1,042 to 1,043 | final-20, make scan-sim | pass |
| Four-state reset simulation | pass | pass | final-20, make xcheck | pass |
| Hand-off views | pass | **pin table fails** (extra supply stubs, fixed in the flow since), trunk fails as above | final-20, make handoff | pass |
| Utilisation at the start of placement | 54% | 54.18% | fp1 placement, CI floorplan check | 53.91% |

## Release 2.0

Release 2.0 is the base that the next tape-out would use. It keeps the
outline, the pins and their order, the clock plan and the power grid of
release 1.x, and changes the following, each for a reason found on release
1.1 or 1.2 (run record runs/release_2.rst):

* The delay window of release 1.2 is in rtl/, model/ and tb/ (section RTL
  freeze), so the base is built from its own RTL and no ECO carries it.
* The cross-spectrum banks lie side by side flush with the south edge, pins
  up, instead of a facing pair south of centre. The bank flag and the
  estimator's read data ran round bank 1 there (950 um of route for a 190 um
  span) and were the worst paths of release 1.1's base at sign-off (-0.94 ns,
  runs/correlation.rst). The read port to u_estimator now measures 3,654 um
  of HPWL against 19,531 um (final-20), and each of u_xspec and u_estimator sits in one
  area without fences. The bank data nets grow from 17,276 to 66,196 um,
  because bit k of the two banks lies 824 um apart. The floorplan was
  reviewed before the flow changed (doc/design_review.rst, section 7,
  DR-34 to DR-44), and the read-data registers of the banks are now held at
  their pins for global placement (DR-34).
* Timing is repaired on global-routing parasitics with 0.20 ns of setup
  margin, and decoupling cells are placed ahead of detailed routing, so that
  the routed base meets timing without an ECO round (final-20 did; final-21
  missed hold by 0.010 ns at one SRAM pin). `make signoff` routes
  the whole block once.
* Spare islands for metal-only changes (flow/spares.tcl, marseille-sbs Block
  Specification, section 11): 40 islands of 15 gates and one to three scan flops
  each, with their own tie cells, over every clock region and the always-on
  area: 663 spare cells (600 gates, 63 flops) and 240 tie cells, 1.04% of the
  63,801 placed cells (final-20). Their pitch keeps a rewired net within a
  tenth of the clk_smp period at slow.

The base flow, stage by stage (final-20), is listed below. WNS and TNS
are setup at slow in func mode, hold is at fast; the placement, clock tree
and global routing figures are the flow's own estimates, and the last two
rows sign-off's extraction.

| Stage | Parasitics | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | Router violations | Instances |
|---|---|---|---|---|---|---|---|
| placement | placement estimate, ideal clocks | +0.455 | 0 | \- | \- | \- | 74,526 |
| clock tree, after repair | placement estimate | +0.126 | 0 | +0.100 (flow) | \- | \- | 77,766 |
| global routing, after repair and decaps | global-routing estimate | +0.180 | 0 | +0.100 (flow) | 0 | \- | 148,387 |
| detailed routing | \- | \- | \- | \- | \- | 0 (33 min) | \- |
| sign-off's extraction, slow | sign-off, func | +0.452 | 0 | +0.174 | \- | \- | 236,530 with fill |
| sign-off's extraction, fast | sign-off, func and shift | +2.771 | 0 | +0.022 | \- | \- | \- |

The setup figures of the first three rows are flow/correlation.tcl's at slow
in func mode, the hold figures there the flow's own repair log at fast.
Global routing includes 70,402 decoupling cells (2.31 nF on each rail) and
17 antenna diodes. Setup at sign-off is 0.27 ns better than at global routing,
while hold at the gain SRAM's address pins is 0.08 ns worse than the flow's
margin of 0.10 ns (the trial fp1 missed there by 0.064 ns).

Spare flops are scan flops (sg13g2_sdfrbpq_1) on a leaf of their region's
tree, with D, SCD and SCE tied low and RESET_B tied high. They are not on any
scan chain: a change that takes one into use then leaves the eight chains and
their patterns as they are. By region, final-20 has 31 spare flops on the
front tree, 14 on the spectral, 8 on the tracking, 6 on the estimator and 4
on the always-on tree. They are given to the tree builder with the
rest of their region's sinks. A trial that joined them to the nearest leaf
after the tree instead (cts22) left the front branch's latest leaf where it
was and the placed database with unclocked flops, so it was not kept. Their power, clock pins and area are counted in
every figure above; without them the gated share is 94.4% (7,869 of 8,340)
and their power on the workload is 0.29 mW with the tie cells.

## Power

The power of release 2.0's first run on the workload, from sign-off's
per-instance table of final-20 summed by group, is listed below in mW at
typical beside release 1.2 (final-14, whose groups are those of the power
check).

| Group | 2.0 instances | 2.0 (final-20) | 1.2 (final-14) |
|---|---|---|---|
| Clock buffers of the trunk and the leaf trees | 1,698 | 19.77 | 19.06 (all clock) |
| Trim buffers ahead of early leaves (sg13g2_buf_8) | 661 | 6.48 | \- |
| Flip-flops and the lock-up latch | 8,340 | 39.92 | 39.89 |
| SRAMs | 7 | 10.44 | 10.44 |
| Spare cells and their tie cells | 903 | 0.29 | \- |
| Logic, data buffers, hold delays, ties, diodes, fill, decaps, clock gates | 224,921 | 2.84 | 2.90 |
| Total | | 79.74 | 72.30 |

The clock tree's branches are all padded to the front branch's latest leaf,
which reads 2.69 ns after the tree against 2.35 ns on release 1.1, and 661
trim buffers then lift the early leaves to within 0.30 ns of it. Those trims
cost 6.48 mW and put the workload 1.74 mW over the goal. The trims are now
sg13g2_buf_2 (commit c8322b3, run final-21). final-21 placed 797 trims of sg13g2_buf_2, which drew 2.52
mW, and the workload read 74.92 mW (clock buffers 18.92 mW, flip-flops 39.91
mW, SRAMs 10.44 mW, spare cells 0.29 mW, the rest 2.84 mW), within the
goal.

The power in each operating state, from sign-off's power check on the
windows of the testbench taken again for release 2.0 (runs/power_states.rst,
section 7), on final-20's database, is listed below in mW.

| State | Run | 1.1 | 2.0 (final-20) |
|---|---|---|---|
| RUN, loop closed (one integration and fit round) | state-1.1, state-2.0a loop | 121.67 | 130.13 |
| RUN, loop open, samples streaming | state-1.1, state-2.0a stream | 114.33 | 122.55 |
| Workload (locked goal; mostly HOLD) | final-6, final-20 | 71.98 | 79.74 |
| STANDBY | state-1.1, state-2.0a standby | 3.99 | 4.31 |

The clock accounts for most of the rise in every state (30.36 against 22.80
mW with the loop closed). The static drop with the loop closed is 0.199%.
Release 1.2's chip budget of 121.7 mW per instance does not cover release
2.0's first run.

## Status

Closed:

* Release 1.2, the delay window, signed off as a functional ECO on release
  1.1 (final-14 and release-4; section Release 1.2).
* Release 2.0's RTL: the delay window folded into rtl/, model/ and tb/, so
  that tb/ equals the locked testbench (LOCK PASS); design, bench, mutants and
  coverage pass in CI and in final-20.
* Release 2.0's floorplan: cross-spectrum banks side by side, pins up,
  reviewed before the flow changed (doc/design_review.rst, section 7), with
  the specification's floorplan section and the CI floorplan check following
  it; the check fails on bank 1 moved back over bank 0 (runs
  negative_checks.rst). The read port to u_estimator fell from 19,531 to
  3,654 um of HPWL, and each of u_xspec and u_estimator sits in one area
  without fences (80% and 93% of its area in one group of bins).
* A base flow that routes once and reaches sign-off without an ECO round:
  repair on global-routing parasitics, decaps before detailed routing
  (final-20: +0.452 ns setup, +0.022 ns hold, 0 router violations; final-21
  missed hold by 0.010 ns at one SRAM pin, listed under open).
* Spare islands (flow/spares.tcl, specification section 11), off the scan
  chains, with tie nets of at most 8 loads and their flops on leaves of their
  region's tree.
* DRC with the kit's main and extra decks, LVS, IR drop, routing, antennas,
  clocks, electrical, crossings, equivalence and gate-level simulation on
  release 2.0's first routed base (final-20).
* Specification, interface, integration notes and design review (doc/);
  bit-exact model and its tests (model/); the testbench of 12 runs (tb/).
* Own checks, each seen to fail on a bad input (`make negative`,
  runs/negative_checks.rst).

Open and known weaknesses:

* Release 2.0 is not signed off. final-20 failed the power goal (79.74 mW
  against 78 mW), the rtl check's random runs (one difference at
  u_fft.write_data_q[1] in cycle 18,552 of one of 64 runs, cause not found;
  equivalence with the synthesised netlist and the testbench on the netlist
  pass), the trunk report (insertion 2.745 ns against 2.7 ns) and the
  hand-off's pin-table check (two TopMetal1 supply stubs per net in the gap
  and the notch beside the banks became supply pins). final-21 met the power
  goal (74.92 mW) but missed hold by 0.010 ns at the gain SRAM's address pins,
  and the rtl check and the trunk report (2.767 ns) as final-20 did.
  signoff/pending lists what the latest runs missed.
* The clock insertion and the trims: the front branch's latest leaves read
  2.59 to 2.65 ns after the tree (2.35 ns on release 1.1) and every other
  branch was padded to them. They lie in the pocket between the coefficient
  table and the stage-1 delay, behind the split buffer at the stage-1
  delay's east end, which the tree had fed from x 207 um below the SRAM
  (flow/leaf_arrival.tcl on final-21's tree). The split buffer is now fed
  from the tree node nearest it (commit aecc65e). Trial cts23 on final-21's
  placement: the front branch's latest leaf 2.412 ns, 21 trims instead of
  797, and the trunk report at the tree 2.439 ns insertion and 0.390 ns skew
  at slow (TRUNK PASS; final-20 read 2.745 ns at sign-off); its global
  routing with repair read +0.127 ns setup, +0.101 ns hold and 0 overflow.
  It has not been routed in detail or signed off.
* Fixes committed after final-20 and not yet through a whole run together:
  trim buffers of sg13g2_buf_2 (c8322b3, run final-21: 74.92 mW), rows
  under 40 um cut (trial pdn22: 28 supply straps per net again) and the
  split buffer's feed (trial cts23). The next whole run, `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout, is the next step, then
  `--release`.
* Hold at the gain SRAM's address pins: +0.022 ns on final-20 and -0.064 ns
  on the trial fp1, where the flow's repair saw its 0.10 ns margin. The
  flow's hold estimate at SRAM pins is optimistic by up to 0.16 ns.
* final-20 ran from a clone outside the project folder, so its lock check
  was not applicable; `signoff lock` in the project passes. No release run
  (`--release`) was made on release 2.0.
* The power by group and by state of release 2.0 was measured on final-20,
  which does not meet the power goal.
* No metal-only change has been tried on the spare cells. The estimator
  and always-on regions have 6 and 4 spare flops, and clk_ring none.
* The density rules were not run: the block has no metal fill, which is left
  to the chip. The static drop assumes the chip's TopMetal2 straps at the
  offset of doc/integration.rst, section 4. The placement halo of 10 um for
  the chip was not tried at chip level. The abstract's wire areas per pin
  count bends twice and leave vias out.
* The power by state comes from windows of the testbench at the typical
  corner only; the decoupling cells' benefit is not measured.

## Release 1.2

Release 1.2 added DELAY_WINDOW (0x000C) and STATUS bit 6 as a functional ECO
on release 1.1's routed database, signed off by final-14 (`make signoff
SIGNOFF_FLAGS=--record` on commit 69e0d17: SIGNOFF PASS, 30 checks, power
72.30 mW, setup +0.113 ns, hold +0.092 ns) and release-4 (`--release`,
commit 6d90003: SIGNOFF PASS, 31 checks). Its records are runs/eco_window.rst
and runs/runs.rst. It is rebuilt with `make signoff` on commit 0b4cbbf, which
builds release 1.1's base, the two ECO rounds of release 1.2 and the patched
copy in build/eco/src. Release 2.0 folded its three patches into rtl/, model/
and tb/ and removed its ECO targets (make eco-source, eco-window) and
signoff/sbs_eco.toml.

Its [frozen] table named whole groups as exceptions: u_regs._\*,
u_estimator._\*, u_power._\*, u_fir._\*, u_fft._\* and place\*, the
unnamed gates and placement buffers of those units, where the functional
round swept 569 dead gates. Those patterns excused, for every unnamed gate
of those units, the placement item (no start cell moved or removed) and the
clock_tree item (the cells, places and sinks of the tree); ports, pins, pin
order and outline do not name cells. A comparison of release 1.1's final
database with release 1.2's (eco-t14), fill, decaps and diodes left out,
shows what the patterns covered:

| Pattern | Cells in release 1.1 | Removed | Moved or resized | On a clock net |
|---|---|---|---|---|
| u_regs._\* | 920 | 297 | 0 | 1 (the register u_regs._110913_, whose cone the patch replaced; its load grew from 4 to 7 pins) |
| u_estimator._\* | 5,296 | 99 | 0 | 1 (a clock gate, sinks unchanged) |
| u_power._\* | 342 | 2 | 0 | 0 |
| u_fir._\* | 4,899 | 1 | 0 | 9 (clock gates, sinks unchanged) |
| u_fft._\* | 22,684 | 162 | 0 | 1 (a clock gate, sinks unchanged) |
| place\* | 3,160 | 8 | 0 | 0 |

All 569 removed cells matched a pattern, and no other start cell was removed.
No cell of release 1.1, excepted or not, moved, so cells_moved (0 in final-14)
would have been 0 either way; whether the sign-off command counts an excepted
cell in cells_moved was not tested. The patterns therefore hid no moved or
resized cell, but they did excuse 36,732 unchanged gates that the check
would otherwise have held. A later ECO names its removed cells one by one:
flow/eco_function.tcl writes every cell that it removes to its round's
eco_function.rpt, and that list is committed as a generated file, with the
script named as its generator, and read into [frozen] except in place of
patterns.

## Release 1.1

Release 1.1 is the database that `make signoff` builds from commit 9a10208
(`make signoff-1.1` on commits up to 0b4cbbf):
the placement of release 1.0, the trunk and leaf trees with the leaf buffers
sized to their clusters and no dummy loads (flow/clock_sizing.tcl), routing
(route-5), two ECO rounds on sign-off's extraction, the second placing
72,873 decoupling cells (2.40 nF per rail at typical, flow/decap.tcl) ahead
of its detailed routing, then the sign-off run and the project's scripts.
The whole run final-6 (`make signoff SIGNOFF_FLAGS=--record`) ended in
SIGNOFF PASS with 30 checks passed, the kit's extra DRC decks and the power
goal among them, and every own script passing; it wrote the new figures to
runs/signoff.csv. `signoff run signoff/sbs.toml --release` (release-3) on
the same database ended in SIGNOFF PASS with 31 checks passed, none open; it
leaves the kit's extra DRC decks out at this size (590 rules, 0 markers),
which final-6 ran. The hand-off views in build/handoff were
rebuilt from this database by the same run, and doc/integration.rst gives
their figures. Not signed off: the kit's density rules, which need the chip's
fill.

## Release 1.0

Release 1.0 is built by `make signoff` on commit 3d3e121, the last commit of
release 1.0, and its figures stand in the release 1.0 column of the power
table above and in runs/runs.rst (final-4, final-5). It is the database that `make signoff` builds from commit 545cda1
(flow of commit d7d29d7): synthesis, floorplan and placement, the clock trunk
and leaf trees, routing, two ECO rounds on sign-off's extraction (variants
base_eco and base_eco2), then `signoff run signoff/sbs.toml --record` on
base_eco2, the trunk report, scan shift, gated share, four-state simulation
and `make handoff`. That whole run (final-4) ended in SIGNOFF PASS with an
empty pending list and every own script passing; its drc ran the kit's main
and extra decks. `signoff run signoff/sbs.toml --release` on commit ecd1c80
(release-2), on the same database, ended in SIGNOFF PASS with 31 checks passed
(rebuilt and record among them) and none open. The main figures stand in
runs/signoff.csv. `make signoff` on commit 5937817 (final-5) ran every
check once more with the committed recipe, extra decks, rebuilt and record
included: SIGNOFF PASS with 31 checks passed, every own script passing. Not
signed off: the kit's density rules, which need the chip's fill.

The hand-off views are built into build/handoff by `make handoff` (also part
of `make signoff`): GDS, LEF abstract, Liberty at slow, typical and fast in
func mode, netlists with and without supply pins, SPEF per corner,
stand-alone SDC for func and shift, and the trunk report. The LEF abstract
gives each signal pin its gate, diffusion and wire areas for the chip's
antenna check. doc/integration.rst
gives their figures for the chip.

Releases 1.0, 1.1 and 1.2 stay buildable from their commits as given above.
Their lock check now compares against release 2.0's testbench, which holds
the delay window, so `signoff lock` on those commits reports tb/sbs_tb.sv as
changed (LOCK FAIL) and their whole sign-off runs end in SIGNOFF FAIL on that
item alone.

## Size

The first plan counted about 33,000 cells. Synthesis of release 2.0's RTL at
TAPS = 6 gives 68,408 cells (60,465 without ABC's buffers, final-20), which the size check passes. The units of the
synthesis are listed below (runs/synth_taps.rst has the derivation).

| Unit | Cells | Registers |
|---|---|---|
| u_fft | 33,504 | 4,664 |
| u_combiner | 10,819 | 816 |
| u_xspec | 7,103 | 521 |
| u_estimator | 6,957 | 684 |
| u_fir | 5,668 | 559 |
| u_regs | 1,347 | 210 |
| u_reorder | 823 | 259 |
| u_ingress | 642 | 251 |
| u_ring | 540 | 112 |
| u_pair | 506 | 115 |
| u_power | 414 | 75 |

## RTL freeze

The RTL was frozen at commit 7cc21b9 for releases 1.0 and 1.1, and release
1.2 changed it by patch only. Release 2.0 changes it once, for the reason
below, and its RTL is frozen at commit a59ed8d. A later change needs a
reason from a report, a review or a failing test.

| Commit | Change | Reason |
|---|---|---|
| a59ed8d | DELAY_WINDOW (0x000C) and STATUS bit 6 in u_regs, the window comparison in u_estimator, from release 1.2's RTL patch as it was signed off | release 1.2's function (doc/design_review.rst, section 6); the comparison form is proved against 18-bit sums by `make window-proof` |

The outline stays that of the frozen netlist of release 1.0 (TAPS = 6), which
flow/floorplan.py now takes as given. Release 2.0's netlist fills it to 54.18%
at the start of placement:

| Figure | Value |
|---|---|
| die width | 2,097.90 um |
| die height | 1,398.60 um |
| die_area_um2 | 2,934,123 |
| core | 2,077.44 x 1,375.92 um |

## Building and testing

The project needs these tools, all installed on the build machine:

* `signoff`, the sign-off command, which is the project's sign-off. Only
  `SIGNOFF PASS` from it counts as signed off.
* OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.
* The IHP SG13G2 PDK under `PDK_ROOT`.

The test command is:

    ./.ci/run

It runs the model's tests, checks that the committed vectors are what the
model writes, runs `signoff run signoff/sbs.toml --only lock,design,bench,mutants,coverage`,
proves the estimator's window comparisons equal to the sums that they stand
for (`make window-proof`), takes the design through synthesis, floorplan and
placement (`make place`, which also runs the floorplan and grid checks), and
runs `signoff run --early` on the placed database.

Other targets:

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis with inferred clock gates, and the per-unit cell table |
| `make place` | floorplan, grid, scan replacement and stitching, read-data registers at their pins, spare islands, placement, checks |
| `make cts` | the planned trunk, leaf trees sized to their loads, balancing, spare flops locked, repair |
| `make route`, `make finish` | global routing with timing and antenna repair and decaps, detailed routing, fill, final report, GDS |
| `make signoff` | every stage that changed, `signoff run signoff/sbs.toml` on the routed base, the project's own scripts on it and the hand-off views; `SIGNOFF_FLAGS=--release` or `--record` is passed on, and `SIGNOFF_VARIANT` names an ECO round's database instead |
| `make eco` | one timing round on sign-off's extraction of the routed base (variant base_eco), for a residue that the flow leaves |
| `make handoff` | hand-off views of the final database into build/handoff |
| `make power-sources` | writes signoff/power_sources.toml, the IR-drop feed points at the chip's TopMetal2 crossings, from the floorplan |
| `make negative` | each own check run on a bad input, which it must fail |
| `make window-proof` | Yosys's sat proves the estimator's window comparisons equal to 18-bit sums for every input, and must fail on a spoiled form |
| `make trunk-report` | insertion, skew and enable slack per region at both corners |
| `signoff run signoff/sbs_loop.toml --only power,ir` | power and drop in RUN with the loop closed (also sbs_stream.toml, sbs_standby.toml; runs/power_states.rst) |
| `openroad -python -exit flow/power_groups.py ODB TABLE OUT` | sign-off's per-instance power summed by group and clock region |
| `openroad -python -exit flow/bank_nets.py ODB` | wire length of the cross-spectrum banks' nets and of the read port |
| `SBS_CORR_ODB=... SBS_CORR_PARASITICS=... openroad -exit flow/correlation.tcl` | setup slack of one stage at slow, with the banks' paths when SBS_CORR_BANKS=1 |
| `make scan-sim` | shift through every scan chain of the stitched netlist |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |

flow/eco.tcl, eco_function.tcl, eco_timing.tcl, eco_route.tcl and
eco_patch.py stay for a later change: eco_patch.py writes a functional patch
from two synthesised netlists, eco_function.tcl applies it to a routed
database, and eco_timing.tcl repairs on sign-off's extraction; release 1.2's
Makefile (commit 0b4cbbf) shows how they are called.

Build outputs go to build/, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface and integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench |
| model/ | bit-exact reference model, its tests and the vector generator |
| tests/cases/ | vectors written by the model |
| tests/scan/, tests/xcheck/, tests/proof/ | scan shift and four-state simulations, the window comparisons' proof |
| tests/negative/ | each own check on a bad input |
| constraints/ | SDC for func and shift, and the flow's combined file |
| flow/ | synthesis, floorplan, grid, scan, spares, trunk and check scripts |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
