==================================
Run record: negative checks
==================================

1. Method
=========

Each of the project's own checks was run on a bad copy of a good input and
had to fail with its own message. tests/negative/negative.py first runs the
check on the good input, which must pass, then writes the bad copy with
tests/negative/spoil.py (or, for the RTL, a one-line edit) into the build
folder and runs the unchanged check through its make target. A case is
caught only when the check exits non-zero and prints every expected line,
its verdict line included. A check that passes on the bad copy is a miss, and
one that fails without the expected lines is an error.

The good inputs were route-1's copy of the databases
(build/flow/results/ihp-sg13g2/sbs_top/route1: 2_floorplan.odb, 3_place.odb,
4_cts.odb, scan_chains.txt) and the frozen RTL. The whole set ran with this
command, on two cores, in 360 s:

.. code-block:: sh

   make negative FLOW_VARIANT=route1 NEGATIVE_DIR=$PWD/build/h_negative/route1 \
       NEGATIVE_GRID=$PWD/build/flow/results/ihp-sg13g2/sbs_top/route1/4_cts.odb

The grid case reads route-1's 4_cts.odb, because route-1's 3_place.odb fails
the grid check on its own (9,342 supply pins off their nets). That placement
was made before the supply hook of commit 7fb0451, which connects the
buffers added by repair.

2. Results
==========

Every check passed on its good input. The bad inputs and the lines the checks
printed on them are listed below. Each check was run as its make target with
the variables shown, pointing at the bad copy.

===============  ================  ========================================  ===========================================================================  ==========================================
case             check             bad input                                 message seen                                                                 command
===============  ================  ========================================  ===========================================================================  ==========================================
floorplan-macro  check-floorplan   gain SRAM (u_combiner.u_gain.u_macro)     ``FAIL  u_combiner.u_gain.u_macro: 77 supply bars crossed by Metal5 of       ``make check-floorplan WORK_HOME=...
                                   100 um west of its planned place          their net, 27 not``                                                          FLOW_VARIANT=negative``
floorplan-gap    check-floorplan   gain SRAM 20 um south, 40 um from the     none, ``floorplan targets met`` (miss)                                       as above
                                   reorder tower against 60 um planned
floorplan-pin    check-floorplan   sample_valid moved from the north edge    ``FAIL  sample_valid on the north edge``                                     as above
                                   to the south edge
grid-supply      check-grid        VDD pin of en_front_q$_DFF_PN0_ taken     ``FAIL  en_front_q$_DFF_PN0_/VDD is not on a power net``,                    ``make check-grid WORK_HOME=...
                                   off its net                               ``FAIL  1 supply pins are not on a supply net``                              FLOW_VARIANT=negative``
gated-share      gated-share       7,825 registers behind clock gates        ``registers 8276, behind a clock gate 0, free 8276, share 0.0% (at least     ``make gated-share GATED_ODB=...``
                                   moved onto the ungated clock clk_aon      85.0%)``, ``gated share FAIL``
trunk-skew       trunk-report      four sg13g2_buf_1 between                 ``slow: skew 0.713 ns above 0.5 ns``, ``TRUNK FAIL``                         ``make trunk-report TRUNK_ODB=...
                                   clk_trunk_front_0 and the front gate                                                                                   TRUNK_SPEF=``
xcheck-reset     xcheck            reset of out_strobe removed in            ``UNKNOWN ring_out_strobe at 300.0 ns`` (9 times),                           ``xcheck.py --work ... --override
                                   sbs_ring.sv (port ring_out_strobe)        ``xcheck: FAIL: unknown or wrong output values``                             .../sbs_ring.sv``
scan-swap        scan-sim          scan_in[2] and scan_in[3] swapped at      ``chain 2 length 1034 checked 1052 errors 541``,                             ``make scan-sim SCAN_ODB=...
                                   their input buffers                       ``chain 3 length 1035 checked 1051 errors 541``,                             SCAN_DIR=...``
                                                                             six chains with 0 errors,
                                                                             ``scan_shift: FAIL: scan shift mismatch``
===============  ================  ========================================  ===========================================================================  ==========================================

On route-1's inputs, seven of the eight bad inputs were caught. On the bad clock-tree database
the front region reached 2.628 ns at the slow corner, so the skew limit
failed and the insertion limit did not. The shift case took 141 s, the grid
case 96 s and the trunk case 76 s. Each of these times includes the run on
the good input.

3. Miss, and its fix
====================

The floorplan check passed a memory that is moved off its planned place when
the move is small. flow/check_floorplan.py then held no planned macro
positions. It checked orientation, fixed status, the die, overlaps, pin
clearance and the Metal5 crossings of the supply bars. A move was therefore
seen only when it took supply bars out from under the memory's own Metal5
stripes, or brought the memory within 30 um of a pin. While the checks were
being set up, the same SRAM 20 um north also passed, while 5 um west failed
(3 bars not crossed) and 60 um north failed (six scan_out pins and 30 bars).

At commit ce0856f the check compares each macro's origin and orientation with
the plan that flow/floorplan.py writes (macros.tcl, given as a fourth
argument). The three floorplan cases were run again on that commit's
placement (build/flow/results/ihp-sg13g2/sbs_top/base, the floorplan of
route-4), with ``make negative NEGATIVE_CASES="floorplan-macro floorplan-gap
floorplan-pin"``: the good input passed, and all three were caught. The gap
case now prints ``FAIL  u_combiner.u_gain.u_macro at (1670.88, 388.90) MX as
planned (1670.88, 408.90) MX``. The other five cases were not run again on
that commit.

Release 2.0 adds the case floorplan-bank for the cross-spectrum banks' pin
side. It moves bank 1 onto bank 0, 100 um above bank 0's pins, where the
facing pair of release 1.x had it (u_xspec.u_bank1.u_macro from 834.56, 11.34
to 10.08, 230.12). On trial fp1 (commit a428133), with
``make negative FLOW_VARIANT=fp1 NEGATIVE_CASES=floorplan-bank``, the check
passed on the good input in 3 s and was caught in 8 s with
``FAIL  u_xspec.u_bank0.u_macro MX at y 11.34 (core edge 11.34), 300 um in
front of its pins clear of u_xspec.u_bank1.u_macro`` and ``4 failures``.

The LEF check of the hand-off (flow/handoff/lef_abstract.py check) fails an
input pin without gate area and an output pin without diffusion area. It was
run on an abstract of the rebuilt routed base (run rebuild-1, variant base)
written before the antenna step, and failed with ``input pin test_mode has
no antenna gate area``, ``output pin spec_valid has no antenna diffusion
area`` and the same line for every other signal pin. After the antenna step
the same abstract failed only on the supply pins, since that run gave it the
netlist without supply ports; with the netlist that carries them, as
``make handoff`` gives it, the check passes.

4. Not checked
==============

The scan shift case has no run on the good input, because it takes over two
minutes. The six untouched chains that shift without error stand in for it.
The cases reach only part of each check. The floorplan cases do not reach
the utilisation, outline, layer or chain tests, and the grid case does not
reach check_power_grid. The trunk case does not reach the insertion, fanout
or enable-slack limits.
