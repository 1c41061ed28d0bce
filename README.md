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

The picture shows release 2.0's final database (final-23, the ECO round
eco-23 on the routed base of commit 45ec107) by unit: SRAMs in dark grey,
FFT blue, FIR and ingress light blue, reorder and pair light green, combiner
dark green, cross-spectrum orange, estimator red, control grey, and the
spare islands in magenta. The cross-spectrum banks lie side by side along
the south edge, pins up, with u_xspec above them and u_estimator west of
u_xspec.

**Release 2.0 is signed off, and the trunk report meets every target.**
final-23, `make signoff SIGNOFF_VARIANT=base_eco SIGNOFF_FLAGS=--record` on
the ECO round eco-23 of the routed base that the flow built from commit
45ec107 in a build folder with no synthesis or flow results, gave SIGNOFF
PASS with 30 checks passed, and release-6, `signoff run signoff/sbs.toml -D
variant=base_eco --release` on the same database (commit 39b6f7d), gave
SIGNOFF PASS with 31 checks passed, the record among them. Release 2.0 holds
the delay window in its RTL, the cross-spectrum banks facing their logic,
timing repair after global routing, decoupling cells before detailed
routing, spare cells for metal-only changes, the loop and BAD_FRAMES repairs
of commit 3b3680e, an integration beside each FIT (commit 6980534) and a
clk_smp balance on sign-off's extraction (section Release 2.0). It meets
setup (+0.341 ns at slow) and hold (+0.066 ns at fast) after one scripted
ECO round, draws 72.45 mW on the workload against 78 mW, and passes DRC
with the kit's extra decks, LVS and IR. The project's trunk report on the
signed-off database gives clk_smp insertion 2.509 ns and skew 0.354 ns at
slow (1.130 and 0.190 ns at fast), and the hand-off passes all 23 tasks.
signoff/pending is empty. `make signoff SIGNOFF_FLAGS=--release` rebuilds
the whole of it from a clean checkout: the flow, sign-off's extraction of the
base, the ECO round and the sign-off run. `SIGNOFF_VARIANT=base` signs off the
routed base alone, which fails electrical (section Status).

## Targets and results

Each figure names the run that made it; runs/ holds the records. final-23
is `make signoff SIGNOFF_VARIANT=base_eco SIGNOFF_FLAGS=--record` at commit
3fff3ad with the documents still open (no input of the layout among them),
on the ECO round eco-23 (`make eco`) of the routed base that `make finish`
built from commit 45ec107 in a build folder with no synthesis or flow
results (run base-23; RTL of 6980534). final-24, plain `make signoff
SIGNOFF_FLAGS=--record` at commit bbf6ac2 in an empty build folder on
a machine without earlier results, rebuilt the same database (eco-24 has the hash of eco-23)
and gave the same figures, with the two runs of tb/sbs_loop_tb.sv that
commit caf07a8 adds (run record runs/rebuild_24.rst). The last column gives
release 1.2's figure (final-14, commit 69e0d17).

| Target | Limit | Release 2.0 (final-23) | Run | Release 1.2 |
|---|---|---|---|---|
| Samples and bins per cycle (sustained workload) | 1.0 | 1.0 and 1.0 | final-23, bench | 1.0 and 1.0 |
| Testbench runs passing | 12 of 12 | 12 of 12 (bench 17 of 17 items), and the 7 runs of tb/sbs_loop_tb.sv in coverage and mutants (5 in final-23) | final-23 and final-24, bench, coverage | 12 of 12 |
| Mutants caught, all modules and control | 85% and 70% | 90.0% and 90.0% (the design's bench alone: 90.0% and 85.0%) | final-23, mutants | 90.0% and 90.0% |
| Line and branch coverage | 90% | 99.46% and 98.94% (the design's bench alone: 99.2% and 98.7%) | final-23, coverage | 99.3% and 98.9% |
| Synthesised cells (logic, without ABC buffers) | 99,000 (1.5 x the cells setting of 66,000) | 60,470 logic, 68,386 synthesised; size passes | final-23, size | 60,465 and 68,408 |
| Outline | 2,097.90 x 1,398.60 um | the same (goals pass) | final-23, goals | the same |
| Power on the workload, typical | 78.0 mW | 72.45 mW (clock buffers 19.01 mW) | final-23, power | 72.30 mW |
| Setup WNS, slow, func | 0 | +0.341 ns after one ECO round | final-23, slack | +0.113 ns after two ECO rounds |
| Hold WNS, fast, func and shift | 0 | +0.066 ns | final-23, slack | +0.092 ns |
| Clock slew at typical, port skew | 150 ps, 1.2 ns | 108.9 ps, 0.137 ns; clocks passes | final-23, clocks | 127.3 ps, 0.139 ns |
| clk_smp insertion and skew, slow | 2.7 / 0.5 ns | 2.509 / 0.354 ns (TRUNK PASS) | final-23, make signoff trunk report | 2.497 / 0.437 ns |
| clk_smp insertion and skew, fast | 2.7 / 0.5 ns | 1.130 / 0.190 ns | final-23, make signoff trunk report | 1.103 / 0.197 ns |
| Regional enable slack, slow and fast | positive | 4.351 ns setup, 0.649 ns hold at least | final-23, make signoff trunk report | 4.047 / 0.608 ns |
| Static IR drop, fed at the chip's TopMetal2 crossings | 3% | 0.216% (2.59 mV) | final-23, ir | 0.122% |
| RTL match, equivalence, gate-level simulation | pass | rtl 7 of 7 (no difference in 64 random runs), equiv 6 of 6, gatesim 24 of 24 | final-23 | 7 of 7, 6 of 6, 24 of 24 |
| Routing | no open, Metal5 at most | 0 router violations, 2,770,492 um, none on TopMetal1 | final-23, routing | 0, 2,774,739 um |
| LVS | clean | 13 of 13 | final-23, lvs | 13 of 13 |
| DRC, main and extra decks | 0 markers | 0 (3 of 3 items, 2,854 s) | final-23, drc | 0 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | all pins within; electrical passes | final-23, electrical | the same |
| Registers behind clock gates | 85% | 94.3% (7,938 of 8,415), 94.3% without the 61 spare flops (7,880 of 8,354) | final-23, gated share in make signoff | 94.3% |
| Scan shift through all 8 chains | pass | pass, 0 errors, chains 1,044 to 1,045 | final-23, scan shift in make signoff | pass |
| Four-state reset simulation | pass | pass (14,259 checks, 0 unknown) | final-23, make xcheck | pass |
| Hand-off views | pass | pass, 23 of 23 tasks, the trunk and the pin table among them | final-23, make handoff | pass |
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
  the routed base meets setup (base-22, base-23). The flow's hold estimate at
  SRAM input pins came out 0.11 to 0.16 ns short of sign-off's, so the
  flow's constraints give the SRAM clock pins 0.20 ns of hold uncertainty
  instead of 0.05 ns (commit 7183686). The flow routes the whole block
  once; `make eco`, which `make signoff` runs, mends a residue on sign-off's
  extraction and balances clk_smp there (eco-23: 130 hold buffers, 11 buffers against slew, 48
  trims ahead of early leaves and 17 ahead of single sinks).
* The loop and BAD_FRAMES repairs of commit 3b3680e (section RTL freeze,
  run record runs/loop_repairs.rst), with their directed tests in
  tb/sbs_loop_tb.sv.
* One cross-spectrum bank integrates while the estimator reads the other
  (commit 6980534, run record runs/banks_skew.rst): the next integration
  starts where a FIT's estimator starts, so with INT_FRAMES = 1 the fits
  follow at once, 4,608 cycles apart. The directed run overlap failed before
  the change and passes after it.
* The clock tree splits every clock net whose loads lie beyond an SRAM
  before the branches are balanced (commit 45ec107), and the ECO round
  balances clk_smp on sign-off's extraction to a spread of 0.35 ns (commit
  3fff3ad; runs/banks_skew.rst, section 2).
* Spare islands for metal-only changes (flow/spares.tcl, marseille-sbs Block
  Specification, section 11): 40 islands of 15 gates and one to three scan flops
  each, with their own tie cells, over every clock region and the always-on
  area: 661 spare cells (600 gates, 61 flops) and 240 tie cells in base-23,
  1.04% of its 63,691 placed cells at placement. Their pitch keeps a rewired
  net within a tenth of the clk_smp period at slow.

The flow of final-23, stage by stage, is listed below. WNS and TNS are setup
at slow in func mode, hold is at fast; the placement, clock tree and global
routing figures are the flow's own estimates (flow/correlation.tcl for setup,
the repair logs for hold), and the last row sign-off's extraction.

| Stage | Parasitics | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | Router violations | Instances |
|---|---|---|---|---|---|---|---|
| placement | placement estimate, ideal clocks | +0.190 | 0 | \- | \- | \- | 74,403 |
| clock tree, after repair | placement estimate | +0.186 | 0 | +0.100 (flow) | \- | \- | 77,024 |
| global routing, after repair and decaps | global-routing estimate | +0.201 | 0 | +0.100 (flow) | 0 | \- | 148,301 |
| detailed routing (base-23) | \- | \- | \- | \- | \- | 0 (36 min) | 236,370 with fill |
| ECO round (eco-23), at sign-off (final-23) | sign-off, func and shift | +0.341 | 0 | +0.066 | \- | 0 | 236,342 |

The clock tree's repair inserted 887 hold buffers and global routing's 14
setup, 2 hold and 5 design buffers; global routing includes 71,106
decoupling cells (2.335 nF on each rail) and 89 antenna diodes. The tree
split 11 clock nets whose loads lie beyond an SRAM, 8 of them fed from a
higher tree node. The trunk balancing put the front branch's latest leaf at
2.465 ns and placed 12 delay buffers on the other branches and 52 trims
ahead of early leaves. On sign-off's extraction of the routed base, clk_smp
spread from 2.109 to 2.510 ns at slow (0.400 ns). The ECO round put 48
sg13g2_buf_2 stages ahead of 48 early leaves and a buffer ahead of each of
17 early sinks (a spread of 0.350 ns before rerouting), inserted 11 buffers
against slew, sized 87 buffers on SRAM inputs up to sg13g2_buf_4 and
inserted 130 hold buffers, then routed every signal net again from its
guides. The routed base itself was not run through sign-off; on sign-off's
extraction with the flow's constraints, as the ECO round read it, its worst
setup was +0.40 ns and its worst hold -0.02 ns.

Spare flops are scan flops (sg13g2_sdfrbpq_1) on a leaf of their region's
tree, with D, SCD and SCE tied low and RESET_B tied high. They are not on any
scan chain: a change that takes one into use then leaves the eight chains and
their patterns as they are. By region, final-23 has 31 spare flops on the
front tree, 12 on the spectral, 9 on the tracking, 6 on the estimator and 3
on the always-on tree. They are given to the tree builder with the
rest of their region's sinks. A trial that joined them to the nearest leaf
after the tree instead (cts22) left the front branch's latest leaf where it
was and the placed database with unclocked flops, so it was not kept. Their
power, clock pins and area are counted in every figure above; without them
the gated share is 94.3% (7,880 of 8,354, final-23).

## Power

The power of release 2.0 on the workload, from sign-off's per-instance
table of final-23 summed by group (flow/power_groups.py), is listed below in
mW at typical beside release 1.2 (final-14, whose groups are those of the
power check).

| Group | 2.0 instances (final-23) | 2.0 (final-23) | 1.2 (final-14) |
|---|---|---|---|
| Clock buffers and inverters, trims included | 1,797 | 19.01 | 19.06 (all clock) |
| Clock gates | 22 | 0.05 | \- |
| Flip-flops, spare flops and the lock-up latch | 8,415 | 40.19 | 39.89 |
| SRAMs | 7 | 10.44 | 10.44 |
| The rest: logic, data buffers, hold delays, ties, diodes, fill, decaps, spare gates | 226,101 | 2.77 | 2.90 |
| Total | 236,342 | 72.45 | 72.30 |

The clock buffers include 52 trims of sg13g2_buf_2 from the tree and the
ECO round's 48 leaf trims and 17 sink buffers (sg13g2_buf_2 and
sg13g2_buf_4), which bring the early clk_smp leaves within 0.354 ns of the
latest.

The power in each operating state, from sign-off's power check on
windows of the testbench, checked again against the present RTL, on
final-23's database (run state-2.0b at commit 3c3791c, runs/power_states.rst,
section 8), is listed below in mW.

| State | Run | 1.1 | 2.0 (final-23) |
|---|---|---|---|
| RUN, loop closed (one round: integration, FIT with the next integration beside it, LOAD, WAIT) | state-1.1, state-2.0b loop | 121.67 | 124.52 |
| RUN, loop open, samples streaming | state-1.1, state-2.0b stream | 114.33 | 114.85 |
| Workload (locked goal; mostly HOLD) | final-6, final-23 | 71.98 | 72.45 |
| STANDBY | state-1.1, state-2.0b standby | 3.99 | 4.22 |

With the loop closed release 2.0 draws 2.85 mW more than release 1.1:
in the power check's split, macro 0.61 mW (both cross-spectrum banks are
written in a round, one of them beside the FIT), sequential 0.99 mW,
combinational 0.81 mW and clock 0.44 mW. The
static drop with the loop closed is 0.306%. The chip's budget should carry
124.5 mW per instance, above release 1.2's 121.7 mW.

## Status

The figures below are those of final-23 and release-6 (commits 3fff3ad and
39b6f7d) unless a run is named.

Closed:

* Release 1.2, the delay window, signed off as a functional ECO on release
  1.1 (final-14 and release-4; section Release 1.2).
* Release 2.0, signed off by final-23 (SIGNOFF PASS, 30 checks) and
  release-6 (`--release`, SIGNOFF PASS, 31 checks), with the trunk report passing
  at both corners and the hand-off passing all 23 tasks. signoff/pending is
  empty.
* `make signoff` signs off the ECO round's database, the release, by
  default (commit bbf6ac2). From an empty build folder it ran the flow,
  sign-off's extraction of the base, the ECO round, the sign-off run and the
  project's scripts (final-24: SIGNOFF PASS, 30 checks, TRUNK PASS, hand-off
  23 of 23), on a database with the hash of final-23's
  (runs/rebuild_24.rst).
* `make handoff` takes the same database by default, with the extraction
  that the sign-off run of `make signoff` wrote (commit 2d2524c). Run alone
  after `make signoff` in an empty build folder (final-25, SIGNOFF PASS, 30
  checks, the database with final-23's hash), it passed 23 of 23 tasks and
  wrote the views that the hand-off step of `make signoff` wrote (run ho-25,
  runs/handoff_default.rst).
* Release 2.0's RTL: the delay window folded into rtl/, model/ and tb/, so
  that tb/ equals the locked testbench (LOCK PASS), the loop and BAD_FRAMES
  repairs of commit 3b3680e, and an integration beside each FIT (commit
  6980534), with their directed tests in tb/sbs_loop_tb.sv, each seen to
  fail on the RTL before its repair (runs loop_start, loop_stop, int_frames,
  standby, overlap). Design, bench, mutants and coverage pass in CI and in
  final-23.
* The locked testbench's DELAY_WINDOW write during a FIT (loop_fast) comes
  260 cycles after STATUS shows FIT, after the estimator has taken the
  window (3 to 258 cycles), so it no longer depends on the seed.
* Release 2.0's floorplan: cross-spectrum banks side by side, pins up,
  reviewed before the flow changed (doc/design_review.rst, section 7), with
  the specification's floorplan section and the CI floorplan check following
  it; the check fails on bank 1 moved back over bank 0 (runs
  negative_checks.rst). The read port to u_estimator fell from 19,531 to
  3,654 um of HPWL, and each of u_xspec and u_estimator sits in one area
  without fences (80% and 93% of its area in one group of bins).
* A base flow that routes once: repair on global-routing parasitics, decaps
  before detailed routing and a flow hold margin at the SRAM pins (base-23:
  0 router violations), and one scripted ECO round on sign-off's extraction
  for the residue and the clk_smp balance (eco-23).
* The clk_smp insertion and skew: clock nets whose loads lie beyond an SRAM
  are split before the branches are balanced, and the ECO round balances
  on sign-off's extraction; the trunk report gives 2.509 ns and 0.354 ns at
  slow, 1.130 ns and 0.190 ns at fast.
* Power by state on final-23 (run state-2.0b), with the testbench windows
  checked against the present RTL: 124.52 mW with the loop closed, 114.85 mW
  streaming and 4.22 mW in STANDBY at typical (section Power).
* A metal-only change on the spare cells, tried on final-23 (trial mo1,
  `make metal-eco`, run record runs/metal_eco.rst), not part of the release:
  the spare sg13g2_buf_8 of island c4r0 takes the adder loads of setup's
  worst start register on final-23. Sign-off with the frozen check against
  final-23 (signoff/sbs_metal.toml) passed 31 checks, among them frozen (no
  cell added, removed, moved or resized, base layers unchanged, 83 nets
  rerouted), DRC, LVS, equiv and rtl; only record failed, as mo1 has no row
  in runs/signoff.csv. Setup rose from +0.341 to +0.441 ns (that path +0.919
  ns); trunk report and scan shift pass.
* Spare islands (flow/spares.tcl, specification section 11), off the scan
  chains, with tie nets of at most 8 loads and their flops on leaves of their
  region's tree.
* Specification, interface, integration notes and design review (doc/);
  bit-exact model and its tests (model/); the testbench of 12 runs and the
  directed testbench (tb/).
* Own checks, each seen to fail on a bad input (`make negative`,
  runs/negative_checks.rst).
* Two one-line faults that passed every CI test, u_power's DRAINING branch
  taking `!(mode_hold)` and the estimator's MAC loading on `!(mac_start)`,
  each have a directed run in tb/sbs_loop_tb.sv (commit caf07a8, run record
  runs/fault_tests.rst): drain reads STATUS at set times after the 800-cycle
  drain (HOLD on a move to HOLD, DRAINING on a move to STANDBY), and
  edge_bins expects the fit's last pair, bins 126 and 127, to weigh as much
  as bins 125 and 126. Each run fails on its fault and passes on the design;
  the RTL is unchanged. Function checks with them (run fn03): bench 17 of
  17, coverage 99.46% and 98.94%, mutants 27 of 30 and 18 of 20.

Open and known weaknesses:

* With a small INT_FRAMES the estimator sets the loop's rate: a FIT lasts
  about 18 frames, and the integration beside it ends long before, so each
  fit reads the frame admitted first after the previous fit's estimator
  started, about 17 frames old when its own estimator starts (run gap1,
  INT_FRAMES = 1). A later frame is not taken in its place.
* The ECO round's balance sees the nets that the round itself adds without
  extracted parasitics; in trial bal1 the ECO's clock split put 12 leaves
  0.126 ns later than it estimated. eco-23 split no clock net.
* The loop runs of tb/sbs_loop_tb.sv were not run at TAPS = 10; the standby
  run was, in a scratch copy. tb/sbs_loop_tb.sv repeats the hook-up of the
  design, the clocks, the ring master and the comb source of tb/sbs_tb.sv,
  since the locked bench can't be split into a shared file.
* The rtl check's random difference at u_fft.write_data_q[1] (final-20 and
  final-21) did not occur on base-22, final-22 or final-23; its cause was
  not found.
* Setup's worst path (+0.341 ns) starts at bank 1's read-data register,
  an sg13g2_sdfrbpq_1 held at the bank's pins that drives 149.5 fF to the
  accumulator about 560 um away (1.69 ns in its first two stages), and its
  launch leaf sits behind an ECO trim (run record runs/banks_skew.rst,
  section 3.3). The release keeps it; trial mo1 drove the long wire from a
  spare sg13g2_buf_8 by a metal-only change, which raised that path to
  +0.919 ns.
* The metal-only trial mo1 keeps the function; no change of function and
  no spare flop has been tried on the spare cells. mo1 is not the release
  and was not run with `--record`, so its sign-off ends with the record
  check failed. The estimator and always-on regions have 6 and 3 spare
  flops, and clk_ring none.
* The block has no fill, which is left to the chip, and fails the kit's
  density rules without it (run density1, signoff/sbs_density.toml, run
  record runs/density.rst): Metal2 to Metal5 at 10 to 15% against 35%, also
  in 800 um windows, TopMetal1 at 5.9% and TopMetal2 at 0% against 25%;
  Activ, GatPoly and Metal1 pass. The effect of the chip's fill on the
  block's timing was not measured. The static drop assumes the chip's TopMetal2 straps at the
  offset of doc/integration.rst, section 4. The placement halo of 10 um for
  the chip was not tried at chip level. The abstract's wire areas per pin
  count bends twice and leave vias out.
* The routed base alone does not meet the slew limit at three SRAM data
  pins, which the ECO round mends: `signoff run signoff/sbs.toml --only
  electrical,slack -D variant=base` on base-24 (run base-el24) gave
  u_xspec.u_bank1.u_macro/A_DIN[37] 0.6165 ns, u_bank0 A_DIN[44] 0.6109 ns
  and u_bank1 A_DIN[33] 0.5977 ns at slow against 0.5952 ns, in func and
  shift, while slack passed (setup +0.457 ns, hold +0.050 ns). The flow's
  repair on global-routing parasitics does not see these slews at sign-off's
  extraction. `make signoff SIGNOFF_VARIANT=base` signs off the base alone
  and fails there; the release is the ECO round's database.
* The power by state comes from windows of the testbench at the typical
  corner only; the decoupling cells' benefit is not measured. A closed loop
  whose fits load nothing, where the FITs follow at once and the estimator's
  clock runs most of the time, was not windowed.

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
rebuilt from this database by the same run, and doc/integration.rst,
section 6.5, gives their main figures beside release 1.2's and 2.0's. Not signed off: the kit's density rules, which need the chip's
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

The first plan counted about 33,000 cells. Synthesis of release 2.0's RTL
(commit 6980534) at TAPS = 6 gives 68,386 cells (60,470 without ABC's
buffers, final-23), which the size check passes. The units of the synthesis
are listed below (runs/synth_taps.rst has the derivation).

| Unit | Cells | Registers |
|---|---|---|
| u_fft | 33,441 | 4,664 |
| u_combiner | 10,801 | 816 |
| u_xspec | 7,113 | 532 |
| u_estimator | 6,960 | 684 |
| u_fir | 5,602 | 559 |
| u_regs | 1,392 | 210 |
| u_reorder | 823 | 259 |
| u_ingress | 626 | 251 |
| u_ring | 550 | 112 |
| u_pair | 506 | 115 |
| u_power | 473 | 75 |

## RTL freeze

The RTL was frozen at commit 7cc21b9 for releases 1.0 and 1.1, and release
1.2 changed it by patch only. Release 2.0 changes it three times, for the
reasons below, and its RTL is frozen at commit 6980534. A later change needs
a reason from a report, a review or a failing test.

| Commit | Change | Reason |
|---|---|---|
| a59ed8d | DELAY_WINDOW (0x000C) and STATUS bit 6 in u_regs, the window comparison in u_estimator, from release 1.2's RTL patch as it was signed off | release 1.2's function (doc/design_review.rst, section 6); the comparison form is proved against 18-bit sums by `make window-proof` |
| 3b3680e | u_power: INTEGRATE starts only with no DELAY load pending or in progress | two loads at consecutive FIR frame starts let a frame of the old delay into the first fit (tb/sbs_loop_tb.sv, run loop_start) |
| 3b3680e | u_power: a FIT that has begun always starts its estimator and completes, and loads only if the loop ran throughout | a FIT stopped and run again still loaded, and a FIT stopped before its estimator started ended without a report (run loop_stop) |
| 3b3680e | u_xspec: INT_FRAMES registered when the integration starts | a write during an integration changed its length, and a lower value stalled the loop (run int_frames) |
| 3b3680e | sbs_top: pulses of the front, tracking and estimator regions taken only in the cycle after an edge of their clock | a bad-frame pulse held by the stopped front clock counted BAD_FRAMES in every STANDBY cycle (run standby) |
| 6980534 | u_power: the integration and the fit as two state machines, the next integration starting where a FIT's estimator starts; u_xspec: the estimator reads the bank completed last, taken when it starts, and each integration writes the other bank | the requirements ask that one cross-spectrum bank integrates while the other is read, and the loop ran its phases strictly in turn, so with INT_FRAMES = 1 consecutive fits took frames 20 apart (run overlap) |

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
model writes, runs `signoff run signoff/sbs.toml --only lock,design,bench,mutants,coverage`
(coverage and mutants also run the directed testbench tb/sbs_loop_tb.sv,
which signoff/sbs.toml names as an extra bench),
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
| `make signoff` | every stage that changed up to the ECO round (`make finish`, sign-off's extraction of the base, `make eco`), `signoff run signoff/sbs.toml` on the ECO round's database (variant base_eco, the release), the project's own scripts on it and the hand-off views; `SIGNOFF_FLAGS=--release` or `--record` is passed on, and `SIGNOFF_VARIANT=base` names the routed base alone, which fails electrical (section Status) |
| `make eco` | one round on sign-off's extraction of the routed base (variant base_eco): clk_smp balance (flow/eco_balance.tcl) and timing repair, for a residue that the flow leaves |
| `make metal-eco` | a metal-only change on a routed database (METAL_START, by default base_eco): flow/metal_eco.tcl joins the spare cells that flow/metal_edits.tcl names to signal nets and routes again, into variant base_eco_metal; `signoff run signoff/sbs_metal.toml -D variant=base_eco_metal` signs it off with the frozen check against base_eco |
| `make handoff` | hand-off views into build/handoff of the database that `make signoff` signs off (SIGNOFF_VARIANT, by default base_eco, the release), timed on the extraction that its sign-off run wrote (build/signoff/sbs/parasitics); HANDOFF_ODB, HANDOFF_GDS and HANDOFF_SPEF (%s for the corner) name another database and its extraction |
| `make power-sources` | writes signoff/power_sources.toml, the IR-drop feed points at the chip's TopMetal2 crossings, from the floorplan |
| `make negative` | each own check run on a bad input, which it must fail |
| `make window-proof` | Yosys's sat proves the estimator's window comparisons equal to 18-bit sums for every input, and must fail on a spoiled form |
| `make trunk-report` | insertion, skew and enable slack per region at both corners, on the routed base's clock-tree database (4_cts.odb) by default; TRUNK_ODB and TRUNK_SPEF (%s for the corner) name another, and `make signoff` runs it on its database with sign-off's extraction |
| `signoff run signoff/sbs_density.toml --only drc -D variant=base_eco` | the kit's density rules on the block without fill, which fail (runs/density.rst) |
| `signoff run signoff/sbs_loop.toml --only power,ir` | power and drop in RUN with the loop closed (also sbs_stream.toml, sbs_standby.toml; runs/power_states.rst) |
| `openroad -python -exit flow/power_groups.py ODB TABLE OUT` | sign-off's per-instance power summed by group and clock region |
| `openroad -python -exit flow/bank_nets.py ODB` | wire length of the cross-spectrum banks' nets and of the read port |
| `SBS_CORR_ODB=... SBS_CORR_PARASITICS=... openroad -exit flow/correlation.tcl` | setup slack of one stage at slow, with the banks' paths when SBS_CORR_BANKS=1 |
| `make scan-sim` | shift through every scan chain of the stitched netlist, of the placed base (3_place.odb) by default; SCAN_ODB and SCAN_CHAINS name another, and `make signoff` runs it on its database |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `python3 model/gen_vectors.py` | regenerates tests/cases from the model |

flow/eco_function.tcl, eco_timing.tcl, eco_route.tcl and eco_patch.py are
not run by the build and stay for a later change: eco_patch.py writes a functional patch
from two synthesised netlists, eco_function.tcl applies it to a routed
database, and eco_timing.tcl repairs on sign-off's extraction; release 1.2's
Makefile (commit 0b4cbbf) shows how they are called. flow/metal_eco.tcl and
flow/metal_edits.tcl, with eco_route.tcl, are run only by `make metal-eco`,
which is in the Makefile since commit c469221 (trial mo1, run record
runs/metal_eco.rst); neither `make signoff` nor CI runs it.

Build outputs go to build/, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface and integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and its SRAM models (locked by sign-off), and the directed testbench of the loop schedule, BAD_FRAMES, the drain sequence and the fit's edge bins (sbs_loop_tb.sv) |
| model/ | bit-exact reference model, its tests and the vector generator |
| tests/cases/ | vectors written by the model |
| tests/scan/, tests/xcheck/, tests/proof/ | scan shift and four-state simulations, the window comparisons' proof |
| tests/negative/ | each own check on a bad input |
| constraints/ | SDC for func and shift, and the flow's combined file |
| flow/ | synthesis, floorplan, grid, scan, spares, trunk and check scripts |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
