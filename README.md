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

![Routed sbs_top](doc/images/routed.png)

The picture shows the final database of release 1.1 (variant base_eco2 of
commit 9a10208) by unit: SRAMs in dark grey, FFT blue, FIR and ingress light
blue, reorder and pair light green, combiner dark green, cross-spectrum
orange, estimator red, control grey. The coefficient table lies flush north
over u_fir, and the FFT stage-1 delay flush west below it.

**Release 1.2 is signed off.** It adds a delay window to the tracking loop
(DELAY_WINDOW at 0x000C and STATUS bit 6) as a functional ECO on release
1.1's routed database (section Release 1.2). The whole run `make signoff
SIGNOFF_FLAGS=--record` on commit 69e0d17 (run final-14, the ECO's database
eco-t14) ended in SIGNOFF PASS with 30 checks passed, the kit's extra DRC
decks, the power goal and the ECO's goals among them, and the project's own
scripts (trunk report, scan shift through all 8 chains, gated share,
four-state simulation) and the hand-off views passed with it. `signoff run
signoff/sbs_eco.toml --release` on the same database (run release-4, from
the patched copy in build/eco/src, with final-14's figures in
runs/signoff.csv) ended in SIGNOFF PASS with 31 checks passed, rebuilt and
record among them; lock, levels and faults were not applicable (the copy has
no locked folder beside it, so its runs compare no lock; `signoff lock` in
the project passes). It leaves the kit's extra DRC decks out at this size
(590 rules, 0 markers), which final-14 ran. Power on the workload is 72.30
mW against the goal of 78.0 mW (release 1.1: 71.98 mW).

Release 1.1 stays signed off (final-6 and release-3 on commit 9a10208,
section Release 1.1); `make signoff-1.1` runs its sign-off on the current
tree. Release 1.0 stays buildable from commit 3d3e121 (section Release 1.0).

## Targets and results

Each figure names the run that made it; runs/ holds the records. final-14 is
the whole sign-off run with `--record` on release 1.2's final database
(variant base_window2, eco-t14) of commit 69e0d17, with every check and the
extra DRC decks, and release-4 the run with `--release` on the same
database. The last column gives release 1.1's figure (final-6, commit
9a10208).

| Target | Limit | Release 1.2 | Run | Release 1.1 |
|---|---|---|---|---|
| Samples and bins per cycle (sustained workload) | 1.0 | 1.0 and 1.0 | final-14, bench | 1.0 and 1.0 |
| Testbench runs passing | 12 of 12 | 12 of 12 (bench 17 of 17 items) | final-14, bench | 12 of 12 |
| Mutants caught, all modules and control | 85% and 70% | 90.0% and 90.0% | final-14, mutants | 90.0% and 90.0% |
| Line and branch coverage | 90% | 99.3% and 98.9% | final-14, coverage | 98.8% and 98.4% |
| Synthesised cells (logic, without ABC buffers) | 1.5 x plan | 60,465 logic, 68,408 synthesised; size passes | final-14, size | 59,892 and 67,854 |
| Outline | 2,097.90 x 1,398.60 um | 2,097.90 x 1,398.60 um (goals pass) | final-14, goals | the same |
| Power on the workload, typical | 78.0 mW | 72.30 mW (clock 19.06 mW) | final-14, power and goals | 71.98 mW |
| Setup WNS, slow, func | 0 | +0.113 ns | final-14, slack | +0.110 ns |
| Hold WNS, fast, func and shift | 0 | +0.092 ns | final-14, slack | +0.085 ns |
| Clock slew at typical, port skew | 150 ps, 1.2 ns | 127.3 ps, 0.139 ns; clocks passes | final-14, clocks | 116.6 ps, 0.136 ns |
| clk_smp insertion and skew, slow | 2.7 / 0.5 ns | 2.497 / 0.437 ns | final-14, make signoff trunk report | 2.492 / 0.442 ns |
| clk_smp insertion and skew, fast | 2.7 / 0.5 ns | 1.103 / 0.197 ns | final-14, make signoff trunk report | 1.099 / 0.198 ns |
| Regional enable slack, slow and fast | positive | 4.047 ns setup, 0.608 ns hold at least | final-14, make signoff trunk report | 4.064 / 0.570 ns |
| Static IR drop, fed at the chip's TopMetal2 crossings | 3% | 0.122% (1.47 mV) | final-14, ir | 0.122% |
| RTL match, equivalence, gate-level simulation | pass | 7 of 7, 6 of 6, 24 of 24 | final-14 | 7 of 7, pass, 24 of 24 |
| Routing | no open, Metal5 at most | 0 router violations, 2,774,739 um, none on TopMetal1 | final-14, routing | 0, 2,691,637 um |
| LVS | clean | 13 of 13 (236,567 instances, 77,502 nets) | final-14, lvs | 13 of 13 |
| DRC, main and extra decks | 0 markers | 0 (862 rules, 3,197 s) | final-14, drc | 0 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | all pins within; electrical passes | final-14, electrical | the same |
| ECO goals: cells added, nets routed again, start cells moved | 3,500, 8,500, 0 | 2,143, 3,788, 0 | final-14, goals and frozen | \- |
| [frozen] against release 1.1 (ports, pins, pin order, outline, placement, clock tree) | pass | 7 of 7 (569 cells removed, 10 resized, listed) | final-14, frozen | \- |
| Registers behind clock gates | 85% | 94.3% (7,868 of 8,340) | final-14, make gated-share | 94.6% |
| Scan shift through all 8 chains | pass | pass, 0 errors, 2,140 cycles | final-14, make scan-sim | pass, 2,086 cycles |
| Four-state reset simulation | pass | pass, 14,259 checks, 0 unknown | final-14, make xcheck | pass |
| Utilisation at the start of placement | 54% | 53.91% (release 1.1's placement; the ECO places only its own cells) | rebuild-1 placement, commit 081099b | 53.91% |

The worst paths of final-14 are these (the slack check's reports):

| Check | Corner | Slack | From | To |
|---|---|---|---|---|
| setup, func | slow | +0.113 ns | u_xspec.bank_done | u_estimator.x[23] |
| hold, func and shift | fast | +0.092 ns | spec_re[14] | u_ingress.q_line[7][0] (scan input) |

## Power

The power of release 1.1 against release 1.0 on the workload, from
sign-off's per-instance table summed by group (flow/power_groups.py,
runs/power_groups_1.0.rst and runs/power_groups_1.1.rst), is listed below in
mW at typical.

| Group | 1.0 instances | 1.0 (final-5) | 1.1 instances | 1.1 (final-6) |
|---|---|---|---|---|
| Clock buffers and inverters | 2,198 | 39.60 | 1,684 | 18.89 |
| Clock gates | 22 | 0.05 | 22 | 0.05 |
| Flip-flops and the lock-up latch | 8,276 | 40.34 | 8,276 | 39.77 |
| SRAMs | 7 | 10.44 | 7 | 10.44 |
| Logic, data buffers, hold delays, ties, diodes, fill and decaps | 377,133 | 2.76 | 226,533 | 2.83 |
| Total | | 93.19 | | 71.98 |

The clock tree of the front region fell from 29.3 to 13.8 mW and that of the
spectral region from 7.2 to 3.4 mW. Of the 1,689 sg13g2_buf_16 of release
1.0, 372 stay on the trunk and the upper tree levels, the leaves are 886
sg13g2_buf_2 and 383 sg13g2_buf_4, and the tree builder's dummy loads are gone
(runs/clock_tree_power.rst). The workload is mostly HOLD (88% of its time), with the
front and spectral clocks running and no data. The power in each operating
state, from sign-off's power check on other windows of the testbench
(runs/power_states.rst), is listed below in mW.

| State | Run | 1.0 | 1.1 |
|---|---|---|---|
| RUN, loop closed (one integration and fit round) | state-1.0, state-1.1 loop | 146.97 | 121.67 |
| RUN, loop open, samples streaming | state-1.0, state-1.1 stream | 136.61 | 114.33 |
| Workload (locked goal; mostly HOLD) | final-5, final-6 | 93.19 | 71.98 |
| STANDBY | state-1.0, state-1.1 standby | 5.33 | 3.99 |

Release 1.2 draws 72.30 mW on the same workload (final-14: clock 19.06 mW,
registers 39.89 mW, SRAMs 10.44 mW, logic 2.90 mW); its power by group and
by state was not measured. The chip's budget should carry RUN with the loop
closed, 121.7 mW for each instance at typical (release 1.1). The static drop at that power is 0.194% (state-1.1
loop).

## Status

Closed:

* Release 1.2, the delay window, as a functional ECO on release 1.1's
  routed database: SIGNOFF PASS on signoff/sbs_eco.toml with every check
  and every own script (final-14, commit 69e0d17), with release 1.1 as the
  [frozen] start and the ECO's goals met (section Release 1.2).
* Specification, interface, integration notes and design review (doc/).
* Bit-exact Python model of the data path and loop, with its tests (model/).
* Full-size RTL of every unit and all seven macros behind wrappers (rtl/).
* Self-checking testbench of 12 runs with the project's own SRAM models,
  which lose the tables on every clk_smp reset (DR-21). Mutants 93 and 94
  now have tests; 20, 21, 26, 92 and 100 are argued in the design review to
  change no output (section 4).
* Floorplan (route-4): the coefficient table flush north and the stage-1
  delay flush west below it, so no FFT net crosses a macro and signals stay
  on Metal2 to Metal5.
* Timing in both modes at every corner, clock structure, port skew, trunk
  skew and insertion, slew and capacitance, IR drop fed at the chip's
  TopMetal2 crossings, routing, LVS, DRC with the kit's main and extra decks,
  RTL matching and equivalence (final-6).
* Power of 71.98 mW on the workload against the goal of 78.0 mW (final-6):
  leaf clock buffers sized to their clusters (runs/clock_tree_power.rst),
  power by group and clock region (runs/power_groups_1.1.rst) and by
  operating state (runs/power_states.rst).
* Decoupling cells placed before the last detailed routing, 2.40 nF per rail
  at typical, with 0 DRC markers (runs/decap.rst, final-6).
* Two ECO rounds on sign-off's extraction, the second balancing the clk_smp
  branches (runs/closure.rst, sections 9 to 11); the whole build repeated
  exactly from an empty build folder on a new machine (rebuild-1, final-4,
  section 13).
* Own checks, each seen to fail on a bad input (`make negative`,
  runs/negative_checks.rst); the floorplan check now compares each macro
  with the plan.
* Hand-off views (`make handoff`, also run by `make signoff`): GDS, LEF
  abstract with antenna data on every signal pin, Liberty per corner,
  netlists, SPEF, stand-alone SDC and the trunk report.

Open and known weaknesses:

* The release run leaves the kit's extra DRC decks out above 10,000 cells;
  they ran in the whole runs final-6 and final-14 on the same databases (0
  markers). The
  density rules did not run: the block has no metal fill, which is left to
  the chip.
* The static drop assumes the chip's TopMetal2 straps at the offset given in
  doc/integration.rst, section 4; another offset was not computed.
* The placement halo of 10 um for the chip (doc/integration.rst, section
  5.1) was set from the pin pitches and row margins; no chip-level run has
  tried it.
* The abstract's wire areas per pin count bends twice and leave vias out.
* The placer splits u_xspec and u_estimator, each into two areas (picture
  above). Placement fences that keep each in one area (regions-1,
  runs/regions.rst) cost 13.5% of wire and 0.5 ns of setup at placement, so
  they are not in the flow. Moving the cross-spectrum banks, which needs a
  design review of the changed floorplan, was not tried.
* The flow of release 1.1 still repairs on placement estimates and not after
  global routing. The worst endpoints of its routed base (u_xspec.bank_done
  to u_estimator.x, round bank 1) read +1.08 ns after the tree, -0.74 ns at
  global routing and -0.94 ns at sign-off (runs/correlation.rst). An RC fit
  to sign-off's slow corner did not make the estimates pessimistic. A trial
  with the repair after global routing (route-6) left -0.20 ns on 4 endpoints
  at sign-off instead of -0.94 ns on 25, but it has not been through the ECO
  or sign-off, so it is not in the flow yet.
* The ECO now puts a clock buffer at the west end of an SRAM that is flush
  with the core's east edge; the release 1.1 build needed none there, so this
  branch has not been exercised.
* The power by state comes from windows of the testbench at the typical
  corner only; HOLD and DRAINING alone, and the slow and fast corners, were
  not measured. The decoupling cells' benefit is not measured (no dynamic
  drop analysis).
* The size is about twice the first estimate of 33,000 cells: about 67,000
  synthesised cells at TAPS = 6 (runs/synth_taps.rst gives the units).

## Release 1.2

Release 1.2 adds DELAY_WINDOW (0x000C, the lower and upper bound of the
tracking loop's loads) and STATUS bit 6 (a sticky flag set by a limited fit),
specified in doc/specification.rst section 7.1 and doc/interface.rst section
5. Their design review is section 6 of doc/design_review.rst (DR-24 to
DR-33). rtl/, tb/ and model/ stay as release 1.1 froze them. The change is
three patches in eco/ (RTL, model and testbench), which `make eco-source`
applies to a copy of the project in build/eco/src. The copy's model writes
the new vectors (cases window and window_empty), and `make eco-synth`
synthesises the copy's RTL with flow/synth.tcl. flow/eco_patch.py finds the
registers whose next state changed, and `make eco-window` runs the ECO on
release 1.1's final database: a functional round (flow/eco_function.tcl,
variant base_window) and a timing round on sign-off's extraction of it
(flow/eco_timing.tcl, variant base_window2). signoff/sbs_eco.toml signs off
the result from the copy's root, with release 1.1's database as the [frozen]
start. `make signoff` now builds and signs off release 1.2, and
`make signoff-1.1` keeps release 1.1's run. A second timing round on
sign-off's extraction of the first (variant base_window3) is built and
signed off with `ECO_FINAL_VARIANT=base_window3`.

![ECO cells of release 1.2](doc/images/eco_window.png)

The picture (flow/picture.py with `-rd mark='^(eco_|u_regs\.window_|u_estimator\.(lower_q|upper_q|window_))'`
on base_window2's DEF) shows release 1.2's final database (eco-t14, commit
69e0d17) by unit as above, with the ECO's new cells marked in magenta: the
window logic beside u_regs and u_estimator in the middle of the north half,
and the five FFT twiddle cones in the west.

Release 1.2 is signed off: final-14 (`make signoff SIGNOFF_FLAGS=--record`
on eco-t14) ended in SIGNOFF PASS with 30 checks passed and every own script
passing, and its figures are in the targets table above and in
runs/signoff.csv (name sbs_eco). `signoff run signoff/sbs_eco.toml
--release` on the same database (run release-4, from the patched copy in
build/eco/src, with final-14's figures in runs/signoff.csv) ended in SIGNOFF
PASS with 31 checks passed, rebuilt and record among them; lock, levels and
faults were not applicable (the copy has no locked folder beside it, so its
runs compare no lock; `signoff lock` in the project passes). It leaves the
kit's extra DRC decks out at this size (590 rules, 0 markers), which
final-14 ran. The run before it on eco-t13b (final-13) failed one check,
clocks: the patch's registers had joined six clock leaves far from their
other sinks, and the clock slew at typical reached 206.6 ps against 150 ps.
The timing round now resizes such leaf drivers in place before repair (ten
of them, sg13g2_buf_2 to sg13g2_buf_4; runs/eco_window.rst section 8), and
[frozen] lists them. The machine that held the work folders was replaced
during the work, so every database was built again from the committed files;
sign-off's slack check on the rebuilt release 1.1 database (run check11)
read +0.10993 ns setup and +0.084518 ns hold, as final-6 did.

The third patch (commit 649fd7f) compares the window bounds beside the
subtraction through 11-bit sums: S_CORRECT registers the low ten bits of
correction plus each bound, and S_FINISH decides from the high bits of
correction whether the whole sum lies above or below every delay.
`make eco-proof` proves these comparisons equal to the 18-bit sums for every
input. The patch also takes the cones of five FFT registers from the new
netlist (eco/undecided_registers.txt), so that equivalence is decided. The
functional round now frees room beside each new cell by demand, and both
rounds route again only the nets that they changed, plus the clock nets
with a non-default rule that the router re-laid (flow/eco_route.tcl).
Measured (runs/eco_window.rst, sections 5 and 6):

| Item | Result | Run |
|---|---|---|
| Patch | 39 registers' cones replaced (5 listed), 64 registers added, none removed, 1,984 gates | eco_patch.py on 649fd7f |
| Design and bench of the copy | 14 of 14, 17 of 17 (12 runs, all passing) | fn-4 |
| Mutants, all and control | 90.0% and 90.0% | fn-4 |
| Line and branch coverage | 99.3% and 98.9% | fn-4 |
| Equivalence, structure | pass, 8,348 of 8,348 registers; pass, 7 of 7 | probe-f5 on eco-f5 (second patch; not run on the third) |
| Functional round | 2,048 cells added, 569 swept, 2,574 nets routed again, 0 router violations | eco-f10, commit 9e669f0 |
| Frozen, cells moved, cells added, nets rerouted | pass; 0; 2,048 (at most 3,500); 3,672 (at most 8,500) | probe-f10 on eco-f10 |
| Setup and hold on sign-off's extraction | -4.962 ns (18 endpoints: 5 FFT twiddle registers, 13 window sums at -0.06 to -1.55 ns), +0.039 ns | probe-f10 on eco-f10 |
| Fanout | 49 pins over 8 (buffers and registers that the patch's gates joined) | probe-f10 on eco-f10 |
| Timing round | 186 cells added or resized, 1,402 nets routed again, 0 router violations | eco-t10, commit 9e669f0 |
| Frozen, electrical, goals on the timing round | pass, 7 of 7; pass, 19 of 19 (fanout repaired); cells_added 2,150, nets_rerouted 3,872, cells_moved 0, all pass | probe-t10 on eco-t10 |
| Setup and hold on sign-off's extraction | -3.624 ns (22 endpoints, 31.72 ns in all), +0.095 ns | probe-t10 on eco-t10 |
| clk_smp skew and insertion, slow (trunk report) | 0.522 ns (at most 0.5), 2.598 ns | make trunk-report on eco-t10 |
| Equivalence, structure, rtl (third patch) | pass, 8,342 of 8,342 registers; pass, 7 of 7; pass, 7 of 7 | early-f10 on eco-f10 |
| Functional round with the global placer | 2,048 cells added, 569 swept, 2,574 nets routed again, 0 router violations | eco-f13, commit 8c944bf |
| Setup and hold on sign-off's extraction | +0.114 ns, +0.048 ns (fanout: 49 pins over 8, repaired by the timing round) | probe-f13 on eco-f13 |
| Timing round | 104 cells added or resized, 289 nets routed again, 0 router violations | eco-t13b, commit db9fdb6 |
| Slack, electrical, frozen on the timing round | setup +0.113 ns, hold +0.099 ns (39 of 39); 19 of 19; 7 of 7 | probe-t13 on eco-t13b |
| Goals on the timing round | cells_added 2,143 (at most 3,500), nets_rerouted 3,776 (at most 8,500), cells_moved 0: pass | probe-t13 on eco-t13b |
| clk_smp insertion and skew, slow and fast (trunk report) | 2.534 / 0.474 ns, 1.103 / 0.197 ns, enables positive: TRUNK PASS | make trunk-report on eco-t13b |
| Whole sign-off on eco-t13b | 29 checks pass; clocks fails (clock slew 206.6 ps at typical, 48 pins over 150 ps); stopped in DRC | final-13, commit 0f6725e |
| Timing round with clock leaves resized | 10 leaf drivers sg13g2_buf_2 to sg13g2_buf_4, 114 cells added or resized, 322 nets routed again, 0 router violations | eco-t14, commit 69e0d17 |
| Whole sign-off on eco-t14, --record | SIGNOFF PASS, 30 checks; clock slew 127.3 ps; setup +0.113 ns, hold +0.092 ns; power 72.30 mW; cells_added 2,143, nets_rerouted 3,788, cells_moved 0 | final-14, commit 69e0d17 |
| Own scripts on eco-t14 | TRUNK PASS (2.497 / 0.437 ns slow), scan shift pass, gated share 94.3%, four-state pass, hand-off views pass | final-14 |
| Release run on eco-t14 | SIGNOFF PASS, 31 checks (record 17 of 17 within 2% of final-14), extra DRC decks left out at this size | release-4, commit 6d90003 |

The functional round now places the new cells with the global placer, with
every start cell fixed and every decoupling cell laid again afterwards, and
puts each new register at the nearest sink of the leaf that it takes
(runs/eco_window.rst section 7): the FFT cones went from -4.962 ns (probe-f10)
to slack met (probe-f13), and the skew from 0.522 to 0.474 ns.

Open for release 1.2:

* The new registers take leaves whose sinks lie far from them (the
  always-on leaf 3 spans 290 um), which the timing round now answers by
  sizing the leaf drivers up; a leaf choice that keeps the new registers
  within a leaf's cluster, or a new leaf buffer for them, was not tried.
* The routers still re-lay 81 clock nets with a non-default rule in each
  round, which are then routed again whole.
* The power by operating state (runs/power_states.rst) and the power by
  group were measured on release 1.1 only.
* The release 1.1 base has no spare cells, so this ECO places cells on every
  layer. A change after tape-out could not be made in metal alone.

## Release 1.1

Release 1.1 is the database that `make signoff` builds from commit 9a10208:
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

## Size

The first plan counted about 33,000 cells. Synthesis of the frozen RTL at
TAPS = 6 gives 67,854 cells (59,892 without ABC's buffers), which the size
check passes, and 76,205 placed instances on the final database.
The units of the final synthesis are listed below (runs/synth_taps.rst has
the derivation).

| Unit | Cells | Registers |
|---|---|---|
| u_fft | 33,655 | 4,664 |
| u_combiner | 10,820 | 816 |
| u_xspec | 7,075 | 521 |
| u_estimator | 6,477 | 641 |
| u_fir | 5,664 | 559 |
| u_regs | 1,165 | 189 |
| u_reorder | 823 | 259 |
| u_ingress | 609 | 251 |
| u_ring | 546 | 112 |
| u_pair | 506 | 115 |
| u_power | 428 | 75 |

## RTL freeze

The RTL is frozen at commit 7cc21b9 (rtl/ has not changed since). Later RTL
changes need a reason from a report, a review or a failing test. At 54%
utilisation at the start of placement, the frozen netlist (TAPS = 6) gives
this outline, which can join the locked limits as a goal:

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
applies the release 1.2 patches to a copy and runs its model tests and
`signoff/sbs_eco.toml --only design,bench` there, proves the patch's window
comparisons equal to the sums that they replace (`make eco-proof`),
takes the design through synthesis, floorplan and placement (`make place`,
which also runs the floorplan and grid checks), and runs `signoff run --early`
on the placed database.

Other targets:

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis with inferred clock gates, and the per-unit cell table |
| `make place` | floorplan, grid, scan replacement and stitching, placement, checks |
| `make cts` | the planned trunk, leaf trees sized to their loads, balancing and repair |
| `make route`, `make finish` | global and detailed routing with antenna repair, fill, final report, GDS |
| `make eco` | sign-off's extraction of the routed database and two ECO rounds on it (base_eco, base_eco2), the second placing the decap cells |
| `make handoff` | hand-off views of the final database into build/handoff |
| `make power-sources` | writes signoff/power_sources.toml, the IR-drop feed points at the chip's TopMetal2 crossings, from the floorplan |
| `make negative` | each own check run on a bad input, which it must fail |
| `make signoff-1.1` | release 1.1: every stage that changed, then `signoff run` on base_eco2, the project's own scripts and the hand-off views; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make eco-source`, `make eco-synth` | the patched copy of release 1.2 in build/eco/src, its vectors and its synthesis |
| `make eco-proof` | Yosys's sat proves the window comparisons of the RTL patch equal to 18-bit sums for every input, and must fail on a spoiled form |
| `make eco-window` | the release 1.2 ECO on release 1.1's database (base_window, base_window2) |
| `make signoff` | release 1.2: the ECO, `signoff run signoff/sbs_eco.toml` from the copy's root, the project's scripts on the ECO's database and its hand-off views in build/handoff12 |
| `make trunk-report` | insertion, skew and enable slack per region at both corners |
| `signoff run signoff/sbs_loop.toml --only power,ir` | power and drop in RUN with the loop closed (also sbs_stream.toml, sbs_standby.toml; runs/power_states.rst) |
| `openroad -python -exit flow/power_groups.py ODB TABLE OUT` | sign-off's per-instance power summed by group and clock region |
| `SBS_POWER_ODB=... SBS_POWER_ACTIVITY=... openroad -exit flow/clock_power.tcl` | clock tree power estimate of a placed tree on a workload's activity, for judging tree settings |
| `make scan-sim` | shift through every scan chain of the stitched netlist |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |

Build outputs go to build/, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface and integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench |
| model/ | bit-exact reference model, its tests and the vector generator |
| tests/cases/ | vectors written by the model |
| tests/scan/, tests/xcheck/ | scan shift and four-state simulations |
| constraints/ | SDC for func and shift, and the flow's combined file |
| flow/ | synthesis, floorplan, grid, scan, trunk and check scripts |
| signoff/ | sign-off configuration and the locked limits |
| eco/ | patches of release 1.2 (RTL, model, testbench) |
| runs/ | run table and run records |
