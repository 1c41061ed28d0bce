=====================================================
Run record: loop schedule and BAD_FRAMES repairs
=====================================================

Directed tests at the ports of sbs_top found six defects in the tracking
loop and the BAD_FRAMES counter of release 2.0's RTL (a59ed8d). Five are
repaired in commit 3b3680e and tested by tb/sbs_loop_tb.sv (commit 04c41ea).
The sixth, an integration beside each FIT, was not repaired then (section
2); commit 6980534 repairs it (runs/banks_skew.rst). The
repaired RTL is laid out once, with the flow of release 2.0 and the SRAM
hold margin of commit 7183686, in run final-22 (section 3).

1. Repairs
==========

1.1 Causes
----------

The defects, their causes and the repairs are listed below.

====  ===============================================  =================================================================  ==============================================================
Item  Seen at the ports                                Cause                                                              Repair
====  ===============================================  =================================================================  ==============================================================
F1    the first fit after two DELAY loads at           u_power entered INTEGRATE at the first boundary after the close,   INTEGRATE starts only at a boundary with no DELAY load
      consecutive FIR frame starts takes a frame of    before the second load was applied, and the one-bit epoch of a     pending, requested or in progress
      the delay before both                            frame from two loads back matched again
F2    a FIT that the loop leaves and re-enters loads   LOOP_FIT took the load decision from loop_active at the end of     fit_stopped_q records any stop after the FIT began, and the
                                                       the fit                                                            FIT loads only without one
F3    a FIT whose estimator has not started ends       LOOP_FIT went idle on a stop while it waited for the boundary at   the estimator starts at that boundary whether or not the loop
      without a report when the loop stops             which the estimator starts                                         still runs
F4    BAD_FRAMES counts every cycle of STANDBY         u_fft's one-cycle bad_frame pulse stays high when the front clock  sbs_top takes every pulse of a gated region only in the cycle
                                                       stops in its cycle, and u_regs counts it on clk_aon                after an edge of that region's clock (bad frame, load applied,
                                                                                                                          integration done, fit done, load, window hit)
F5    an INT_FRAMES write during an integration        u_xspec compared the admitted count with the live register         u_xspec registers the target when the integration starts
      changes its length, and a lower value stalls it
====  ===============================================  =================================================================  ==============================================================

1.2 Tests
---------

Each run of tb/sbs_loop_tb.sv failed on the RTL of commit 773b229 and passes
on commit 3b3680e, at 24 phases of the ring clock (+seed=1 to 24). The runs
are listed below with the first failure on the old RTL; a run stops at its
first failure, so the later parts of loop_stop and int_frames were also run
alone.

==========  ======  ================================================================================  =========================
Run         Items   Failure on 773b229                                                                3b3680e
==========  ======  ================================================================================  =========================
loop_start  F1      LOOP_MEAN 1503 and delay 253, expected below 0 and 441 to 599 (true delay 520)    LOOP_MEAN -325, delay 481
loop_stop   F2, F3  RUN left and entered again during a FIT: the FIT loaded (LOAD_COUNT 0 -> 1,       pass
                    DELAY 512 -> 521); loop opened and closed again during a FIT: the same; loop
                    opened 80 cycles into a FIT, before its estimator started: STATUS 00000001 shows
                    no FIT
int_frames  F5      LOOP_WEIGHT 98 for INT_FRAMES raised from 4 to 6, four frames give 70;            weights 70, 98, 70 and 98
                    INT_FRAMES 6 written to 1 during the integration: still running after 3,395
                    cycles
standby     F4      BAD_FRAMES rose from 233 to 1389 in STANDBY, syncs moved by 18 slots in HOLD      pass (18 and 20 slots)
overlap     F6      fit after the fit of frame 8 took a silent frame                                  fails the same way
==========  ======  ================================================================================  =========================

The bench check of the sign-off command runs only the bench that design.json
names, so the new runs are registered as [[extra_bench]] and run under
coverage and mutants. With them, run fn01 gave lock 3 of 3, design 14 of 14,
bench 17 of 17, coverage 99.57% of lines and 99.03% of branches, and mutants
27 of 30 and 18 of 20 in control logic. Control mutant 109 ('!load_busy'
stuck at 1 in u_power's load_clear) is caught by loop_start alone. The
standby run at TAPS = 10 was tried in a scratch copy with the parameter's
default changed; the loop runs were not, since the committed coefficient
table has 6 taps.

2. Integration beside each FIT
==============================

The requirements ask that one cross-spectrum bank integrates while the other
is read. The loop runs INTEGRATE, FIT, LOAD and WAIT strictly in turn, so
with INT_FRAMES = 1 consecutive fits take frames about 20 apart. A trial RTL
ran the integration and the fit as two state machines: the next integration
started with the estimator on the other bank, a completed bank waited for
its FIT, and a fit that loaded dropped the integration beside it, whose
frames passed the FIR under the old delay. STATUS showed FIT while a fit ran
or a bank waited. The overlap run passed on it, but the locked testbench
failed three runs (b1)::

    fail run/test=loop_vectors: BENCH FAIL: cross-spectrum bank 1: fit after 2048 writes, 1792 of them merged, expected 8 frames of 128
    fail run/test=loop: BENCH FAIL: cross-spectrum bank 1: fit after 4096 writes, 3840 of them merged, expected 16 frames of 128
    fail run/test=loop_fast: BENCH FAIL: cross-spectrum bank 1: fit after 256 writes, 0 of them merged, expected 1 frames of 128

With the bank check restarted at each new integration, in a scratch copy of
the SRAM models, loop_vectors passed and the other two failed on the fit
detection (b2)::

    fail run/test=loop: BENCH FAIL: no FIT ended within 12000 cycles
    fail run/test=loop_fast: BENCH FAIL: 0 fits ended with lower above upper

The bank check of tb/sbs_sram_models.sv counts every write since a bank's
last fit, so a dropped integration followed by a new one in the same bank
fails it. The fit detection of tb/sbs_tb.sv waits for STATUS to leave FIT
between fits and for INTEGRATE between fits that load nothing. Both files are
locked, and a lock can't be listed as open, so the trial was not kept. The
overlap run was kept in tb/sbs_loop_tb.sv as a listed miss, outside
[[extra_bench]], with a configuration of its own, signoff/sbs_overlap.toml,
that showed its failure (run ov1). Both the row and that file went once the
lock's testbench changed and the repair landed (runs/banks_skew.rst).

3. Layout
=========

3.1 Routed base
---------------

base-22 ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8` from a
clean clone of commit 3b3680e inside the project folder, in an empty build
folder, with the flow of release 2.0 and the SRAM clock pins' hold
uncertainty of 0.20 ns in the flow's constraints (commit 7183686). The
flow's figures, from flow/correlation.tcl at slow in func mode (setup) and
the repair logs (hold), are listed below.

==============================  ========================  ========  ========  =========  ========================
stage                           parasitics                WNS (ns)  TNS (ns)  hold (ns)  added by repair
==============================  ========================  ========  ========  =========  ========================
placement                       placement, ideal clocks   +0.007    0         \-         \-
clock tree, after repair        placement                 +0.167    0         +0.100     763 hold buffers
global routing, after repair    global routing            +0.132    0         +0.100     21 setup, 94 hold buffers
detailed routing                \-                        \-        \-        \-         0 router violations
==============================  ========================  ========  ========  =========  ========================

The trunk balancing logged the front branch's latest leaf at 2.376 ns
(2.676 ns on final-20), with 12 delay buffers on the other branches. At
sign-off the base met setup (+0.531 ns at slow) and hold (+0.042 ns at fast,
func and shift), drew 72.14 mW on the workload, and passed lvs, routing,
gatesim, ir, rtl (64 random runs with no difference) and mutants. Two
checks failed::

    FAIL  electrical   17 of 19 items passed, 119 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_xspec.u_bank0.u_macro/A_DIN[42] 0.641 ns (at most 0.5952), u_xspec.u_bank1.u_macro/A_DIN[37] 0.6085 ns (at most 0.5952)
    FAIL  slack        39 of 40 items passed, 127 s
            fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row sbs:slack:hold/func/fast_1p32V_m40C: remove the row

and rtl asked in the same way for the row of the random runs to be removed.
The two slews come from sg13g2_buf_2 drivers with long nets: net16304 runs
from x 889 um to bank 0's pins at the west edge, and net16293 along bank
1's pin edge. The run was stopped during DRC, since the layout would change.

3.2 ECO round
-------------

eco-22 is `make eco` on base-22's routed base, with sign-off's extraction of
it: repair_design inserted 8 buffers on 22 nets, 81 buffers on SRAM inputs
were sized up to sg13g2_buf_4, and repair_timing inserted 137 hold buffers
(its hold margin of 0.10 ns with the flow's constraints, so the SRAM pins
again with 0.20 ns of uncertainty). 437 nets changed, every signal net was
routed again from its guides, and the router ended with 0 violations and 0
antenna violations. Decaps: 2.327 nF on each rail.

3.3 Sign-off
------------

final-22 ran `make signoff SIGNOFF_VARIANT=base_eco SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8` in the clone, brought to commit 7a26d37 (whose changes
after 3b3680e touch no input of the layout), on eco-22's database::

    PASS  electrical   19 of 19 items passed, 147 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  lvs          13 of 13 items passed, 1278 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  drc          3 of 3 items passed, 2996 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... synth_cells=68596 ... wire_length_um=2.7836e+06 power_mw=72.198 period_ns=7.142 setup_slack_ns=0.51373 hold_slack_ns=0.089343 ...
    SIGNOFF PASS sbs: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.514 ns at slow (u_fft.twiddle3_re_part14_q[13]) and hold +0.089
ns at fast in func and shift (u_fft.twiddle3_im_carry_q[1], scan input).
Clock slew at typical is 90.5 ps, port skew 0.203 ns, static drop 0.140%
(1.68 mV), and the workload draws 72.20 mW (clock buffers 18.72 mW,
flip-flops 40.21 mW, SRAMs 10.44 mW, the rest 2.83 mW). The project's
scripts in the same run: scan shift through all 8 chains with 0 errors
(chains of 1,044 and 1,045), gated share 94.3% (94.3% without the 64 spare
flops), four-state simulation pass (14,259 checks), and the trunk report::

    slow   front        5509    2.142    2.344    2.582     4.563     1.999
    slow   spectral     1208    2.051    2.264    2.426     4.557     1.981
    slow   all                  2.051             2.582   skew 0.531
    fast   all                  0.900             1.160   skew 0.260
      slow: skew 0.531 ns above 0.5 ns
    TRUNK FAIL

Insertion came down from 2.745 ns (final-20) to 2.582 ns, but the skew target
is missed by 0.031 ns: the balancing placed only 11 trims, since the spread
at the tree's estimate stayed inside their window, and extraction widened it.
The hand-off passed 22 of 23 tasks, the pin table among them (28 straps per
net), and failed the trunk task on the same skew.

============================  ============  ============  ========
figure                        final-20      final-21      final-22
============================  ============  ============  ========
setup, slow (ns)              +0.452        +0.442        +0.514
hold, fast (ns)               +0.022        -0.010        +0.089
power on the workload (mW)    79.74         74.92         72.20
clk_smp insertion, slow (ns)  2.745         2.767         2.582
clk_smp skew, slow (ns)       0.430         \-            0.531
rtl random runs               1 difference  1 difference  none
hand-off pin table            fail          fail          pass
============================  ============  ============  ========

3.4 Release
-----------

runs/signoff.csv took final-22's figures (commit d85497e), and release-5
ran `signoff run signoff/sbs.toml -D variant=base_eco -j 7 --out
build/signoff/release22 --release` in the clone at that commit on the same
database::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 179 s
    PASS  drc          3 of 3 items passed, 1191 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sbs: 31 passed; not applicable: frozen, levels, faults

At the release bars coverage and mutants count the design's own bench alone
(99.5% of lines, 98.9% of branches, 90.0% of mutants), so the directed runs
of tb/sbs_loop_tb.sv add nothing there.


4. Not checked
==============

* The loop runs of tb/sbs_loop_tb.sv at TAPS = 10.
* In the locked testbench, the window written during a FIT (loop_fast) can
  reach that FIT, because a FIT takes DELAY_WINDOW when its estimator
  starts, 3 to 258 cycles after STATUS first shows FIT. The run passes at
  seed 1 and at every seed tried, but the check does not hold by
  construction. (The lock's later testbench waits 260 cycles before that
  write; runs/banks_skew.rst.)
