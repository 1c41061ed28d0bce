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

The picture shows the routed database of run route-3 (commit f33c057) by
unit: SRAMs in dark grey, FFT blue, FIR and ingress light blue, reorder and
pair light green, combiner dark green, cross-spectrum orange, estimator red,
control grey.

**The design is not signed off.** The whole run final-1 (`make signoff` on
commit c6fdd61, flow of f33c057) ended in SIGNOFF FAIL: setup, hold, clocks,
rtl, LVS apart from one net, IR, power and gate-level simulation pass; one
clock net left open by the ECO's reroute, 134 nets on TopMetal1, slew at the
coefficient table's data pins, one crossing entry naming the old chain end,
and the missing runs/signoff.csv failed. Every miss stands in
signoff/pending; the crossing entry was corrected after the run and has not
been run again. Release 1.0 has not been made.

## Targets and results

Each figure names the run that made it; runs/ holds the records. final-1 is
the whole sign-off run on the ECO database of route-3.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Samples and bins per cycle (sustained workload) | 1.0 | 1.0 and 1.0 | final-1, bench | c6fdd61 |
| Testbench runs passing | 12 of 12 | 12 of 12 | final-1, bench | c6fdd61 |
| Mutants caught, all modules and control | 85% and 70% | 90.0% and 80.0% | final-1, mutants | c6fdd61 |
| Line and branch coverage | 90% | 98.8% and 98.4% | final-1, coverage | c6fdd61 |
| Synthesised cells (logic, without ABC buffers) | 1.5 x plan | 59,892 logic, 67,854 synthesised; size passes | final-1, size | c6fdd61 |
| Outline | 2,097.90 x 1,398.60 um | 2,097.90 x 1,398.60 um (goals pass) | final-1, goals | c6fdd61 |
| Setup WNS, slow, func | 0 | +0.117 ns | final-1, slack | c6fdd61 |
| Hold WNS, fast, func and shift | 0 | +0.080 ns | final-1, slack | c6fdd61 |
| Clock slew, port skew, insertion | 150 ps, 1.2 ns | 117.4 ps, 0.092 ns, 2.403 ns (clk_ring, slow); clocks passes | final-1, clocks | c6fdd61 |
| clk_smp insertion and skew, slow | 2.7 / 0.5 ns | 2.246 / 0.385 ns | final-1, trunk report | c6fdd61 |
| clk_smp insertion and skew, fast | 2.7 / 0.5 ns | 1.021 / 0.200 ns | final-1, trunk report | c6fdd61 |
| Regional enable slack, slow and fast | positive | 4.504 ns setup, 0.629 ns hold at least | final-1, trunk report | c6fdd61 |
| Static IR drop | 3% | 0.13% (1.58 mV) | final-1, ir | c6fdd61 |
| Power on the workload | report | 93.6 mW | final-1, power | c6fdd61 |
| RTL match of the final netlist | pass | 7 of 7 | final-1, rtl | c6fdd61 |
| Equivalence, structure, gate-level simulation | pass | pass, pass, 24 of 24 | final-1 | c6fdd61 |
| Routing | no open, Metal5 at most | 1 open net, 1 Metal5 min-area shape, 134 nets on TopMetal1 | final-1, routing | c6fdd61 |
| DRC | 0 markers | 1 (M5.d, the same shape); all other rules 0 | final-1, drc (4,414 s) | c6fdd61 |
| LVS | clean | 12 of 13, the open net | final-1, lvs | c6fdd61 |
| Slew and capacitance | Liberty limits | 11 pins over at slow (coefficient table A_DIN, 1.335 ns against 0.595) | final-1, electrical | c6fdd61 |
| Registers behind clock gates | 85% | 94.6% (7,825 of 8,276) | final-1 database, make gated-share | c6fdd61 |
| Scan shift through all 8 chains | pass | pass, 0 errors | final-1 database, make scan-sim | c6fdd61 |
| Four-state reset simulation | pass | pass | make xcheck | c6fdd61 |
| Utilisation at the start of placement | 54% | 54% (floorplan check) | route-3 placement | f33c057 |

Worst paths of final-1: setup, func, slow, +0.117 ns; hold, shift, fast,
+0.080 ns (the slack check's reports in build/signoff/sbs/timing).

## Status

Closed:

* Specification, interface, integration notes and design review (doc/).
* Bit-exact Python model of the data path and loop, with its tests (model/).
* Full-size RTL of every unit and all seven macros behind wrappers (rtl/).
* Self-checking testbench of 12 runs with the project's own SRAM models,
  which lose the tables on every clk_smp reset (DR-21); survivors 6 killed,
  20, 21 and 26 shown to change no output (design review, section 4).
* Timing in both modes at every corner, clock structure, port skew, trunk
  skew and insertion, IR drop, RTL matching and equivalence on final-1.
* Own checks, each seen to fail on a bad input (`make negative`,
  runs/negative_checks.rst).
* Hand-off views (`make handoff`): GDS, LEF abstract, Liberty per corner,
  netlists, SPEF, stand-alone SDC and the trunk report.

Open (each with its figure in signoff/pending):

* One clock net (clk_trunk_tracking_0) open after the ECO's reroute, which
  also fails LVS, parasitics and one DRC marker on the same shape.
* 134 nets on TopMetal1. Route-3 allowed it so that nets cross the
  coefficient table; the locked limit keeps signals to Metal5, so the cells on
  both sides of that SRAM must be placed apart instead.
* Slew and capacitance at the coefficient table's pins, driven from across
  the table.
* runs/signoff.csv has not been written (`signoff run --record`).
* The floorplan check does not compare macro positions with the plan.
* Control survivors 92, 93, 94 and 100 of the mutant run.
* The size is about twice the first estimate of 33,000 cells: about 67,000
  synthesised cells at TAPS = 6 (runs/synth_taps.rst gives the units).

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
| `make eco` | sign-off's extraction of the routed database, then the timing ECO on it, written as its own variant |
| `make handoff` | hand-off views of the final database into build/handoff |
| `make negative` | each own check run on a bad input, which it must fail |
| `make signoff` | every stage that changed, then `signoff run` and the project's own scripts |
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
