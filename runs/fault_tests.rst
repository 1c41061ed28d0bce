=====================================================
Run record: tests for two faults outside the draw
=====================================================

Two one-line faults of the RTL, each inverting one condition, passed every
run of the locked testbench and of tb/sbs_loop_tb.sv at TAPS = 6. Neither is
among the mutants that the sign-off command draws. Each now has a directed
run in tb/sbs_loop_tb.sv (commit caf07a8), seen to fail on the fault and to
pass on the design. The RTL is unchanged.

1. Faults
=========

=====  ==========================  ===============================  ================================================================
Fault  Line                        Change                           Effect at the ports
=====  ==========================  ===============================  ================================================================
P1     rtl/sbs_power.sv, 151       ``mode_hold`` taken as           In DRAINING, once the drain has ended, a move to STANDBY goes
                                   ``!(mode_hold)``                 to HOLD and reaches STANDBY only when the enables fall at the
                                                                    next boundary; a move to HOLD stays in DRAINING until the
                                                                    enables fall, then shows STANDBY for one cycle (front and
                                                                    spectral enables low) and HOLD.
E1     rtl/sbs_estimator.sv, 353   ``mac_start`` taken as           The MAC loads its operands in every idle cycle without a start
                                   ``!(mac_start)``                 and keeps them at the start, so each pair is summed with the
                                                                    weight and phase step of the pair before it. The fit sums the
                                                                    pair of bin 1 with the previous fit's bin 127 and drops the
                                                                    pair (126, 127) of marseille-sbs Block Specification,
                                                                    section 2.11.
=====  ==========================  ===============================  ================================================================

The effects are read from the RTL; each run in section 2 stops at the first
difference that it sees. Why the earlier runs passed them:

* P1: the runs wait for a power state by reading STATUS until it shows,
  as marseille-sbs Block Specification, section 6.1 asks of software, and
  none of them reads STATUS at a set time after the drain. The STANDBY
  cycle on the way to HOLD is shorter than one ring access.
* E1: no run puts signal into bins 126 and 127, or into bin 1 with a
  previous fit's bin 127, so the pair that is dropped and the pair that is
  added both weigh 0. The comb of tb/sbs_loop_tb.sv lies in bins 36 to 43
  and 86 to 93.

2. Tests
========

=========  ==================================================================================
Run        Check
=========  ==================================================================================
drain      accept falls at the first frame boundary after the MODE write and the drain ends
           800 cycles later (DRAIN_CYCLES). STATUS is read 150 cycles before the drain ends
           (DRAINING expected), and 110 cycles after it: HOLD on a move to HOLD, still
           DRAINING on a move to STANDBY, whose enables fall ahead of the next boundary,
           222 cycles after the drain (seen in a monitored copy of the run).
edge_bins  Two lines of amplitude 60, in bins 125 and 126, then in bins 126 and 127, with
           THRESHOLD 1 and a DELAY_WINDOW of lower above upper so that the fits load nothing.
           Both fits must pass THRESHOLD (STATUS bit 6 set, bit 2 clear), and the two
           LOOP_WEIGHT values must lie within a factor of 2 of each other, since each fit
           has one pair of weight near the band edge.
=========  ==================================================================================

Both runs were built with the sign-off command's Verilator options in a
scratch folder outside the project, once on the design and once on a copy of
the RTL with each fault applied by hand, and run from the copy's root::

    run        design (seeds 1 to 4)                                   P1                                                      E1
    drain      pass                                                    fail: RUN to HOLD, 110 cycles after the drain: STATUS   pass
                                                                       00000002 shows power state 2, expected 3
    edge_bins  pass, LOOP_WEIGHT 46 for bins 125 and 126, 46 for       pass                                                    fail: lines in bins 126 and 127: the fit fell below
               bins 126 and 127                                                                                                THRESHOLD 1, STATUS 00000025, LOOP_WEIGHT 0

The seed is Verilator's (+verilator+seed), which sets the unknown initial
values; the bench's own seed, which sets the ring phase, stayed at 1. With
the move to HOLD left out of drain, P1 failed the move to STANDBY: "RUN to
STANDBY, 110 cycles after the drain: STATUS 00000003 shows power state 3,
expected 2". On both faulty copies the twelve runs of the locked testbench
and the five earlier runs of tb/sbs_loop_tb.sv passed at seed 1.

3. Sign-off
===========

Run fn03, ``signoff run signoff/sbs.toml --only
lock,design,bench,mutants,coverage`` on commit caf07a8's content, the
command of .ci/run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 237 s

Coverage is 99.46% of lines and 98.94% of branches over all runs (99.2% and
98.7% by the locked testbench alone), and mutants 27 of 30 and 18 of 20 in
control logic. The survivors are the drawn ones listed in the design review
(20, 21, 26, 93 and 101), since the new runs reach none of them.

4. Not checked
==============

* The two runs were not run at TAPS = 10, like the other loop runs.
* The faults were applied to a copy by hand; the sign-off command's mutant
  check does not draw them, and nothing in the project applies them again.
