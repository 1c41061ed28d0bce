.. ============================================================================
.. power_states.rst  power of sbs_top by operating state, run state-1.0
.. ============================================================================

==================================================
Run record: power by operating state (state-1.0)
==================================================

1. Runs
=======

sbs_top runs in STANDBY, HOLD, RUN and DRAINING, and in RUN the tracking
loop can be open or closed (marseille-sbs Block Specification, sections 5,
6.1 and 7). Sign-off's power check reports one figure for one testbench run,
and ``signoff run signoff/sbs.toml`` gives it for the workload run. Run
state-1.0 gives the other states with the same check, on the release 1.0
database (build/flow/results/ihp-sg13g2/sbs_top/base_eco2/6_final.odb, the
one final-5 read) at commit ec2997f. Each state is a window of an existing
testbench run on the final netlist, at the typical corner in func mode.

The two configurations include signoff/sbs.toml and set only the workload
and the window. Includes nest. sbs.toml itself includes the locked limits
and the IR feed points, and ``signoff validate`` refuses a variant that sets
``limits.ir_drop_pct``, ``kit`` or ``power.sources.VDD`` again, which shows
that both nested files are read. The commands were these::

    signoff run signoff/sbs_loop.toml --only power -j 4 --out build/state/loop
    signoff run signoff/sbs_standby.toml --only power -j 4 --out build/state/standby

Each run must stay within ``--only power``, because the locked power goal of
release 1.1 is set for the workload. The loop run took 166 s and the
STANDBY run 153 s of wall time. The loop run ended as shown below, and the
STANDBY run ended in the same way (power PASS, SIGNOFF PARTIAL).

.. code-block:: text

    PASS  power        4 of 4 items passed, 164 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 544200 to 597220 ns of the run's 752056
    figures: power_mw=146.97
    SIGNOFF PARTIAL sbs_loop (not signed off): 1 passed; not run: lock, design, ...

In both runs the activity covers 100% of the 236,785 pins and
power/unannotated.txt is empty. Both periods pass (clk_smp 7.142 ns,
clk_ring 50 ns).

2. Windows
==========

The testbench prints no figure that marks a loop phase or a power state, so
the windows are times in ns. They were taken from a simulation of the RTL
with the same testbench, run and seed, in a scratch build with a monitor of
u_power's state and loop phase and of the four enable registers. The netlist
runs of the power check end at the same times and count the same clk_smp
edges as the RTL runs (752,056 ns and 105,300 edges for loop_vectors).

2.1 RUN with the loop closed
----------------------------

The run is ``test=loop_vectors``, whose first part streams the model's loop
vectors (16,448 slots, INT_FRAMES 8, WAIT_FRAMES 0, THRESHOLD 0x10) with the
loop closed and compares every output bin with the model. The vectors have
the level of the workload (RMS 40 against 38 codes). The window is the
second round of the loop, which integrates frames 29 to 36 into bank 1 and
loads the delay for frame 58. Its events are listed below.

=========================================  ============
Event                                      Time (ns)
=========================================  ============
window opens                               544,200
tracking enable rises, INTEGRATE           544,202.5
FIT                                        560,986.2
estimator enable rises                     562,486.1
LOAD                                       594,660.8
tracking and estimator enables fall        595,396.4
WAIT                                       595,496.4
window closes                              597,220
tracking enable rises for the next round   597,224.8
=========================================  ============

The window is 53,020 ns (7,424 cycles, 29 frames) and holds INTEGRATE, FIT,
LOAD and WAIT once each. Samples enter and bins leave in every cycle of it.
Because the round repeats, its mean is the mean power of RUN with the loop
closed at these settings. The activity agrees with the table. The tracking
gate's clock runs 96.6% and the estimator gate's 62.1% of the clk_smp
cycles, and the front and spectral gates run all of them. Only bank 1 of
u_xspec is enabled in the window (bank 0 is clocked but never selected),
because the banks alternate per integration.

2.2 STANDBY
-----------

The run ``test=ring`` never writes MODE, so the block stays in STANDBY with
all four regional clocks stopped while the ring carries 40 back-to-back
packets, then error and cut packets. rst_smp_n is released at 331 ns and
rst_ring_n at 357 ns. The timeout tests stop clk_smp from 64,024 ns on, so
the window is 1,000 to 64,000 ns. The activity shows the four gates' clocks
at 0 and clk_aon at every cycle.

2.3 Workload
------------

The workload figure of final-5 has no window. Its run spends most of its
time loading the tables over the ring in HOLD, as listed below.

===========  ========================  =========
State        Time (us)                 Share
===========  ========================  =========
STANDBY      0 to 12.7                 2.4%
HOLD         12.7 to 484.2             88.3%
RUN          484.2 to 524.1            7.5%
DRAINING     524.1 to 529.8            1.1%
HOLD         529.8 to 533.6            0.7%
===========  ========================  =========

Samples enter only from 489.2 to 504.2 us. The 93.2 mW is therefore mostly
the power of HOLD (front and spectral clocks running, no data), and the goal
of 78.0 mW for release 1.1 judges that figure. RUN with the loop open and
samples streaming was measured once as a cross-check (state-1.0 stream,
169 s) with the same check and ``--out build/state/stream``. Its
configuration, signoff/sbs_stream.toml, differs from the two above only in
``workload = "test=workload"`` and the window 493,400 to 504,240 ns, in
which samples enter and bins leave in every cycle.

3. Results
==========

The figures of each state are listed below in mW, with the split that
report.json gives. All four runs read the same database (the same file hash
in each report.json). Leakage is 0.02 mW and pad power 0 in every run.

======================  =================  ======  =====  ==========  =====  =============  ==================
State                   Run                Total   Clock  Sequential  Macro  Combinational  Window (ns)
======================  =================  ======  =====  ==========  =====  =============  ==================
RUN, loop closed        state-1.0 loop     146.97  47.54  62.61       19.74  17.08          544,200 to 597,220
RUN, loop open          state-1.0 stream   136.61  41.72  60.04       19.10  15.74          493,400 to 504,240
workload (mostly HOLD)  final-5            93.19   39.66  40.34       10.44  2.76           whole run
STANDBY                 state-1.0 standby  5.33    3.20   2.10        0.00   0.03           1,000 to 64,000
======================  =================  ======  =====  ==========  =====  =============  ==================

The next table sums power/instances.tsv of each run by clock region, in mW.
Instances are assigned by their hierarchical name and clock buffers by the
tap or unit in their name. The trunk, the gates, the port registers and the
flow's data buffers stay under top level.

===========  ========  ======  ======  =======
Region       Workload  Stream  Loop    STANDBY
===========  ========  ======  ======  =======
front        70.12     96.36   94.96   0.01
spectral     14.78     29.20   28.71   0.00
tracking     0.01      0.15    6.78    0.00
estimator    0.00      0.08    4.68    0.00
always-on    4.23      4.28    4.27    4.24
top level    4.04      6.53    7.57    1.08
total        93.19     136.61  146.97  5.33
===========  ========  ======  ======  =======

RUN with the loop closed is 53.8 mW above the workload figure. The front
and spectral regions account for 38.8 mW of it (u_fft 20.8 mW, u_combiner
6.6 mW, u_reorder 5.2 mW with its two banks), because they process data in
the loop run and are clocked but idle through the workload's HOLD. The
loop's own units add 11.5 mW (u_xspec and its tree 6.8 mW, u_estimator and
its tree 4.7 mW), of which the cross-spectrum banks take 0.7 mW, and the
top level 3.5 mW. Against open-loop streaming the closed loop adds 10.4 mW.
In the split, sequential power rises by 22.3 mW, combinational by 14.3 mW
and macro by 9.3 mW, mostly from data. Clock power rises by 7.9 mW, of
which 5.8 mW comes with the loop.

4. Budget
=========

The chip's budget should carry RUN with the loop closed, 147.0 mW for each
sbs_top at the typical corner (state-1.0 loop). STANDBY is 5.3 mW, of which
4.2 mW is the always-on region and its clock.

5. Not checked
==============

The following were not measured in state-1.0:

* Slow and fast corners, and glitch power (the activity has no cell delays).
* The peak within a round. INTEGRATE or FIT alone was not windowed, so the
  effect of other INT_FRAMES values on the mean is unknown. WAIT_FRAMES
  above 0 lowers the mean.
* The runs ``test=loop`` and ``test=loop_fast``, which also close the loop.
* HOLD and DRAINING on their own, and STANDBY with an idle ring.
* Static IR drop at 147 mW. The ir check ran only at the workload's
  93.2 mW (final-5).

6. Release 1.1 (state-1.1)
==========================

The same three configurations ran on the release 1.1 database (variant
base_eco2 of final-6), the loop run with the ir check as well::

    signoff run signoff/sbs_loop.toml --only power,ir -j 3 --out build/state11/loop
    signoff run signoff/sbs_standby.toml --only power -j 3 --out build/state11/standby
    signoff run signoff/sbs_stream.toml --only power -j 3 --out build/state11/stream

The runs took 614, 144 and 162 s. The RTL, testbench and vectors are those
of release 1.0, and the netlist runs end at the same times (752,056 ns for
loop_vectors, 71,531.1 ns for ring), so the windows hold. Every check that
ran passed. The figures are in mW.

======================  =================  ======  =====  ==========  =====  =============  ============
State                   Run                Total   Clock  Sequential  Macro  Combinational  Release 1.0
======================  =================  ======  =====  ==========  =====  =============  ============
RUN, loop closed        state-1.1 loop     121.67  22.80  62.05       19.74  17.08          146.97
RUN, loop open          state-1.1 stream   114.33  19.98  59.53       19.10  15.72          136.61
workload (mostly HOLD)  final-6            71.98   18.95  39.77       10.44  2.83           93.19
STANDBY                 state-1.1 standby  3.99    1.83   2.07        0.00   0.09           5.33
======================  =================  ======  =====  ==========  =====  =============  ============

The clock tree's share falls in every state, by 21 to 25 mW where the front
and spectral regions run. The static drop at the loop run's 121.7 mW is
0.194% (2.33 mV), fed at the 504 crossings per rail. The chip's budget
should carry RUN with the loop closed, 121.7 mW for each sbs_top at the
typical corner. Slow and fast corners, the loop and loop_fast runs, HOLD and
DRAINING on their own were not measured for release 1.1 either.


7. Release 2.0 (state-2.0a)
===========================

Release 2.0's testbench holds the delay window, so the windows were taken
again by the rule of section 2, from an RTL simulation of the same runs at
seed 1 with a monitor of u_power's state, the loop phase and the four enable
registers. The closed-loop scenarios now clear the window flag over the
register ring before their vectors play, which delays the loop run's first
part by 322 clk_smp cycles (2,299.7 ns); loop_vectors also plays the window
and window_empty vectors after it and ends at 1,085,751.8 ns (152,023
edges). The workload run is unchanged, and the ring run is longer (86,481.1
ns), with STANDBY throughout. The windows are listed below in ns.

===========  =================  =================  ===========================================
State        Release 1.1        Release 2.0        Events in the release 2.0 runs
===========  =================  =================  ===========================================
loop closed  544,200 - 597,220  546,500 - 599,520  tracking clock starts 546,502.3 and 599,524.5
streaming    493,400 - 504,240  493,400 - 504,240  first bin out 493,387.2, last sample 504,235.9
STANDBY      1,000 - 64,000     1,000 - 78,900     clk_smp stops at 78,979.8 for the first timeout
===========  =================  =================  ===========================================

The release 1.1 record gave the loop events one clk_smp cycle (7.142 ns)
after the enable register's change, at the gated clock's first edge; the
new windows keep that convention. The three configurations ran on final-20's
database (variant rel20, a link to that run's results) at commit 86b1ecc::

    signoff run signoff/sbs_loop.toml --only power,ir -D variant=rel20 -j 2 --out build/state20/loop
    signoff run signoff/sbs_standby.toml --only power -D variant=rel20 -j 2 --out build/state20/standby
    signoff run signoff/sbs_stream.toml --only power -D variant=rel20 -j 2 --out build/state20/stream

The netlist runs end at the RTL's times (1.08575e+06, 86,481.1 and 533,640
ns). Every check that ran passed. The figures are in mW.

======================  ==================  ======  =====  ==========  =====  =============  ===========
State                   Run                 Total   Clock  Sequential  Macro  Combinational  Release 1.1
======================  ==================  ======  =====  ==========  =====  =============  ===========
RUN, loop closed        state-2.0a loop     130.13  30.36  62.77       19.74  17.26          121.67
RUN, loop open          state-2.0a stream   122.55  27.41  60.06       19.10  15.98          114.33
workload (mostly HOLD)  final-20            79.74   26.31  40.21       10.44  2.79           71.98
STANDBY                 state-2.0a standby  4.31    2.03   2.19        0.00   0.09           3.99
======================  ==================  ======  =====  ==========  =====  =============  ===========

The clock accounts for most of the rise: final-20's tree carries 661 trim
buffers of sg13g2_buf_8 (6.48 mW on the workload, run record "Release 2.0",
section 4). The static drop with the loop closed is 0.199%. These figures are
those of release 2.0's first run, which misses the power goal; section 8
gives them on final-23.


8. Release 2.0 on final-23 (state-2.0b)
=======================================

The RTL of final-23 runs the next integration beside each FIT (commit
6980534), so the windows were checked again by the rule of section 2 before
the runs: the locked testbench at commit 3c3791c, built with Verilator in a
scratch folder with a monitor of u_power's state, loop phase, integration and
fit state machines and the four enable registers, ran loop_vectors, workload
and ring at seed 1 (BENCH PASS each). The runs end at the same times as in
section 7 (1,085,751.8, 533,639.5 and 86,481.1 ns). The workload run enters
RUN at 484,159.8 ns and DRAINING at 524,133.5 ns, and the ring run never
leaves STANDBY, as before. The loop window still holds one round, with the
integration beside the FIT added. Times follow section 7's convention (the
gated clock's first edge), in ns.

==============================================================  =========
Event                                                           Time (ns)
==============================================================  =========
window opens                                                    546,500
tracking enable rises                                           546,502.3
INTEGRATE                                                       546,509.4
FIT                                                             563,286.0
estimator enable rises                                          564,785.8
estimator starts, with the integration beside it                564,792.9
integration beside the FIT complete, waiting for the estimator  579,741.1
LOAD, which drops that integration                              596,960.5
tracking and estimator enables fall                             597,696.1
WAIT                                                            597,796.1
window closes                                                   599,520
tracking enable rises for the next round                        599,524.5
==============================================================  =========

The tracking gate's clock runs 96.6% and the estimator gate's 62.1% of the
window, as in section 2.1. The three configurations ran unchanged on
final-23's database (variant base_eco; the database hash in report.json
equals that of final-23's run) at commit 3c3791c::

    signoff run signoff/sbs_loop.toml --only power,ir -D variant=base_eco -j 2 --out build/state23/loop
    signoff run signoff/sbs_standby.toml --only power -D variant=base_eco -j 2 --out build/state23/standby
    signoff run signoff/sbs_stream.toml --only power -D variant=base_eco -j 2 --out build/state23/stream

The power checks took 181, 155 and 167 s and the ir check 552 s. Every check
that ran passed, with 100% of 240,441 pins annotated in each run. The workload
row is final-23's own power check. The figures are in mW.

======================  ==================  ======  =====  ==========  =====  =============  ========
State                   Run                 Total   Clock  Sequential  Macro  Combinational  final-20
======================  ==================  ======  =====  ==========  =====  =============  ========
RUN, loop closed        state-2.0b loop     124.52  23.24  63.04       20.35  17.89          130.13
RUN, loop open          state-2.0b stream   114.85  20.09  59.97       19.10  15.68          122.55
workload (mostly HOLD)  final-23            72.45   19.06  40.19       10.44  2.76           79.74
STANDBY                 state-2.0b standby  4.22    1.93   2.20        0.00   0.09           4.31
======================  ==================  ======  =====  ==========  =====  =============  ========

Leakage is 0.07 mW in every run. The clock falls by 7.1 mW with the loop
closed and by 7.3 mW on the workload against final-20, whose tree carried
661 trims of sg13g2_buf_8; final-23's tree has 52 trims of sg13g2_buf_2,
and its ECO round 48 leaf trims and 17 sink buffers. Macro power with the
loop closed rises from 19.74 to 20.35 mW: both cross-spectrum banks now draw
power in the window (0.60 and 0.67 mW in power/instances.tsv), since the
integration beside the FIT writes the bank that the estimator does not read,
where section 2.1 found bank 1 alone in use. Neither bank draws power in the
streaming window.

Summed by unit from power/instances.tsv (clock buffers and the flow's
buffers outside the units), the closed loop adds 9.67 mW to streaming:
u_xspec 5.49 mW, u_estimator 2.47 mW, u_fir 0.99 mW (the load), and the
clock buffers and top level 3.64 mW, while u_fft draws 2.30 mW less on the
loop vectors than on the workload's samples and the other units 0.62 mW
less.

The static drop with the loop closed is 0.306% (3.67 mV at
clkbuf_3_4_0_clk_spectral_tap) on VDD and 0.13% on VSS, against 3%. The
chip's budget should carry RUN with the loop closed, 124.5 mW for each
sbs_top at the typical corner (state-2.0b loop), above release 1.1's
121.7 mW.

Not measured in state-2.0b: the slow and fast corners and glitch power; the
peak within a round; HOLD and DRAINING alone; the runs loop and loop_fast;
and a closed loop without loads. With a small INT_FRAMES and fits that load
nothing, the FITs follow at once (marseille-sbs Block Specification, section
7), so the estimator's clock runs for most of the time rather than 62.1% of
it, and the mean is expected to lie above the loop figure; it was not
windowed.
