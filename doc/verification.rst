.. ============================================================================
.. verification.rst    Aosta-TLE test plan and case file format
.. ============================================================================

===============================
Aosta-TLE verification plan
===============================

.. sectnum::

Approach
========

The reference model (model/) implements the interface specification in Python
with the block's integer arithmetic. It generates the test cases in
tests/cases/, which give the stimulus of each run in compact form and the
report words and register values that the block must produce. The
self-checking testbench (tb/) builds the sample stream from each case with the
generator below, drives the ports, and compares every report word and register
read with the case. Runs that need no model figures, such as reset and
handshake runs, check the rules of the interface specification directly.

Stimulus generator
==================

A reply's samples follow from its case line. A tag sends the dummy bit 1
after its data, so the level sequence r[h] is the rebuilt reference of the
data bits followed by that bit (interface specification, Reference rebuild).
It covers La = Lr + 2 half-symbols, and every later half-symbol of the window
has level 0. The noise comes from a 32-bit xorshift generator:

.. code-block:: text

   next(s):  s ^= (s << 13) mod 2^32;  s ^= s >> 17;  s ^= (s << 5) mod 2^32

For each half-symbol h of the window (0 to Wl - 1), each round n (0 to N - 1)
and each element e (0 to 7), in that order, one sample is driven:

.. code-block:: text

   lev   = r[h] if h < La else 0
   sc    = +1 if P == 0 or floor(n / P) is even, else -1
   s     = next(s);  nI = ((s >> 16) mod 2^k) - 2^(k-1)     (0 if k == 0)
   s     = next(s);  nQ = ((s >> 16) mod 2^k) - 2^(k-1)     (0 if k == 0)
   I     = clamp(AI[e] * lev * sc + nI, -2048, 2047)
   Q     = clamp(AQ[e] * lev * sc + nQ, -2048, 2047)
   smp_element = e,  smp_half = (e == 0 and n == 0 and h > 0),  smp_window = 1

The window is Wl * N * 8 cycles long, with smp_tag held at the case's tag.

Case files
==========

A case file is plain text with one command a line. A line starting with # is a
comment. Numbers are decimal, except the fields marked hex.

=======  ==========================================================================
Command  Fields and action
=======  ==========================================================================
W        addr(hex) data(hex): one ring write frame, sent right after the previous
         frame; the frame's byte 1 as it leaves the node must show taken
R        addr(hex) data(hex): a read frame, then fetch frames until the result
         is valid, and check the data
F        addr(hex) data(hex) refused: as R, and check the fetch's response bit 4
         (1 or 0)
T        one reply, fields below; the command ends when the window has closed,
         while the decoder's reply goes on in parallel
E        word0(hex) word1(hex) [open(hex)]: the next report from the block must
         equal these, except in the bits of word 0 that open sets
C        n: wait n clk_smp cycles
D        wait until every expected report has arrived and the decoder has sent
         every reply; ends any hold of rpt_ready
Z        domain length when: assert the reset of domain (smp, host, ring or all)
         for length ns; when is "now", or a number k to assert it k clk_smp
         cycles after the next window opens, in parallel with that T command
H        n: hold rpt_ready low until the next D (n = 0) or for n ns, in parallel
         with the commands that follow
L        addr(hex) data(hex) k: assert rst_ring_n for 300 ns and release it 3 ns
         after a rising edge of clk_ring, then send a write frame whose first
         byte is sampled on the k-th rising edge after the release (k >= 2);
         byte 1 as it leaves the node must show taken if k >= 3, and must not
         if k <= 2
S        n: run the scan test below with n shift cycles (at least 800)
P        length k: release the report port that an H command holds, keeping
         rpt_ready high from a rising edge of clk_host on, and assert rst_smp_n
         for length ns from 3 ns after the k-th rising edge after that one; only
         in a run whose report port is otherwise always ready
O        groups lead: the next groups, each ending in a D line, sweep their
         forced window across the write of the group's first report; the first
         group keeps its gap and times that report's presentation from the
         window, and in the k-th later group the window opens lead - k + 1
         cycles before that presentation; in every group exactly one of the
         two reports must carry word 0 bit 32, the first report in the earlier
         groups and the next report in the later ones, and both must occur
K        groups lead: as O for the reply of the group's forced window, which is
         discarded; the first group keeps its delay and times the report's
         presentation from that reply's last beat, and in the k-th later group
         the beat is accepted lead - k + 1 cycles before that presentation, in
         the cycle in which it is offered; exactly one of the two reports must
         carry word 0 bit 33 (change testbench only)
M        name: begin a phase of the run; the workload run gives the report
         latency of each phase as a figure
=======  ==========================================================================

A report that the block must never deliver has no E line. The model leaves out
the E lines of the reports that a clk_smp reset empties from the report FIFO
behind a held port, and places the E line of the report held in the output
stage after the Z line, so that it must arrive. After a P line it gives the E
lines of the reports that the output stage loads before the third clk_host
edge of the flush (interface specification, Report FIFO), and no others. With
rpt_ready high from edge 0 the output stage is freed on every even edge, so
1 + floor((k + 2) / 2) of the held reports arrive.

The model leaves a bit open only where its value depends on timing that the
model does not decide (Overrun flag, Lost-reply flag).

The T line has these fields in order:

===========  ======================================================================
Field        Meaning
===========  ======================================================================
tag          smp_tag of the window (0 to 15)
dtag         dec_tag of the decoder's reply
channel      dec_channel
code         line code used by the generator (0 FM0, 1 Miller)
P            subcarrier period in rounds used by the generator
N            half-symbol length in rounds
Wl           window length in half-symbols
nbits        number of data bits
bits         data bits as hex, most significant bit first, padded with zeros to
             a whole number of digits; - when nbits is 0
delay        decoder timing: dec_last is offered this many cycles after the
             reply end (window start + La * N * 8), which may be negative
err          1: the decoder sends one dec_error beat in place of the bits
gap          cycles to wait after smp_ready is seen high before opening the window
force        1: open the window after gap cycles without waiting for smp_ready
noise        k, noise bits (0 to 8)
seed         generator start state (nonzero)
AI0 AQ0 ..   the eight elements' amplitudes, I then Q, signed
AI7 AQ7
===========  ======================================================================

The decoder offers the nbits bits as consecutive beats that end with the
dec_last beat at the stated time, holding each beat until it is accepted. A
first beat due in or before the cycle in which its window opens fails the run,
and one due within a stored window's first half-symbol must be accepted in the
cycle in which it is offered. Its
replies are offered in the order of their T lines, so a late reply can still be
in progress when the next window opens.

Overrun flag
============

Word 0 bit 32 (overrun_since_last) is compared in every report like any other
field. The model gives each overrun to the first report written into the FIFO
after it, and a report dropped in a clk_host reset takes none. The model does
not time a report write to the cycle, so it fixes the flag only where the order
of the overrun and the writes around it is certain. A window forced while the
buffer waits for a late reply overruns before that reply's report is written,
and a window forced between rst_smp_n and the enable overruns before every later
report. Where the order is not certain, because the window may be stored or
was still open when rst_smp_n ended, the report's E line leaves the bit open.

The reports below check the flag. Every other report is compared with the
flag low.

============  ===============================================================  =====
Run           Report                                                           Flag
============  ===============================================================  =====
errors        the late reply whose buffer the forced window finds busy         1
errors        the next reply                                                   0
reset_host    the first report after a clk_host reset that dropped the late    1
              reply's report, with an overrun before the drop
reset_smp     the first report after rst_smp_n, with an overrun and no report  0
              before the reset
reset_smp     the first report after a window forced in the track clear        1
reset_smp     the first report after rst_smp_n in mid-reply                    open
reset_sweep   the first report after all resets in mid-reply                   open
backpressure  the report waiting in the engine when the forced windows open    open
errors        the two reports of each group of the overrun sweep               one
============  ===============================================================  =====

The reset sweep repeats one report of its case at every point, and no window
of the sweep overruns, so the bench expects the flag low there. An overrun in
the cycle of a report write goes to the next report. The sweep at the end of
the errors case (O line) moves a forced window across a report write one cycle
at a time, and the model leaves the flag open in both reports of each group,
so the bench judges the flag by the rule of the O command. A copy of the RTL
that loses such an overrun fails there (``make sim-overrun-lost``).

Lost-reply flag
===============

Word 0 bit 33 (lost_since_last) came with release 1.5 and is part of the RTL
from release 1.6 on. The release 1.4 RTL drives the bit low, so the cases fail
there in every report that expects it set. The bit is compared in every report
like any other field.

The model gives each lost reply to the first report written into the FIFO
after it, and a report dropped in a clk_host reset takes none. A reply is lost
when its buffer is released by the time-out or when it is discarded.
rst_smp_n clears the flag. The model places each loss in cycles after the last
stored window opened: a time-out TIMEOUT + 14 cycles after the window's last
sample, a discard at the last beat that the decoder offers. The decoder sends
replies in order, so the reply of a forced window ends no earlier than one cycle
after the reply before it. A report is written after its t0 and within the
report bound of 1,500 cycles. A loss before a report's t0 therefore precedes its
write, and a loss more than the bound plus the 300-cycle margin after t0 follows
it.
Between the two, the model leaves bit 33 open in that report and in the next
one written. A report held in the engine behind a held port is written only
after the release. Where a loss may not happen at all, because a forced window
may be stored, the report that would carry it leaves the bit open.

The reports below check the flag. Every other report is compared with the
flag low.

============  ===============================================================  =====
Run           Report                                                           Flag
============  ===============================================================  =====
errors        the late reply whose buffer the forced window finds busy, and    open
              the next reply, because the forced window's reply is discarded
              within the first one's report bound
errors        the reply after a time-out whose late reply is discarded         1
errors        the 128-bit reply after the stale tag                            1
errors        the second report of each group of the overrun sweep             1
errors        the first report after three time-outs and discards, one pair    1
              of them in one cycle
errors        the two reports of each group of the lost sweep                  one
reset_host    the first report after a clk_host reset that dropped the late    1
              reply's report, with a reply lost before the reset
reset_smp     the first report after rst_smp_n, with a reply lost and no       0
              report before the reset
reset_smp     the first report after a window forced in the track clear        1
reset_smp     the first report after rst_smp_n in mid-reply                    1
reset_sweep   the first report after all resets in mid-reply                   1
backpressure  the report waiting in the engine when the forced windows open    open
============  ===============================================================  =====

No reply is lost at any point of the reset sweep, so the bench expects the
flag low there, as it does bit 32. The three empty slots before the lost sweep
answer their windows with another tag while TIMEOUT is 400. Their last beats
come 11, 12 and 13 cycles after TIMEOUT has passed from the window's close,
which in the RTL puts the middle discard in the cycle of its time-out. The
ports show the same outcome in every case (one flag, and both COUNT_TIMEOUT and
COUNT_DISCARDED incremented).

The lost sweep at the end of the errors case (K line) moves a discarded reply
across a report write one cycle at a time. Each group sends a reply whose last
beat comes 400 cycles after its window has closed, a window forced meanwhile,
and a second reply. The forced window overruns before the first reply's t0, so
bit 32 is 1 in the first report and 0 in the next. Its empty slot is
discarded. In the reference group the slot's last beat is offered 200 cycles
after the first t0, and the bench times the first report's presentation from
that beat. The nine other groups offer the beat 9 to 1 cycles before the
presentation so timed, and a group fails if the decoder port holds the beat
back. The model leaves bit 33 open in both reports of every group, and the
bench judges it by the rule of the K command. A copy of the RTL in which the
report write loads 0 in place of a loss of the same cycle fails there (the
mutant patch eco/mutants/lost_write_cycle_lost.diff).

No reply can be lost during the track clear, because dec_ready is low and no
buffer is in use. The reply of a window forced in the track clear is
therefore discarded a few cycles after the clear ends, and the rule that a
track clear keeps the flag is not checked from the ports.

Scan test
=========

The S command checks the test ports. clk_scan runs with a 40 ns period only
during this test. Each test input changes 1 ns after a rising edge of clk_scan,
and each output is read 2 ns before the next rising edge. All resets stay high
until the last step.

#. With test_mode low, scan_in carries random bits for 32 cycles and scan_out
   must stay zero.
#. test_mode is raised with scan_en low. Every domain then runs on clk_scan
   and its reset port drives its registers directly, so the ring node must
   forward each byte one clk_scan cycle later. Two frames for another node
   (12 and 8 bytes) and the idle cycles around them are checked.
#. scan_en is raised, and each scan_in bit carries its own xorshift sequence
   for n cycles. Each scan_out bit must repeat its scan_in sequence at one
   delay of 0 to 600 cycles, found over the last 200 cycles. The delay is 0
   in the RTL, whose chains are empty, and the chain length in a netlist.
#. test_mode and scan_en are lowered, and scan_out must again stay zero for
   32 cycles while scan_in changes.
#. clk_scan stops and every domain is reset for 250 ns, because the registers
   hold shifted data. The port checks resume after this reset.

Port rules in every run
=======================

Besides the reports and register values of its case, every run checks the port
rules of the interface specification that need no model figures, among them
the report FIFO flush. For each fall of rst_smp_n while rst_host_n is high and
test_mode is low, the bench counts the rising edges of clk_host and fails a
load of the output stage (a new first word after a free stage) from the third
edge after the fall to the second edge after the rise. An edge within 0.1 ns of
a change of rst_smp_n may be taken by the block either way, so the window then
shrinks by one edge at that end. The closing line of a run gives the number of
flushes judged.

Regional clocks while idle
==========================

The bench sees only the ports, as the sign-off rules require, so it cannot see
a regional clock. The top ``clock_idle_tb`` instantiates the bench unchanged
and counts the rising edges at the output of each regional gate cell, which
keeps its instance name (u_clocks.u_gate_sample.u_cell and the three others)
in the RTL and in every netlist. When the bench has matched every report and
the decoder has sent every reply, no gate enable of the design specification
(Gate enables) is active. The top then waits 100 clk_smp cycles and fails any
edge of a regional clock in the next 2,000. A clock that has no edge in the
whole run also fails, because every gate is open during the first reset.

``make sim-idle`` runs every bench run under this top on the RTL. With
``NETLIST`` defined the top finds the gate cells in a synthesized or routed
netlist, where the four-state simulator runs it. Verilator's zero-delay model
of the kit's cells does not take such a netlist through the track clear.
``make signoff`` runs the top on the final netlist in the four-state
simulator as one of the project's own checks, for every bench run but
reset_sweep, whose idle window follows its last reset as in the three single
reset runs. The top is not among the sign-off command's runs.

SRAM port clocks
================

The bench sees the SRAMs only through their data, and the kit's model ignores
a clock edge without its select, so a port gate held open or a read row held
against a write passes every run. A top of the project's own
(signoff/scripts/sram_clocks_tb.sv) runs the bench unchanged and watches each
macro's clock pins, selects and write enables, in the four-state simulator on
all 12 runs of the RTL (own-sram-clocks-rtl) and on the workload run of the
final netlist (own-sram-clocks). It fails a run in which, at any port:

- the clock rises at an edge that selects neither the port nor, at a read
  port, a write of port 0;
- port 0 writes at an edge at which the model's registered read select is on
  or unknown and the read port takes no edge;
- a write-only port (port 0 of the reply buffer and track banks) is selected
  without a write;
- the port is selected and its clock never rises, or the port has no gate of
  its own in the netlist.

The check fails on the netlist with bank 1's port 0 gate held open (the
gate that mutant 21 of the sign-off draw holds open), on the first version of
the gates (3,810 writes of bank 0 against a held read row in the workload),
and on a copy of the RTL whose track banks select port 0 in every cycle.

Reset edges
===========

A reset asserted close to a clock edge changes the registers that it clears
while others of the same edge still load, which a zero-delay run cannot show.
A structural check of the project's own (signoff/scripts/reset_capture.py)
holds the netlist to the rule of the design specification (Crossings). With
test_mode and scan_en low, it finds the root of every asynchronous clear and
set, follows each root's change through the logic that the constants leave
open, and fails every capture pin that the change reaches, at a register,
latch or SRAM input, unless the reset clears that element too, either directly
or from a registered copy that forces its next state. The first stages of the
synchronizers are exempt. Elements without a reset are judged only where
their contents outlive the reset (the ring node's held request, the table port
registers in u_control, the clock gate latches, and the calibration and
steering tables with their port gates), and the report lists the others.

The check runs on the final netlist (own-reset-capture) and, in CI, on the
placed netlist. It fails release 1.6's synthesized netlist at 185 capture pins
of 83 elements, among them the ring node's held request (rst_ring_n and
rst_smp_n), the FIFO write pointer (rst_smp_n through fifo_write), the
tracker's report state (rst_host_n through the full flag), the table ports,
and the clock gate latches. It also fails a copy of the netlist whose FIFO
write register is cleared straight from the reset again
(own-fault-reset-capture), naming the write pointer.

Runs
====

Each run is one plusargs entry of the bench. Every run ends with BENCH PASS or
BENCH FAIL and has a watchdog.

The bench has the runs below. Each run reads the case file of its name from
tests/cases/, with the top built for two lanes and again for one.

===================  ============================================================
Run                  Content
===================  ============================================================
workload             sustained replies at the fastest legal rate, windows longer
                     than their replies, two 128-bit replies that fill all 256
                     half-symbols; then slow replies of 1 to 1,024 rounds a
                     half-symbol, FM0 and Miller with a subcarrier, one with a
                     256-half-symbol correlation, each with its last beat 0 to
                     4 cycles after its data end; prints samples_per_cycle (the
                     sustained part), report_latency_cycles (every reply) and
                     each phase's latency; fails a report beyond the bound
                     (1,200 cycles, 1,500 at one lane); activity for power up
                     to the end of the sustained part
miller               Miller replies with a real subcarrier, shortest and longest
                     half-symbols at full scale, integrator saturation
tracking             tags over channel hops, a repeated channel, first replies,
                     an index collision between two identities, replies whose
                     first beat comes 1, 2 and 3 cycles after the window opens
errors               error replies, empty slots, overrun, time-out with the late
                     reply discarded, stale tags, a 128-bit reply, a window
                     shorter than its reply, a one-bit reply after one on another
                     channel, a forced window swept across a report write,
                     a time-out and a discard in one cycle, a discarded reply
                     swept across a report write
parity               a planted parity error in each table, last words of every
                     table read
ring                 a whole table load in back-to-back minimum-length write
                     frames, table access while busy, a setting changed
                     mid-reply, disable during a scan, counters
reset_smp            rst_smp_n in mid-reply and between replies, an access in
                     the first cycle after it ends, an overrun before it and
                     one in the track clear after it
reset_host           rst_host_n and rst_smp_n with a report half sent, a report
                     dropped after an overrun and a lost reply
reset_ring           rst_ring_n during an issued request, frames that start on
                     the second and third clk_ring edge after the release
reset_sweep          each reset alone and all together at the minimum length,
                     from a random start state, in each cycle of a ring
                     handshake and of a report FIFO transfer
backpressure         rpt_ready held low, FIFO full, windows overrun meanwhile;
                     rst_smp_n with one report in the output stage and two in
                     the FIFO, the port released after and during the reset; a
                     full FIFO draining into rst_smp_n that falls after each of
                     four successive clk_host edges
scan                 the scan test, then replies after the reset that ends it
===================  ============================================================

One MAC lane
============

``make sim-lanes1`` (the ci-lanes1 step of ``make ci``) builds the bench in
build/bench_lanes1 with the top's ``LANES`` parameter set to 1 and runs every
run of the table above on the same cases, four at a time. The report words and
register values do not depend on the lane count, because every scan sum is
exact in any order and powers reach the peak search in angle order. The case
timing allows for the longer report bound, so one set of cases serves both
builds. The workload run also fails any report whose first word is presented
more than 1,500 cycles after its t0, which is the bound for one lane in the
design specification (Reply timeline). The bench takes that figure from the
model (``gen_cases.py --report-bound 1``). A run passes only if the bench also
reads a lane count of 1 from the design, so that a build without the
parameter cannot pass.

The C++ of this build is compiled without optimization, because the bench's
main process becomes one very large function whose optimized compile takes
about eight minutes. The step takes about 80 s from an empty folder, of which
the build is about 30 s and the reset_sweep run another 30 s.
