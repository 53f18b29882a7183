.. ============================================================================
.. interface.rst    Aosta-TLE ports, registers and formats
.. ============================================================================

=====================================
Aosta-TLE interface specification
=====================================

.. sectnum::

Overview
========

Aosta-TLE takes element-interleaved baseband samples of a tag reply, the decoded
reply bits from the protocol decoder and configuration frames from the register
ring. For every reply that is paired with a stored window it produces one report
of two 64-bit words on the report port. This document gives every port, register
and arithmetic rule that an external model needs to predict the report words and
the status registers exactly. All arithmetic is two's complement. ``>>>`` is an
arithmetic (flooring) right shift, ``clamp(x, lo, hi)`` limits x to the range.

Ports
=====

The block has the ports below. Inputs are sampled on the rising edge of the
clock named in the table, and outputs are driven from registers of that clock.

====================  =====  ==========  =====  ===============================================
Port                  Dir    Clock       Edge   Function
====================  =====  ==========  =====  ===============================================
clk_smp               in     --          west   sample clock, 81.92 MHz
rst_smp_n             in     async       west   clk_smp domain reset, active low
smp_data[23:0]        in     clk_smp     west   I in 23:12, Q in 11:0, 12-bit signed each
smp_element[2:0]      in     clk_smp     west   element of the sample
smp_window            in     clk_smp     west   reply window, high while samples are valid
smp_half              in     clk_smp     west   half-symbol strobe, on an element 0 sample
smp_tag[3:0]          in     clk_smp     west   window number, sampled when the window opens
smp_ready             out    clk_smp     west   reply buffer free, a window may open
dec_valid             in     clk_smp     west   decoder beat valid
dec_ready             out    clk_smp     west   decoder beat accepted when both are high
dec_bit               in     clk_smp     west   decoded reply bit
dec_last              in     clk_smp     west   last beat of a reply
dec_error             in     clk_smp     west   reply could not be decoded
dec_channel[5:0]      in     clk_smp     west   channel number of the reply
dec_tag[3:0]          in     clk_smp     west   window number that the reply answers
clk_host              in     --          east   report clock, 62.5 MHz
rst_host_n            in     async       east   clk_host domain reset, active low
rpt_valid             out    clk_host    east   report word valid
rpt_ready             in     clk_host    east   report word taken when both are high
rpt_data[63:0]        out    clk_host    east   report word
rpt_last              out    clk_host    east   second word of a report
clk_ring              in     --          north  ring clock, 20 MHz
rst_ring_n            in     async       north  clk_ring domain reset, active low
ring_in_valid         in     clk_ring    north  ring byte valid
ring_in_start         in     clk_ring    north  first byte of a frame
ring_in_data[7:0]     in     clk_ring    north  ring byte
ring_out_valid        out    clk_ring    north  forwarded byte valid
ring_out_start        out    clk_ring    north  forwarded first byte
ring_out_data[7:0]    out    clk_ring    north  forwarded byte
clk_scan              in     --          south  scan shift clock, 25 MHz
test_mode             in     static      south  selects clk_scan and bypasses reset synchronizers
scan_en               in     clk_scan    south  scan shift enable
scan_in[15:0]         in     clk_scan    south  scan chain inputs
scan_out[15:0]        out    clk_scan    south  scan chain outputs, low while test_mode is low
====================  =====  ==========  =====  ===============================================

In functional operation test_mode and scan_en are low.

Resets
======

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own domain.
Every reset must be held low for at least 250 ns, which is five clk_ring periods
and covers at least four periods of every clock whose logic it clears. The
three clocks may run below their nominal rates, if each reset is held for at
least four periods of every clock that it reaches. While a domain is in reset,
none of its ports accepts a transfer. The effects of each reset alone are listed
below.

==========  ====================================================================
Reset       Effect
==========  ====================================================================
rst_smp_n   Clears the engine, the settings (to their defaults, engine disabled),
            the status bits and counters. smp_ready and dec_ready are low during
            reset and during the 256-cycle track table clear that follows it.
            The report FIFO is emptied. A report whose two words are already in
            the clk_host output stage is completed. Any request that the ring
            node has issued and not yet seen completed is lost. The node's held
            result is cleared, and a request waiting in the node is lost.
rst_host_n  rpt_valid is low. The report FIFO is emptied on both sides. Reports
            finished while clk_host is in reset are dropped and counted in
            COUNT_DROPPED. A report is always delivered whole or not at all.
rst_ring_n  ring_out_valid is low and frames in flight through the node are lost.
            A frame that the node was receiving is abandoned, so no request is
            issued for it. A request already issued to clk_smp completes exactly
            once, and clk_smp settings keep their values. The node keeps its
            held result, and a request waiting in the node is lost.
==========  ====================================================================

After rst_smp_n is released, the track table is cleared in 256 cycles. STATUS
bit ready then rises, and smp_ready may rise once the engine is enabled.

Sample port
===========

Samples
-------

Every cycle in which smp_window is high carries one complex sample for element
smp_element. Elements arrive in the order 0 to 7 and then repeat, so eight
cycles form one round of samples. A window opens in the first cycle with
smp_window high after a cycle with it low, and that cycle must carry element 0.
The window closes after the cycle of its last sample, which must be element 7.

Half-symbol 0 starts with the first sample of the window. smp_half high on an
element 0 sample starts the next half-symbol. smp_half is ignored on other
elements and on the first sample of a window.

Window storage
--------------

The reply buffer is in one of four states: free, filling, full or being read.
smp_ready is high only while the buffer is free, the engine is enabled and no
reset or track clear is in progress. A window is stored only if smp_ready was
high in the cycle in which the window opened. A window that opens while
smp_ready is low is ignored and sets STATUS bit overrun. The window stores
smp_tag from its first cycle and a copy of the settings (Section 11.3).

The buffer holds at most 256 half-symbols. Half-symbols beyond the 256th are not
stored, and each of them increments COUNT_OVERFLOW.

The buffer returns to free when the first of these happens:

* the correlator has read the paired reply and the window has closed,
* an error reply (dec_error) is paired with the window and the window has closed,
* TIMEOUT + 14 cycles after the window's last sample, without a paired reply
  (COUNT_TIMEOUT is incremented). A first decoder beat in the cycle of the
  time-out is too late.

Integration
-----------

Eight complex integrators, one for each element, sum the samples of a
half-symbol. Each sample is first multiplied by the subcarrier sign.
The subcarrier half-period P is a setting in rounds (P = 0 turns it off). With n
the number of whole rounds since the start of the current half-symbol (n = 0 for
the first round), the sign is

.. code-block:: text

   sign = +1   if P == 0 or floor(n / P) is even
   sign = -1   otherwise

The sign restarts at each half-symbol, so a Miller subcarrier with a whole
number of cycles per half-symbol demodulates to a constant level. An integrator
holds 22-bit signed I and Q sums:

.. code-block:: text

   acc.I = clamp(acc.I + sign * sample.I, -2^21, 2^21 - 1)       (Q alike)

A half-symbol's sum is complete when the next half-symbol starts or the window
closes. It is rounded to 15 bits with the shift setting s (0 to 7):

.. code-block:: text

   y = clamp((acc + (s > 0 ? 2^(s-1) : 0)) >>> s, -16384, 16383)

The sums of up to 1,024 rounds are exact, and longer half-symbols saturate.

Buffer layout
-------------

Half-symbol h of element e is stored in bank e / 2 at address 2h + (e & 1). The
word holds I in bits 29:15 and Q in bits 14:0. Bit 30 is zero and bit 31 is the
even-parity bit (Section 12).

Decoder port
============

A beat is transferred in a cycle with dec_valid and dec_ready high. A reply is a
sequence of beats that ends with a beat with dec_last high. dec_channel and
dec_tag must be constant within a reply and are taken from its first beat. The
decoder answers every window with exactly one reply, and a reply that it cannot
decode (an empty slot, a collision or a CRC error) is a single beat with
dec_error and dec_last high.

Pairing
-------

The first beat of a reply comes after the cycle in which its window opens.
At its first beat a reply is paired with the window in the buffer if that
window is filling or full, is not yet paired, and has the same tag. Otherwise
the whole reply is accepted and discarded, and COUNT_DISCARDED is incremented
two cycles after its last beat is accepted. The same rule applies while the engine is disabled. The tag lets
the block discard the late reply of a window that was dropped, timed out or cut
by a reset. A stale reply is recognised unless it is 16 windows late.

An error reply that is paired releases the buffer (once the window has closed)
and increments COUNT_ERROR. It produces no report.

For a paired data reply, every dec_bit is hashed and the first 128 bits are
stored for the reference rebuild, which is enough for 256 half-symbols. The cycle in which its dec_last beat is
accepted is t0 of that reply. The number of data bits is nbits.

dec_ready
---------

dec_ready is low during rst_smp_n and the track clear, and from the cycle after
the t0 of a paired data reply until the correlation of that reply has finished.
It is high otherwise, also while the engine is disabled.

Reference rebuild
=================

The correlator compares the stored half-symbols with a sequence of levels of +1
or -1, one for each half-symbol, rebuilt from the decoded bits. The line code is
a setting. Each sequence is a preamble and the nbits data bits. The dummy bit 1
that the tag sends after the data is not part of the reference.

FM0
---

The FM0 preamble has 12 half-symbols:

.. code-block:: text

   +1 +1 -1 +1 -1 -1 +1 -1 -1 +1 -1 -1

The data bits continue from the level s = -1 of the last preamble half-symbol.
For each bit b: s = -s, the first half-symbol is s, then if b = 0: s = -s, and
the second half-symbol is s.

Miller
------

The Miller preamble has 8 half-symbols of +1 (the pilot) followed by the bits
0 1 0 1 1 1 under the rule below, 20 half-symbols in all:

.. code-block:: text

   +1 +1 +1 +1 +1 +1 +1 +1  +1 +1 +1 -1 -1 -1 -1 +1 +1 -1 -1 +1

Start from s = +1 and p = 1. For each bit b (preamble bits, then data bits):
if b = 0 and p = 0, s = -s; the first half-symbol is s; if b = 1, s = -s; the
second half-symbol is s; p = b.

The reply length is Lr = 12 + 2 nbits half-symbols for FM0 and
Lr = 20 + 2 nbits for Miller.

EPC hash
--------

The hash is a CRC-24 with polynomial 0x864CFB and initial value 0xB704CE over
every data bit of the reply in order, most significant bit first, without
reflection or final XOR:

.. code-block:: text

   for each bit b:  f = crc[23] ^ b;  crc = (crc << 1) & 0xFFFFFF;  if f: crc ^= 0x864CFB

The record index is crc[7:0] and the tag identity is crc[23:8].

Correlation
===========

The correlator starts after t0 once the window has closed or the buffer holds
min(Lr, 256) half-symbols, whichever comes first. The length used is
L = min(Lr, 256, stored half-symbols) and the half length is H = floor(L / 2).
If H is zero the reply produces no report and COUNT_ERROR is incremented. For
each element e and each half k, with r[h] the rebuilt level and S[h][e] the
stored sum:

.. code-block:: text

   C1[e] = sum over h = 0 .. H-1   of r[h] * S[h][e]
   C2[e] = sum over h = H .. 2H-1  of r[h] * S[h][e]
   Yk[e] = clamp((Ck[e] + 32) >>> 6, -32768, 32767)            (I and Q alike)

Half-symbol 2H, if L is odd, is not used.

Calibration, Doppler product and scan
=====================================

Complex multiply
----------------

A Q1.14 coefficient k (15-bit I and Q, 16384 = 1.0) multiplies a complex value a
as follows:

.. code-block:: text

   mulq(a, k).I = clamp((a.I*k.I - a.Q*k.Q + 8192) >>> 14, -32768, 32767)
   mulq(a, k).Q = clamp((a.I*k.Q + a.Q*k.I + 8192) >>> 14, -32768, 32767)

Calibration
-----------

The calibration table holds one coefficient for each channel c and element e at
address 8c + e (I in bits 29:15, Q in bits 14:0). With c the reply's channel:

.. code-block:: text

   Zk[e] = mulq(Yk[e], K[8c + e])          k = 1, 2
   X[e]  = (Z1[e] + Z2[e]) >>> 1           (I and Q alike)

Doppler product
---------------

.. code-block:: text

   D.I = sum over e of (Z2.I*Z1.I + Z2.Q*Z1.Q)          (exact, 36 bits)
   D.Q = sum over e of (Z2.Q*Z1.I - Z2.I*Z1.Q)

The Doppler phase is phi_D = cordic(D.I >>> 12, D.Q >>> 12).

Scan
----

The steering table holds one weight for each angle a (0 to 63) and element e at
address 8a + e, in the same format. For each angle:

.. code-block:: text

   B[a].I = clamp((sum over e of (W.I*X.I - W.Q*X.Q) + 8192) >>> 14, -131072, 131071)
   B[a].Q = clamp((sum over e of (W.I*X.Q + W.Q*X.I) + 8192) >>> 14, -131072, 131071)
   P[a]   = B[a].I^2 + B[a].Q^2                                    (unsigned)

The peak angle a* is the smallest a with the largest P[a].

Interpolation
-------------

If a* is 0 or 63 the offset f is 0. Otherwise, with Pl = P[a*-1], Pc = P[a*]
and Pr = P[a*+1]:

.. code-block:: text

   d = 2 (2 Pc - Pl - Pr)
   n = Pr - Pl
   f = 0                                    if d == 0
   f = sign(n) * floor(|n| * 256 / d)       otherwise         (|f| <= 128)

The measured angle is theta_m = 256 a* + f, in units of 1/256 of an angle step.
The beam phase is phi_B = cordic(B[a*].I * 64, B[a*].Q * 64).

CORDIC
------

Phases are 16-bit, with 65536 = 2 pi. cordic(x, y) takes 24-bit signed inputs
and computes the angle of x + jy in vectoring mode with 27-bit signed
intermediates:

.. code-block:: text

   z = 0
   if x < 0:  x = -x;  y = -y;  z = 0x8000
   for i in 0 .. 15:
       dx = y >>> i;  dy = x >>> i
       if y >= 0:  x = x + dx;  y = y - dy;  z = z + T[i]
       else:       x = x - dx;  y = y + dy;  z = z - T[i]
   result = z mod 65536

   T[i] = round(atan(2^-i) * 32768 / pi):
   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Range and tracking
==================

Track record
------------

The track table holds 256 records of 124 bits, at the record index. Word k of a
record (bank Tk) holds record bits 31k + 30 to 31k in its bits 30:0.

==========  =====  ============  ================================================
Bits        Width  Field         Content
==========  =====  ============  ================================================
0           1      valid         record in use
16:1        16     identity      crc[23:8] of the tag
32:17       16     phase         beam phase phi_B of the last reply
38:33       6      channel       channel of the last reply
39          1      range_valid   range holds a measurement
59:40       20     range         filtered range, cm, 4 fraction bits, unsigned
75:60       16     range_rate    cm per update, 4 fraction bits, signed
93:76       18     angle         filtered angle, theta_m units, 4 fraction bits
109:94      16     angle_rate    theta_m units per update, 4 fraction bits, signed
117:110     8      count         replies seen, saturating at 255
123:118     6      --            zero
==========  =====  ============  ================================================

Record selection
----------------

The record is read at the index. It is taken as a new track if any of its words
has a parity error, if valid is 0, or if its identity differs from the reply's.
A valid record with another identity and no parity error is a collision. A new
track record is written as:

.. code-block:: text

   valid = 1, identity, phase = phi_B, channel = c, range_valid = 0, range = 0,
   range_rate = 0, angle = theta_m * 16, angle_rate = 0, count = 1

Range
-----

Otherwise, if the channel c equals the stored channel, the range is not
measured: phase is refreshed to phi_B, and range, range_rate and range_valid are
kept. If the channel differs, with a channel spacing of 500 kHz:

.. code-block:: text

   dc   = c - channel                                     (signed)
   dphi = (phase - phi_B) mod 65536     if dc > 0
   dphi = (phi_B - phase) mod 65536     if dc < 0
   R    = floor(floor(dphi * 30000 / |dc|) / 65536)       (cm, 0 .. 29999)

This follows from phi = -4 pi f R / c0: the round-trip phase falls with
frequency, and 2 pi of phase over one 500 kHz channel is 300 m. The range is
unambiguous up to 300 m / abs(dc). If range_valid was 0, range = 16 R,
range_rate = 0 and range_valid = 1. Otherwise the alpha-beta update below runs
with z = R on range and range_rate, and range is limited to 0 .. 2^20 - 1.
phase and channel take the new values.

Alpha-beta update
-----------------

With x the filtered value and v its rate (both with 4 fraction bits), z the
integer measurement, and alpha and beta the settings (in 1/256):

.. code-block:: text

   p  = x + v
   e  = 16 z - p
   x' = clamp(p + ((alpha * e) >>> 8), 0, xmax)
   v' = clamp(v + ((beta * e) >>> 8), -32768, 32767)

The angle update runs on every reply of an existing track with z = theta_m and
xmax = 2^18 - 1. count increments to at most 255.

Doppler
-------

phi_D is the phase advance of the reply's second half over its first, whose
centres lie H half-symbols apart. The Doppler shift is
f_D = (phi_D / 65536) / (H * Ths), with Ths the half-symbol time, and the radial
velocity is v = -f_D * c0 / (2 f). The block reports phi_D and H, and the host
computes f_D and v.

Report words
============

Each reply that reaches the tracker gives one report of two 64-bit words,
written to the report FIFO as a pair.

========  ======  =========================================================
Word      Bits    Field
========  ======  =========================================================
0         63:56   record index, crc[7:0]
0         55:40   identity, crc[23:8]
0         39:34   channel
0         33      lost_since_last
0         32      overrun_since_last
0         31:16   beam phase phi_B
0         15:0    Doppler phase phi_D
1         63:48   range after the update, record bits 59:44 (cm)
1         47:32   angle after the update, record bits 93:80 zero-extended
1         31:16   theta_m
1         15:8    H, half-symbols in each half
1         7       track record parity error
1         6       steering table parity error
1         5       calibration table parity error
1         4       reply buffer parity error
1         3       range_valid after the update
1         2       range measured in this reply
1         1       collision
1         0       new track
========  ======  =========================================================

The parity flags are those seen while this reply was processed. rpt_last is
high with word 1. rpt_valid stays high with the same data until rpt_ready is
high.

overrun_since_last is 1 when at least one window has opened while smp_ready
was low, the event that sets STATUS bit overrun, since the previous report was
written into the report FIFO. The engine takes the event in the clk_smp cycle
after the window opens. An event taken in the cycle in which a report is
written into the FIFO is carried by the next report written. The write cycle
is internal, so seen from the ports an overrun taken within a cycle of a
write can be carried by either of the two reports, and by exactly one of
them.

rst_smp_n clears the flag. A window that is still open when rst_smp_n is
released counts as an overrun, as it does for STATUS. A track clear leaves the
flag as it is, and a write of 1 to STATUS bit overrun does not clear it. A
report dropped while clk_host is in reset is not written into the FIFO, so it
leaves the flag for the next report that is. A report that rst_host_n empties
from the FIFO has already been written, so its flag is lost with it.

lost_since_last is 1 when at least one reply was lost since the previous
report was written into the report FIFO. A reply is lost when a buffer is
released by the time-out (the event that increments COUNT_TIMEOUT) or when a
reply is discarded (the event that increments COUNT_DISCARDED). The engine
takes each event in the clk_smp cycle at whose end its counter is incremented,
whether or not the counter is saturated or cleared by a write in that cycle.
A time-out and a discarded reply in one cycle set the flag once. An event
taken in the cycle in which a report is written into the FIFO is carried by
the next report written. Seen from the ports, a loss taken within a cycle of
a write can be carried by either of the two reports, and by exactly one of
them.

rst_smp_n clears the flag, and a reply cut by rst_smp_n is lost only if its
late beats are then discarded. A track clear leaves the flag as it is, and so
does a write to COUNT_TIMEOUT or COUNT_DISCARDED. A report dropped while
clk_host is in reset is not written into the FIFO, so it leaves the flag for
the next report that is. A report that rst_host_n empties from the FIFO has
already been written, so its flag is lost with it. The flag sits with
overrun_since_last on the ungated clk_smp, so losses taken while the engine
is stopped are carried too.

Report FIFO
-----------

The FIFO holds four reports besides the one in the clk_host output stage. When
it is full, the engine holds the finished report and does not start the next
correlation, so the reply buffer stays full and later windows overrun. While
clk_host is in reset (seen through a synchronizer in clk_smp), finished reports
are dropped and counted.

rst_smp_n empties the FIFO from the clk_host side through a two-stage
synchronizer. Edge 1 is the first rising edge of clk_host that samples
rst_smp_n low. A fall within the setup time of an edge may be taken by that
edge or by the next one. The output stage loads the oldest waiting report on
an edge where it is free (empty, or its second word taken on that edge), with
the outcome below in each phase of the flush.

=======================================  =========================================================
clk_host edge                            Load of the output stage
=======================================  =========================================================
1 and 2 after the fall                   as in normal operation, and the report is delivered whole
3 after the fall                         none, and every report still in the FIFO is dropped
4 after the fall to 2 after the rise     none
later                                    as in normal operation
=======================================  =========================================================

A report already in the output stage is completed in every phase, as rpt_ready
takes its words.

Register ring
=============

Frames
------

The ring carries frames of bytes. ring_in_start marks the first byte, and only
cycles with ring_in_valid high carry bytes. The node forwards every byte one
clk_ring cycle later, unchanged unless the frame is addressed to it. A frame has
at least 8 bytes; bytes beyond the eighth pass unchanged.

=====  =========================================================================
Byte   Content
=====  =========================================================================
0      node address; the node takes frames with address 0x01
1      command in bits 3:0, response in bits 7:4
2, 3   register address, most significant byte first
4 - 7  data, most significant byte first
=====  =========================================================================

=======  =======================================================================
Command  Action
=======  =======================================================================
0x1      write the data to the address
0x2      read the address; the result is held in the node
0x3      fetch: the node returns the held result in bytes 4 to 7
other    no action
=======  =======================================================================

The node replaces bits 7:4 of byte 1 of a frame addressed to it with its
response, which is zero for other commands.

===  ===========================================================================
Bit  Meaning
===  ===========================================================================
7    taken: a fetch, or a write or read not refused at byte 1
6    refused: a request is already waiting in the node, or clk_smp is in reset
5    fetch: the last request has completed and the result is valid
4    fetch: the engine refused the last request (a table access while busy)
===  ===========================================================================

A write or read not refused at byte 1 is issued two clk_ring cycles after its
eighth byte arrives if the handshake is free, or else kept waiting in the node
and issued when the previous request completes. Frames can therefore follow each other
without gaps. A frame that restarts before its eighth byte is abandoned. A
frame that starts in the first two clk_ring cycles after rst_ring_n is released
is lost to the reset synchronizer. A fetch is never refused; with no valid
result it returns zero in bytes 4 to 7 and bits 5 and 4 clear. A fetch answers
from the result as it stood when its byte 1 passed.

Handshake
---------

An issued request crosses to clk_smp by a toggle handshake. The node holds the
address, data and command stable and inverts its request toggle. clk_smp sees
the change through a two-stage synchronizer, executes the access once, holds
the result and inverts its acknowledge toggle, which returns through a
two-stage synchronizer. A request completes within one frame (400 ns) at the
nominal clock rates. Both toggles are cleared only by rst_smp_n (in clk_ring
through a synchronizer), so rst_ring_n alone neither repeats nor loses an issued
request.

Settings and status registers
-----------------------------

Registers are 32 bits at word addresses. INTAKE, TRACKER and TIMEOUT are
copied for each reply when its window opens, so a setting written during a reply
applies from the next one. CONTROL acts at once. Unused bits read as zero and ignore writes. Addresses not listed read
as zero and ignore writes.

=======  ==================  ====  ==========  =========================================
Address  Register            Type  Reset       Content
=======  ==================  ====  ==========  =========================================
0x0000   ID                  ro    0x41544C45  block identifier
0x0001   CONTROL             rw    0           0: enable; 4:1 parity inversion for
                                               buffer, calibration, steering, track
0x0002   INTAKE              rw    0x4         2:0 shift s; 12:3 subcarrier period P;
                                               13 line code (0 FM0, 1 Miller)
0x0003   TIMEOUT             rw    0x10000     23:0 release TIMEOUT + 14 cycles after
                                               the window's last sample
0x0004   TRACKER             rw    0x2080      7:0 alpha; 15:8 beta
0x0008   STATUS              w1c   0           see below
0x0009   COUNT_OVERFLOW      rc    0           15:0 half-symbols not stored
0x000A   COUNT_DISCARDED     rc    0           15:0 replies discarded
0x000B   COUNT_ERROR         rc    0           15:0 error replies and empty correlations
0x000C   COUNT_DROPPED       rc    0           15:0 reports dropped in host reset
0x000D   COUNT_REPORTS       rc    0           15:0 reports written to the FIFO
0x000E   COUNT_TIMEOUT       rc    0           15:0 buffers released by the time-out
0x1000+  CALIBRATION         tbl   --          512 words, address 0x1000 + 8c + e
0x2000+  STEERING            tbl   --          512 words, address 0x2000 + 8a + e
=======  ==================  ====  ==========  =========================================

Counters saturate at 0xFFFF, except COUNT_REPORTS, which wraps. A write of any
value clears a counter (type rc), and a read leaves it. The write wins over an
event in the same cycle.
A new event wins over a write-1-to-clear of its STATUS bit. STATUS bits are cleared by writing 1 (w1c),
except idle and ready, which are read-only.

===  ================  ==========================================================
Bit  Name              Set when
===  ================  ==========================================================
0    idle              the engine is disabled, the reply buffer is free and no
                       reply is being processed (ro)
1    buffer_parity     a reply buffer word was read with a parity error
2    cal_parity        a calibration table word was read with a parity error
3    steer_parity      a steering table word was read with a parity error
4    track_parity      a track record word was read with a parity error
5    overrun           a window opened while smp_ready was low
6    refused           a table access arrived while the engine was not idle
7    ready             the track clear after rst_smp_n has finished (ro)
===  ================  ==========================================================

Clearing CONTROL bit enable is a request. The engine stops after the reply in
flight has been reported or discarded, and idle then rises. The calibration and
steering tables are written and read only while idle. A table access at any
other time is not done, returns zero, sets STATUS bit refused and is marked in
the node's result (response bit 4). A table write stores data bits 30:0 with the
parity bit computed over them. A table read returns the stored 32-bit word and
checks its parity.

Memory parity
=============

Every SRAM word holds 31 data bits and an even-parity bit in bit 31, so the XOR
of all 32 bits is zero. While the CONTROL parity inversion bit of a table is
set, every write to that table stores the inverted parity bit. Every read is
checked by a two-rail checker: one XOR tree over bits 15:0 and one over bits
31:16, whose outputs are equal for a good word. An error sets the table's
STATUS bit and the parity flag of the reply being processed.

Orderings
=========

Requests that can meet on one address or resource are resolved as below.

========================================  ===========================================
Case                                      Outcome
========================================  ===========================================
ring table access and engine table read   the access is refused unless idle
ring setting write during a reply         applies from the next window
window opens while the buffer is busy     not stored, overrun set, next report's
                                          overrun_since_last set; its reply is
                                          discarded, which sets lost_since_last
overrun in the cycle of a report write    carried by the next report written
                                          (either of the two, seen from the ports)
loss in the cycle of a report write       carried by the next report written
                                          (either of the two, seen from the ports)
time-out and discard in one cycle         both counters incremented,
                                          lost_since_last set once
decoder beat while no window matches      reply discarded and counted, next
                                          report's lost_since_last set
decoder beat during rst_smp_n             not accepted (dec_ready low)
rst_smp_n during a paired reply           reply lost; its late beats are discarded
rst_host_n with a report half sent        the report is dropped whole
rst_smp_n with a report half sent         the report is completed
rst_smp_n and a load of the output stage  the load is done on clk_host edges 1 and 2
                                          after the fall only (Report FIFO)
rst_ring_n with a request issued          the request completes once
rst_smp_n with a request issued           the request is lost
two writes to the same setting            the later frame wins
report finished while the FIFO is full    engine waits; windows overrun meanwhile
========================================  ===========================================
