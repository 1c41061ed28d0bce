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

The picture shows the final database (variant base_eco2 of commit d7d29d7) by
unit: SRAMs in dark grey, FFT blue, FIR and ingress light blue, reorder and
pair light green, combiner dark green, cross-spectrum orange, estimator red,
control grey. The coefficient table lies flush north over u_fir, and the FFT
stage-1 delay flush west below it.

**Release 1.0 is signed off.** `signoff run signoff/sbs.toml --release` on
commit ecd1c80 (run release-2) ended in SIGNOFF PASS with 31 checks passed
(rebuilt and record among them) and none open. The whole run `make signoff
SIGNOFF_FLAGS=--record` on commit 545cda1 (run final-4), on a build from an
empty build folder, ended in SIGNOFF PASS with 29 checks passed, the kit's
extra DRC decks included (0 markers), and the project's own scripts and the
hand-off views passed with it. Both read the final database that the flow of
commit d7d29d7 builds (variant base_eco2).

## Targets and results

Each figure names the run that made it; runs/ holds the records. final-4 is
the whole sign-off run with `--record` on the final database (every check,
the extra DRC decks too); it repeated every recorded figure of final-3, the
run of commit d7d29d7 on the previous build machine (runs/signoff.csv is
unchanged). release-2 is the run with `--release` on the same database.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Samples and bins per cycle (sustained workload) | 1.0 | 1.0 and 1.0 | final-4, bench | 545cda1 |
| Testbench runs passing | 12 of 12 | 12 of 12 | final-4, bench | 545cda1 |
| Mutants caught, all modules and control | 85% and 70% | 90.0% and 90.0% | final-4, mutants | 545cda1 |
| Line and branch coverage | 90% | 98.8% and 98.4% | final-4, coverage | 545cda1 |
| Synthesised cells (logic, without ABC buffers) | 1.5 x plan | 59,892 logic, 67,854 synthesised; size passes | final-4, size | 545cda1 |
| Outline | 2,097.90 x 1,398.60 um | 2,097.90 x 1,398.60 um (goals pass) | final-4, goals | 545cda1 |
| Setup WNS, slow, func | 0 | +0.149 ns | final-4, slack | 545cda1 |
| Hold WNS, fast, func and shift | 0 | +0.095 ns | final-4, slack | 545cda1 |
| Clock slew at typical, port skew | 150 ps, 1.2 ns | 123.9 ps, 0.138 ns; clocks passes | final-4, clocks | 545cda1 |
| clk_smp insertion and skew, slow | 2.7 / 0.5 ns | 2.553 / 0.451 ns | final-4, make signoff trunk report | 545cda1 |
| clk_smp insertion and skew, fast | 2.7 / 0.5 ns | 1.178 / 0.270 ns | final-4, make signoff trunk report | 545cda1 |
| Regional enable slack, slow and fast | positive | 3.918 ns setup, 0.601 ns hold at least | final-4, make signoff trunk report | 545cda1 |
| Static IR drop, fed at the chip's TopMetal2 crossings | 3% | 0.158% (1.89 mV) | final-4, ir | 545cda1 |
| Power on the workload | report | 93.2 mW (clock 39.7 mW) | final-4, power | 545cda1 |
| RTL match, equivalence, gate-level simulation | pass | 7 of 7, pass, 24 of 24 | final-4 | 545cda1 |
| Routing | no open, Metal5 at most | 0 router violations, 2,694,303 um, none on TopMetal1 | final-4, routing | 545cda1 |
| LVS | clean | 13 of 13 | final-4, lvs | 545cda1 |
| DRC, main and extra decks | 0 markers | 0 (862 rules, 4,462 s) | final-4, drc | 545cda1 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | all pins within; electrical passes | final-4, electrical | 545cda1 |
| Registers behind clock gates | 85% | 94.6% (7,825 of 8,276) | final-4, make gated-share | 545cda1 |
| Scan shift through all 8 chains | pass | pass, 0 errors, 2,086 cycles | final-4, make scan-sim | 545cda1 |
| Four-state reset simulation | pass | pass | final-4, make xcheck | 545cda1 |
| Utilisation at the start of placement | 54% | 53.91% (floorplan check) | rebuild-1 placement | 081099b |

The worst paths of final-4 are these (the slack check's reports):

| Check | Corner | Slack | From | To |
|---|---|---|---|---|
| setup, func | slow | +0.149 ns | u_xspec.valid_1 | u_xspec.re_low_1[23] |
| hold, func and shift | fast | +0.095 ns | spec_im[14] (port register) | u_fft.delay2_im[369] (scan input) |

## Status

Closed:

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
  RTL matching and equivalence (final-4).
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
  they ran in the whole run final-4 on the same database (0 markers). The
  density rules did not run: the block has no metal fill, which is left to
  the chip.
* The static drop assumes the chip's TopMetal2 straps at the offset given in
  doc/integration.rst, section 4; another offset was not computed.
* The placement halo of 10 um for the chip (doc/integration.rst, section
  5.1) was set from the pin pitches and row margins; no chip-level run has
  tried it.
* The abstract's wire areas per pin count bends twice and leave vias out.
* The placer splits u_xspec and u_estimator, each into two areas (picture
  above), which leaves long nets from the cross-spectrum channel. The ECO
  repairs them (route-4 read -1.74 ns before it); placement regions were not
  tried.
* The ECO places a clock buffer at the east end of an SRAM, also where the
  SRAM is flush with the east core edge (reorder bank 1, gain table); the
  legaliser then moves it. Those nets passed the clock slew limit.
* The size is about twice the first estimate of 33,000 cells: about 67,000
  synthesised cells at TAPS = 6 (runs/synth_taps.rst gives the units).

## Release 1.0

Release 1.0 is the database that `make signoff` builds from commit 545cda1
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
takes the design through synthesis, floorplan and placement (`make place`,
which also runs the floorplan and grid checks), and runs `signoff run --early`
on the placed database.

Other targets:

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis with inferred clock gates, and the per-unit cell table |
| `make place` | floorplan, grid, scan replacement and stitching, placement, checks |
| `make cts` | the planned trunk, leaf trees, balancing and repair |
| `make route`, `make finish` | global and detailed routing with antenna repair, fill, final report, GDS |
| `make eco` | sign-off's extraction of the routed database and two ECO rounds on it (base_eco, base_eco2) |
| `make handoff` | hand-off views of the final database into build/handoff |
| `make power-sources` | writes signoff/power_sources.toml, the IR-drop feed points at the chip's TopMetal2 crossings, from the floorplan |
| `make negative` | each own check run on a bad input, which it must fail |
| `make signoff` | every stage that changed, then `signoff run` on base_eco2, the project's own scripts and the hand-off views; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make trunk-report` | insertion, skew and enable slack per region at both corners |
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
| runs/ | run table and run records |
