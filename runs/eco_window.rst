.. ============================================================================
.. eco_window.rst  run record of the release 1.2 delay-window ECO
.. ============================================================================

#############################################
Release 1.2: Delay Window as a Functional ECO
#############################################

Release 1.2 adds DELAY_WINDOW and STATUS bit 6 (marseille-sbs Block
Specification, section 7.1). RTL, model and testbench changes are patches in
eco/, applied by ``make eco-source`` to a copy of the project in
build/eco/src, whose model writes its own vectors and whose RTL is
synthesised by flow/synth.tcl (``make eco-synth``). The ECO works on release
1.1's final database (variant base_eco2) in two rounds: a functional round
(flow/eco_function.tcl, variant base_window) and a timing round on sign-off's
extraction of it (flow/eco_timing.tcl, variant base_window2).

1. Patch
========

flow/eco_patch.py compares every register of the new netlist with release
1.1's netlist. The synthesis is deterministic (two runs on the release 1.1
RTL gave the same file), but ABC restructures modules that the change never
touched, so 2,616 registers differed in structure, 1,062 of them in u_fft.
Registers are therefore compared by value over 2,048 random patterns, in
which every bus takes a value below 2^k for a random k. Uniform patterns
missed the new read-back of 0x000C (an address hit once in 65,536). Registers
whose cones pass through u_regs or u_estimator and whose structure differs
are then proved with Yosys (equiv_simple). The first attempt at the proof
matched the two cones' internal wires by name and ran 54 minutes without a
result; the run below names them apart.

The patch found is listed below.

==================================================  ======
Item                                                Count
==================================================  ======
registers compared through u_regs or u_estimator    650
of them proved equal                                648
registers patched (cone replaced)                   34
registers added                                     42
registers removed                                   0
gates in the patched cones                          1,005
==================================================  ======

The 34 patched registers are u_regs.rsp_rdata (20 bits), rsp_status (2
bits), one register that synthesis left unnamed (paired by unit),
u_estimator.new_delay (10 bits) and load. The two registers that the proof
left undecided are among them. The 42 new registers are DELAY_WINDOW
(u_regs.window_lower and window_upper), its copies taken at the start of a
fit (u_estimator.lower_q and upper_q), u_estimator.window_hit and
u_regs.window_limit_q. No new clock gate was needed, since the new
registers take their enables in their data cones.

2. Functional Round
===================

The round removes the fill, rewires the data inputs of the patched
registers, adds the cones and registers, sweeps the cells that then drive
nothing, and places the new cells at the mean place of their neighbours
with every start cell locked. Decoupling cells within 12 um and two rows of
a new cell make room. Each new register hangs on the nearest leaf of its
region clock with fewer than 8 sinks, the kit's fanout limit, and joins the
chain of a flop on that leaf.

=====================================================  =============================
Figure (run eco-f4)                                    Value
=====================================================  =============================
cells added                                            1,047
dead cells swept                                       407 (297 u_regs, 99 u_estimator, 8 placement buffers, 2 u_power, 1 u_fir)
decoupling cells removed and placed again              978 and 549 (0.017 nF)
largest legalisation move                              69.6 um
nets whose pins changed                                1,441
farthest leaf driver from a new register               226 um (u_estimator.upper_q)
scan chains 4 and 5                                    1,046 and 1,060 flops (1,034 and 1,035 before)
detailed routing                                       0 violations, antenna repair 3, 1, 0
setup and hold on sign-off's extraction                -1.48 ns and +0.07 ns
=====================================================  =============================

The first runs of the round found three faults in the script: instance
names with escaped brackets, a net freed twice in the sweep, and new
registers counted twice against their leaf (a leaf reached 16 sinks). The
regional clock gates were also first taken for fine-grain gates, which put
the estimator's new registers on clk_aon.

Routing only the changed nets failed three times, each with DRT-1231 (a pin
without access point) about 20% into the first detailed routing
iteration.

======  =======================================================  ========================================================================================
Try     Nets routed again                                        Pins without access point
======  =======================================================  ========================================================================================
eco-f1  1,441 changed nets                                       u_estimator.lower_q[7]/SCD, eco_u_estimator._75088_/A1, u_regs.command_address_q[12]/SCD
eco-f2  1,798, adding nets with Metal1 or Metal2 over new cells  the same three
eco-f3  3,842, adding such nets near every changed pin's cell    five, among them u_ring._111772_/A1 and u_estimator.sw[13]/SCD
======  =======================================================  ========================================================================================

The pins are those of new cells and of scan flops whose scan input changed
net, and one beside them. eco-f4 routes every signal net again from its
guides, as release 1.1's timing ECO does, and routed clean. The goal
nets_rerouted of at most 4,200 (signoff/sbs_eco.toml) is therefore missed
and stays in signoff/pending. The full reroute also moved the slack from
release 1.1's +0.110 ns to -1.48 ns, since every long net took a new route.

3. Timing Round
===============

The timing round repairs on sign-off's extraction of base_window. Held with
dont_touch on every start cell, repair stopped at once with RSZ-3006
(eco-t1). With the start cells free to be resized but locked at their size
during legalisation, repair reached -0.05 ns setup and +0.10 ns hold with 153
cells added or resized, and the detailed placer then failed (DPL-0036,
eco-t2), because the decoupling cells filled every gap. eco-t3 removed the
decoupling cells with the fill: repair again reached -0.05 ns and +0.10 ns
(64 buffers for slew and capacitance, 30 hold buffers, 71 cells sized up),
legalisation moved the new cells by 32.5 um at most, and 848 nets had
changed. The incremental global route then stopped with GRT-0232 (routing
congestion too high). eco-t3 ran the timing round of commit 86c6ef6. eco-t4
added -allow_congestion to that global route, which is not kept in the flow.
It placed the decaps again (61,611 decap_8 and 10,675 decap_4, 2.378 nF per
rail), and the detailed router then refused the guides (DRT-0352, input
route guides are congested).

The functional round's incremental global route, on release 1.1's database,
passed. The timing round's starts from eco-f4, whose nets the detailed
router had all laid afresh, and its incremental global route found the
design congested where eco-f4's own had not. The cause was not found. Since every net is routed again anyway, eco-t5 makes a fresh global route
in the timing round in place of the incremental one. It repaired to the same
-0.05 ns and +0.10 ns, placed the decaps again, and detailed routing ended
with 0 violations; one round of antenna repair followed (3 violations found).
Its database and GDS (variant base_window2, flow of commit 95ba2f7) were
read by sign-off in run probe-t5 (section 4).

4. Sign-Off Checks of the First Patch
=====================================

From the patched copy's root, on base_window (run early-f, eco-f4) and on
base_window2 (run probe-t5, eco-t5), and on the copy's sources:

===========  ==================================================================
Check        Result
===========  ==================================================================
design       pass, 14 of 14
bench        pass, 17 of 17 (12 runs)
mutants      pass, 90.0% of all and 90.0% of control
coverage     pass, 99.3% of lines and 98.9% of branches
structure    pass, 7 of 7 (early-f)
rtl          pass, 7 of 7 (125 of 26,736 points rest on random cycles, early-f)
equiv        error: 5 of 8,320 registers undecided, u_fft.twiddle1_re_part0_q[10]
             to [14] (early-f)
slack        fail: setup -0.968 ns at the slow corner, u_fir.delay_q[1] to
             u_estimator.new_delay[0], 15 of 17,107 endpoints (probe-t5); hold
             passes
frozen       fail: u_fir.delay_q[0] and [1], which repair had sized up, moved in
             legalisation (probe-t5)
goals        cells_added 1,141, nets_rerouted 14,849, cells_moved 5 (probe-t5)
antenna,     pass (probe-t5)
electrical,
parasitics
===========  ==================================================================

The timing round had read -0.05 ns after repair, and sign-off read -0.968 ns
on the routed result. An OpenROAD session on eco-t5's database with
sign-off's extraction (run exp-a) read the same -0.97 ns, so the gap lies in
the estimate that repair works on. The same session then repaired with
global_route -start_incremental first, as the ECO recipe of the sign-off
tool's notes has it: repair reached -0.19 ns by sizing alone, every
buffering move failing with RSZ-0075, and the incremental global route
ended without overflow on this database.

The failing path was the window itself. delay_now - correction was
subtracted first, the result was compared with each bound, and the
comparisons selected the load: 27 gate levels from delay_q in u_fir to
new_delay, against 20 in release 1.1, whose clamp to 0 and 1,023 needs
only the sign and the upper bits of the difference.

5. Second Patch
===============

Three changes went into the second patch:

- The RTL patch compares the bounds beside the subtraction. In S_CORRECT,
  where correction is registered, the estimator also registers
  window_low_sum = correction + lower_q and window_high_sum = correction +
  upper_q, from the same shifted mean. In S_FINISH the load is below the
  window when delay_now < window_low_sum and above it when delay_now >
  window_high_sum. S_FINISH always follows S_CORRECT, and the window
  registers change only on start, which sends the fit back to
  S_WAIT_FIRST, so the result is the same in every cycle. No check here
  proves that equality; the bench's window cases (section 7.1 of the
  specification, 12 runs pass) and the model's vectors exercise it, and
  sign-off's rtl check compares the layout with this RTL, not with the
  first patch's. new_delay is then 17 gate levels deep; the new sums are
  26 levels, all inside the estimator but for loop_shift from u_regs.
- eco/undecided_registers.txt lists the five FFT registers that early-f left
  undecided, and flow/eco_patch.py takes their cones from the new netlist
  (693 gates). A name in the list that is not one register of both
  netlists stops the script (seen once on a made-up name).
- Synthesis of the new RTL drops correction[10] to [15], which nothing reads
  any more. The functional round removes such registers: the next scan input
  of the chain takes the removed register's scan input, and the sweep takes
  the gates and tie cells that only they used. The first runs of this code
  stopped on a scan link behind a hold buffer (FLW-0088), on the hold
  multiplexer that reads the register's own output (FLW-0090) and on the
  reset tie cells (DRT-0222); each was mended in the script. The incremental
  global route then crashed in endIncremental (signal 11), so the functional
  round now makes a fresh global route, as every signal net is routed again
  anyway.

The patch of the second version is listed below.

==================================================  ======
Item                                                Count
==================================================  ======
registers compared through u_regs or u_estimator    650
of them proved equal                                648
registers patched (cone replaced)                   39 (5 of them listed)
registers added                                     76
registers removed                                   6
gates in the patched cones                          2,041
==================================================  ======

The checks of the copy's sources on the second patch (run fn-3): design 14
of 14, bench 17 of 17, mutants 90.0% of all and 90.0% of control (27 of 30
and 18 of 20 caught), coverage 99.3% of lines and 98.9% of branches.

The functional round eco-f5 added 2,117 cells, swept 596, removed 1,539
decoupling cells beside the new cells, and legalisation moved a new cell by
192.8 um at most. Sign-off on it (run probe-f5) gave the results below.

===========  ==================================================================
Check        Result
===========  ==================================================================
equiv        pass: 8,348 of 8,348 registers, 51 outputs and 1,612 macro inputs
             proved equal; the pending row for the five FFT registers is gone
structure    pass, 7 of 7
slack        fail: setup -11.38 ns at the slow corner, u_regs.loop_shift[1] to
             u_estimator.window_low_sum[11], 51 of 17,163 endpoints; hold
             passes
electrical   fail: slew up to 3.47 ns on 5 pins, fanout up to 14 on 52
             placement buffers that the patch's gates joined
frozen       fail: four hold buffers on the removed registers' scan links were
             swept and not listed (listed since)
goals        cells_added 2,117, nets_rerouted 15,826, cells_moved 0
===========  ==================================================================

The failing path ran through nets of 100 to 160 fF between gates with one
to three loads. The round had placed each new cell at the mean place of
every pin on its nets, so that a gate reading loop_shift was drawn toward
the other readers of loop_shift in u_regs, and the cells that joined only
new cells kept the place of the first pass. The timing round on eco-f5
(eco-t6) sized 258 cells and buffered 85 nets, reached -6.16 ns at
u_fft.twiddle1_re_part0_q[11], and then stopped in its placement check: a
signed cell put back at its old size in the second legalisation pass was
not legalised again. That pass now locks every signed cell.

The functional round now pulls each new cell toward the drivers of its
inputs and the loads of its output (each of k loads weighing 1/k), and
repeats the weighted mean until no cell moves by a micron; eco-f6 is its
first run.

eco-f6 (commit 0ccd462) placed the cells so: the weighted mean
settled in 69 passes, legalisation moved a new cell by 156.4 um at most,
1,957 decoupling cells made room and 881 were placed again (0.027 nF a
rail), and detailed routing ended with 0 violations after two antenna rounds
(3 violations found in the first). Sign-off on it (run probe-f6):

===========  ==================================================================
Check        Result
===========  ==================================================================
slack        fail: setup -3.968 ns at the slow corner, u_regs.loop_shift[1] to
             u_estimator.window_low_sum[16], 36 of 17,163 endpoints (35 of them
             window sums, one u_fft.twiddle1_re_part0_q), 93.26 ns in all;
             hold +0.049 ns
electrical   fail: fanout up to 14 on 52 pins (placement buffers and
             u_regs.command_address_q, which the patch's gates joined); slew and
             capacitance pass
frozen       pass, 7 of 7
goals        cells_added 2,117 (at most 3,500), cells_moved 0, nets_rerouted
             16,078 (at most 8,500, pending)
===========  ==================================================================

The worst path now has nets of 20 to 50 fF but for one of 119 fF, and 24
gate levels: loop_shift selects the shift of the mean (3 + loop_shift), and
an 18-bit ripple sum with the bound follows it, in the one cycle of
S_CORRECT. A carry-select form of the sum (the low 10 bits added, the high
8 bits chosen by their carry) gave the same depth after synthesis (27
levels), so it is not in the patch. The sum needs another cycle, or a
shallower adder that synthesis keeps; either changes the patch and is the
next step.

The timing round on eco-f6 (eco-t7) sized 148 cells, buffered 82 nets for
fanout and slew and added 58 hold buffers, and read -1.72 ns (at
u_fft.twiddle1_re_part0_q[11]) and +0.10 ns before routing. A signed flop
that repair had made wider then overlapped its neighbour
(u_regs.loop_shift[1] against loop_shift[0], DPL-0033). The round now gives
every signed cell that repair made wider its old size before legalisation
(23 cells in eco-t8). eco-t8 then stopped in its fresh global route with two
gcells over capacity by one track inside the patch's cells (GRT-0116); the
round now retries with the Metal2 and Metal3 adjustments lowered by 0.05.

eco-t9 (0ccd462, ``make eco-window``) passed its global route with the
lowered adjustments and was in the antenna rounds of detailed routing with one
router violation left when its session ended. The machine that held its work
folder was replaced before the run was extracted, so eco-t9 has no slack,
routing or antenna figure; the round is to be run again on the rebuilt
databases.

6. Rebuilt Databases and Third Patch
====================================

The machine that held the work folders was replaced, so every database was
built again from the committed files: ``make eco`` (synthesis to release
1.1's base_eco2, 1 h 41 min on 8 threads). Sign-off's extraction and slack
check on the rebuilt base_eco2 (run check11, flow of commit 0ccd462) read setup
+0.10993 ns and hold +0.084518 ns, the figures of final-6 (+0.110 ns and
+0.085 ns).

The third patch (commit 649fd7f) keeps the comparisons beside the
subtraction but registers narrower sums. correction is h * 1024 + l, with h
its signed bits [15:10] and l its unsigned bits [9:0], so correction plus a
bound is (h + c) * 1024 + s, where {c, s} = l + bound is an 11-bit sum. In
S_CORRECT the estimator registers the two 11-bit sums (window_low_part and
window_high_part) in place of the two 18-bit sums; in S_FINISH a sum with h
+ c of 1 or more lies above every delay, one with h + c of -1 or less below
every delay, and otherwise s is compared with delay_now. ``make eco-proof``
proves with Yosys's sat that these comparisons equal the 18-bit ones for all
2^46 values of correction, bounds and delay, and fails on a form with one
carry term inverted (both seen; CI runs it). correction[10] to [15] are read
again, so no register is removed.

==================================================  ======
Item                                                Count
==================================================  ======
registers patched (cone replaced)                   39 (5 of them listed)
registers added                                     64
registers removed                                   0
gates in the patched cones                          1,984
==================================================  ======

The checks of the copy's sources (run fn-4): design 14 of 14, bench 17 of
17, mutants 90.0% of all and 90.0% of control (27 of 30 and 18 of 20
caught), coverage 99.3% of lines and 98.9% of branches.

Timed without wires at the slow corner (OpenSTA on the two synthesised
netlists, 7.142 ns clock), the latest input of the 18-bit sums arrived at
3.14 ns and that of the 11-bit sums at 3.05 ns; new_delay at 2.53 ns and
2.48 ns. The logic alone therefore met the clock with the second patch too:
eco-f6's misses of up to 3.97 ns came from the placed wires and from the
new gates at their smallest size, which the timing round repairs.

The functional round now frees room by demand: the decoupling cells nearest
each new cell's place go until their width is 1.25 times the cell's, in
place of a fixed reach of 12 um and two rows. A new register now takes the
nearest leaf with a free sink and a scan flop linking directly to the next
scan input; eco-f7 had stopped with FLW-0078, where the nearest leaf of
u_estimator.window_hit had every scan link behind a hold buffer.

eco-f8 (commit fce7d5f, with that leaf choice) removed 569 dead cells and
3,256 decoupling cells, moved a new cell by 104.1 um at most in
legalisation, changed 2,574 nets, and routed every signal net again. Sign-off
on it (run probe-f8):

===========  ==================================================================
Check        Result
===========  ==================================================================
slack        fail: setup -4.876 ns at the slow corner,
             u_fft.twiddle1_w_q[30] to u_fft.twiddle1_re_part0_q[11] through
             23 gates of the new FFT cone (mostly single-drive gates on 7 to 91 fF),
             42 of 17,151 endpoints, 39.8 ns in all; hold +0.036 ns
electrical   fail: fanout up to 14 on 49 pins (placement buffers and
             u_regs.command_address_q, which the patch's gates joined), one
             pin at 304.6 fF (at most 300)
frozen       pass, 7 of 7
goals        nets_rerouted 16,569 (at most 8,500)
===========  ==================================================================

A routing experiment (exp-b) took eco-f8's database before its detailed
routing, which the round now writes, removed the wires of only the 2,574
nets whose pins had changed against release 1.1, and ran detailed routing
on 4 threads: no DRT-1231 came, and it ended with 0 violations after 35
minutes (4,622 violations after the first iteration). Of 1,508 unchanged
nets sampled, 1,498 kept their signed wires exactly. Both rounds now route
only the changed nets, and fall back to routing every net on DRT-1231. The
timing round also repairs to the kit's fanout limit of 8, which the
constraints do not state.

eco-f9 (commit 754694b) is the first functional round that routes only the
changed nets: 2,574 nets lost their wires, detailed routing ended with 0
violations (4,622, 2,248, 2,162, 128 and 0 after its iterations, as in
exp-b), and antenna repair found 2 violations and then none. The router had
also laid again parts of 520 nets that the round did not change. Sign-off's
extraction then stopped: three clock trunk nets (clk_trunk_always_on_0,
clk_trunk_tracking_0 and clk_trunk_spectral_0) had partial parasitics, and
sign-off's routing check (run route-f9) found them open, each with a Metal5
piece under the minimum area. They carry the trunk's non-default rule, and
the router had re-laid parts of them. Both rounds now route again whole
every net with a non-default rule whose wires the router changed
(flow/eco_route.tcl).

eco-f10 (commit 9e669f0) routed the same 2,574 changed nets to 0
violations; the router had then re-laid parts of 80 of the 84 nets with a
non-default rule, which were routed again whole, and after one round of
antenna repair (2 violations found) the router re-laid none. Sign-off on it
(run probe-f10):

===========  ==================================================================
Check        Result
===========  ==================================================================
parasitics   pass, 3 of 3
slack        fail: setup -4.962 ns at the slow corner, u_fft.twiddle1_w_q[30] to
             u_fft.twiddle1_re_part0_q[11], 18 of 17,151 endpoints, 34.9 ns in
             all; hold +0.039 ns
electrical   fail: fanout up to 14 on 49 pins, as on eco-f8; slew and
             capacitance pass
frozen       pass, 7 of 7
goals        cells_added 2,048 (at most 3,500), nets_rerouted 3,672 (at most
             8,500), cells_moved 0: all three pass
===========  ==================================================================

The 18 endpoints, timed by an OpenSTA session on the same database and
sign-off's slow extraction: the five FFT twiddle registers (-4.50 to -4.96
ns) and 13 of the 22 window sums (-0.06 to -1.55 ns). The window sums missed
by up to 3.97 ns on eco-f6 before the timing round; the narrower sums and
the placement by demand took most of that away.

The trunk report (``make trunk-report`` on eco-f10 with probe-f10's
extraction) fails: clk_smp skew at the slow corner is 0.516 ns (at most 0.5;
release 1.1 had 0.442 ns), with the latest sink at 2.589 ns in the estimator
region, where the new registers hang on leaves whose drivers lie 61 to 153
um from them (FLW-0071). Insertion (2.589 ns slow, 1.108 ns fast) and every
enable slack pass.

The timing round on eco-f10 (eco-t10, commit 9e669f0) repaired on
sign-off's extraction with the fanout limit of 8: 186 cells added or resized
(21 of them hold buffers), 22 signed cells made wider given their old size
back, none moved; its own reading was -2.36 ns setup (at
u_fft.twiddle1_re_part0_q[11], where it only sized gates and inserted no
buffer) and +0.10 ns hold. It routed 1,402 changed nets to 0 violations,
then again 81 nets with a non-default rule that the router had re-laid, and
one antenna round found 1 violation and then none. Sign-off on it (run
probe-t10):

===========  ==================================================================
Check        Result
===========  ==================================================================
parasitics   pass, 3 of 3
slack        fail: setup -3.624 ns at the slow corner, u_fft.twiddle1_w_q[4] to
             u_fft.twiddle1_re_part0_q[11], 22 of 17,151 endpoints, 31.72 ns in
             all; hold +0.095 ns
electrical   pass, 19 of 19
frozen       pass, 7 of 7
goals        cells_added 2,150 (at most 3,500), nets_rerouted 3,872 (at most
             8,500), cells_moved 0: all three pass; the pending row of
             nets_rerouted is removed
===========  ==================================================================

The 22 endpoints (OpenSTA on the same database and extraction): the five FFT
twiddle registers (-3.45 to -3.62 ns), 13 window sums (-0.14 to -1.84 ns;
window_high_part[10] the worst), u_regs.rsp_rdata[0] (-0.21 ns) and three
bits of new_delay (-0.05 to -0.13 ns). The window sums read worse than
before the round (up to -1.55 ns on eco-f10): repair judged the rerouted
nets without their wires. The trunk report on eco-t10 fails on clk_smp skew
at the slow corner, 0.522 ns (insertion 2.598 ns; enables pass).

The FFT cones need more than sizing: the next steps are to place their
cells where the swept cones of release 1.1 lay, or to let repair buffer
them, and to hang the estimator's new registers on the leaves nearest to
them. A second timing round (variant base_window3) on probe-t10's
extraction was not run.

7. Placed Cones
===============

A placement experiment (gpl-1, an OpenROAD session on eco-f10's database
before detailed routing, commit 6977204) asked where the FFT cones' misses
came from. With every decoupling cell removed and every start cell fixed,
the global placer placed the 2,069 new cells (the patch's 2,048 and 21
antenna diodes) at a target density of 0.75, and the detailed placer
legalised them. Timed at the slow corner with the placement estimate
(OpenSTA, estimate_parasitics -placement, propagated clocks):

==========================================  ============  ==========
Figure                                      eco-f10       gpl-1
==========================================  ============  ==========
half-perimeter of the new cells' nets, um   189,239       118,056
median and 90th percentile, um              58.4, 148.4   20.5, 118.1
u_fft.twiddle1_re_part0_q[11], ns           -1.82         +1.04
u_estimator.window_high_part[10], ns        -0.06         +1.46
==========================================  ============  ==========

A target density of 0.9 gave the same (117,515 um). The seven scan_out
ports read -0.55 to -1.11 ns in both sessions, which read the functional
constraints alone; sign-off times them in the shift mode. The same database
read -4.962 ns with sign-off's extraction (probe-f10), so its routed nets
cost more than the estimate shows: long nets routed among the signed wires.

The functional round now places its new cells so (flow/eco_function.tcl):
every decoupling cell goes, the placer places the new cells with every start
cell fixed, and decap.tcl lays the decoupling cells again before detailed
routing, as the timing round did already. A new register takes the leaf
whose nearest sink lies nearest to it, counting the new registers that the
leaf took already, in place of the leaf whose driver lies nearest.

eco-f11, the first such round, hung the estimator's registers on leaves
whose nearest sink lay up to 331 um from them (FLW-0071); the leaves with
a free sink lie away from the logic. It was stopped in routing. The round
now puts each new register at its leaf's nearest sink and places the
patch's gates again with the registers fixed there. eco-f12 fixed the
registers on top of start cells; the placer could not clear that overflow
(1,603 iterations), spread the FFT cones, which hold no new register, and
they read -3.77 ns at the placement estimate; it was stopped in routing.
The registers are now legalised first and the placer starts from its first
placement. On eco-f13's database before detailed routing (OpenSTA as for
gpl-1): u_fft.twiddle1_re_part0_q[11] +1.10 ns, window_high_part[10] +1.34
ns, and no endpoint under +0.19 ns but the scan_out ports; a new cell moved
188.2 um at most in legalisation.

eco-f13 (commit 8c944bf) removed 569 dead cells and 72,873 decoupling
cells (decap.tcl laid 71,440 again), changed 2,574 nets and routed them to
0 violations; the router re-laid 80 nets with a non-default rule, which
were routed again whole, and two antenna rounds (2 violations, then 1) left
none. Sign-off on it (run probe-f13):

===========  ==================================================================
Check        Result
===========  ==================================================================
parasitics   pass, 3 of 3
slack        pass, 39 of 39: setup +0.114 ns at the slow corner, hold +0.048 ns
electrical   fail: fanout up to 14 on 49 pins, as on eco-f8 and eco-f10, which
             the timing round repairs
frozen       pass, 7 of 7
goals        cells_added 2,048, nets_rerouted 3,652, cells_moved 0: all three
             pass
===========  ==================================================================

The trunk report on eco-f13 with probe-f13's extraction passes: clk_smp
insertion 2.555 ns and skew 0.495 ns at the slow corner, 1.103 ns and 0.198
ns at the fast corner, enable slack positive. The latest sinks are u_regs's
window registers, six of which one always-on leaf of three sinks took.

The timing round on eco-f13 (eco-t13) repaired 104 cells and routed 289
nets to 0 violations, then placed fill over all 71,419 decaps and stopped
with DPL-0033: the legaliser's view of the rows dated from its last run,
before decap.tcl, and with no antenna violation after routing no repair
renewed it. A scratch session reproduced it (71,478 overlaps) and showed
that check_placement ahead of fill cures it; both rounds now run it
(commit db9fdb6).

The timing round again on eco-f13 with that fix (eco-t13b, commit db9fdb6)
read -0.32 ns setup and +0.05 ns hold on probe-f13's extraction before
repair (sign-off read +0.114 ns; the round reads the flow's routing
constraints and no derates), repaired to +0.07 ns and +0.10 ns with 104
cells added or resized (9 signed cells made wider took their old size back,
none moved), routed 289 nets to 0 violations, then again 81 nets with a
non-default rule that the router had re-laid, and found no antenna
violation. Sign-off on it (run probe-t13):

===========  ==================================================================
Check        Result
===========  ==================================================================
parasitics   pass, 3 of 3
slack        pass, 39 of 39: setup +0.113 ns at the slow corner, hold +0.099 ns
electrical   pass, 19 of 19 (fanout repaired)
frozen       pass, 7 of 7
goals        cells_added 2,143 (at most 3,500), nets_rerouted 3,776 (at most
             8,500), cells_moved 0: all three pass
===========  ==================================================================

The trunk report on eco-t13b with probe-t13's extraction passes: clk_smp
insertion 2.534 ns and skew 0.474 ns at the slow corner, 1.103 ns and
0.197 ns at the fast corner, enable slack at least 4.046 ns setup and
0.609 ns hold.

eco-f14 tried a leaf cost of 50 um more for each new register that a leaf
had taken already (the always-on leaf then took three); its estimator
registers went to leaves whose nearest sink lay up to 431 um away. It ran
flow/eco_function.tcl before the fill fix and stopped with DPL-0033 like
eco-t13, so it has no slack figure, and the change was not committed:
eco-t13b passes the trunk report without it.

The second timing round (variant base_window3) is not needed: eco-t13b
(base_window2) is the database that ``make signoff`` signs off.

8. Clock Leaves
===============

The whole sign-off run ``make signoff SIGNOFF_FLAGS=--record`` on eco-t13b
(run final-13, commit 0f6725e) passed every check that it finished but one:
rebuilt, design, size, bench, structure, placement, antenna, parasitics,
electrical, crossings, slack, corners, grid, equiv, coverage, constrained,
exceptions, sdc, frozen, macros, gatesim, power, mutants, rtl, lvs, routing
and ir. The clocks check failed: the clock slew at the typical corner
reached 206.58 ps at u_regs.window_lower[1] against 150 ps, with 48 of 8,340
clock pins over, in both modes. The probes of section 7 had not run that
check. The run was stopped during DRC, since the database had to change.

An OpenSTA session on final-13's typical and slow extractions put all 48
pins on six leaves of the always-on and estimator trees, each driven by an
sg13g2_buf_2 with eight sinks: leaf 3 of clk_aon took six window registers
of u_regs, whose sinks lie up to 290 um apart (206.6 ps at typical, 0.341
ns at slow), and leaves 48, 35, 34 and 40 of clk_estimator_tap and leaf 2
of clk_aon took the estimator's new registers (152 to 188 ps). The slew at
slow was 1.28 to 1.66 times that at typical on these pins (median 1.62). The
same session with the six drivers as sg13g2_buf_4 read 86 to 112 ps at
typical, and the leaves' sinks were clocked 35 to 90 ps earlier at slow;
leaf 3 held the latest sinks of clk_smp (2.534 ns), so the skew cannot
grow. As sg13g2_buf_8 they read 49 to 65 ps.

Repair does not touch clock nets, so the timing round now resizes the
clock leaves first (flow/eco_timing.tcl, commit 69e0d17): a leaf driver
whose register sinks see more than 0.215 ns at slow (about 0.133 ns at
typical) takes the next size up at its place, where the wider cell
overlaps no other cell of the signed database, and is locked there; the
new cells that it overlaps move in legalisation. [frozen] lists the
resized drivers by name with the reason.

The timing round again on eco-f13 (eco-t14, commit 69e0d17) resized ten
leaf drivers from sg13g2_buf_2 to sg13g2_buf_4 (leaves 2, 3, 5 and 23 of
clk_aon, 34, 35, 40, 42, 48 and 50 of clk_estimator_tap; 0.217 to 0.356 ns
at slow on probe-f13's extraction), read -0.32 ns setup before repair and
+0.07 ns after it, added or resized 114 cells (9 signed cells made wider
took their old size back, none moved), routed 322 nets to 0 violations,
then again the 81 nets with a non-default rule that the router had
re-laid, and found no antenna violation. Sign-off on it (run probe-t14):

===========  ==================================================================
Check        Result
===========  ==================================================================
parasitics   pass, 3 of 3
slack        pass, 39 of 39: setup +0.1129 ns at the slow corner, hold
             +0.0918 ns
clocks       pass, 13 of 13: clock slew 127.3 ps at typical, clock skew
             0.416 ns, port skew 0.139 ns
electrical   pass, 19 of 19
frozen       pass, 7 of 7 (cells_added 2,143, cells_removed 569,
             cells_resized 10, cells_moved 0, nets_rerouted 3,788)
===========  ==================================================================

9. Whole Sign-Off of Release 1.2
================================

``make signoff SIGNOFF_FLAGS=--record`` on eco-t14 (run final-14, commit
69e0d17, 14 parallel checks; nothing was rebuilt) ended in SIGNOFF PASS and
wrote the 15 figures of sbs_eco to runs/signoff.csv. The tool's lines, with
its notes left out::

    signoff 1.6d: sbs_eco (block, ihp-sg13g2); logs in build/signoff/sbs_eco
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        39 of 39 items passed, 120 s
    PASS  corners      12 of 12 items passed, 123 s
    PASS  crossings    7 of 7 items passed, 139 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  clocks       13 of 13 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  sdc          22 of 22 items passed, 210 s
    PASS  macros       19 of 19 items passed, 246 s
    PASS  frozen       7 of 7 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 805 s
    PASS  lvs          13 of 13 items passed, 872 s
    PASS  ir           2 of 2 items passed, 887 s
    PASS  routing      6 of 6 items passed, 926 s
    PASS  drc          3 of 3 items passed, 3197 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sbs_eco: 30 passed; not applicable: lock, levels, faults, record

The ECO against release 1.1 (final-6 on base_eco2, commit 9a10208; final-14
on base_window2, commit 69e0d17):

=================================  ==================  ==================
Figure                             1.1 (final-6)       1.2 (final-14)
=================================  ==================  ==================
cells added, removed, resized      \-                  2,143, 569, 10
start cells moved                  \-                  0
nets routed again                  \-                  3,788
registers                          8,276               8,340
synthesised cells (logic)          67,854 (59,892)     68,408 (60,465)
cell area (um2)                    1,144,348           1,162,609
wire length (um)                   2,691,637           2,774,739
setup, slow, func (ns)             +0.110              +0.113
hold, fast (ns)                    +0.085              +0.092
clock slew at typical (ps)         116.6               127.3
clk_smp insertion / skew, slow     2.492 / 0.442 ns    2.497 / 0.437 ns
power on the workload (mW)         71.98               72.30
clock power (mW)                   18.95               19.06
static IR drop                     0.122%              0.122% (1.47 mV)
DRC markers, main and extra decks  0                   0 (862 rules)
=================================  ==================  ==================

The project's own scripts in the same run: trunk report TRUNK PASS (slow
2.497 ns insertion and 0.437 ns skew, fast 1.103 and 0.197 ns, enable
slack at least 4.047 ns setup and 0.608 ns hold); scan shift through all 8
chains (1,034 to 1,062 cells each, 8,339 in all) with 0 errors in 2,140
cycles; 94.3% of registers behind a clock gate (7,868 of 8,340); the
four-state reset simulation of the copy, 14,259 checks with none unknown;
and the hand-off views of release 1.2 in build/handoff12.

``signoff run signoff/sbs_eco.toml --release`` on the same database (run
release-4, commit 6d90003, with final-14's figures committed in
runs/signoff.csv; 10 parallel checks) ended in SIGNOFF PASS with 31 checks
passed, record 17 of 17 among them, and lock, levels and faults not
applicable. Its DRC ran the main deck (590 rules, 0 markers) and left the
kit's extra rules out, as it does above 10,000 cells; final-14 ran them. Its
slack (+0.1129 ns setup, +0.0918 ns hold), power (72.30 mW) and clock slew
(127.3 ps) equal final-14's.

Not checked by these runs: the lock (the ECO's configuration runs from the
copy in build/eco/src, which has no locked folder beside it; `signoff lock`
in the project passed, and the copy carries the same locked files); density
(the block has no metal fill); the inside of the kit's SRAMs (black boxes in
DRC and LVS); glitch power (activity from a run without cell delays); the
scan outputs and scan modes in equiv and rtl (compared with scan_en and
test_mode at 0; scan shift is the project's own script); 130 of 26,811
points of rtl, which rest on 20,000 random cycles (the FFT twiddle
registers whose cones the patch took from the new netlist; equiv proves
every register against that netlist); and u_ring.rdata_q, listed with a
reason in crossings.

10. Not Done
============

The leaf choice for new registers still takes leaves whose sinks lie far
from them (leaf 3 of clk_aon spans 290 um); the timing round sizes their
drivers up instead. A choice that keeps the new registers inside a leaf's
cluster, or a new leaf buffer for them, was not tried. The routers re-lay
81 clock nets with a non-default rule in each round, which are routed
again whole. Power by operating state and by group was not measured on
release 1.2.
