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
written at the end of the
session. Sign-off's extraction of it, its slack and the antenna state after
the last repair were not read.

4. Sign-Off Checks Run
======================

From the patched copy's root, on base_window (run early-f) and on the copy's
sources:

===========  ==================================================================
Check        Result
===========  ==================================================================
design       pass, 14 of 14
bench        pass, 17 of 17 (12 runs)
mutants      pass, 90.0% of all and 90.0% of control
coverage     pass, 99.3% of lines and 98.9% of branches
structure    pass, 7 of 7
rtl          pass, 7 of 7 (125 of 26,736 points rest on random cycles)
frozen       fail, 5 of 7: 11 swept cells (placement buffers, u_power and u_fir
             gates) were not listed; the exceptions were corrected after the run
equiv        error: 5 of 8,320 registers undecided, u_fft.twiddle1_re_part0_q[10]
             to [14]
===========  ==================================================================

The undecided registers lie in u_fft, whose RTL is unchanged. Their cones in
the new netlist differ in structure from release 1.1's, which the routed
database keeps, and the prover gave up on the twiddle products. Patching
those cones from the new netlist as well would let the prover compare like
with like; this was not tried.

5. Not Done
===========

No whole sign-off run was made on the ECO's database, so slack, power, IR
drop, DRC, LVS, the frozen goals and the project's own scripts (trunk
report, scan shift, gated share, four-state simulation) have not been run on
it, and no hand-off views of release 1.2 were written.
