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
regional clocks, and three (96, 98, 111) are equivalent. A proof for each shows
that the mutated unit's ports never differ from those of the design, for 96 in
functional mode. Its test-mode difference, one write into the reply buffer, is
argued never to be read.

===  ================================================  ============================================
No.  Survivor                                          Answer
===  ================================================  ============================================
3    correlator gate's test enable stuck at 1          idle clock top, every run
94   range unit's range_done without its reset         equivalent in functional mode, proved below
96   intake's s1_emit without its reset                equivalent in functional mode, proved below
98   DECIDE match stuck at 0 for range_waiting         equivalent, argued and proved below
107  flush term stuck at 1 in the output stage load    flush rule per clk_host edge, backpressure
111  beam phase_busy high only after doppler_result    equivalent, argued and proved below
===  ================================================  ============================================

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

``make prove-mutant96`` proves the functional-mode part. It writes the intake
with s1_emit in the register block without reset from rtl/intake.sv into the
build folder. Each side of the miter is an intake behind the clock mux, reset
synchronizer and sample gate of u_clocks, with the kit cells of the clock path
modelled by their logic functions. Of the gate enable only sample_hold is
kept, set by the reset as in u_control, and its next value and the window
terms are free. clk_smp, clk_scan and rst_smp_n are free signals that may
change in any solver step (multiclock mode), so a reset can be asserted at any
time and for any length, and clk_smp can stop. A reset released on a clock
edge takes effect after that edge, as the removal check of sign-off timing
ensures. test_mode is held low. From a start of zeros, every output and every
register of the two must agree, except s1_emit, which must agree once the
synchronizer has taken a clk_smp edge after the reset. Sby proves this by
k-induction at depth 6 with Z3 in 7 s. A step is half a clock period here, and
one strengthening assertion closes the induction: stage2 of the synchronizer
is never set while stage1 is clear.

The same miter with test_mode held high, comparing the intake's ports alone,
fails in the base case at step 7. A half-symbol start sets s1_emit, rst_smp_n
is asserted and released while clk_scan stands, and the next two clk_scan
edges raise wr_en with wr_hs 0 and wr_element 0 in the mutated copy alone.
This is the test-mode write described above. That the stray word is never
read rests on the argument and was not proved.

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

Mutant 111 loads phase_busy with 0 in every cycle without doppler_result. The
sign-off run names it as the value after 'end else if (beam_start) begin'
stuck at 0, which drops both the set by beam_start and the hold until ph_done.
phase_busy is therefore high only in the cycle after doppler_result, and low
for the rest of the Doppler phase and for the whole beam phase. It is read only
in beam_start, together with beam_pending, so the two designs can differ only
if beam_pending is high while a phase runs. beam_pending is set by peak_found
and cleared by beam_start. peak_found comes once in each job, with the 64th
power of the scan, because the peak search counts powers modulo 64 and each
scan gives exactly 64. The Doppler phase starts at step 4 of the scan and ends
with ph_done at step 22, and the 64th power arrives only after the scan. The
beam phase starts in the cycle after peak_found, and no power is owed from then
until the next scan, which cannot begin before beam_done. beam_done in turn
waits for the beam phase.

``make prove-mutant111`` proves it. It writes the beam with mutant 111 from
rtl/beam.sv into the build folder and builds a miter of the beam, phase and
calibration units against the same three with that copy. The three share one
clock, as they do during a job, because the beam and correlator gates open
together with the job and close after beam_done, and outside a job the phase
unit and the calibration reads are idle. The steering and calibration SRAMs are
cut out, so their read data are free. The one assumption is on the
correlator's results, which arrive as sixteen consecutive cycles of y_valid in
a burst that begins only while the beam is idle. It holds because the
correlator raises y_valid for the sixteen cycles after beat_last, and u_control
starts a job only after the track_done of the previous one, which the tracker
gives only after beam_done. The 22 product registers of the lane and power
square multipliers take a free value, the same in both copies, in place of the
product. Their operands are registers that the miter compares, so this only
widens what the products can be, and it keeps the solver away from the
multipliers. From a start of zeros, with the reset free, every output, SRAM pin
and register but phase_busy must agree in every cycle. 26 assertions, which
must hold in both copies, strengthen the induction. They count the 16
calibration products of a job and the 64 powers of a scan (the powers owed
plus the angle of the peak search), tie the Doppler phase to the scan step,
and confine beam_pending to RESOLVE with no power owed and no phase running. Sby
proves this by k-induction at depth 16 with Z3 in 2 min 24 s, and the
induction closes with a window of 10 steps.

The same miter in which both copies also raise beam_pending with every
correlator result, so that a beam phase is requested while another runs, fails
in the base case at step 4. The original copy waits for ph_done, while the
mutated copy raises ph_start again. That variant keeps the assumption, drops
the 26 assertions and compares the outputs alone.

The four targets are listed below with their run times. A run time is the
wall-clock time of the target with at most four solver processes, and a step
of mutants 94 and 96 is half a clock period. ``make prove-mutants`` runs the
four in turn. The three without 94 took 5 min 25 s and 6 min 51 s in two
runs, and the four together have not been run. Each target fails unless its
proof passes by k-induction and its variant fails, in the base case or for 94
in its bounded check, so a time-out, an unknown or an error is a failure.

====  ===============  =====  ======================  =========================================  ========
No.   Target           Depth  Run time                Failing variant                            Fails at
====  ===============  =====  ======================  =========================================  ========
94    prove-mutant94   8      4 min 57 s              test_mode held high, bounded at depth 48   step 43
96    prove-mutant96   6      7 s, 11 s               test_mode held high                        step 7
98    prove-mutant98   30     3 min 47 s              range unit answering after one cycle       step 6
111   prove-mutant111  16     2 min 24 s, 2 min 39 s  beam request with every correlator result  step 4
====  ===============  =====  ======================  =========================================  ========

The sign-off command's own proof gives up on each of the three within its time
limit, so a mutant run on the current tree still lists them as survivors:

.. code-block:: text

   note: survivor 96 (control): rtl/intake.sv:239: u_intake.s1_emit is never reset
   note: survivor 98 (control): rtl/tracker.sv:344: the case match for 'DECIDE: begin' stuck at 0, in the logic of u_tracker.range_waiting
   note: survivor 111 (control): rtl/beam.sv:538: the value after 'end else if (beam_start) begin' stuck at 0 in 'if (doppler_result) begin', in the logic of u_beam.phase_busy

Lost reset of range_done (94)
=============================

A mutant run after the change to report word 0 (30 of 30 over all modules, 17
of 20 in control logic) lists a new survivor beside 96 and 98. Mutant 111 is
not in this draw.

.. code-block:: text

   note: survivor 94 (control): rtl/range_unit.sv:70: u_range.range_done is never reset

range_done is high for one tracker clock cycle, from the edge after the
divider's last step (18 cycles after DECIDE, with the tracker in RANGE) to the
next edge. The two designs differ only if rst_smp_n falls inside that cycle.
The design then clears range_done at once, and the mutant holds it until the
next rising edge of the tracker clock. That edge comes within one clk_smp
cycle and always inside the reset, because the synchronizer holds
rst_smp_sync_n low for two clk_smp edges after rst_smp_n rises, and the reset
sets gate_tracker_q in u_control, so the tracker gate passes every clk_smp edge
while the reset is asserted. busy is held at 0 on that edge, so the mutant
loads 0. Until then every register that reads range_done is held as well:
range_waiting and state by the same reset, and the range load of the record
fields needs state RANGE, which the reset holds at IDLE. Both designs leave
the reset in the same state, so no later report and no other port can differ.
A range_done kept until the gate opens for a later job cannot occur, and even
then DECIDE would clear range_waiting before RANGE reads it.

In test mode the synchronizer is bypassed, and a reset while clk_scan stands
leaves the mutant's range_done at 1 on the first clk_scan edge after it. That
edge sets range_waiting while the tracker is in IDLE, and the flag is cleared
in DECIDE before any RANGE, so it is never read. This part is argued and not
proved.

``make prove-mutant94`` proves the functional-mode part. It writes the range
unit with range_done in the register block without reset from
rtl/range_unit.sv into the build folder. Each side of the miter is the range
unit and the tracker behind the clock mux, reset synchronizer and tracker gate
of u_clocks, with gate_tracker_q set by the reset as in u_control and its next
value free. The track SRAMs and the alpha-beta filter are cut out, and their
outputs are free inputs shared by both sides. The clocks and rst_smp_n change
freely in multiclock mode, as for mutant 96, and both clocks start low so that
the gate latch starts open. Every output, pin of a cut instance and register
must agree, except range_done, which must agree once the synchronizer has
taken a clk_smp edge after the reset. Sby proves this by k-induction at depth
8 with Z3 in 4 s. The same miter with test_mode held high must fail. range_done
first rises after 21 tracker edges, about 42 solver steps, which the base case
of an induction does not reach in reasonable time (depth 16 passed in 2 min 48
s), so this variant is a bounded check at depth 48 on Yices. It fails at step
43 in about 5 minutes. rst_smp_n falls while range_done is high in RANGE, rises
while clk_scan stands, and the next clk_scan edge sets range_waiting in the
mutated copy alone, with the tracker in IDLE. This is the test-mode case
described above.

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
