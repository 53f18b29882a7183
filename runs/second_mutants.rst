.. ============================================================================
.. second_mutants.rst    Survivors of the mutant run after the first answers
.. ============================================================================

==============
Second mutants
==============

The mutant run after the first answers caught 29 of 30 mutants in the draw over
all modules and 16 of 20 in control logic. Each of the five survivors was traced
to the inputs that show it, or to the reason that no input can. One of them
(107) is now caught by the bench, one (3) by a separate top that watches the
regional clocks, and three (96, 98, 111) change no port and no register of the
interface specification in any reachable state.

===  ================================================  ==========================================
No.  Survivor                                          Answer
===  ================================================  ==========================================
3    correlator gate's test enable stuck at 1          idle clock top, every run
96   intake's s1_emit without its reset                equivalent, argued below
98   DECIDE match stuck at 0 for range_waiting         equivalent, argued and proved below
107  flush term stuck at 1 in the output stage load    flush rule per clk_host edge, backpressure
111  beam phase_busy not set by the beam phase start   equivalent, argued below
===  ================================================  ==========================================

Report load during a flush (107)
================================

The flush reaches the clk_host read side through a plain two-stage
synchronizer, so it acts from the third clk_host edge after rst_smp_n falls.
The mutant loads the output stage on that edge if the stage is freed there and
a report still waits in the FIFO, and that report is then delivered although
the flush has emptied the FIFO behind it. The interface specification did not
say which outcome was right, so the first run record left it open. It now gives
the outcome of a load on each clk_host edge of the flush (Report FIFO): loads
on edges 1 and 2 after the fall are done and delivered, and none is done from
edge 3 to the second edge after the rise.

The backpressure run now holds one report in the output stage and four in the
FIFO, releases the port with rpt_ready high, and lets rst_smp_n fall 3 ns after
the k-th clk_host edge for k = 0 to 3. The stage is freed on every even edge,
so the first edge of the flush meets a load for k = 1 and 3, and 2, 2, 3 and 3
reports must arrive. Every run also fails a load in the flush window after any
fall of rst_smp_n (45 windows in reset_sweep, 6 in backpressure). On a copy of
the RTL with the mutation the run fails:

.. code-block:: text

   BENCH FAIL at 1146995.7 ns: report e89ff2988ae60008 loaded on clk_host edge 3 after rst_smp_n fell, in the flush
   BENCH FAIL at 1152060.1 ns: 1 unexpected reports, first e89ff2988ae60008 00000e9c0e9c2701

A copy whose flush acts at once on rst_smp_n also fails, on the watchdog,
because the report that the stage loads on edge 2 for k = 0 never arrives.

Regional clocks while idle (3)
==============================

Mutant 3 holds the correlator gate open, so its clock runs between replies.
No port shows this, because every register of the correlator region either
loads under its job's own enables or is read only under a valid flag. The bench
must stay at the ports: with a probe of ``dut.clk_correlator`` added, the
sign-off design check fails with
``bench/inside: 1 places where the bench reaches inside the design``. The top
``clock_idle_tb`` runs the bench unchanged and counts the edges at each gate
cell's output from 100 cycles after the last report, for 2,000 cycles. The RTL
and the synthesized and final netlists give no edge on any regional clock in
any of the 12 runs. On the mutated copy the workload, errors and scan runs fail:

.. code-block:: text

   BENCH FAIL at 1414995.0 ns: correlator clock gave 2000 edges in 2000 idle clk_smp cycles

The sign-off command runs only the bench, so mutant 3 stays a survivor in its
count.

Equivalent survivors (96, 98, 111)
==================================

Mutant 96 leaves s1_emit without its asynchronous reset. Its only reader is
r1_valid, which the same reset holds at zero. While the intake's reset is
asserted, win_start and every slot control register are at their reset values,
so slot_valid and the input of s1_emit are 0. In functional mode the reset
synchronizer holds that reset for at least two rising edges of clk_smp after
rst_smp_n rises, and the sample gate is open on them, because its hold register
is set by the same reset. s1_emit is therefore 0 before r1_valid leaves reset,
however short the reset, and both designs go on in the same state. In test mode
the synchronizer is bypassed, and a reset while clk_scan stands can leave
s1_emit at 1. The only effect is then one write of word 0 of reply bank 0 at
the first sample-region edges after the reset, before the first half-symbol of
the next stored window writes that word. The correlator reads a half-symbol
only once hs_stored covers it, and element 0 of a half-symbol is written before
element 7, so the stray word is never read.

Mutant 98 removes the clear of range_waiting in state DECIDE. range_waiting is
set only by range_done and read only in state RANGE. DECIDE starts the range
unit and sets the flag that sends the sequencer from ANGLE to RANGE with the
same term (existing and channel changed), so RANGE follows every range start.
The angle filter answers in the fourth cycle after DECIDE and the sequencer is
in RANGE from the fifth, while the range divider answers in the eighteenth.
range_done therefore always arrives in RANGE, whose edge clears range_waiting,
and range_waiting is 0 in every reachable state of both designs.

``make prove-mutant98`` (tests/formal/) proves it. It writes the mutated
tracker from rtl/tracker.sv into the build folder and builds a miter of the
tracker and the range unit against that copy, with every other input of the
tracker free, the track SRAMs' read data included (the SRAMs are cut out and
their other pins compared). From a start of zeros, with the reset free, it
asserts that every output, SRAM pin and register of the two agree in every
cycle and that range_waiting is 0 in both. Sby proves this by k-induction at
depth 30 with Z3 in about 3 minutes (2 min 40 s and 3 min 0 s in two runs;
depth 20 fails the induction step, 22 passes). The same proof on a range unit
changed to answer in the cycle after its start, also written at run time,
fails in the base case at step 6 (step 0 is the start), where range_waiting is
1 in ANGLE in both copies. The target fails unless the first passes and the
second fails so; a time-out or an unknown is a failure.

Mutant 111 leaves phase_busy low after the beam phase starts, instead of high
until ph_done. phase_busy is read only in beam_start, together with
beam_pending. beam_pending is set by peak_found and cleared by beam_start.
peak_found comes once in each job, with the 64th power of the scan, because the
peak search counts powers modulo 64 and each scan gives exactly 64. The next
job's scan cannot begin before beam_done, which waits for the beam phase. So
beam_pending stays 0 from beam_start to the end of the job, and the value of
phase_busy is never read while the two designs differ. The Doppler phase, the
only other user of the CORDIC, ends early in the scan. No proof was run for
111.

Figures
=======

The table compares the mutant and coverage checks of the last full sign-off
with the sign-off command's bench, mutant and coverage checks on the new
bench, run alone.

==============================  ================  ================
Figure                          before            after
==============================  ================  ================
mutants over all modules        29 of 30          29 of 30
mutants in control logic        16 of 20          17 of 20
bench runs passing              12                12
bench cycles, backpressure      76,940            118,798
line coverage                   98.49 %           98.49 %
branch coverage                 97.03 %           97.03 %
==============================  ================  ================

The sign-off gate-level runs of the longer backpressure case were not made in
this record. The four-state simulator ran all 12 runs under the idle clock top
on the synthesized and final netlists, and they passed. The survivors 3, 96, 98
and 111 still count against the bars, which both runs meet.
