.. ============================================================================
.. specification.rst  marseille-sbs block specification
.. ============================================================================

#################################
marseille-sbs Block Specification
#################################

marseille-sbs separates the upper and lower sidebands of one IF channel pair of
a heterodyne spectrometer. It takes the 8-bit I and Q samples of the receiver's
quadrature hybrid at 140 MHz, aligns Q to I with an integer delay and a
fractional-delay FIR, transforms I + jQ in one 256-point FFT, recovers the two
real spectra, applies per-bin sideband gains and streams 128 USB and 128 LSB
bins per frame. A slow loop accumulates the I/Q cross-spectrum, fits its phase
slope across bins and corrects the Q delay at a frame boundary. The block is
implemented flat in IHP SG13G2 with seven SRAM macros of the PDK. The ASIC
carries four instances, one per IF channel pair, each placed between the ADC
capture block and the spectrometer core.

===========
1. Overview
===========

The main figures of the block are listed below.

===============  ===============================================================================
Item             Value
===============  ===============================================================================
Sample clock     clk_smp, 140 MHz (7.142 ns)
Throughput       one sample pair in and one bin out per clk_smp cycle
Frame            256 samples in, 128 USB and 128 LSB bins out
Samples          8-bit I and Q, two's complement
Bins             16-bit real and imaginary parts
Q delay          10 bits, 1/64 sample a step, Q from 8 samples ahead of I to 7.98 samples behind
FIR              TAPS taps, parameter 6, 8 or 10, set to 6
SRAM macros      seven, 481,580 um2 together
Standard cells   about 33,000 placed instances (estimate)
Register access  byte-wide register ring at 20 MHz
===============  ===============================================================================

The units are listed below in data-flow order with their clock region and
planned size. Sizes are placed instances and are estimates until the first
synthesis replaces them.

===============  =========  ======  ==========================================================================
Instance         Region     Cells   Function
===============  =========  ======  ==========================================================================
u_ingress        front      1,000   frame tracking, Q integer delay 0 to 15, matching I delay, slot valid bits
u_fir            front      3,000   fractional-delay FIR on Q, coefficient loader and shadow registers
u_fft            front      15,000  256-point radix-2^2 single-delay-feedback FFT
u_reorder        spectral   700     ping-pong buffer, reads bins k and 256 - k in turn
u_pair           spectral   800     I[k] and Q[k] from X[k] and X[256 - k]
u_combiner       spectral   5,000   USB and LSB bins from I[k] + G Q[k], output pipeline
u_xspec          tracking   3,000   cross-spectrum accumulation into one bank while the other is read
u_estimator      estimator  3,000   per-bin phase and magnitude, phase-slope fit, new delay
u_regs, u_power  always-on  1,000   register map, table access, modes, loop schedule, enables, port registers
u_ring           clk_ring   500     register ring node and handshake to clk_smp
===============  =========  ======  ==========================================================================

The synthesis of release 2.0 gives about twice these sizes: u_fft 33,441
cells, u_combiner 10,801, u_xspec 7,113, u_estimator 6,960, u_fir 5,602 and
8,354 placed registers in all, spare registers left out (run final-23).

The register map, the ring protocol and the port timing are specified in
marseille-sbs Interface. The top level is sbs_top. Its only parameter is TAPS,
which is passed to u_fir and is set once from the first synthesis count.

============
2. Data Path
============

The data path does not stall. One sample slot enters in each clk_smp cycle, and
a frame is 256 slots. A valid bit travels with each slot through the Q delay
line, the FIR taps and the matching I delay. A frame that holds an invalid FIR
output slot, or whose timing is broken by a resynchronisation, is marked bad.
It flows through with the same fixed latency but is neither output nor
integrated, and it is counted in BAD_FRAMES.

2.1 Notation
------------

Arithmetic is two's complement. ``v >>> n`` is an arithmetic shift right, which
rounds toward minus infinity. ``rhu(v, n) = (v + 2^(n-1)) >>> n`` rounds half
up. ``sat_w(v)`` clamps v to the range from -2^(w-1) to 2^(w-1) - 1. A slot is
one clk_smp cycle.

2.2 Acceptance and Frame Tracking
---------------------------------

sample_i, sample_q, sample_valid and sample_sync are each registered once at
the port on the always-on clock. Input slot m is the content of these registers
in cycle m. A slot is accepted only while u_power asserts accept (section 6.2).
A slot that is not accepted is taken as sample_valid = 0 and sample_sync = 0.

The frame tracker in u_ingress keeps slot_count, which runs from 0 to 255 and
advances by one in each slot. An accepted slot with sample_sync = 1 and
sample_valid = 1 is a sync and sets slot_count to 0 in that slot. A sync that
arrives where slot_count would have been 0 anyway, 256 slots after the previous
frame start, is expected. Any other sync is a resynchronisation (resync). A
frame is the 256 slots starting at slot_count = 0, and it is synced if its slot
0 carried a sync.

u_power holds an always-on copy of the tracker. It restarts at each slot with
sample_sync = 1 and sample_valid = 1 at the port registers, accepted or not,
and its slot_count = 0 is the frame boundary that times acceptance and the
regional enables.

2.3 Integer Delay (u_ingress)
-----------------------------

The delay register value is split into D_int = delay[9:6] (0 to 15) and
step = delay[5:0]. The Q path passes through a 16-deep line and the I path
through a fixed 8-deep line::

    q_d[m]  = sample_q[m - D_int(m)]      qv_d[m] = valid[m - D_int(m)]
    i_d[m]  = sample_i[m - 8]             iv_d[m] = valid[m - 8]

D_int(m) is the integer delay in effect for slot m (section 2.4). The frame
markers (frame start, sync, resync) travel with the I path.

2.4 Fractional-Delay FIR (u_fir)
--------------------------------

The FIR filters Q with TAPS taps and delays I and the frame markers by its
centre tap C = TAPS/2 - 1::

    accq[n] = sum over t = 0..TAPS-1 of c[t] * q_d[n - t]
    xq[n]   = sat_10(rhu(accq[n], 4))
    xi[n]   = 4 * i_d[n - C]
    v[n]    = iv_d[n - C] & qv_d[n] & qv_d[n - 1] & ... & qv_d[n - TAPS + 1]

Coefficients are 8-bit with 64 as unity. xq and xi are then 10-bit values on
the same scale. The set c for step s is formed as follows:

* For s = 0, c[C] = 64 and the other taps are 0, made in logic without a table
  read.
* For 1 <= s <= 32, c[t] is byte t (bits 8t+7 to 8t) of table word 2(s-1) for
  t < 8, and byte t-8 of word 2(s-1)+1 for t >= 8.
* For 33 <= s <= 63, c[t] is tap TAPS-1-t of step 64-s.

Step s of the table should hold a filter with a group delay of C + s/64
samples. The mirrored steps then follow the same rule, and Q leaves the FIR
delay/64 - 8 samples behind I. The reset value 512 uses step 0 and gives
xq[n] = 4 q[n - 8 - C], aligned with xi[n].

A new delay comes from the estimator when the loop is closed, or from a DELAY
write when it is open. The coefficient loader reads words 2(s'-1) and 2(s'-1)+1
into shadow registers, with s' = s up to step 32 and s' = 64 - s above. Step 0
needs no read. At the next frame start on the FIR's timeline (output slot n0,
whose xi carries a frame start) the new coefficients apply to xq[n] for n >= n0
and the new D_int to q_d[m] for m >= n0. Samples already in the FIR window keep
the D_int under which they entered. The epoch bit toggles at each applied load,
and the frame starting at n0 and all later frames carry the new epoch. u_fir
then pulses load_done.

2.5 Frame Tags
--------------

Frame k at the FFT input is bad if any of its 256 slots has v = 0, if it is not
synced, if a resync cuts it short, or if a resync cuts the next frame short. A
resync therefore spoils both the frame it cuts and the frame before it. The tag
of a frame is {bad, epoch}, with the epoch in effect at its slot 0. The FFT
restarts its counters at a resync, and the new frame starts at slot 0.

2.6 FFT (u_fft)
---------------

The FFT input is x[n] = xi[n] + j xq[n] for n = 0 to 255 of a frame. The
transform is a radix-2^2 decimation in frequency with single-delay feedback. It
is defined in index form below, and the RTL matches it bit for bit::

    stage pair p = 1..4:  M = 256 / 4^(p-1),  h = M/2,  q = M/4
    for each block y[0..M-1]:
      stage 2p-1, n = 0..h-1:
        a[n]     = y[n] + y[n+h]
        a[n+h]   = y[n] - y[n+h]
      stage 2p, n = 0..q-1:
        b[n]     = a[n] + a[n+q]
        b[n+q]   = a[n] - a[n+q]
        b[h+n]   = a[h+n] + (-j) a[h+q+n]          (-j)(u + jv) = v - ju
        b[h+q+n] = a[h+n] - (-j) a[h+q+n]
      twiddle after pairs 1 to 3, g = 0..3, n = 0..q-1:
        b[g*q+n] = b[g*q+n] * W_M^(n * r(g)),  r = (0, 2, 1, 3),  W_M = exp(-j 2 pi / M)
      the sub-blocks b[g*q .. g*q+q-1], g = 0..3, are the blocks of pair p+1, in order

Output position P (0 to 255) holds X[bitrev8(P)] / 8, where X[k] = sum of x[n]
exp(-j 2 pi n k / 256). Real and imaginary parts have the widths below,
together with the largest part that can occur at each point.

=========  ====  ==================  ============
Point      Bits  Operation           Largest part
=========  ====  ==================  ============
input      10                        512
stage 1    11    add                 1,024
stage 2    12    add, -j             2,048
twiddle 1  13    rotate by W_256     2,896
stage 3    14    add                 5,793
stage 4    15    add, -j             11,585
twiddle 2  15    rotate by W_64      11,585
stage 5    16    add                 23,170
stage 6    17    add, -j             46,341
twiddle 3  17    rotate by W_16      46,341
stage 7    17    add, rhu(., 1)      46,341
stage 8    17    add, -j, rhu(., 1)  46,341
output     16    rhu(., 1)           23,170
=========  ====  ==================  ============

In stage 8 the -j is applied before the add, exactly as in the index form.
Twiddle factors are quantised to 12 bits::

    t  = 2 pi e / M,  e = n * r(g)
    wr = clamp(round(2048 cos t), -2048, 2047)
    wi = clamp(round(-2048 sin t), -2048, 2047)
    zr' = rhu(zr * wr - zi * wi, 11)
    zi' = rhu(zr * wi + zi * wr, 11)

round() rounds half away from zero. A factor with e = 0 is not applied, and the
value passes unchanged. Nothing in the FFT saturates.

The widths follow from the magnitude of the input, which is at most
512 * sqrt(2) = 724. A butterfly at most doubles the magnitude and a rotation
keeps it (the largest quantised factor has a magnitude of 1.0002). Through
stage 2 each part is a signed sum of input parts, so the parts after stage 2
lie between -2,048 and 2,046 and fit 12 bits. A rotation can then put the whole
magnitude of 2,896 into one part, which 12 bits cannot hold. The word therefore
gains an integer bit at the first twiddle multiplier and keeps it, and stages
7, 8 and the output each halve. From the first twiddle on, the table gives the
magnitude bound. An output part is at most 256 * 724 / 8 = 23,170 plus a few
units of rounding, well inside 16 bits.

The first stage keeps its 128 delayed values of two 11-bit parts in the
two-port macro. Port A writes and port B reads in each cycle, and the read data
goes straight into a register. Stages 2 to 8 keep their delays in registers.
The latency from x[0] to output position 0 is fixed and is given by the RTL as
FFT_LATENCY.

The output stream carries per cycle the position P, a valid bit, first (P = 0),
the 16-bit parts and the frame tag, which is held with the frame. u_fft also
pulses bad_frame once for each bad frame.

2.7 Reorder (u_reorder)
-----------------------

Two 1P 256x32 banks form a ping-pong buffer. Frame k is written into one bank
at address bitrev8(P), which is the bin index, with re[15:0] in bits 31:16 and
im[15:0] in bits 15:0. During the next 256 cycles the bank is read in the order
0, 0, 1, 255, 2, 254, ... 127, 129. Read r uses address 0 for r = 0 and 1, and
for r = 2k and 2k+1 with k >= 1 it uses addresses k and 256 - k. The banks swap
roles at each frame start of the FFT output. A frame is read only after it was
written whole, and a bad frame is read out as not valid. The output pairs X[k]
and X[(256 - k) mod 256] on two consecutive cycles for k = 0 to 127, with
valid, k, first and the epoch of the frame read.

2.8 Pair (u_pair)
-----------------

With A = X[k] and B = X[(256 - k) mod 256] the pair unit forms the transforms
of the real I and Q inputs::

    I.re = (A.re + B.re) >>> 1        I.im = (A.im - B.im) >>> 1
    Q.re = (A.im + B.im) >>> 1        Q.im = (B.re - A.re) >>> 1

Sums are 17 bits and results 16 bits. One (I[k], Q[k]) leaves every other cycle
for good frames only, with valid, k, first (k = 0) and the epoch.

2.9 Sideband Combiner (u_combiner)
----------------------------------

For bin k the combiner forms USB[k] in cycle 2k with the gain at table address
2k, and LSB[k] in cycle 2k+1 with the gain at address 2k+1. A gain word holds
G.re in bits 31:16 and G.im in bits 15:0, signed, with 2^14 as unity::

    P.re    = G.re * Q.re - G.im * Q.im
    P.im    = G.re * Q.im + G.im * Q.re
    out.re  = sat_16(I.re + rhu(P.re, 14))
    out.im  = sat_16(I.im + rhu(P.im, 14))

A frame leaves as USB[0], LSB[0], USB[1], ... LSB[127], one bin per cycle for
256 cycles, with spec_frame on USB[0]. A pipeline of registers carries the
result to the spectrum port registers. The gain table is read in each cycle
while frames flow.

2.10 Cross-Spectrum (u_xspec)
-----------------------------

u_xspec accumulates I[k] conj(Q[k]) over admitted frames. A frame is admitted
when it is good, its epoch equals the current epoch of u_fir at its bin 0, and
an integration runs (in INTEGRATE or beside a FIT) with fewer than M frames
admitted::

    p.re = I.re * Q.re + I.im * Q.im          (33 bits)
    p.im = I.im * Q.re - I.re * Q.im
    s    = p >>> 11
    C[k] = s                                   first admitted frame
    C[k] = sat_32(C[k] + s)                    later frames

A product is at most 2 * 32,768^2 = 2^31 in size. s is then at most 2^20, and
1,024 frames add to at most 2^30. The 11-bit shift is the smallest that keeps
the largest integration (M = 1,024) inside 32 bits, and with it the clamp
cannot act at any M. It is kept as a guard, and a clamp sets the sticky
saturation flag (STATUS bit 3).

The bound follows from the widths alone and holds for any input. Each I and Q
part is a 16-bit value, so a product of two parts is at most 32,768^2 = 2^30 in
size, including the case of two parts of -32,768. s is bits 32 to 11 of the
33-bit sum p and is therefore at most 2^31 / 2^11 = 1,048,576 in size. An
integration admits at most M frames, and M is at most 1,024. Its first frame
writes s without reading the bank, so each later frame adds to a word that the
same integration wrote for the same bin. Words left by an integration that was
dropped, or by any earlier one, are overwritten before they are read. Every
33-bit sum before the clamp, and every stored C[k], thus lies within
1,024 x 1,048,576 = 1,073,741,824. The clamp acts only on a sum below
-2,147,483,648 or above 2,147,483,647, where bits 32 and 31 differ, which is
twice the largest sum. The saturation flag can therefore never be set.

Of the two 1P 256x64 banks, each integration writes the one that the
estimator does not read, bank 0 first after reset.
Words 0 to 127 are used, with C.re in bits 63:32 and C.im in bits 31:0. The
single port reads on even cycles and writes back on odd cycles, three cycles
after the read (read, DOUT register, 32-bit add, write). The port is then busy
in all cycles, and two bins in flight do not share an address. u_xspec reports
each admitted frame and the completion of the M-th write-back, and the
estimator reads the completed bank through a read port of u_xspec.

2.11 Delay Estimator (u_estimator)
----------------------------------

The estimator reads C[k] for k = 0 to 127 from the completed bank and finds the
phase and magnitude of each bin by integer CORDIC vectoring::

    x = C.re, y = C.im, sign-extended to 36 bits
    if x < 0:  x = -x, y = -y, z = 32768   else z = 0
    for i = 0..15:
      if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
      else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phase[k] = z mod 65536,  mag[k] = x

    A[i] = round(65536 atan(2^-i) / (2 pi))
         = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Each step updates x, y and z together from their previous values. mag[k] is the
magnitude of C[k] times the CORDIC gain of 1.6468. The fit uses the adjacent
bins 1 to 127::

    for k = 1..126:
      d  = (phase[k+1] - phase[k]) mod 65536
      e  = (2 d) mod 65536, taken as signed (-32768 to 32767)
      wk = min(mag[k], mag[k+1]) >> 8
    SW = sum of wk                     (unsigned, 40 bits)
    SE = sum of wk * e                 (signed, 64 bits)

If SW is 0 or below THRESHOLD (zero-extended) no delay is loaded and the fit ends
with low weight. Otherwise::

    mean       = SE / SW               (truncated toward zero, 16 bits signed)
    correction = mean >>> (3 + LOOP_SHIFT)
    target     = delay - correction    (signed)
    new_delay  = clamp(target, lower, upper)
    limited    = target < lower or target > upper

lower and upper are the unsigned bounds of DELAY_WINDOW, which release 1.2
adds. delay is the delay in effect when the fit forms its correction, and
target ranges from -4,095 to 5,119, so it is computed without wrapping in at
least 14 bits. The reset bounds of 0 and 1,023 give the clamp of release 1.1,
so a block that never writes DELAY_WINDOW loads the same delays as before. It
can still see STATUS bit 6, which a target below 0 or above 1,023 sets. A fit
with limited = 1 loads the bound nearer to target and sets STATUS bit 6. If
lower is above upper, a fit that passes THRESHOLD loads nothing, sets STATUS
bit 6 and ends as a fit with low weight does, except that LOOP_MEAN is updated
and STATUS bit 2 is cleared as for any passing fit.

Because the arithmetic shift rounds toward minus infinity, a mean of -1 gives
a correction of -1 at every LOOP_SHIFT, while a positive mean gives 0 up to
2^(3 + LOOP_SHIFT) - 1. A loop that has settled at the upper bound therefore
sets STATUS bit 6 on about half of its fits from noise alone, and one settled
at the lower bound far less often.

A delay of Q behind I by tau samples turns the phase by 2 pi tau / 256 from bin
to bin, so mean = 512 tau, and the new delay reduces the lag of Q. Doubling the
difference removes the +90 or -90 degrees by which the stronger sideband turns
each bin, and it leaves the estimate unambiguous for delays under 64 samples.

===========
3. Memories
===========

Seven PDK macros are used, each behind a wrapper of the project. They are
listed below with their sizes from the PDK's LEF.

===================  ===============================  ===============  ==========  ========  =========================================================
Instance             Macro                            Size (um)        Unit        Used      Access
===================  ===============================  ===============  ==========  ========  =========================================================
coefficient table    RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   u_fir       64 x 64   two reads a load, ring reads and writes by half-word
stage-1 delay        RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  u_fft       128 x 22  port A writes and port B reads in each cycle
reorder bank 0, 1    RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  u_reorder   256 x 32  one is written while the other is read
sideband gains       RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  u_combiner  256 x 32  read in each cycle while frames flow, ring access in HOLD
cross-spectrum 0, 1  RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  u_xspec     128 x 64  read-modify-write of one, estimator reads the other
===================  ===============================  ===============  ==========  ========  =========================================================

The macros cover 481,580 um2. The PDK has no 128-word two-port macro and no
128-word 64-bit macro, so the stage-1 delay and the cross-spectrum banks use
half of their words.

Each wrapper instantiates its macro as u_macro, ties A_DLY (and B_DLY) to 1 and
all BIST inputs to 0, and drives A_BM with all ones except for half-word writes
of the coefficient table, where A_BM enables bits 31:0 or 63:32 only. Read data
appears just after the clock edge at which the macro sampled the read (a
one-cycle read), and each DOUT bit goes straight into a register with no logic
between (section 9.5).

The coefficient and gain tables are undefined after any clk_smp reset and must
be rewritten before RUN. An asynchronous reset can fall inside the hold window
of a write in flight and corrupt a word, and no reset clears a macro. The
cross-spectrum banks need no rewrite, because the first frame of each
integration writes its words without adding.

====================
4. Clocks and Resets
====================

The clocks of the block are listed below. Hold uncertainty is 0.05 ns on all
clocks.

========  ======================================  =========  =================  =======================
Clock     Source                                  Frequency  Setup uncertainty  Relation
========  ======================================  =========  =================  =======================
clk_smp   ADC sample clock, forwarded by capture  140 MHz    0.2 ns             main
clk_ring  register ring                           20 MHz     1.5 ns             asynchronous to clk_smp
clk_scan  test pin                                25 MHz     1.0 ns             scan shift only
========  ======================================  =========  =================  =======================

clk_smp enters at the middle of the north edge. The multiplexer u_clk_smp_mux
at the pin selects clk_scan when test_mode is 1, and u_clk_ring_mux does the
same for clk_ring. Each wraps one PDK multiplexer cell named u_cell. A trunk of
placed buffers on wide, double-spaced Metal4 and Metal5 wires carries the
clk_smp root to five taps: the four regional clock gates u_cg_front,
u_cg_spectral, u_cg_tracking and u_cg_estimator, and one ungated always-on tap
(clk_aon). Each gate wraps sg13g2_slgcp_1 with GATE from its enable register,
SCE from scan_en and CLK from the root. Fine-grain gates inferred in synthesis
sit below the regional gates. Each unit has one clock input, and the top level
connects the clock of its region.

Each domain has its own reset, asserted asynchronously and released through a
two-register synchroniser (u_rst_smp_sync on clk_aon, u_rst_ring_sync on the
clk_ring root). A domain leaves reset at the second rising edge of its clock
after the pin rises, or the third when the rise falls within the setup window
of an edge. In test_mode the synchronisers pass the pin straight through.
Control registers have an asynchronous reset. Data-path pipeline registers may
have none, but each output that leaves a unit under a valid bit is qualified by
it. No port is therefore unknown after reset.

Three signals cross between clk_ring and clk_smp, each through a two-register
synchroniser: the ring request, the acknowledge and the ready level of the
clk_smp side. The address, data and result that go with a request are held
stable while it is high and are not synchronised. Nothing else crosses. The
handshake is specified in marseille-sbs Interface, section 6.3.

A reset of the clk_smp domain alone has these effects:

* All control registers of the domain take their reset values. MODE is STANDBY,
  the loop is open and idle, the delay in effect is 512 with epoch 0 and no
  load pending, and the four enable registers are 0, which stops the regional
  clocks.
* spec_valid, spec_frame and the other spectrum outputs are 0 from the
  assertion on. Frames in flight are lost.
* The sample port accepts nothing. After the release the block is in STANDBY,
  so samples are accepted only after MODE is written to RUN.
* The coefficient and gain tables become undefined (section 3).
* ready falls. The ring node keeps forwarding, answers addressed packets with
  NOT_READY and ends an open request with NOT_READY. A request left high across
  the reset is never executed, because ready rises again only after the
  synchronised request has been seen low.

A reset of the clk_ring domain alone has these effects:

* ring_out_strobe and ring_out_data are 0, nothing is forwarded and the bytes
  arriving at ring_in are dropped.
* The request register is cleared. An access whose request had already reached
  the clk_smp domain is performed once, and its result is dropped. One whose
  request had not arrived is not performed. Where the reset meets the
  synchroniser either outcome can occur.
* The clk_smp domain runs on, and samples, spectra and the loop are not
  affected.
* After the release the node waits for a cycle with ring_in_strobe low, and
  only the next byte 0 starts a packet. The rest of a packet that began before
  the release is neither forwarded nor answered.

======================
5. Regions and Enables
======================

The clock regions, their gates and the times at which they run are listed
below.

=========  ==============  ===============  =========================================================  ===================
Region     Gate            Enable register  Units                                                      Clock runs
=========  ==============  ===============  =========================================================  ===================
front      u_cg_front      en_front_q       u_ingress, u_fir, u_fft                                    RUN, DRAINING, HOLD
spectral   u_cg_spectral   en_spectral_q    u_reorder, u_pair, u_combiner                              RUN, DRAINING, HOLD
tracking   u_cg_tracking   en_tracking_q    u_xspec                                                    INTEGRATE and FIT
estimator  u_cg_estimator  en_estimator_q   u_estimator                                                FIT
always-on  none (clk_aon)                   u_regs, u_power, port and enable registers, synchronisers  always
=========  ==============  ===============  =========================================================  ===================

The enable registers sit in sbs_top on clk_aon, reset to 0, and load the enable
requests of u_power. Each enable thus reaches its gate one cycle after it is
requested. The enables change in the cycle before a frame boundary of the
always-on tracker, and a region starts or stops between frames. The one
exception is the exit from STANDBY, where front and spectral open at once. The
tracking and estimator enables may open up to one frame early and close up to
one frame late. The estimator is started only while its clock runs, and the
cross-spectrum banks are read only while the tracking clock runs. A region
stops only after its last frame has drained and its outputs are idle (valid
low). A one-cycle pulse that a gated region sends to clk_aon (a bad frame, a
load applied, an integration or a fit ended) stays high when its clock stops,
so u_regs and u_power take it only in the cycle after an edge of that
region's clock, and it counts once.

Of the about 5,600 registers, about 600 are on clk_aon or in the ring domain,
so about 89% sit behind a clock gate, against the 85% required. Release 2.0
has 8,354 registers, of which 7,880 (94.3%) sit behind a clock gate (run
final-23, spare registers left out).

==================
6. Operating Modes
==================

6.1 Power States
----------------

The MODE register requests STANDBY (0, the reset value), RUN (1) or HOLD (2,
and 3 is taken as HOLD). u_power reports its state in STATUS as STANDBY, RUN,
DRAINING or HOLD. It acts on MODE only in STANDBY, RUN and HOLD, and a write of
the current mode has no effect. The transitions are listed below.

========  =======  ===========================================================================================================================
From      MODE     Sequence
========  =======  ===========================================================================================================================
STANDBY   RUN      front and spectral enables rise at once, state RUN
STANDBY   HOLD     front and spectral enables rise at once, state HOLD, tables accessible once the clocks run
RUN       HOLD     RUN until the next frame boundary, where accept falls, then DRAINING, then HOLD
RUN       STANDBY  RUN until the next frame boundary, where accept falls, then DRAINING until the enables fall before a boundary, then STANDBY
HOLD      RUN      state RUN
HOLD      STANDBY  HOLD until the enables fall before the next boundary, then STANDBY
DRAINING  any      after the drain, RUN or HOLD as MODE requests, or STANDBY once the enables fall
========  =======  ===========================================================================================================================

The drain lasts a fixed number of cycles (DRAIN_CYCLES, 800, at least the
latency from the sample port to the spectrum port) after accept falls, and the
spectrum outputs are then idle. The move to STANDBY also waits until no delay
load is pending. Software and the testbench wait for the state in STATUS rather
than count cycles.

6.2 Acceptance
--------------

accept is high in RUN from the first frame boundary after the state became RUN,
and the slot at that boundary is the first accepted. It falls at the first
frame boundary after MODE requests another mode, where the state leaves RUN, so
the last accepted frame is whole. MODE is taken at that boundary, so a write of
RUN before it keeps RUN.

6.3 Table Access
----------------

Access to the tables follows the state that u_power reports, not the MODE
register, because the pipeline keeps reading for the drain time after a mode
write. An access that is refused returns BUSY and has no effect. The rules are
listed below.

========  =======================================================  ==========
State     Coefficient table                                        Gain table
========  =======================================================  ==========
STANDBY   BUSY                                                     BUSY
RUN       performed, at most two cycles behind the loader's reads  BUSY
DRAINING  BUSY                                                     BUSY
HOLD      performed, at most two cycles behind the loader's reads  performed
========  =======================================================  ==========

In HOLD, access is refused as soon as MODE requests another mode, and an access
granted before that completes before any clock stops.

6.4 Start-Up
------------

After any clk_smp reset the block is brought up in this order:

1. Write MODE = HOLD and wait until STATUS shows HOLD.
2. Write the coefficient table (128 half-words) and the gain table (256 words).
3. Write DELAY, LOOP_CTRL with the loop open, INT_FRAMES, WAIT_FRAMES and
   THRESHOLD as needed. A DELAY write loads its step from the table.
4. Write MODE = RUN. Samples are accepted from the next frame boundary.
5. Close the loop in LOOP_CTRL once a calibration signal (section 8) is
   present.

6.5 Test Modes
--------------

Sign-off uses two modes set by pins. In func, test_mode and scan_en are 0. In
shift, both are 1, clk_scan drives the roots of clk_smp and clk_ring through
the multiplexers, all clock gates are open through SCE, and the resets come
straight from their pins. The registers form 8 chains of about 700 registers (about 1,043 in release
2.0, spare registers left out),
from scan_in[i] to scan_out[i]. A chain stays within one clock tree or crosses
it through a lock-up latch, and no chain ends on the first stage of a
synchroniser. scan_out is tied to 0 in the RTL until scan insertion.

================
7. Tracking Loop
================

With LOOP_CTRL.closed = 1 and the state in RUN, u_power runs an integration
and a fit side by side: while u_estimator reads the bank completed last, the
next integration writes the other bank. STATUS bits 5:4 show one phase, LOAD
before FIT and FIT before INTEGRATE.

=========  ====  ====================================================================================================  ==========================================================================================
Phase      Code  Work                                                                                                  Ends
=========  ====  ====================================================================================================  ==========================================================================================
INTEGRATE  1     u_xspec admits good frames of the current epoch into one bank, and no FIT runs                        M-th admitted frame written back, then FIT
FIT        2     u_estimator reads the bank completed last; the next integration may run, or wait complete, beside it  LOAD if the fit loads; else INTEGRATE while that integration runs, or the next FIT at once
LOAD       3     u_fir loads the new delay                                                                             load applied at a frame start, then WAIT
WAIT       0     no work, only after a LOAD                                                                            WAIT_FRAMES frame boundaries, then INTEGRATE
=========  ====  ====================================================================================================  ==========================================================================================

Code 0 also means idle, when the loop is open or the state is not RUN. M is
INT_FRAMES (1 to 1,024, 0 meaning 1,024). An integration starts at a frame
boundary of the always-on tracker at which no DELAY load is pending, requested
or in progress: at the first such boundary after the loop closes, at the
boundary at which a FIT's estimator starts (the integration beside that
FIT), or after a LOAD and its WAIT. None starts between the end of an
integration and the start of the estimator that reads it. An integration
counts admitted frames only, so frames that left the FIR before a load never
enter an estimate, and its first frame is admitted after its boundary. A new
epoch reaches u_xspec about 2.2 frames after its load. The estimator reads
the completed bank only after its last write-back.

A FIT that loads drops the integration beside it, running or completed, since
its frames left the FIR before the load. The integration after the LOAD and
its WAIT writes that bank again from its first frame. WAIT_FRAMES applies only
after a LOAD: a round without a load has no WAIT, and the next FIT starts once
the estimator has ended and the integration beside it has completed.

With INT_FRAMES = 1, WAIT_FRAMES = 0, a steady stream and no load, the
integration beside a FIT starts with its estimator and is written back about
300 cycles later, and the next estimator starts at the first frame boundary
after the previous fit ends: 4,608 cycles (18 frames) after the previous
estimator started, with STATUS at FIT throughout. Each fit then takes the
first frame admitted after the previous fit's estimator started. With larger
INT_FRAMES the next estimator starts at the first boundary at which both the
previous fit and the integration are done.

INT_FRAMES is taken at the frame boundary at which an integration starts
(where STATUS changes to INTEGRATE or, beside a FIT, where that FIT's
estimator starts), so a write during an integration applies from the next
one. WAIT_FRAMES is taken at the start of each WAIT, and DELAY_WINDOW when the
FIT's estimator starts. THRESHOLD is read when the FIT has summed its weight,
and LOOP_SHIFT when it forms the correction, about 4,500 cycles after the
estimator starts, so a write during a FIT can still reach that FIT. They
should be written while the loop is open.

STATUS shows FIT from the cycle after the last write-back of an integration
that no FIT precedes, and stays at FIT where the integration completes beside
a FIT. The estimator starts 3 to 258 cycles after the later of the first
cycle of FIT in STATUS and the end of the previous fit, at the next frame
boundary at which the estimator clock runs (211 cycles after STATUS first
shows FIT in a steady stream). A fit of low weight stores its result and ends
4,468 cycles after the estimator starts, and a passing fit 4,504 cycles after
it. For a FIT that neither follows nor precedes another at once, STATUS
therefore shows FIT for 4,471 to 4,726 cycles for a fit of low weight and
for 4,507 to 4,762 cycles for a passing fit (4,679 and 4,715 in a steady
stream).

With LOOP_SHIFT = 0 a fit corrects the whole measured error in one load, since
a lag of tau samples gives a correction of 64 tau steps. Each further step of
LOOP_SHIFT halves the fraction corrected.

The loop stops when LOOP_CTRL.closed is cleared or the state leaves RUN. The
integration and WAIT then end at once: a partial integration is dropped, and
so is a completed one that still waits for the estimator. A FIT that has
begun always completes, also when its estimator has not started yet, and
updates LOOP_WEIGHT, LOOP_MEAN and STATUS bits 2 and 6. It loads nothing if
the loop stopped at any time after the FIT began, even when the loop runs
again before the FIT ends. A load already handed to u_fir is applied. When
the loop is open the delay comes from the DELAY register, and each DELAY write
loads it at the next frame start of the FIR. A closed loop starts with an
integration once any pending load has been applied, beside a FIT that began
before the loop stopped where one still runs.

7.1 Delay Window
----------------

The delay estimate is unambiguous only for lags under 64 samples, and with
LOOP_SHIFT = 0 one fit can move the Q delay across its whole range. A fit over
an integration disturbed by interference, or over a weak calibration signal,
can therefore throw the delay far from its calibrated value. Release 1.2 adds
DELAY_WINDOW, which confines the loop's loads to a window around the
calibrated delay. The window is normally set a few samples either side of the
delay that an open-loop calibration found. The outcome of each case is listed
below.

==============================================  ===========================================================================
Case                                            Outcome
==============================================  ===========================================================================
lower <= target <= upper                        target is loaded, STATUS bit 6 unchanged
lower <= upper, target outside the window       the bound nearer to target is loaded, STATUS bit 6 set, the load counts in LOAD_COUNT
lower > upper, fit passes THRESHOLD             nothing is loaded, STATUS bit 6 set, LOOP_MEAN updated, no LOAD or WAIT follows
fit with low weight                             nothing is loaded, window not compared, STATUS bit 6 unchanged
DELAY_WINDOW written during a FIT               the FIT uses the window taken when its estimator starts, the next FIT the new one
loop opened during a FIT that is limited        the FIT completes, sets STATUS bit 6 and loads nothing
DELAY written with the loop open                loaded as written, even outside the window
delay outside the window when the loop closes   each later load is clamped, and a target inside the window is loaded as it is
reset of the clk_smp domain                     window returns to 0 and 1,023, STATUS bit 6 cleared
==============================================  ===========================================================================

STATUS bit 6 is sticky and is cleared by writing 1 to it. It is set in the
clk_smp cycle in which the FIT ends (where the loop phase leaves FIT, unless
the next FIT follows at once), one cycle after LOOP_MEAN
and STATUS bit 2 are updated, and a fit that sets it in the same cycle as a
clearing write leaves it set. The window applies only to loads from the
estimator. The fit compares target with the window, not the delay in effect,
so a window that does not contain the current delay limits a load only when
target also lies outside it.

=====================
8. Calibration Signal
=====================

The loop measures the change of the I/Q phase from bin to bin, and it needs
signal in many consecutive bins, each bin dominated by one sideband. An
isolated tone cannot measure the delay. All the bins it reaches carry the same
sinusoid and share one I/Q phase, and the phase slope is zero. A tone at a bin
centre reaches only its own bin. The weight then stays below THRESHOLD and no
delay is loaded. An off-centre tone leaks into its neighbours with a common
phase, and the loop loads a zero correction while the delay error stays.

The calibration signal is therefore broadband single-sideband noise, or a comb
of tones centred in many consecutive bins, in either sideband. Because the
phase difference is doubled, bins dominated by the USB and bins dominated by
the LSB both contribute, but a bin with equal power in both sidebands carries
no information. Each adjacent pair of bins adds the smaller of the two
magnitudes to the weight. The level must keep SW above THRESHOLD over the
integration.

=================
9. Timing Budgets
=================

9.1 Conditions
--------------

clk_smp has a period of 7.142 ns. Sign-off is at slow_1p08V_125C and
fast_1p32V_m40C, and typ_1p20V_25C is used for power. Derates are 5% early and
late on cells and nets, with common-path pessimism removal on the clock tree.
The port budgets are listed in marseille-sbs Interface, section 2, and count
from the mean clock arrival at the port registers.

9.2 Ports
---------

The time left for the path between each port and its register at the slow
corner is derived below, with about 0.3 ns for the setup of a register or 0.6
ns for its clock to output.

===================  ========  ======  ===========  ============
Ports                Period    Budget  Uncertainty  Left
===================  ========  ======  ===========  ============
sample_* in          7.142 ns  2.5 ns  0.2 ns       about 4.1 ns
spec_* out           7.142 ns  2.9 ns  0.2 ns       about 3.4 ns
ring_in_* in         50 ns     22 ns   1.5 ns       about 26 ns
ring_out_* out       50 ns     25 ns   1.5 ns       about 23 ns
scan_in, scan_en in  40 ns     10 ns   1.0 ns       about 29 ns
scan_out out         40 ns     10 ns   1.0 ns       about 28 ns
===================  ========  ======  ===========  ============

The 60 port registers of the sample and spectrum buses sit at the north edge on
the always-on tap, where their clock arrivals stay within 0.2 ns of each other.
scan_en also reaches the SCE pins of all gates and scan registers within its 29
ns.

9.3 Clock Insertion and Skew
----------------------------

The targets at the slow corner are an insertion delay of 2.7 ns from the pin to
all registers and SRAMs, and a skew of 0.5 ns across all four regions and the
always-on tap. The budget of the longest branch, to the tracking gate (up to
release 1.2 at the east mouth of the cross-spectrum channel) with about 1.1 mm
of trunk and 0.8 mm of leaf wire, is shown below. Figures include the 5% late derate.

==========================================================  =======
Segment                                                     Delay
==========================================================  =======
pin buffer and scan multiplexer                             0.37 ns
trunk to the farthest gate (about 1.1 mm)                   0.85 ns
regional gate                                               0.32 ns
leaf tree (fanout 8 at most, 3 to 5 levels, with its wire)  1.10 ns
total                                                       2.64 ns
==========================================================  =======

The branch leaves 0.06 ns against 2.7 ns. This margin is thin, so the trunk is
measured on the placed database of the trial netlist before the full pass. The
levers are wider trunk wires, stronger buffers and shorter leaf trees, and the
2.7 ns target stands. The flow builds each leaf tree below its tap and then
balances the five branches so that all sinks, the always-on ones included,
arrive within the skew target.

9.4 Enable Paths
----------------

An enable register sits on the always-on leaf tree beside its gate. Its clock
arrives at about 2.6 ns and the gate's clock at about 1.5 ns, which leaves
about 4.8 ns of setup slack on the short path to the gate. Hold is met because
the launch comes later than the gate's edge. No register is exempt from the
skew target.

9.5 SRAM Reads
--------------

Read data arrives 5.15 to 5.39 ns after the clock at the slow corner, by the
PDK's Liberty. With the 5% late derate the worst arrival is 5.66 ns. Taking off
the 0.2 ns of uncertainty and about 0.3 ns of setup for a scan register leaves
about 1.0 ns of the 7.142 ns period for the wire from DOUT and the local skew.
This is why each DOUT register is placed at its pin. Input hold at the macros
is 0.85 to 1.05 ns at the slow corner, so hold buffers (one delay cell a pin)
are expected on address and data.

9.6 Data Paths
--------------

The paths expected to bind at the slow corner are the SRAM reads, the twiddle
multipliers (up to 17 x 12 bits, in two pipeline stages), the combiner's
16 x 16 complex multiplier, the 32-bit accumulator add and the path of about
0.7 mm from u_combiner to the spectrum port registers, which is pipelined.
Placed timing at the slow corner, with scan registers, clock gates, OCV and
uncertainty in, must come within about 5% of the period before the flow goes
on.

=============
10. Floorplan
=============

10.1 Outline
------------

The outline is a 1.5:1 rectangle with its long side north. It is sized so that
cells and macros fill 54% of the core at the start of placement, with scan
registers in and before buffering and the clock tree. The derivation is shown
below.

======================================  ======================
Item                                    Area
======================================  ======================
macros                                  481,580 um2
about 5,600 scan registers at 63.5 um2  355,600 um2
other cells                             275,000 um2
cells and macros                        1,112,180 um2
core at 54%                             2.06 mm2
core at 1.5:1                           about 1,760 x 1,170 um
======================================  ======================

The outline is recomputed from each synthesis by the floorplan generator and
is fixed at RTL freeze. The first synthesis at TAPS = 6 gave 60,270 cells
with 8,275 flip-flops (counted at the scan flop's area and with one tie cell
for each flip-flop without a reset), so the derivation became the following.

======================================  ======================
Item                                    Area
======================================  ======================
macros                                  481,582 um2
cells, scan registers included          1,061,598 um2
core at 54%                             2,858,391 um2
core at 1.5:1                           2,077.44 x 1,375.92 um
die, with a 10.2 um margin              2,097.90 x 1,398.60 um
======================================  ======================

The outline was frozen with release 1.0 and is kept since, so that the pins
and pin order stay those of the first tape-out. The floorplan generator now
takes the 364 rows of that core as given. The synthesis of release 2.0 (60,470
logic cells, run base-23) fills it to 54.2% at the start of placement.

10.2 Macros
-----------

Each macro has all of its pins on one long edge in Metal2 and blocks Metal1 to
Metal4. Metal5 is horizontal, so a macro stops all vertical signal routing over
it. Macros are therefore placed R0 or MX only, with their pin edge facing their
own logic (R0 puts the pins on the south edge). Each macro is flush with a die
edge or stacked against an edge in a facing pair whose shared channel holds
that pair's logic. No macro row crosses the core, and the north pin span stays
free of macros. The floorplan follows the data flow in a U, down the west half
and back up the east. Coordinates are approximate, in core um.

===============================================  ===========================================================================================================================================================
Area                                             Contents
===============================================  ===========================================================================================================================================================
north-west corner, x 0 to 784, y 1,045 to 1,376  coefficient table (R0, flush north) with u_fir and the coefficient loader below it; stage-1 delay (R0, flush west) 130 um lower, FFT stage 1 below its pins
north, west of the middle                        sample_* pins and port registers, u_ingress and u_fir below
north, middle (x about 1,040)                    clk_smp, clk_scan and rst_smp_n pins, trunk root, u_regs, u_power
north, east of the middle                        spec_* pins and port registers
west half, below the stage-1 delay               FFT stages 2 to 8 flowing south (front)
south-west and south centre, x 0 to 1,609        cross-spectrum banks side by side (MX, flush south, 40 um apart), pins up to u_xspec directly above them and u_estimator above u_xspec, tracking gate above the gap
south-east, x 1,661 to 2,077, y 0 to 340         reorder banks as a facing pair, reorder logic and u_pair in the channel, open to the west
between the cross-spectrum and reorder banks     52 um notch below the reorder channel's mouth, spectral gate above it
east edge, y about 360 to 480                    gain table (MX, flush east), u_combiner above it, output pipeline north to the spec_* port registers
centre                                           u_estimator, u_ring beside u_regs
west edge, y 500 to 800                          ring input, reset and scan input pins
east edge, y 600 to 800                          ring output and scan output pins, clear of all macros
===============================================  ===========================================================================================================================================================

The north-west corner was first a facing pair, the stage-1 delay flush north
over the coefficient table, with FFT stage 1 and the coefficient loader in the
channel. Since a macro blocks every vertical signal layer, the FFT's nets
between that channel and stages 2 to 8 below had to pass round the table's east
end (up to 900 um), and setup missed by 5.754 ns (run route-2). The table now
lies flush north with u_fir under its pins, and the stage-1 delay flush west
130 um lower, its pins facing FFT stage 1 below it. Only the FIR's output to
FFT stage 1 passes round the delay's east end. The
reorder tower is 337.56 um high and its two macros take 2 x 118.78 um, which
leaves 100 um. At the average of 19 um2 a placed instance (630,600 um2 over
33,000), the reorder channel (417 x 100 um) would be 68% full with u_reorder
and u_pair, so it opens west onto the core above the cross-spectrum banks.

Up to release 1.2 the cross-spectrum banks also formed a facing pair, south
of centre. Their channel held the bank logic, while u_xspec's other logic
and u_estimator sat above bank 1, so the bank's completion flag and the
estimator's read data ran round the bank's east end (about 950 um of route
for a 190 to 300 um span, runs corr-1 and route-5), and sign-off read the
routed base 0.94 ns short of setup there. Since release 2.0 both banks lie
flush south from the west edge with their pins up. Every bank pin then faces
the open core, u_xspec sits in one area along the pin rows, and u_estimator
above it, between the banks and u_regs. Bit k of the two banks lies 824 um
apart, so each data bit's read multiplexer and write fan-out span that
distance within one cycle.

The north edge carries 63 pins, which fit east of the coefficient table with the
18 sample pins between x 784 and the middle. The west edge carries 21 pins and
the east edge 17. The pin order on each edge is given in marseille-sbs
Interface, section 8.

10.3 Regions
------------

Each clock region is placed as a contiguous area so that its leaf tree stays
local. Each gate is placed where its leaf tree is shortest, not at the centroid
of its region. The tracking gate sits 20 um above the gap between the two
cross-spectrum banks and the spectral gate between the south towers and the
gain table. The
always-on tap's leaf tree clocks u_regs, u_power, the reset synchronisers, the
60 port registers at the north edge and the four enable registers, each placed
beside its gate.

10.4 Power Grid
---------------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, with Metal5 straps across the Metal4 supply pins (VDD!, VDDARRAY! and
VSS!) of each SRAM. The Metal5 straps over the rows are 1.6 um wide at a
75.6 um pitch, each centred on a rail of its own net, and join TopMetal1 only;
the rails are fed by their own stacks to TopMetal1. Signals use Metal2 to
Metal5, the top signal layer of the specification (route-3, which allowed
TopMetal1 for signals, broke that limit with 134 nets and is superseded).
Clock nets use Metal4 and Metal5 only. The supply pins of the block
are on TopMetal1, and TopMetal2 is left to the chip. Static IR drop is at most
3% per rail, computed with feed points only where the chip's TopMetal2 straps
cross the block's TopMetal1 straps, at the pitch stated in marseille-sbs
Interface, section 8.

===============
11. Spare Cells
===============

The block carries spare cells for changes after tape-out that alter the metal
layers only. The cells are grouped in islands on a regular grid over the core.
Every island contains the same 15 gates with its own tie cells, and one spare
register for each clock region that holds a fair share of the registers
around it.
The islands are created after global placement, once the scan chains are
stitched, and are legalised with the rest of the design in detailed placement.

11.1 Island Contents
--------------------

The mix follows the cells added by the ECO of release 1.2, which used 2,035
cells of the masters counted below and a few single cells of others. Cells of
like function are grouped, and each group receives about its share of the
patch. Two drive strengths of inverter and of buffer are kept. The island also
carries one multiplexer and at least one register, although the patch used
few of them, because a change that adds state or a hold path needs them. The groups and the
island's cells are listed below.

==================================================  ===========  ===========  ========================  ============
Group                                               Patch cells  Patch share  Island cells              Island share
==================================================  ===========  ===========  ========================  ============
NAND2 (nand2_1, nand2_2, nand2b_1)                  445          21.9%        3 nand2_1                 18.8%
NOR2 (nor2_1, nor2_2, nor2b_1)                      326          16.0%        2 nor2_1                  12.5%
AND-OR-invert (a21oi, o21ai, a22oi, a221oi, a21o)   300          14.7%        1 a21oi_1, 1 o21ai_1      12.5%
buffers (buf_1 to buf_16)                           268          13.2%        1 buf_2, 1 buf_8          12.5%
inverters (inv_1, inv_2)                            262          12.9%        1 inv_1, 1 inv_2          12.5%
XOR and XNOR                                        203          10.0%        1 xor2_1, 1 xnor2_1       12.5%
NAND3, NAND4, NOR3, NOR4                            150          7.4%         1 nand3_1                 6.2%
registers (dfrbpq_1)                                64           3.1%         1 to 3 sdfrbpq_1          6.2%
mux2_1, and2_1                                      17           0.8%         1 mux2_1                  6.2%
total                                               2,035        100%         16 to 18                  100%
==================================================  ===========  ===========  ========================  ============

The island shares are those of an island with one register. Every master
carries the sg13g2\_ prefix. The 16 cells take 219.5 um2, each further
register 63.5 um2, and the six tie cells of section 11.4 another 43.5 um2.

Every spare instance is named after its island and its master without the
prefix, as given below. The island name gives the tile's column and row,
counted from the south-west corner.

==============  ===============================  ======================
Object          Name                             Example
==============  ===============================  ======================
spare cell      spare_<island>_<master>_<n>      spare_c3r1_nand2_1_2
low tie cell    spare_<island>_tielo_<n>         spare_c3r1_tielo_4
high tie cell   spare_<island>_tiehi_<n>         spare_c3r1_tiehi_0
low tie net     spare_<island>_low_<n>           spare_c3r1_low_4
high tie net    spare_<island>_high_<n>          spare_c3r1_high_0
==============  ===============================  ======================

11.2 Island Pitch
-----------------

The pitch is set by the wire that a change may add. A change that takes a
spare routes a signal from its present net to the island and back, so the
added wire is two legs of equal length in series on one path. Both legs
together are allowed 10% of the clk_smp period at the slow corner. Each leg is
driven by a nand2_1, the most common cell of the patch, at its slower
(falling) edge, and is routed on Metal2 and Metal3. The values are listed
below.

=======================  ============  ===============================================================
Quantity                 Value         Source
=======================  ============  ===============================================================
clk_smp period           7.142 ns      section 9.1
budget per leg           0.357 ns      5% of the period
drive resistance R       6.77 kOhm     nand2_1 fall delay against load, 0.0234 to 0.18 pF, 0.0966 ns
                                       input slew, slow_1p08V_125C
wire resistance r        2.04 Ohm/um   mean of Metal2 (2.54) and Metal3 (1.54), platform layer RC
wire capacitance c       0.176 fF/um   mean of Metal2 (0.169) and Metal3 (0.183), platform layer RC
load C                   2.8 fF        nand2_1 input pin
=======================  ============  ===============================================================

The delay of a leg of length L is that of the driver into the wire, plus the
distributed delay of the wire and of its resistance into the load.

::

   t = R c L + r c L^2 / 2 + r L C

With t = 0.357 ns the leg reaches L = 286 um, of which the three terms take
0.341 ns, 0.015 ns and 0.002 ns. The RC fitted to sign-off's slow extraction is
lower on both layers, so this reach is conservative.

The reach is a Manhattan distance, as routed. On a square grid of pitch p the
point farthest from every grid point is the centre of a grid square, at p/2 +
p/2 = p, so the pitch may equal the reach. The core (2,077.44 x 1,375.92 um) is
divided into the fewest columns and rows whose tiles are no longer than the
reach, which gives 8 columns and 5 rows of tiles of 259.7 x 275.2 um. The
island point lies at the centre of each tile, and no core point lies farther
than 267.4 um from the nearest one.

11.3 Island Count
-----------------

The registers of each tile are counted by region, following the clock through
the fine-grain gates to the regional gate or to the clk_smp root multiplexer.
Registers of the clk_ring domain are not counted, and a tile without registers
gets no island. The island gets a spare register for the region with the most
registers in its tile, and one more for each other region with at least 15% of
them, so that the small regions get registers in the tiles where the large
ones lead. An island point that falls under an SRAM or its 10 um halo moves to
the nearest clear point of its own tile. The cells take the free sites nearest
the island point, first in the gaps left by global placement within 40 um and
then over movable cells, and they keep 10 um from the core edge.

The counts follow the placement of each build. The placement of release 2.0
(run final-23) has 40 islands and the spare registers listed below.

=========  ===============
Region     Spare registers
=========  ===============
front      31
spectral   12
tracking   9
estimator  6
always-on  3
total      61
=========  ===============

The 40 islands hold 661 spare cells (600 gates and 61 registers), 1.04% of
the 63,691 placed cells at placement, tie cells excluded, with 240 tie
cells. With their tie cells they take 11,857 um2, 0.41% of the core. Every
placed cell of final-23 lies within 281 um of an island point (Manhattan
distance from the cell's centre; the farthest is a tie cell at the gain
table's east end, 280.3 um away).

11.4 Tie-Off
------------

Every input of a spare is tied. RESET_B of the spare register is tied high,
and every other input, D, SCD and SCE included, is tied low. Each island has
its own tie cells, and no tie cell drives more than 8 inputs, the fanout limit
of the PDK's cell library. An island with one register has 33 low inputs on five
sg13g2_tielo cells and one high input on one sg13g2_tiehi. Outputs are left unconnected.

Spare cells, tie cells and tie nets are marked dont_touch, so that repair
neither sizes, buffers nor removes them. The supplies of every spare are
connected before the mark is set.

11.5 Clocking
-------------

The CLK pin of each spare register is connected to the clock net of its
region before the clock tree is built. This is the output of the
regional gate, or clk_aon in the always-on area. The tree builder then hangs
the register on a leaf of that region's tree, and a change that uses it needs
no new clock branch. Because the tree builder cannot reconnect a dont_touch
register, the spare register is marked dont_touch only after the tree is
built, once its CLK net is checked to be driven by a buffer of its region's
tree. The tree builder hangs a few sinks on nets of its upper levels beside
their buffers, and such a net counts as a leaf, since the register still
needs no branch of its own.

A spare register runs whenever its region's clock runs and sits below no
fine-grain gate. A change that needs a fine-grain enable holds the register
through the island's multiplexer. All five regions carry clk_smp with balanced
insertion delay, so a change may also take a register of another region whose
clock runs whenever the change needs it. The clk_ring domain has no spare register.

11.6 Scan
---------

Spare registers stay off the scan chains. A spare inside a chain would have to
be cut out of it by the change that takes it into use, which would alter the
chain lengths and the scan patterns of the first tape-out. Off the chains, a
change leaves the 8 chains and their patterns as they are. With SCE tied low a
spare register always loads D. Note that a spare register taken into use is
not covered by scan.

11.7 Metal-Only Changes
-----------------------

A change may use any spare cell of any island, a spare register as described
in section 11.5, and the tie cells. To use an input, its branch of the tie net
is cut and the input is joined to the new net. Inputs left unused stay tied,
and an output stays open until it is used.

The spare pins lie on Metal1, so a change may alter Metal1 and every layer
above it, Via1 up to TopMetal2. New signal wires keep to Metal2 to Metal5 like
the rest of the block (section 10.4). The base layers (Activ, GatPoly, Cont and
the implant and well layers) are not changed.
