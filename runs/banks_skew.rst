===============================================================
Run record: cross-spectrum banks side by side, and clk_smp skew
===============================================================

Two requirements were missed on final-22: one cross-spectrum bank
integrating while the other is read, and the clk_smp skew of 0.5 ns at slow
in the trunk report. Both are repaired here and laid out once (section 3).

1. Cross-Spectrum Banks
=======================

1.1 Cause and repair
--------------------

u_power entered INTEGRATE only from WAIT, and WAIT only after a FIT or a
LOAD, so u_xspec's integrate and start came only while no fit ran. With
INT_FRAMES = 1, WAIT_FRAMES = 0 and THRESHOLD = 0xFFFFFFFF, consecutive fits
took frames 5,120 slots (20 frames) apart. Commit 6980534 gives u_power an
integration state machine (idle, wait, run, full) and a fit state machine
(idle, ready, run, load). The next integration starts at the frame boundary
at which a FIT's estimator starts, and u_xspec takes the bank for the
estimator when it starts (the bank completed last) and lets each new
integration write the other one. A fit that loads drops the integration
beside it, whose frames left the FIR under the old delay, and WAIT_FRAMES
follows a LOAD only. The rules of the specification's section 7 stay: a FIT
that has begun completes and loads only if the loop ran throughout,
INTEGRATE starts only with no DELAY load pending, requested or in progress,
and INT_FRAMES is taken where an integration starts.

The locked testbench had been changed in the lock so that such a schedule
can pass: its bank check judges the words written since a bank's last fit,
its fit detection takes the end of a FIT from STATUS bits 2 and 6 where the
next FIT follows at once, and its DELAY_WINDOW write during a FIT waits 260
cycles. Commit 85f6f8f copies tb/sbs_tb.sv and tb/sbs_sram_models.sv from
the lock; on the RTL of that commit, run tb1 (``signoff run signoff/sbs.toml
--only lock,design,bench``) gave lock 3 of 3, design 14 of 14 and bench 17
of 17.

1.2 Tests
---------

The run overlap of tb/sbs_loop_tb.sv closes the loop with INT_FRAMES = 1 and
silences the source two frames after the first fit's frame; the fit after it
must take a frame before the silence. On 85f6f8f it failed::

    BENCH FAIL: fit after the fit of frame 8 took a silent frame, after frame 11: STATUS 00000015, LOOP_WEIGHT 0 (run overlap, 247839000)

On 6980534 it passes ("overlap: the fit after the fit of frame 8 took a
frame before 12, weight 14"), at seeds 1 to 8 with loop_start, loop_stop,
int_frames and standby, and the copied locked testbench passes its 12 runs
at seed 1 and loop_vectors, loop, loop_fast and workload at seeds 2 and 3
(Verilator builds of the sign-off bench's command line in a
scratch folder). The run is back in [[extra_bench]] of signoff/sbs.toml, and
its pending row and signoff/sbs_overlap.toml are removed. Run fn02
(``--only lock,design,bench,coverage,mutants`` on 6980534): all five pass,
coverage 99.2% of lines and 98.7% of branches by the design's bench alone,
mutants 90.0% of all and 85.0% of control by the design's bench alone.

A monitor of u_power's start pulses in a scratch copy of tb/sbs_loop_tb.sv
(run gap1; INT_FRAMES = 1, WAIT_FRAMES = 0, THRESHOLD = 0xFFFFFFFF, 60,000
cycles) gave the schedule of the specification's section 7: the estimator
started at cycles 23,187, 27,795, 32,403 and on, every 4,608 cycles (18
frames); the integration beside each fit started in the same cycle and was
written back 300 cycles later; STATUS stayed at FIT. Each fit thus takes the
first frame admitted after the previous fit's estimator started, and the
fits' frames lie 18 frames apart once they follow at once: the estimator's
4,468 to 4,504 cycles, rounded up to a frame boundary, set the rate when
INT_FRAMES is small.

2. clk_smp Skew
===============

2.1 Cause
---------

The run record of release 2.0 put the skew of final-22 (0.531 ns at slow) on
extraction widening the tree's spread. The arrivals at every clk_smp sink
of final-22 and of base-22's tree, each read in a scratch OpenROAD session
(sign-off's slow extraction against the tree's placement estimate), showed
a median change of +0.023 ns, and one group of 12 front leaves
(clknet_leaf_236 to 247_clk_front_tap) 0.24 to 0.27 ns later. Their path in
final-22 has a stage that the tree did not have::

    clkbuf_leaf_246_clk_front_tap  sg13g2_buf_4   in 2.348 out 2.575
    clk_macro_buf_021314           sg13g2_buf_16  in 2.153 out 2.304
    clkbuf_7_43_0_clk_front_tap    sg13g2_buf_16  in 1.972 out 2.129

(at the tree: clkbuf_7_43_0 out 2.091, the leaf buffer in 2.112). The ECO
round's clock split (flow/clock_macro_split.tcl) had found
clknet_7_43_0_clk_front_tap and clknet_7_42_0_clk_front_tap routed round
the stage-1 delay SRAM, 0.216 and 0.183 ns at their far loads, and put a
buffer ahead of them after the branches were balanced. The tree round runs
the same split, but judged those nets on the placement estimate, 0.075 and
0.068 ns, below its limit of 0.16 ns. Without the ECO, base-22's routed
base read 0.458 ns on its extraction: within the limit, with 0.042 ns left.

========  ================  =====================  =============  ===========  =========
run       database          parasitics             earliest (ns)  latest (ns)  skew (ns)
========  ================  =====================  =============  ===========  =========
base-22   tree (4_cts)      placement estimate     2.032          2.405        0.373
base-22   routed base       sign-off's extraction  2.055          2.513        0.458
final-22  ECO round eco-22  sign-off's extraction  2.051          2.582        0.531
========  ================  =====================  =============  ===========  =========

Figures at slow from the project's trunk report (flow/trunk_report.tcl, the
routed rows read with sign-off's extraction in a scratch copy).

2.2 Repairs and trials
----------------------

Commit 45ec107 sets the split's limit by ::split_slew: 0 in the tree round,
where every net whose loads lie beyond an SRAM gets its buffer before the
branches are balanced, and 0.16 ns as before in the ECO round. Commit
3fff3ad runs flow/eco_balance.tcl in every ECO round, after the split, on
sign-off's extraction: a delay stage of the latest branch comes out where
that narrows the spread, each leaf buffer whose sinks come more than 0.35
ns ahead of the latest gets sg13g2_buf_2 stages ahead of it, one at a time
while its own latest sink stays 0.02 ns below the latest, and a sink still
early gets a buffer of its own. The target leaves 0.15 ns of the limit for
the round's rerouting and for new nets, which the round sees without
extracted parasitics.

The trials ran on base-22's placement and routed base (RTL of 3b3680e),
in scratch work folders:

====  ===========================================================  =============================================================================================================================================
run   what                                                         result
====  ===========================================================  =============================================================================================================================================
trk1  tree step of base-22's placement with the split at any slew  9 nets split, 30 trims; trunk report on the estimate: skew 0.388 ns, insertion 2.477 ns at slow
trk1  global routing of trk1, read with global-routing parasitics  skew 0.446 ns; base-22 read 0.409 ns the same way and 0.458 ns extracted, so this estimate does not rank the two
trk2  trk1 with the trims' window at 0.20 ns instead of 0.30       880 trims (86 and 794 in the two passes); not kept, for their clock power and cells
bal1  ECO round with the balance on base-22 and its extraction     29 stages ahead of 29 leaves, no single sink; trunk report on bal1's extraction: 2.149 to 2.602 ns, skew 0.453 ns, fast 0.235 ns (TRUNK PASS)
====  ===========================================================  =============================================================================================================================================

bal1's latest sinks are the 12 leaves behind the ECO's split, which the
balance saw without wire parasitics (2.476 ns there, 2.602 ns extracted).
With the split in the tree round, base-23 needed no split in its ECO round
(section 3).

3. Layout
=========

3.1 Routed base
---------------

base-23 ran ``make finish`` at commit 45ec107 (RTL of 6980534) in the
project folder, whose build folder held no synthesis or flow results, with
the documents of this change still open. The flow's figures, from
flow/correlation.tcl at slow in func mode (setup) and the repair logs
(hold), are listed below.

============================  =======================  ========  ========  =========  ==================================
stage                         parasitics               WNS (ns)  TNS (ns)  hold (ns)  added by repair
============================  =======================  ========  ========  =========  ==================================
placement                     placement, ideal clocks  +0.190    0         \-         \-
clock tree, after repair      placement                +0.186    0         +0.100     887 hold buffers
global routing, after repair  global routing           +0.201    0         +0.100     14 setup, 2 hold, 5 design buffers
detailed routing              \-                       \-        \-        \-         0 router violations (2,140 s)
============================  =======================  ========  ========  =========  ==================================

The tree split 11 clock nets whose loads lie beyond an SRAM (8 of the new
buffers fed from a higher tree node), and the trunk balancing logged the
front branch's latest leaf at 2.465 ns, with 12 delay buffers on the other
branches and 52 trims. The trunk report on the tree's estimate gave 2.111 to
2.502 ns at slow (skew 0.390 ns), and on sign-off's extraction of the
routed base 2.109 to 2.510 ns (skew 0.400 ns, fast 0.218 ns): the estimate
and the extraction now agree within 0.01 ns.

3.2 ECO round
-------------

eco-23 is the ``make eco`` that ``make signoff SIGNOFF_VARIANT=base_eco``
ran at commit 3fff3ad on base-23 and sign-off's extraction of it. The ECO's
clock split found no net over 0.16 ns. The balance logged::

    [INFO FLW-0038] ECO: clk_smp sinks from 2.109 to 2.510 ns at slow, spread 0.400 ns
    [INFO FLW-0039] ECO: 48 sg13g2_buf_2 stages ahead of 48 early leaves
    [INFO FLW-0035] ECO: 17 sinks still more than 0.35 ns ahead of the latest buffered; spread 0.350 ns before routing

repair_design then inserted 11 buffers on 17 nets, 87 buffers on SRAM
inputs were sized up to sg13g2_buf_4, and repair_timing inserted 130 hold
buffers. 531 nets changed, every signal net was routed again from its
guides, and the router ended with 0 violations and 0 antenna violations.
Decaps: 2.325 nF on each rail.

3.3 Sign-off
------------

final-23 is that ``make signoff SIGNOFF_VARIANT=base_eco
SIGNOFF_FLAGS=--record``, on eco-23's database::

    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        39 of 39 items passed, 121 s
    PASS  power        4 of 4 items passed, 420 s
    PASS  lvs          13 of 13 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  rtl          7 of 7 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 2854 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... synth_cells=68386 ... wire_length_um=2.7705e+06 power_mw=72.454 period_ns=7.142 setup_slack_ns=0.34086 hold_slack_ns=0.066357 ...
    SIGNOFF PASS sbs: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.341 ns at slow (u_xspec.bank1_data[33] to
u_xspec.total_re_5[32]) and hold +0.066 ns at fast in func and shift
(u_fft.delay2_re[719] to u_fft.delay2_re[731]). Clock slew at typical is
108.9 ps, port skew 0.137 ns, static drop 0.216% (2.59 mV), and the workload
draws 72.45 mW (clock buffers 19.01 mW, flip-flops 40.19 mW, SRAMs 10.44 mW,
the rest 2.82 mW, by flow/power_groups.py). rtl found no difference in 64
random runs. The project's scripts in the same run: scan shift through all
8 chains with 0 errors (chains of 1,044 and 1,045), gated share 94.3%
(94.3% without the 61 spare flops), four-state simulation pass (14,259
checks), hand-off 23 of 23 tasks, and the trunk report::

    slow   front        5509    2.159    2.355    2.502     4.748     1.819
    slow   spectral     1205    2.158    2.276    2.509     4.351     2.142
    slow   tracking      542    2.201    2.372    2.506     4.413     2.048
    slow   estimator     690    2.156    2.272    2.453     4.857      1.68
    slow   always_on     359    2.159    2.344    2.497        NA        NA
    slow   all                  2.156             2.509   skew 0.354
    fast   all                  0.940             1.130   skew 0.190
    TRUNK PASS (insertion <= 2.7 ns, skew <= 0.5 ns, enable slack positive)

============================  ========  ========
figure                        final-22  final-23
============================  ========  ========
setup, slow (ns)              +0.514    +0.341
hold, fast (ns)               +0.089    +0.066
power on the workload (mW)    72.20     72.45
clk_smp insertion, slow (ns)  2.582     2.509
clk_smp skew, slow (ns)       0.531     0.354
clk_smp skew, fast (ns)       0.260     0.190
clock slew, typical (ps)      90.5      108.9
static drop                   0.140%    0.216%
hand-off tasks                22 of 23  23 of 23
============================  ========  ========

Setup fell by 0.17 ns, and the worst path moved from the FFT
(u_fft.twiddle3_re_part14_q[13] on final-22) to u_xspec's accumulation from
a bank's read data. The clock slew leaves 41 ps of the clock check's 150 ps.

That path was read from final-23's setup report at slow in func
(timing/func/slow_1p08V_125C/setup.rpt) and its cells' places from the
database in an OpenROAD session. Its start is bank 1's read-data register
for bit 33, an sg13g2_sdfrbpq_1 at x 1,254 um in front of the bank's pins,
where flow/dout_registers.tcl holds it; its end is the accumulator register
u_xspec.total_re_5[32] at x 744 um. The register's output net carries
149.5 fF to an sg13g2_o21ai_1 of the adder at x 693 um, about 560 um west:
the clock-to-output takes 0.912 ns with a 0.774 ns slew, and that gate 0.773
ns, 1.685 of the path's 6.113 ns of data delay. The carry chain behind it
takes 4.43 ns through 24 gates. The launch clock arrives 0.31 ns after the
capture clock (2.444 against 2.131 ns), and the launch leaf
clkbuf_leaf_16_clk_tracking_tap sits behind the ECO round's trim
clk_eco_trim_26 (0.14 ns); reconvergence pessimism gives 0.163 ns back. The
flow's repair neither resized the register nor buffered its net. A larger register or a buffer on that net would shorten the first two
stages; no run has tried it. The next paths are bit 31 from the same
register (+0.382 ns) and u_xspec.bank_4 to total_im_5[32] (+0.442 ns).

3.4 Release
-----------

runs/signoff.csv took final-23's figures (commit 39b6f7d), signoff/pending
was emptied, and release-6 ran ``signoff run signoff/sbs.toml -D
variant=base_eco -j 7 --out build/signoff/release23 --release`` at that
commit on the same database::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  rtl          7 of 7 items passed, 1476 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbs: 31 passed; not applicable: frozen, levels, faults

At the release bars coverage and mutants count the design's own bench
alone: 99.24% of lines, 98.75% of branches, 90% of all mutants (27 of 30)
and 85% of control mutants (17 of 20). The control survivor that the
directed runs catch is mutant 110, '!load_busy' stuck at 1 in u_power's
load_clear, which only run loop_start of tb/sbs_loop_tb.sv reaches.


4. Not checked
==============

* The loop runs of tb/sbs_loop_tb.sv at TAPS = 10.
* The power by state (signoff/sbs_loop.toml and the other windows) on the
  present RTL, whose closed loop integrates beside each FIT.
