.. ============================================================================
.. design_review.rst  review findings on the block plan
.. ============================================================================

###########################
marseille-sbs Design Review
###########################

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each fault below was shown with its failing case,
and the plan was then fixed. The covering runs are the runs of the testbench,
the model tests in model/test_model.py and the runs of the layout flow.

=====================
1. Review of the Plan
=====================

The faults found in the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The phase of C[k] is the delay slope plus or minus 90 degrees, by which sideband dominates bin k. With a USB line in bin 40, an LSB line in bin 90 and a true delay of +0.25 sample, a straight-line fit returns -2.31 samples and the loop steps the wrong way. With equal sideband power the estimate is noise.
     - serious
     - The estimator averages adjacent-bin phase differences over bins 1 to 127, doubled modulo 2 pi and weighted by magnitude. Below THRESHOLD no delay is loaded.
     - ``model/test_model.py`` (that case); bench runs ``loop`` (offset start with lines in both sidebands, then equal sideband power loads nothing) and ``loop_vectors`` (balanced scenario, no load)
   * - DR-2
     - A new delay reaches u_xspec about 2.2 frames after its load. With M = 2 and WAIT_FRAMES = 0 every frame of the window left the FIR before the load and is rejected, so FIT reads a stale bank and repeats the old correction.
     - serious
     - INTEGRATE starts at the first admitted frame and counts admitted frames. The dead time after a load is specified.
     - ``loop_fast`` (M = 1 and 2 with WAIT_FRAMES = 0, converging and staying converged); ``loop_vectors`` (closed loop bit-exact against the model). The testbench's model of each cross-spectrum bank counts the words written before every fit and fails the run unless they are exactly M frames of 128 words, 128 (M - 1) of them read-modify-writes. It judges 15 fits in ``loop_fast`` (M = 1, then M = 2), 7 in ``loop`` (M = 16) and 3 in ``loop_vectors`` (M = 8), and each of these runs fails if fewer fits were judged than loads applied. With the expected M raised by one, ``loop_fast`` failed at its first fit (bank 0, 128 writes against 2 frames). The per-frame epoch assertion is in ``model/test_model.py`` only.
   * - DR-3
     - Both cross-spectrum banks are clocked through u_cg_tracking, which closed three cycles after the last read-modify-write. FIT then read a macro without clock edges, got one stale word for every bin, fitted a zero slope and never corrected.
     - serious
     - The tracking region stays enabled through INTEGRATE and FIT.
     - ``loop`` and ``loop_fast`` by convergence. In every run the testbench's model of each cross-spectrum bank fails the run when the bank is enabled half a clk_smp cycle before a root clock edge at which its own clock does not rise, so no bank can be read while u_cg_tracking is closed. With en_tracking_q forced low while the estimator ran, ``loop_fast`` failed at the first estimator read (bank 0, address 1).
   * - DR-4
     - One bit of growth per stage over eight stages turns 10-bit inputs into 18-bit parts, which do not fit the 32-bit reorder word.
     - minor
     - Growth through stage 6 only, stages 7 and 8 halve. Extended by DR-18.
     - ``model/test_model.py``; ``workload`` and ``levels`` (full-scale and clipped inputs, bit-exact)
   * - DR-5
     - At TAPS = 10 the coefficients shrank to 6 bits. Rounded Lagrange sets gave 9 equal adjacent steps and 17 of 63 steps that reduce the delay, so the loop could hunt.
     - minor
     - 8-bit coefficients at every TAPS. Steps 1 to 32 take two words each, steps above 32 are mirrored and step 0 is made in logic.
     - ``model/test_model.py`` (group delay rises over all 64 steps at TAPS 6, 8 and 10); ``delays`` (every step loaded once, then timed loads bit-exact)
   * - DR-6
     - A ring access during rst_smp_n raised a request that nobody acknowledged, so the ring hung, and the write was performed after the release although an error status had been promised.
     - serious
     - A ready level from the clk_smp side crosses into clk_ring. While it is low u_ring raises no request and answers NOT_READY.
     - ``resets`` (access during rst_smp_n changes nothing, access right after release); ``test_clocking``
   * - DR-7
     - rst_ring_n cleared the held address and data while the clk_smp synchroniser still carried the request, so 0 was written to address 0. The mirror case with rst_smp_n gave the ring data 0 with status OK.
     - serious
     - Held payload and result registers have no reset and load only while their side is idle. Only request and acknowledge are reset.
     - ``handshake`` (each reset swept over every clk_smp phase from byte 6 to byte 16); ``resets``
   * - DR-8
     - Table access followed the MODE register. A gain write sent just after a HOLD write met the combiner's reads during the drain of about 800 cycles, and after STANDBY a coefficient write reached a macro without clock and reported OK.
     - serious
     - Table access follows the state of u_power, otherwise BUSY. Front and spectral open at once on leaving STANDBY. The frame tracker and the sample port registers are always-on.
     - ``tables`` (BUSY first, then performed; last frames before HOLD keep the old gains)
   * - DR-9
     - The bad-frame mark ignored the Q delay and the FIR window. At TAPS = 8 and a delay of 12 samples, a hole at slot 250 of frame n-1 reached frame n, which was output and integrated with a wrong sample in every bin.
     - serious
     - A valid bit travels with every slot through the delay lines and the FIR taps, and a frame with any invalid FIR output slot is bad.
     - ``frames`` (holes near frame ends at delay 1023, bit-exact against the model)
   * - DR-10
     - When spectral stopped at the boundary after its last bin, spec_valid stayed high through STANDBY with spec_bin = 127.
     - minor
     - A region stops only after its outputs are idle, and the spectrum port registers are always-on.
     - ``tables`` (spec_valid low through STANDBY and the mode changes)
   * - DR-11
     - The reset synchronisers were scan registers, so in shift their outputs followed the shifted data and reset their domain in the middle of a shift.
     - minor
     - In test_mode the synchronisers are bypassed and the resets come from their pins.
     - scan shift simulation on the stitched placed netlist (``make scan-sim``); ``test_clocking`` (both domains on clk_scan in test mode)
   * - DR-12
     - The insertion budget left out the 5% derate, and the tracking trunk had to reach a gate enclosed between two banks (about 1.48 mm), so branches came to 2.8 to 2.9 ns against 2.7 ns. The spectral leaf tree spanned the reorder tower and the combiner, 0.9 to 1.3 mm apart.
     - serious
     - Budget with derates (2.64 ns). Gates placed where their leaf trees are shortest, gain table and combiner above the reorder tower, port registers on the always-on tap.
     - trial placement and trial trunk (runs/trunk_trial.rst): 2.551 ns and 0.369 ns at the slow corner; the routed trunk report is not yet made
   * - DR-13
     - The 18 sample and 42 spectrum port registers sat behind two different gates, and a difference of more than 0.43 ns between the regions fails the port-register spread check.
     - minor
     - All 60 port registers on the always-on tap at the north edge, spread under 0.2 ns.
     - signoff timing (clocks check) on the routed database, not yet run
   * - DR-14
     - The enable registers were clocked at the trunk, 1.3 ns ahead of their launch registers, and were reported apart from the skew target.
     - minor
     - Enable registers on the always-on leaf tree beside their gates. No register is exempt from the skew target.
     - trunk report (enable slack per region at both corners), positive on the trial trunk
   * - DR-15
     - East-edge pins at y 500 to 800 um ran into the gain table, flush east at y 600 to 719 um, whose blockage covers Metal3 up to the edge.
     - minor
     - East pins sit clear of every macro.
     - floorplan check (pins clear of macros)
   * - DR-16
     - The core was sized from cell area before scan replacement, so placement would have started at 58.3% instead of 54%.
     - minor
     - 54% is defined at the start of placement with scan registers in, about 2.06 mm2.
     - floorplan check (utilisation 53.99% at the start of placement)

================
2. Further Cases
================

Five more faults were found by reading the plan after the review. They are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - An isolated calibration tone puts one I/Q phase into every bin it reaches, so the phase slope is zero and the loop never corrects.
     - serious
     - The calibration signal is broadband single-sideband noise or tones centred in many consecutive bins (marseille-sbs Block Specification, section 8).
     - ``model/test_model.py`` (an isolated tone cannot measure delay; broadband noise and centred tones can); ``loop`` (lines centred in 16 consecutive bins); ``loop_vectors`` (broadband single-sideband noise)
   * - DR-18
     - One bit of growth per FFT stage overflows on a clipped tone. An 8-sample square wave at plus and minus 511 with Q two samples later gives an imaginary part of -39,480 in bin 32 after the two halvings.
     - serious
     - An extra integer bit from the first twiddle multiplier on and a final halving. The output is X/8 and its parts are bounded by about 23,170.
     - ``model/test_model.py`` and ``levels`` (the clipped tone at bin 32, bit-exact)
   * - DR-19
     - A ring request left high across a clk_smp reset was executed after the release.
     - serious
     - ready is set only when the synchronised request has been seen low after reset, and u_ring ends an open request with NOT_READY when ready falls.
     - ``resets`` (request held high across a clk_smp reset) and ``handshake``
   * - DR-20
     - A ring response and forwarded bytes could need the ring output in the same cycle.
     - serious
     - Fixed 20-byte packets carry response bytes 15 to 19, which the addressed node fills in place.
     - ``ring`` (forwarded and addressed packets back to back, every byte at its fixed latency)
   * - DR-21
     - Asserting rst_smp_n during traffic can corrupt the coefficient and gain tables, because the asynchronous assertion can fall inside the hold window of a write in the macros.
     - serious
     - None in hardware. The tables are undefined after any clk_smp reset and must be rewritten before RUN (marseille-sbs Block Specification, section 3), and the testbench rewrites them.
     - The testbench's SRAM model (``tb/sbs_sram_models.sv``), which stands for the kit's model of every macro in simulation, overwrites both tables with new words at each assertion of rst_smp_n. ``resets`` reads a gain and a coefficient word back after its reset and fails if either survived, then rewrites the tables and replays the workload bit-exact. With that rewrite left out, ``resets`` failed at the first compared bin (re -377 and im -26 against -332 and -40).

==========================
3. Faults Found in Testing
==========================

The first integrated testbench runs found two faults that the reviews had not.
Both were fixed in the RTL, and the specification states the corrected rule.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - A 14 ns rst_smp_n pulse just before a ring request left ready low for three clk_smp cycles. The ring node raised the request, the clk_smp side executed the write, and the ring node then saw the old low level of ready and answered NOT_READY for a write that had been performed after the reset.
     - serious
     - ready stays low for 32 clk_smp cycles after every reset, longer than two clk_ring periods, so the ring node sees it fall before it can raise a request.
     - ``handshake``
   * - DR-23
     - Opening the loop while a frame of an integration was being written left that frame marked as the last of its integration. After the loop was closed at M = 2 its remaining write-backs ended the new integration at once, and the fit used the bank of the previous delay, stepping away from the true delay.
     - serious
     - u_xspec drops a frame in flight when its integration ends or a new one starts.
     - ``loop_fast`` (loop opened, delay moved and loop closed at M = 2)

==============
4. Known Gaps
==============

The following weaknesses are known and stay open.

* Three mutants of the drawn 30 survive the testbench, which catches 27 of 30
  and 16 of 20 in control logic (run folder ``build/h_bench/mut``). The SCE
  mutant of u_cg_spectral is caught by ``test_clocking``. None of the three
  survivors changes an output, so no test can catch them.

  - The u_xspec saturation condition stuck at 0. The clamp cannot be reached
    (marseille-sbs Block Specification, section 2.10).
  - The missing reset of u_fft.twiddle3_mark_q. A stale mark is left only by
    a reset in the one cycle of a frame in which the register is set, and it
    enters stage 7 at the first edges of the front clock. After every clk_smp
    reset the FFT starts a frame at the first edge, and the mark of that
    frame sets the output index at edge 271, two edges before the output goes
    live at edge 273. The stale mark moves the index only at edges 2 to 4. With
    the stale mark forced at every reset of all twelve runs, no output
    changed.
  - The u_reorder read counter condition stuck at 0. period_q and
    read_count_q are both set to 1 at each swap and count together, and a
    swap comes at the latest when period_q reaches 256. Bit 8 of the read
    index is therefore set only from reset to the first swap, while read_ok
    is 0 in both forms, and every output of the read side is qualified by it.

* Two control mutants of the drawn 20 survive, after two more were given
  tests (run folder ``build/h_mut/run2``: 27 of 30 and 18 of 20, against 16
  of 20 before). The reset synchroniser's output flop kept through a reset
  (mutant 93) is caught by ``test=resets``, which stops clk_smp in mid-frame,
  asserts rst_smp_n and expects the spectrum outputs at 0 at once. The HOLD
  term of the coefficient access gate held on (mutant 94) is caught by
  ``test=tables``, which asks for STANDBY in HOLD just after a frame boundary
  and expects the next table access to be refused. Neither survivor below was
  shown by a proof. The argument is given, and in a side-by-side simulation
  of each mutant against the design over the twelve runs and 1,000 random
  reset sequences at FFT level, no output differed, while the same set-up
  showed differences for 93 and 94.

  - u_fft memory_ready stuck at 1 (mutant 92). The only effect is extra
    stage-1 marks taken from stale memory words in the first 128 front-clock
    cycles after a reset. The first true mark always arrives at cycle 128,
    the marks pass through fixed delays, so the stale marks come first at
    every stage, and each stage's index counter is reset by the true one.
    What is left is one extra valid cycle ahead of the first frame, a write
    to one reorder address. That frame is never synchronised, and the reorder
    reads only frames that it has written whole, so the word is overwritten
    before any read.
  - u_fft out_bad without its reset (mutant 100). The register keeps a stale
    value only from the reset to the first front-clock edge, since the front
    gate is closed in reset. Its only reader is u_reorder, and only while
    in_valid is high. The spectral clock has the same enable as the front
    clock, so its first edge is the front clock's, and at that edge
    out_valid is still 0 from reset. The same edge clears out_bad.

* The saturation flag of u_xspec (STATUS bit 3) can never be set, so its
  write-one-to-clear is not tested. The clamp, the flag and the 33rd bit of
  each sum cost 137 cells (about 1,150 um2) in a stand-alone synthesis of
  u_xspec with the typical library, against 4,966 cells without them.
* The estimator region has no macro, so its clock gate is checked by the loop
  runs only. ``test_clocking`` checks the front, spectral and tracking gates at
  the clock pins of their macros.
* The testbench's SRAM model is the project's own, not the kit's. It follows
  the kit's behavioural model (one-cycle read, masked write, read through a
  write), and the twelve runs passed with either model.

===================
5. Testbench Checks
===================

The checks below were added for the cases above. Each was seen to fail once
on the bad input listed, in a build of the testbench kept apart from the
project. The figures are from the sign-off runs in ``build/h_bench/bench``
(12 of 12 runs pass), ``build/h_bench/mut`` and ``build/h_bench/cov`` (98.8%
of lines and 98.4% of branches).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Check
     - Runs
     - Seen to fail
   * - Region clocks at the macros: none in STANDBY with scan_en low, every cycle with scan_en high (both resets held)
     - ``test_clocking``
     - mutant 6 (SCE of u_cg_spectral from an inverted scan_en): 599 edges at reorder bank 0 in 600 cycles of STANDBY
   * - Cross-spectrum bank enabled without a clock edge (DR-3)
     - all
     - en_tracking_q forced low while the estimator runs
   * - M frames of 128 words before each fit, and as many judged fits as loads (DR-2)
     - ``loop``, ``loop_fast``, ``loop_vectors``
     - expected M raised by one, and fits left uncounted (``loop_fast``: 0 fits judged for 6 loads)
   * - Tables lost at each clk_smp reset (DR-21)
     - ``resets``
     - rewrite after the reset left out, and loss switched off in the model (gain word 7 survived the reset)
   * - Every macro simulated by the testbench's SRAM model
     - all
     - the kit's model compiled ahead of it (no bench SRAM model stands for the coefficient table)
   * - Spectrum outputs at 0 as soon as rst_smp_n falls, with clk_smp stopped
     - ``resets``
     - mutant 93 (reset synchroniser output kept through the reset): bin 10 stayed on the port, seeds 1 to 5
   * - Table access refused in HOLD once MODE asks for STANDBY
     - ``tables``
     - mutant 94 (HOLD term of the access gate held on): the coefficient write got status OK, seeds 1 to 5

=================================
6. Review of the Delay Window
=================================

Release 1.2 adds DELAY_WINDOW and STATUS bit 6 (marseille-sbs Block
Specification, section 7.1). The changed specification was reviewed before
the patch was written, with only the requirements and the specification in
hand, by working register writes and fits through it. The faults found are
listed below, with DR-29 found while the specification was changed and DR-30
found while the testbench was written. The checks named are those of the
release 1.2 testbench and of its model tests, which release 1.2 carried as
patches and release 2.0 holds in tb/ and model/.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - DELAY = 800 written with the loop open, window 500 to 600, then the loop closed with a fit whose target is 530. The text said the next load brings the delay to the nearer bound (600, bit 6 set), the clamp formula loads 530 with bit 6 clear. With a target of 400 the formula loads 500, the bound farther from 800.
     - medium
     - The clamp is stated against the target, and a target inside the window is loaded as it is
     - ``loop_fast``: from 800, target 550 loads 550 with bit 6 clear, and target 400 loads exactly 500 with bit 6 set; model test of a closed loop from a delay outside the window
   * - DR-25
     - With the reset window a target of 1,064 loads 1,023 as in release 1.1, but STATUS bit 6 now reads 1, so the block does not behave exactly as before.
     - low
     - The specification says the loads are release 1.1's and that bit 6 can still be set
     - ``loop``: reset window, target 4,224 loads 1,023 and target -100 loads 0, both with bit 6 set; ``loop_vectors``: bit 6 stays 0 in the loop and balanced cases
   * - DR-26
     - The arithmetic shift rounds toward minus infinity, so with the delay at the upper bound any mean of -1 gives a correction of -1 and sets bit 6, while at the lower bound with LOOP_SHIFT 4 the mean must reach +128.
     - low
     - None in the RTL; the specification states the one-sided flag
     - Model test of the window edges at exactly the target and one beyond. A mean of exactly -1 cannot be set up at the ports, so no testbench check covers it.
   * - DR-27
     - Lower above upper: the phase table said a FIT ends in LOAD unless the weight is low, and two rows of the window table applied at once.
     - low
     - A FIT of low weight or with lower above upper loads nothing and is followed by no LOAD or WAIT; the limited row is for lower <= upper only
     - ``loop_fast``: lower 900, upper 200 over two fits, phase never LOAD, bit 6 set, bit 2 clear; ``loop_vectors``: window_empty case
   * - DR-28
     - The loop opened during a FIT and DELAY 700 applied before the correction forms: the delay that the target uses was not stated, and bit 6 differs (550 at FIT start leaves it clear, 700 sets it).
     - low
     - delay is the delay in effect when the fit forms its correction
     - ``loop_fast``: the FIT after the loop opened sets bit 6 and loads nothing, LOAD_COUNT rises by the DELAY write only
   * - DR-29
     - THRESHOLD written during a FIT: the specification said it is taken at the start of each FIT, but release 1.1 reads THRESHOLD when the weight sum is complete and LOOP_SHIFT when the correction forms, about 4,500 cycles later.
     - low
     - The specification states when the RTL reads them; DELAY_WINDOW is taken at the start of each FIT as asked
     - None. No testbench check writes THRESHOLD during a FIT.
   * - DR-30
     - A STATUS read that shows LOAD could show bit 6 = 0, since the cycle in which bit 6 is set was not given.
     - low
     - Bit 6 is set in the cycle in which the phase leaves FIT, one cycle after LOOP_MEAN and bit 2
     - ``loop``: every STATUS read in FIT shows bit 6 = 0 and the first read after FIT shows it set
   * - DR-31
     - A DELAY_WINDOW write executed in the cycle in which a FIT takes the window had no stated outcome.
     - low
     - The interface document says that the outcome is free; a write during a FIT applies from the next FIT
     - ``loop_fast``: window written during a FIT reads back at once, that FIT loads by the old window and the next by the new one
   * - DR-32
     - Bounds not stated to be unsigned and no width given for the target (-4,095 to 5,119). A 12-bit target wraps, and a target of 3,048 loads 0 instead of 1,023.
     - low
     - Both bounds unsigned, the target computed in at least 14 bits without wrapping
     - ``loop``: targets 4,224 and -100 with the reset window, and window 512 to 1,023 with target 700
   * - DR-33
     - Loop opened during a FIT: section 7 says the FIT completes, but the phase reads 0 at once, so a host cannot see when it ends.
     - low
     - None; a host waits at least one FIT length (about 4,800 cycles) before reading the result
     - ``loop_fast`` waits 6,000 cycles before its checks

Every new testbench check was seen to fail on a copy of the patched RTL with
one fault planted: the window ignored, bit 6 not sticky, any STATUS write
clearing bit 6, the fields of 0x000C swapped, a wrong upper reset, the window
taken every cycle, an unsigned or 12-bit target, an empty window that still
loads, a low-weight fit setting bit 6, the delay taken at FIT start and bit 6
set 600 cycles late. On the release 1.1 RTL the loop, loop_fast, loop_vectors
and ring runs fail at their first DELAY_WINDOW access.

=========================================
7. Review of the Release 2.0 Floorplan
=========================================

Release 2.0 moves the two cross-spectrum banks from a facing pair south of
centre to a row flush with the south edge, pins up (marseille-sbs Block
Specification, section 10.2). The changed floorplan was reviewed on the placed
trial fp1, before the flow was changed further, with only the requirements,
the specification and the floorplan in hand. The review worked each case
below through the placed database with ideal clocks and placement
parasitics at the slow corner. The findings are listed below with the run or
test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - ID
     - Case and finding
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - Bank pins against their logic. None of the 834 nets between a bank pin and its registers needs to pass round a macro. Bank 1's 64 read-data registers lay up to 914 um from their A_DOUT pins (median 197 um), pulled towards the read multiplexer above bank 0, against the rule of section 9.5, and the bank 1 read kept +0.40 ns.
     - high
     - flow/dout_registers.tcl fixes the 128 read-data registers in two rows in front of their pins for global placement and frees them for legalisation
     - Bank paths of correlation.tcl at placement, global routing and sign-off's extraction (run record "Release 2.0", section 2), sign-off's slack check on the routed base
   * - DR-35
     - Bit k of the two banks lies 824 um apart, so the data nets of the banks grow from 17,276 to 68,908 um of HPWL (longest 895 um), while the read port to u_estimator shrinks from 19,531 to 3,477 um.
     - low
     - None; each such net spans one register-to-register cycle
     - flow/bank_nets.py, sign-off's slack check on the routed base
   * - DR-36
     - Channels and pin rows. The 40 um gap and the 52 um notch carry 18 and 23 nets. The reorder channel's west mouth carries 420 nets against 476 horizontal tracks. Each bank has 346 Metal2 pins on its north edge (0.445 per um, 1.4 per um at the control pins), and the first row starts 2.18 um above them.
     - medium
     - None before routing
     - Global routing overflow and detailed routing violations of the base, DRC at sign-off
   * - DR-37
     - Read-modify-write. The write follows the read by three cycles and must fall on an odd cycle, so no cycle is spare within the limit of 4. Every leg fits at placement: bank 0 read +1.11 ns, bank 1 read +0.40 ns, add +0.82 ns, write +4.24 ns.
     - medium
     - DR-34
     - Sign-off's slack check on the routed base
   * - DR-38
     - clk_smp insertion. The tracking tap 20 um above the gap lies 1,460 um of trunk from the root, which the rates of section 9.3 put at about 2.92 ns of insertion against 2.7 ns, and the other branches would need padding to stay within 0.5 ns of skew.
     - high
     - None; the estimate rests on the budget's rates, and the built tree is measured
     - Trunk report after the tree (fp1) and on the routed base with sign-off's extraction
   * - DR-39
     - The four regional gates sat within 110 um of each other in the centre after placement, so their leaf nets reached 1.4 to 2.0 mm.
     - medium
     - None; flow/trunk.tcl places each gate at its tap when it builds the trunk
     - Trunk report per region
   * - DR-40
     - IR path. The banks have the same Metal5 straps per um of edge as the other macros, and the grid is connected, but flush on the south edge they are fed from the north only.
     - low
     - None
     - Sign-off's IR-drop check on the routed base
   * - DR-41
     - Spare reach. A plain 200 um grid with points on macros dropped leaves the reorder channel up to 738 um and the notch 445 um from an island, and the small regions need spare registers of their own. The review also asked for the spare registers on the scan chains.
     - medium
     - Islands move into free sites of their own tile, a tile without registers gets none, and each island gets a register for every region with 15% of the tile's registers. The spare registers stay off the chains (section 11.6).
     - Spare report of the placement (every cell within 281 um of an island on fp1), CI floorplan check of the chains
   * - DR-42
     - Unit spread. u_xspec has 176 cells, 18 of them control registers, about 500 um north of its main area, and u_estimator forms two lobes joined by 91 cells.
     - low
     - None; measured as regions-1 did, each unit now has 80% (u_xspec) and 89% (u_estimator) of its area in one group of bins, against 58% and 44% on release 1.1
     - Run record "Release 2.0", section 1
   * - DR-43
     - North edge. Pins and root did not move. The 42 spectrum port registers sit up to 497 um from their pins, as before this change.
     - low
     - None
     - Port budgets and skew of sign-off's clocks and slack checks
   * - DR-44
     - Stale figures in the specification: unit sizes, register and chain counts, the reorder channel (100 um, not 102 um), the clock pins' x and the tracking gate's place.
     - low
     - Corrected in sections 1, 5, 6, 9.3, 10.2 and 10.3
     - None

The fixes of DR-34 and DR-41 went into the flow before the first whole run
(final-20). That run confirmed DR-38: clk_smp insertion read 2.745 ns at
slow. Its cause was a clock split buffer fed round the stage-1 delay rather
than the tap's place, and the fix reads 2.439 ns at the tree (trial cts23). The
figures of the runs that cover each item are in the run record "Release 2.0".

