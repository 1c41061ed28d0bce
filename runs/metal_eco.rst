.. ============================================================================
.. metal_eco.rst  run record of the metal-only change on spare cells, mo1
.. ============================================================================

======================================================
Run record: metal-only change on spare cells (mo1)
======================================================

1. Purpose
==========

Release 2.0 carries 40 spare islands for metal-only changes (marseille-sbs
Block Specification, section 11), and until this run no change had been
made with them. Trial mo1 makes one change on final-23's routed database
with a placed spare cell and wires alone, and runs every check of sign-off
on the result, the frozen check against final-23 among them. The change
keeps the function: it is a timing change on setup's worst path, so that
equivalence with the RTL still holds and the trial shows the mechanism,
its routing cost and its timing effect. It is a trial; release 2.0 stays
final-23.

2. Change
=========

On final-23, setup's worst path (+0.341 ns at slow) starts at bank 1's
read-data register for bit 33, an sg13g2_sdfrbpq_1 at x 1,254 um held at
the bank's pins, which drives 149.5 fF to the accumulator's adder about
560 um west (run record Release 2.0 banks and skew, section 3.3). The spare
sg13g2_buf_8 of island c4r0 stands at x 1,177 um, 76 um west of the
register on that line. flow/metal_edits.tcl holds the one edit::

    insert_spare_buffer spare_c4r0_buf_8_0 {u_xspec.bank1_data\[33\]$_DFF_P_/Q} eco_metal_bank1_data_33 \
        u_xspec._118575_/A2 u_xspec._118291_/B

flow/metal_eco.tcl takes the spare's input off its tie net
spare_c4r0_low_1, joins it to the register's net, and moves the two adder
loads onto the new net eco_metal_bank1_data_33; the scan load beside the
register (u_xspec.im_low_1[11]/SCD) stays on the register's net. It adds,
removes, moves and resizes no cell. The three nets lose their wires between
an incremental global route's start and end, and eco_route.tcl's detailed
routing follows. Diodes are cells, so there is no antenna repair; the
router's layer changes alone must meet the rules.

The run was ``make -o $PWD/build/flow/results/ihp-sg13g2/sbs_top/base_eco/6_final.gds
metal-eco`` at commit faa44b7 with the new files, in the build folder that
holds final-23. ``-o`` keeps make from rebuilding final-23, whose inputs had
new dates in this checkout but the same content (flow/, rtl/, constraints/
and design.json are those of commit 3fff3ad). Without it, ``make metal-eco``
builds the base, its parasitics and the timing ECO first.

3. Routing
==========

The first detailed route ended with 0 violations (6 min 34 s on 8 threads).
The router had also changed the wires of 89 nets with a non-default rule,
the clock trunk and tree nets, which eco_route.tcl routes again whole from
their guides; that route ended with 0 violations after four passes (5 min
53 s). check_antennas found 0 net and 0 pin violations. The final report
and GDS took 3 min 13 s and 7 s. Sign-off's frozen check counts 83 nets
rerouted.

4. Sign-off
===========

``signoff run signoff/sbs_metal.toml -D variant=base_eco_metal -j 7 --out
build/signoff/metal1`` runs every check of signoff/sbs.toml and the frozen
check against final-23's database, keeping base layers, placement, logic,
clock tree, ports, pins and outline. It ended::

    PASS  frozen       7 of 7 items passed, 217 s
    PASS  lvs          13 of 13 items passed, 698 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 2466 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sbs_metal: run once with --record, and commit it
    SIGNOFF FAIL sbs_metal (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every other check passed: slack, clocks, electrical, equiv, gatesim, power,
ir, antenna, placement, macros and the rest. The frozen check found 0
changes to each kept item (cells added, removed, resized and moved all 0,
83 nets rerouted). The record check fails because the trial was not run
with ``--record``: runs/signoff.csv holds the release's figures only, and
mo1 is not the release. The project's scripts on the same database: the
trunk report gives 2.509 ns insertion and 0.353 ns skew at slow, 1.130 and
0.189 ns at fast (TRUNK PASS), and the scan shift passes through all 8
chains with 0 errors (build/scan_mo1).

======================================  ==========  ==========
figure (sign-off)                       final-23    mo1
======================================  ==========  ==========
setup, slow (ns)                        +0.341      +0.441
hold, fast (ns)                         +0.066      +0.067
clock slew, typical (ps)                108.9       108.9
port skew (ns)                          0.137       0.136
power on the workload (mW)              72.454      72.454
wire length (um)                        2,770,492   2,770,570
vias                                    456,369     456,390
======================================  ==========  ==========

The changed path was timed in an OpenSTA session on mo1's database and
slow extraction with the func constraints. Its slack rose from +0.341 to
+0.919 ns: the register now drives 23.9 fF (0.448 ns to its output against
0.912), the spare buffer takes 0.221 ns, and the adder's sg13g2_o21ai_1
0.466 ns against 0.773; the clock arrivals moved by under 4 ps. The
register's hold slack to the scan load is +0.758 ns at slow. Setup's worst
path is now u_xspec.bank_4 to u_xspec.total_im_5[32] at +0.441 ns, which
final-23 gave at +0.442 ns.

5. Not checked
==============

* A change of function. The trial keeps the function, so that sign-off's
  equivalence and the testbenches judge it as they judge the release; a
  real functional change would need an RTL change and its own proof of
  equivalence with the patched netlist.
* The spare flops, and spare gates other than one sg13g2_buf_8.
* The frozen check compares the databases' cells and places; the base
  layers of the two GDS files were not compared shape by shape.
* mo1 was not run with ``--record`` or ``--release`` and is not the
  release; its database is not committed and is rebuilt by ``make
  metal-eco``.
