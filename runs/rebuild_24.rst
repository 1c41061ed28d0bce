=====================================================
Run record: make signoff from an empty build folder
=====================================================

Plain ``make signoff`` signed off the routed base alone, and from a clean
checkout it failed electrical on slews at three SRAM data pins, which no
pending row covers. The base keeps a residue that the scripted ECO round
mends, and the release is the ECO round's database. Since commit bbf6ac2,
``make signoff`` signs off the ECO round's database (variant base_eco) by
default, and builds the base, sign-off's extraction of it and the ECO round
on the way. This record holds the runs of that commit in an empty build
folder on a machine without earlier results.

1. Routed base alone
====================

base-24 is ``make finish`` at commit caf07a8 (no input of the layout changed
since base-23's commit 45ec107). base-el24 is ``signoff run signoff/sbs.toml
--only electrical,slack -D variant=base -j 4`` on it::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_xspec.u_bank1.u_macro/A_DIN[37] 0.6165 ns (at most 0.5952), u_xspec.u_bank0.u_macro/A_DIN[44] 0.6109 ns (at most 0.5952)
    fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_xspec.u_bank1.u_macro/A_DIN[37] 0.6165 ns (at most 0.5952), u_xspec.u_bank0.u_macro/A_DIN[44] 0.6109 ns (at most 0.5952)
    PASS  slack        39 of 39 items passed, 121 s
    figures: period_ns=7.142 setup_slack_ns=0.45663 hold_slack_ns=0.050039

The third pin is u_xspec.u_bank1.u_macro/A_DIN[33] at 0.5977 ns (max_slew
report of the func mode at slow). These are the figures that the clean
checkouts of commit 8b6ea54 gave. The flow repairs slew on global-routing
parasitics, which do not show these three at sign-off's extraction; the ECO
round repairs on that extraction.

2. ECO round and sign-off
=========================

final-24 is ``make signoff SIGNOFF_FLAGS=--record`` at commit bbf6ac2, with
no SIGNOFF_VARIANT given, in the same build folder. It ran sign-off's
extraction of base-24, the ECO round eco-24, the sign-off run on eco-24 and
the project's scripts. eco-24 logged the same round as eco-23 (spread 0.400
ns before, 48 stages ahead of early leaves, 11 buffers in 17 nets against
slew, 130 hold buffers, 1 diode, 2.325 nF of decaps on each rail), and its
6_final.odb has the sha256 of final-23's database (4e151314...), so the
rebuild is exact::

    PASS  electrical   19 of 19 items passed, 162 s
    PASS  slack        39 of 39 items passed, 170 s
    PASS  lvs          13 of 13 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  rtl          7 of 7 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 2579 s
    SIGNOFF PASS sbs: 30 passed; not applicable: frozen, levels, faults, record

The figures are final-23's: setup +0.341 ns at slow, hold +0.066 ns at fast,
72.45 mW on the workload, static drop 0.216%, clock slew 108.9 ps at
typical, port skew 0.137 ns, and runs/signoff.csv was written with the same
values. Coverage (with the seven runs of tb/sbs_loop_tb.sv) is 99.46% of
lines and 98.94% of branches, and mutants 27 of 30 and 18 of 20. The
project's scripts in the same run: trunk report at slow 2.156 to 2.509 ns
(skew 0.354 ns) and at fast 0.940 to 1.130 ns (skew 0.190 ns), TRUNK PASS;
scan shift through all 8 chains with 0 errors (chains of 1,044 and 1,045);
gated share 94.3% (7,880 of 8,354 without the 61 spare flops); four-state
simulation pass; hand-off 23 of 23 tasks. The log shows no failed step.

3. Not checked
==============

* The --release run (release-6) was not repeated on eco-24; its database is
  the same as release-6's by its hash.
* The base's three slews were not repaired in the flow itself; the ECO round
  repairs them.
