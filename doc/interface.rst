.. ============================================================================
.. interface.rst  ports, registers and register ring of sbs_top
.. ============================================================================

#######################
marseille-sbs Interface
#######################

sbs_top has three clock domains at its ports. The sample and spectrum buses run
on clk_smp, the register ring on clk_ring and the scan ports on clk_scan. All
registers of the block are reached through the ring, one access at a time. The
arithmetic behind the ports is specified in marseille-sbs Block Specification.

========
1. Ports
========

The ports of sbs_top are listed below. The column In reset gives the value of
an output while its domain is in reset.

===============  ===  ====  ========  ========  ===========================================================================
Port             Dir  Bits  Clock     In reset  Function
===============  ===  ====  ========  ========  ===========================================================================
clk_smp          in   1                         sample clock, 140 MHz
rst_smp_n        in   1     async               reset of the clk_smp domain, active low
sample_i         in   8     clk_smp             I sample, two's complement
sample_q         in   8     clk_smp             Q sample, two's complement
sample_valid     in   1     clk_smp             sample present
sample_sync      in   1     clk_smp             first sample of a frame, counted only with sample_valid
spec_re          out  16    clk_smp   0         real part of the bin, two's complement
spec_im          out  16    clk_smp   0         imaginary part of the bin, two's complement
spec_bin         out  7     clk_smp   0         bin number k, 0 to 127
spec_sideband    out  1     clk_smp   0         0 for USB, 1 for LSB
spec_valid       out  1     clk_smp   0         bin present
spec_frame       out  1     clk_smp   0         first bin of a frame (USB of bin 0)
clk_ring         in   1                         ring clock, 20 MHz, asynchronous to clk_smp
rst_ring_n       in   1     async               reset of the clk_ring domain, active low
ring_in_data     in   8     clk_ring            ring byte from the previous node
ring_in_strobe   in   1     clk_ring            ring byte present
ring_out_data    out  8     clk_ring  0         ring byte to the next node
ring_out_strobe  out  1     clk_ring  0         ring byte present
clk_scan         in   1                         scan shift clock, 25 MHz
test_mode        in   1     static              1 selects clk_scan at both clock roots and bypasses the reset synchronisers
scan_en          in   1     clk_scan            1 shifts the chains and opens all clock gates
scan_in          in   8     clk_scan            chain inputs
scan_out         out  8     clk_scan            chain outputs, 0 in the RTL before scan insertion
===============  ===  ====  ========  ========  ===========================================================================

In functional operation test_mode and scan_en are held at 0.

==============
2. Port Timing
==============

The timing budgets of the ports are listed below. Delays are given as minimum
and maximum and count from the mean clock arrival at the port registers. Each
input is driven by sg13g2_buf_4.

================  ========  ===========  ============  =================
Ports             Clock     Input delay  Output delay  Load
================  ========  ===========  ============  =================
sample_*          clk_smp   0 to 2.5 ns                20 fF
spec_*            clk_smp                0 to 2.9 ns   20 fF
ring_in_*         clk_ring  0 to 22 ns                 20 fF
ring_out_*        clk_ring               0 to 25 ns    50 fF (next node)
scan_in, scan_en  clk_scan  0 to 10 ns                 20 fF
scan_out          clk_scan               0 to 10 ns    20 fF
================  ========  ===========  ============  =================

The scan budgets apply in the shift mode. rst_smp_n and rst_ring_n are
asynchronous and are released through the reset synchronisers. test_mode is
static in each mode.

==============
3. Sample Port
==============

sample_i, sample_q, sample_valid and sample_sync are sampled at the rising edge
of clk_smp. The port accepts slots only in RUN, from the first frame boundary
after RUN is entered until the first frame boundary after it is left. Frame
boundaries are taken at the port. A slot with sample_sync = 1 and
sample_valid = 1 is a boundary, and so is the slot 256 slots after the previous
boundary. Outside that window, and while rst_smp_n holds the domain in reset,
slots are ignored. sample_i and sample_q are ignored when sample_valid is 0.

The source marks the first sample of each frame with sample_sync = 1 and
sample_valid = 1, 256 slots after the previous one. A sync at any other
distance restarts the frame and makes both the frame it cuts and the frame
before it bad. A slot with sample_valid = 0 makes bad each frame that one of
its FIR windows reaches. Because Q is delayed by up to 15 slots and the FIR
spans TAPS slots, a hole near the end of a frame can spoil the next frame as
well. Bad frames produce no spectrum. Valid samples can be presented in each
cycle.

================
4. Spectrum Port
================

A good frame leaves as 256 bins in 256 consecutive cycles in the order USB[0],
LSB[0], USB[1], LSB[1], ... LSB[127]. spec_valid is 1 for each of them,
spec_frame is 1 with USB[0] only, spec_bin gives k and spec_sideband the
sideband. Consecutive good frames follow each other without a gap, and a bad
frame leaves a gap of 256 cycles. Frames leave in input order, with a fixed
latency. All spectrum outputs are 0 whenever spec_valid is 0.

===============
5. Register Map
===============

Registers have a 16-bit word address and 32-bit data. They are listed below.

================  ============  ============  ==========  ===============================================================
Address           Name          Access        Reset       Content
================  ============  ============  ==========  ===============================================================
0x0000            ID            RO            0x53425331  block identifier
0x0001            MODE          RW            0           [1:0] requested mode, 0 STANDBY, 1 RUN, 2 HOLD, 3 taken as HOLD
0x0002            STATUS        RO, W1C       0           fields below
0x0003            LOOP_CTRL     RW            0           [0] loop closed, [6:4] LOOP_SHIFT
0x0004            DELAY         RW            512         [9:0] Q delay in 1/64 sample, reads back the delay in effect
0x0005            INT_FRAMES    RW            1           [9:0] frames per integration M, 0 means 1,024
0x0006            WAIT_FRAMES   RW            0           [7:0] frame boundaries to wait after a load
0x0007            THRESHOLD     RW            0x00001000  [31:0] least summed weight for a load
0x0008            BAD_FRAMES    RO, W clears  0           [15:0] bad frames, saturating at 0xFFFF
0x0009            LOOP_MEAN     RO            0           [15:0] mean of the last fit that passed THRESHOLD, signed
0x000A            LOOP_WEIGHT   RO            0           [31:0] SW of the last fit, saturated to 32 bits
0x000B            LOAD_COUNT    RO            0           [15:0] delay loads applied, wrapping
0x000C            DELAY_WINDOW  RW            0x03FF0000  [9:0] lower bound, [25:16] upper bound of closed-loop loads
0x1000 to 0x107F  COEF          RW            undefined   coefficient table, half-words
0x2000 to 0x20FF  GAIN          RW            undefined   sideband gain table
================  ============  ============  ==========  ===============================================================

The fields of STATUS are listed below.

====  ==========  ===========================================================================================================================================
Bits  Field       Meaning
====  ==========  ===========================================================================================================================================
1:0   state       0 STANDBY, 1 RUN, 2 DRAINING, 3 HOLD
2     low weight  1 when the last fit fell below THRESHOLD, 0 after a fit that passed
3     saturated   sticky, set by a clamp in the cross-spectrum sums, cleared by writing 1
5:4   loop phase  0 WAIT or idle, 1 INTEGRATE with no FIT, 2 FIT (also while an integration runs beside it, and between two FITs that follow at once), 3 LOAD
6     window      sticky, set by a fit limited by DELAY_WINDOW, cleared by writing 1
====  ==========  ===========================================================================================================================================

The access rules are as follows:

* Bits not listed read 0, and writes to them are ignored.
* An address outside the map returns BAD_ADDRESS and has no effect, and so does
  a write to ID, LOOP_MEAN, LOOP_WEIGHT or LOAD_COUNT.
* A write to STATUS clears bit 3 if data bit 3 is 1, and bit 6 if data bit 6 is
  1, and ignores the other bits. A write to BAD_FRAMES clears it whatever the
  data.
* DELAY_WINDOW reads back the two fields written, and its other bits read 0.
  Both bounds are unsigned. A lower bound above the upper bound is accepted,
  and a passing fit then loads nothing.
* MODE reads back the two bits written. A written 3 reads 3 and acts as HOLD.
* DELAY reads back the delay in effect, which changes when a load is applied,
  not when the register is written.
* BAD_FRAMES counts every frame marked bad at the FFT input while the front
  clock runs, frames without samples included (in HOLD, or in RUN while the
  source is idle). It is meant to be cleared at the start of a measurement.
* LOOP_WEIGHT and STATUS bit 2 are updated at the end of each fit. LOOP_MEAN is
  updated only by a fit that passed THRESHOLD. LOAD_COUNT counts loads from the
  estimator and from DELAY writes alike.
* COEF address 0x1000 + 2w + h holds table word w (0 to 63), bits 31:0 for
  h = 0 and bits 63:32 for h = 1. Byte t of a word is a coefficient as given in
  marseille-sbs Block Specification, section 2.4.
* GAIN address 0x2000 + 2k + sb holds the gain of bin k for sideband sb (0 USB,
  1 LSB), with G.re in bits 31:16 and G.im in bits 15:0.
* Table accesses are performed or refused with BUSY by the state rules of
  marseille-sbs Block Specification, section 6.3. A refused read returns 0 as
  its data.

================
6. Register Ring
================

6.1 Packets
-----------

The ring is a daisy chain of nodes, driven and read back by a master outside
the block. A packet is 20 consecutive bytes with ring_in_strobe = 1, and
packets are separated by at least one cycle with the strobe low. The bytes are
listed below.

========  ==========================================================================================
Byte      Content
========  ==========================================================================================
0         hop count, the node that receives 0 is addressed, and each node forwards hop - 1 (mod 256)
1         command, bit 0 = 1 for a write and 0 for a read, bits 7:1 sent as 0 and ignored
2, 3      address [15:8], [7:0]
4 to 7    write data, most significant byte first, ignored by a read
8 to 14   gap bytes, sent as 0 and forwarded unchanged
15        status, sent as 0 and filled by the addressed node
16 to 19  read data, most significant byte first, sent as 0 and filled by the addressed node
========  ==========================================================================================

The status codes are listed below. The addressed node returns read data 0 with
any status other than OK and for a write.

====  ===========  ========================================================================================
Code  Name         Meaning
====  ===========  ========================================================================================
0x00               no node was addressed (the value the master sent)
0x01  OK           access performed
0x02  BUSY         table not accessible in the present state, or the node still finishing an earlier access
0x03  NOT_READY    clk_smp domain in reset, or the handshake cut by its reset
0x04  BAD_ADDRESS  address outside the map, or a write to a read-only register
0x05  TIMEOUT      no answer from the clk_smp domain by byte 15
====  ===========  ========================================================================================

6.2 Forwarding
--------------

Each byte and its strobe leave at ring_out two clk_ring cycles after they
arrive at ring_in. A node that is not addressed forwards all bytes unchanged
except byte 0, which it decrements. The addressed node also decrements byte 0
and replaces bytes 15 to 19 with its response in place. A packet cut short
(strobe low before all 20 bytes have arrived) is forwarded as far as it came.
If the request was already raised, the access still completes in the clk_smp
domain and its response is dropped. A burst longer than 20 bytes is outside the
protocol. Its bytes beyond byte 19 start no new packet, because a packet starts
only after a cycle with the strobe low.

6.3 Handshake
-------------

An access crosses into the clk_smp domain through a four-phase handshake:

1. With byte 8 of an addressed packet, if ready (synchronised) is 1 and the
   synchronised acknowledge is 0, u_ring loads its held address, data and
   command registers and raises req. A packet cut short before byte 8 is
   therefore not performed, and one of nine bytes or more is.
2. The clk_smp side sees the synchronised req rise, executes the access once,
   loads its held read data and status registers and raises ack.
3. u_ring sees the synchronised ack, takes the result and drops req.
4. The clk_smp side sees req low and drops ack.
5. u_ring sees ack low and is idle again.

The held registers have no reset and load only while their side is idle. Only
req, ack and ready are reset. ready is a clk_smp register that resets to 0 and
is set once the synchronised req has been seen low after the reset, and no
earlier than 32 clk_smp cycles after it. Those 32 cycles are longer than two
clk_ring periods, so the ring node always sees ready fall before it can raise a
new request. While the clk_smp side is not ready it ignores req.

Byte 15 leaves the addressed node ten clk_ring cycles after byte 7 arrives, and
a handshake takes about 5 clk_ring cycles. If step 3 has not been reached when
byte 15 is sent, the node answers TIMEOUT, completes the handshake in the
background and drops its result. Until it is idle again it answers BUSY to any
addressed packet. A packet cut short after byte 8 also leaves the handshake to
finish in the background. At the rated clocks a later addressed packet is
answered BUSY if its byte 0 arrives at most 5 clk_ring cycles after the cut
packet's byte 8 (6 cycles when the cut access is a table access), and the cut
access no longer makes it BUSY if it arrives later. With clk_smp running at
140 MHz a TIMEOUT occurs only if clk_smp stops.

======================
7. Concurrent Requests
======================

Requests that can meet on one register, table or link are settled as follows.
Because the ring carries one access at a time, two ring accesses do not meet
inside the block.

7.1 Coefficient Table
---------------------

In RUN and HOLD the coefficient loader and the ring share the coefficient
table. The loader's two reads go first and a ring access waits at most two
cycles. A load reads the words as they stand at its read cycles. If the ring
writes a word of the step being loaded while the load is in progress, the order
is free and the load uses either the old or the new value. The next load of
that step uses the new value. Coefficients already applied do not change until
the next load.

7.2 Gain Table
--------------

The combiner reads the gain table in each cycle while frames flow. Ring
accesses are therefore refused with BUSY in RUN and DRAINING. In HOLD the
pipeline has drained and ring accesses are performed. The frames that left
before HOLD were combined with the gains in the table at that time.

7.3 Register Writes and Reads
-----------------------------

Accesses take effect in the order of their packets on the ring. A read after a
write to a RW register returns the written bits, except for DELAY, which
returns the delay in effect. Registers that the block updates return the value
in the clk_smp cycle in which the read is executed.

A saturation in the same cycle as a write of 1 to STATUS bit 3 leaves the bit
set, and so does a limited fit in the same cycle as a write of 1 to STATUS
bit 6. A bad frame in the same cycle as a write to BAD_FRAMES is not counted, and
the count is 0.

7.4 Delay Writes and Loads
--------------------------

When the loop is open, each DELAY write loads its value at the next frame start
of the FIR, even if the value equals the delay in effect. A DELAY write while a
load is pending is kept and loaded at the FIR frame start after the one where
the pending load was applied, and later writes replace the kept value. Only the last is loaded. In STANDBY, where
the front clock is stopped, a DELAY write is kept and loaded once the front
clock runs again. When the loop is closed a DELAY write returns OK and is
ignored. Changes of the loop settings take effect at the points given in
marseille-sbs Block Specification, section 7.

DELAY_WINDOW limits only the estimator's loads. A DELAY write with the loop
open is loaded as written, even outside the window. Once the loop is closed,
each load is clamped to the window, so a fit whose target lies outside it
loads the bound nearer to the target. A DELAY_WINDOW write is accepted at once
and read back. A FIT takes the window when its estimator starts, 3 to 258
cycles after STATUS first shows FIT or, where it follows another FIT at once,
after that FIT ends, so a write after that takes effect at the next FIT. Whether a write executed in the cycle in which the estimator
starts reaches that FIT is free. The cases are listed in marseille-sbs Block
Specification, section 7.1.

7.5 Mode Changes
----------------

A MODE write returns OK at once, and the state changes as given in
marseille-sbs Block Specification, section 6.1. After a write that leaves RUN,
the state stays RUN until the next frame boundary, and the sample port ignores
slots from that boundary on. The frames already accepted are still output, but
a frame whose Q window reaches slots that were not accepted is output as bad
(marseille-sbs Block Specification, sections 2.2 and 2.4). The last frame of a
RUN period is bad when D_int < 8 + C, and the first when D_int > 8 - TAPS/2.
With the reset delay both are bad, and both count in BAD_FRAMES.
Coefficient accesses are performed while STATUS shows RUN, and gain accesses
are refused until it shows HOLD. A MODE write during DRAINING takes effect when
the drain ends. A frame is either accepted whole or not at all, and a mode
change does not cut a frame. A table access follows the state in the clk_smp
cycle in which it is executed. An access that meets the end of a drain is
either refused or performed, and which of the two is free.

7.6 Reset of the clk_smp Domain Alone
-------------------------------------

The effects inside the block are listed in marseille-sbs Block Specification,
section 4. At the ports, the spectrum outputs go to 0 at the assertion and the
sample port ignores all slots until RUN is entered again. The ring node keeps
forwarding and answers each addressed packet whose byte 7 arrives while
rst_smp_n is low, or within four clk_ring cycles of its rise, with NOT_READY,
and nothing is written. An access whose byte 7 arrives nine or more clk_ring
cycles after rst_smp_n rises is performed. In between, either outcome can
occur. The window follows from the reset synchroniser, the 32 clk_smp cycles
for which ready stays low and the ready synchroniser in the ring domain.

The register map returns to its reset values and the tables are undefined, so
both tables must be rewritten before RUN (start-up order in marseille-sbs Block
Specification, section 6.4).

7.7 Reset of the clk_ring Domain Alone
--------------------------------------

While rst_ring_n is low the node neither accepts nor forwards bytes, and
ring_out_strobe and ring_out_data are 0. The node leaves reset at the second
rising edge of clk_ring after rst_ring_n rises. It then waits for a cycle with
ring_in_strobe low, at the third edge or later, and the next byte 0 starts a
packet. A packet can thus start at the fourth rising edge after rst_ring_n
rises at the earliest. The clk_smp domain and its registers are not affected.

7.8 Handshake Cut by a Reset
----------------------------

A reset of either domain never performs an access that the ring did not
request, and never returns OK without its data:

* A clk_smp reset before the access has been executed lowers ready. When ready
  falls while req is high, u_ring drops req and answers NOT_READY if byte 15
  has not been sent. ready rises again only after the synchronised req has been
  seen low and 32 clk_smp cycles have passed, so a request left high across the
  reset is never executed, and a request raised just after a short reset is
  either refused with NOT_READY or performed with OK, never both.
* A clk_smp reset after the access has been executed (ack high) clears ack. If
  u_ring had already taken the result, the access completes normally. Otherwise
  u_ring answers NOT_READY, although the access was performed. The reset
  returns the registers to their reset values in either case.
* A clk_ring reset while req is high clears req and loses the response. The
  access is performed once if the request had reached the clk_smp side and not
  at all otherwise. The clk_smp side finishes its handshake without effect on
  the ring, and u_ring raises no new req until the synchronised ack is low.

7.9 Ring Forwarding and Responses
---------------------------------

Packets have a fixed length of 20 bytes and carry their response bytes 15 to 19
from the master. The addressed node fills them in place. A response therefore
needs no output cycle of its own and cannot meet forwarded bytes. Packets keep
their length and spacing around the ring.

7.10 Cross-Spectrum Banks
-------------------------

One bank integrates while the estimator reads the other. The next integration
starts at the frame boundary at which a FIT's estimator starts and writes the
bank that the estimator does not read; the estimator reads a bank only after
its last write-back. STATUS shows FIT while the two run together, and stays at
FIT from one FIT to the next where they follow at once. With INT_FRAMES = 1,
WAIT_FRAMES = 0, a steady stream and no load, the estimators start 4,608
cycles (18 frames) apart. A fit that loads drops the integration beside it,
and the next integration starts after the LOAD and WAIT. When the loop stops,
a running integration and a completed one that still waits for the estimator
are dropped, and a FIT that has begun completes without a load. The rules are
those of marseille-sbs Block Specification, section 7.

====================
8. Integration Notes
====================

8.1 Pin Order
-------------

The pins are placed on three edges in the order below, which follows the
capture and spectrometer blocks. Bus bits run in ascending order, and the south
edge has no pins.

=====  =========================================  ============================================================================================================
Edge   Place                                      Pins, in order
=====  =========================================  ============================================================================================================
north  west of the middle                         sample_q[0..7], sample_i[0..7], sample_valid, sample_sync (west to east)
north  middle                                     rst_smp_n, clk_smp, clk_scan (west to east)
north  east of the middle                         spec_frame, spec_valid, spec_sideband, spec_bin[0..6], spec_re[0..15], spec_im[0..15] (west to east)
west   y about 500 to 800 um                      clk_ring, rst_ring_n, ring_in_strobe, ring_in_data[0..7], scan_en, test_mode, scan_in[0..7] (north to south)
east   above the gain table, clear of all macros  ring_out_strobe, ring_out_data[0..7], scan_out[0..7] (north to south)
=====  =========================================  ============================================================================================================

The ring enters on the west edge and leaves on the east, and the four instances
on the ASIC chain from one to the next. ring_out drives the next node with a
load of 50 fF.

8.2 Power
---------

The supply pins of the block (VDD and VSS) are its TopMetal1 straps. The block
uses no TopMetal2, which belongs to the chip. The chip must run TopMetal2
straps of VDD and of VSS across the block, each net at a pitch of 75.6 um, with
a via to each TopMetal1 strap of the same net that it crosses. The feed points
of the block's IR-drop analysis are these crossings and no others.

The block holds its static drop to 3% of the supply per rail (36 mV at 1.20 V),
measured from these feed points. The drop of the chip's grid up to the feed
points adds to it, so the chip's own grid may use only its total limit less
these 3%.