.. ============================================================================
.. release_1_7.rst    Release 1.7: four RTL repairs, laid out again
.. ============================================================================

===========
Release 1.7
===========

Change
======

Release 1.7 mends four faults of release 1.6's RTL and lays the design out
again from synthesis in the same outline and spare plan. A first beat in the
cycle after its window opens was discarded, the report of a reply with long
half-symbols missed the latency bound, and two resets could split a load in
another reset's domain: rst_ring_n the ring node's held request, and
rst_smp_n the report FIFO's write pointer. The bench and its cases gained
the runs and checks that show the first two, and a structural check of the
project's own shows the last two with every other place of the same cause.

Reset edges
===========

The reset capture check (signoff/scripts/reset_capture.py, verification
plan, section Reset edges) was written first and run on release 1.6's
synthesized netlist:

.. code-block:: text

   FAIL reset capture: 185 capture pins of 83 elements take a net that another
   reset changes asynchronously (9 synchronizer or copy inputs exempt)

The elements were the ring node's held request and its toggle, issued and
frame decode registers (rst_ring_n and rst_smp_n), ring_out_data (the held
result, cleared by rst_smp_n), the FIFO's write pointer (rst_smp_n through
fifo_write), report_written, report_dropped, the tracker's report state and
fifo_write, the two report flags in u_control (rst_host_n through host_ready
and the full flag), the calibration and steering tables' inputs and port
gates, and the four regional gate latches.

The mend gives every such source a change at clock edges only (design
specification, Crossings): in the ring node one register decides the issue a
cycle after byte 7 and the held request loads from it, and the handshake
state clears from a registered copy of rst_smp_n (smp_alive); the FIFO takes
the host reset from a registered copy and registers its full flag; fifo_write,
reg_req, the table port registers, the gate enables and the beam's sequencer
clear from registered copies or have no reset. The check then passes on the
synthesized netlist (6,014 capture pins reached by a reset, each in its
domain or exempt). Its fault, the FIFO write register cleared straight from
the reset again, fails naming the write pointer. The bench passed its 12
runs on this RTL with release 1.6's cases, before the latency change.

Pairing and latency
===================

With the slow replies added to the workload case and the first-beat replies
added to the tracking case, but the model and cases of release 1.6, the bench
fails on release 1.6's RTL:

.. code-block:: text

   BENCH FAIL ... report eede6726d0fe4706 0000064506450a01, expected
   eede6724d0fe4706 0000063a063a0a01 (line 646)
   BENCH FAIL ... presented 1474 cycles after t0, bound 1200 (line 662)
   BENCH FAIL ... presented 16775 cycles after t0, bound 1200 (line 692)

Line 646 of the tracking case is the reply whose first beat comes one cycle
after its window opens: it is discarded, the window times out, and the next
report carries the lost flag. Line 662 of the workload case is the FM0 reply
of 20 bits with half-symbols of 64 rounds, and line 692 one with 1,024
rounds. Six slow replies of 64 rounds and more failed at two lanes and the
same six at one lane (1,730 cycles for line 662 against 1,500).

Pairing in the store cycle and the reference without the dummy bit mend
both. On the released RTL the bench gives these latencies.

=================  =========  =========
Replies            Two lanes  One lane
=================  =========  =========
sustained (30)     869        1,124
slow (12)          855        1,109
line 662           447        702
=================  =========  =========

Layout
======

The first layout stopped in detailed placement (run r60):

.. code-block:: text

   Error: layout_stage.tcl, 6 SRAM port gate cell
   u_buffer.u_bank2.u_gate0.u_enable is not in the netlist

With the reset copies in the table port logic, synthesis drove that port's
chip select from an inverter, and the timing-driven repair of global
placement took it out with the gate's enable inverter behind it. The gate
cells are now dont_touch through global placement.

Run r61 laid the design out to its GDS. The sign-off parts that ran passed
but for the clocks, sdc, constrained and exceptions checks, which all rest
on one audit search of the timer, and that search aborted:

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 173 s
         error run: openroad exited with -6
   stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
   sta::CheckCrpr::findCrpr ... sta::Latches::latchBorrowInfo ...
   sta::Latches::latchOutArrival ... sta::Search::findPathEnds

A session of the project's own repeats it in 27 s on the exported database
with the constraints but their exceptions, propagated clocks, on-chip
variation and gated clock checks: setup searches from clk_smp to clk_host and
clk_ring and from every clk_smp register clock pin, then the hold search from
those pins aborts. It runs to its end when the sample gate latch's D to Q arc
is disabled, or both registers that drive that latch's input (window_q and
sample_hold), and also when the same layout is read from its DEF instead of
the database, with or without parasitics. Disabling unrelated cells changes
nothing. The abort therefore follows the timer's object order. The project's
clock-tree check on r61's parasitics failed:

.. code-block:: text

   FAIL  ss_100C_1v60 clk_smp insertion     3.150 ns at most (limit 3.0 ns)
   FAIL  ss_100C_1v60 clk_smp skew          0.770 ns (limit 0.6 ns)

The latest pins were track bank 0's capture registers. Their distribution
hung on tracker_spine_3, a clkbuf_16 at the trunk's east end that also drove
the gate-only distribution of bank 0's port 0 gate at the bank's south edge,
1,260 um of wire away, because the gate went to the spine whose cluster
centre was nearest. The tree builder now measures from the trunk row below
each spine's centre, where the spine's wire starts, and the gate hangs on a
spine of the registers around x = 2,310 um, as in release 1.6. The tracker's
latest tap at the tree stage moved from 3.013 to 2.919 ns.

Run r62, with that change, passes the project's clock-tree check (insertion
2.954 ns and skew 0.589 ns at ss, 1.141 and 0.245 ns at ff, port registers
2.365 to 2.574 ns), and its sign-off parts pass but for the same four checks,
which abort in the same way. The failure is the tool's. Sign-off stops with
a configuration error when a project keeps its own list of open items beside
tb/pending, which the lock holds (run r63's first attempt:
``SIGNOFF ERROR: there are two lists of open items, tb/pending and
signoff/pending; keep one``), so the four checks stand open under
tb/pending's row, and the clock-tree check and the early run on the placed
design stand in.

Release run
===========

Run r63 was made from a clean clone of the release commit with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r63`` synthesized and laid
out the design, whose final DEF is byte for byte r62's, and ran the sign-off
and the project's own checks. Its first attempt stopped at the configuration
(a second list of open items, above); after that commit the same clone ran
the sign-off again on the same layout:

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): u_range.range_done is never reset
           note: survivor 98 (control): u_intake.s1_emit is never reset
           note: survivor 100 (control): the case match for 'DECIDE: begin'
           stuck at 0, in the logic of u_tracker.range_waiting
   ERROR clocks       0 of 1 items passed
   figures: ... bench_report_latency_cycles=869 ... power_mw=77.858
   ... hold_slack_ns=0.009423
   SIGNOFF FAIL aosta_tle (not signed off): 26 passed; failed: clocks, sdc,
   constrained, exceptions; not applicable: rebuilt, levels, faults, record

The own checks passed 13 of 13, the reset capture check among them (6,014
capture pins reached by a reset on the final netlist). ``make
own-checks-faults`` first failed its new fault on this layout, since the
generator took only the synthesized netlist's plain register and the final
netlist has a scan register in its place (commit ccdc7b9); with that mended
it passes 14 of 14 on the release layout. The table compares the
release with release 1.6's run r58.

======================================  ==========  ==========
Figure                                  r58 (1.6)   r63 (1.7)
======================================  ==========  ==========
synthesized cells                       24,980      25,073
starting utilization (%)                46.045      46.053
power at tt (mW)                        77.80       77.86
clk_smp insertion at ss (ns)            2.965       2.954
clk_smp skew at ss (ns)                 0.456       0.589
earliest port register at ss (ns)       2.510       2.365
hold at ff (ns)                         +0.056      +0.009
worst register or port setup, ss (ns)   +0.084      +0.099
gating setup at the NANDs, ss (ns)      +1.944      +1.762
report latency, two lanes (cycles)      869         869
======================================  ==========  ==========

The skew grew because the port registers now stand earlier in their window
(from 2.365 ns, against the port aim of 2.55 ns), and the hold at ff is set by
dec_error into dec_ready, an input path that the repair stage's own
extraction gave 0.09 ns more. The report latency of the workload is the same
because its replies end their windows with the dummy bit and take their
last beat after it; the slow replies, which release 1.6 reported up to 16,775
cycles after their last beat, now come within 855.

The release bars were not run, since they allow no open item.

Views
=====

The hand-off views built from r63's layout pass ``make views-check`` (gds,
lef, liberty, spef and sdc). ``make views-compare`` fails on one port:

.. code-block:: text

   ss_100C_1v60  inputs, hold    58     +0.457     +0.458      -17.5 to +1.7      ring_in_valid     -17.5
   FAIL  compare  ss_100C_1v60 inputs, hold: ring_in_valid differs by -17.5 ps, over the 10 ps tolerance

ring_in_valid's flat hold slack at ss is +0.990 ns and the model's +0.973 ns;
at ff the two differ by -7.9 ps. ``make views-check-faults`` passed 8 of 10:
the two comparison faults (smp_ready's delay moved by 20 ps, the latch window
of smp_window) make the comparison fail as they must, but the ring_in_valid
line comes first, so the target does not find their own.

Cause. The port's worst hold in flat timing is a rising edge into
u_ring.ring_out_valid (+0.990 ns); the model's is a falling edge
(+0.973 ns), whose worst end in flat timing is u_ring.byte_count[1] at
+1.001 ns. On that path u_ring._200_, an a221o_1, takes the buffered port
signal on B1 (net7399) and its inverse on A1 (net4974). sta gives its B1 to X
arc 0.5273 ns with the 5 % early derate; the model session, in the
place-and-route tool on the final database with the same constraints and
parasitics, gave 0.4976 ns and a slack of +0.973 ns. That tool times the
inputs of a gate that carry one signal as switching together by default,
which makes the gate faster on the early side; sta and the sign-off timer
time them one by one. With that setting off in the model session
(tools/views_timing.tcl, sourced by flow/handoff_model.tcl) the same session
gives +1.002 ns, and the ss model written from it agrees with flat timing
within -8.4 to +4.0 ps.

The views were then built again from r63's layout with the mended sessions.
``make views-check`` passed 5 of 5 and ``make views-check-faults`` 9 of 10,
and ``make views-compare`` failed once without a figure:

.. code-block:: text

   FAIL  compare  flat_ss_100C_1v60 ended with code -11 before its last line

Its rerun passed twice (ss -8.4 to +4.0 ps, ff -1.8 to +0.7 ps), and so did
the fault target's failed fault (compare-delay, whose flat ff session had
also ended with code -11), for 10 of 10. The flat session alone, at four
threads as the comparison ran it, ended with a segmentation fault in 2 of 24
runs beside other work, each after the port smp_ready, so in the searches
from smp_window, which pass the sample gate latch; none in 16 runs alone, 6
side by side and 18 under a debugger, which gave no backtrace. At one thread
it ran to its end 72 times in 72 (33 s against 18 s). The comparison now runs
its sessions on one thread.

CI
==

The first CI run of the release's head failed its new step: on the placed
netlist the reset capture check stopped at the 45,653 tap cells, which have
no Liberty entry (``FAIL reset capture: 45653 netlist problems, the check
cannot run``). Cells with no Liberty entry and no connected pin are now left
out and counted (commit 149bb47). Run r64 is ``make ci`` from a clean clone
of the head after that commit, with an empty home folder: ``ci: 11 passed,
0 failed`` in 19 minutes. Its one-lane workload run gives 1,124 cycles against
1,500, and its early run on the placed design passes sdc (23 items),
constrained (19) and exceptions (3), which stand in for the three checks that
the timer's abort leaves undecided in the whole run.

Open items and run r65
======================

The locked list of open items, tb/pending, now holds one row for each of
the four checks that rest on the aborted audit search, each with a reason
that starts with 'tool:' and names the check that stands in; the project's
copy is the lock's. The hand-off views' model sessions time gate inputs that
carry one signal one by one (Views, above), and the comparison runs its
timer sessions on one thread.

Run r65 was made from a clean clone of commit 089ebe8 with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r65`` (73 minutes, with
other work beside it). It synthesized and laid out the design again, and its
final DEF is byte for byte r63's (sha256 41298bcf...). The audit search
aborted as in r63 (sta::CheckCrpr::findCrpr from
sta::Latches::latchBorrowInfo, openroad exited with -6), and the four checks
stand open under their rows:

.. code-block:: text

   OPEN  sdc          0 of 1 items passed
         error run: openroad exited with -6 ... [open: tool: the same abort of
         the sign-off timer's audit search on the release 1.7 layout; ...]
   OPEN  exceptions   0 of 1 items passed
   OPEN  constrained  0 of 1 items passed
   OPEN  clocks       0 of 1 items passed
   figures: ... bench_report_latency_cycles=869 ... power_mw=77.858
   ... setup_slack_ns=0 hold_slack_ns=0.009423
   SIGNOFF OPEN aosta_tle (not signed off): 26 passed; open: clocks, sdc,
   constrained, exceptions; not applicable: rebuilt, levels, faults, record

Every other check passed as in r63, with the same figures, and the project's
own checks passed 13 of 13 (clock tree: insertion 2.954 ns and skew 0.589 ns
at ss, 1.141 and 0.245 ns at ff, port registers 2.365 to 2.574 ns; SRAM
input slew 0.480 ns at ss; spares 176.7 um at most from a spare register).
The instance power table is byte for byte r63's. ``make own-checks-faults``
passes 14 of 14 on this layout.

The views built in the same clone, updated to commit 77e1ec0, from r65's
layout pass ``make
views-check`` (5 of 5), ``make views-compare`` and ``make views-check-faults``
(10 of 10):

.. code-block:: text

   ss_100C_1v60  inputs, setup   58  +1.751  +1.753  +0.4 to +4.0   ring_in_start     +4.0
   ss_100C_1v60  inputs, hold    58  +0.457  +0.458  +0.1 to +1.8   ring_in_valid     +1.8
   ss_100C_1v60  outputs, setup  78  +0.236  +0.234  -8.4 to +0.9   ring_out_valid    -8.4
   ss_100C_1v60  outputs, hold   78  +2.244  +2.245  +0.7 to +3.6   ring_out_data[0]  +3.6
   ff_n40C_1v95  inputs, setup   58  +3.250  +3.250  -0.6 to +0.3   rpt_ready         -0.6
   ff_n40C_1v95  inputs, hold    58  +0.011  +0.011  -1.8 to +0.7   dec_tag[1]        -1.8
   ff_n40C_1v95  outputs, setup  78  +2.605  +2.604  -1.4 to +0.0   rpt_data[10]      -1.4
   ff_n40C_1v95  outputs, hold   78  +0.707  +0.708  +0.0 to +0.4   rpt_data[7]       +0.4
   pass  compare  func models at ss_100C_1v60, ff_n40C_1v95 within 10 ps of flat timing, 76 s

The release bars were not run, since they allow no open item.

Run r66 is ``make ci`` from a clean clone of commit 77e1ec0 with an empty
home folder: ``ci: 11 passed, 0 failed`` in 18 minutes. Its one-lane workload
run gives 1,124 cycles, and its early run on the placed design passes sdc
(23 items), constrained (19) and exceptions (3).

Clock-pin slew and run r67
==========================

The clocks check was run again alone on r65's layout with the same sign-off
command (``signoff run signoff/aosta_tle.toml --only clocks``, 159 s); its
audit search aborted as before:

.. code-block:: text

   OPEN  clocks       0 of 1 items passed, 158 s
         error run: openroad exited with -6: ... see .../timing/func/ss_100C_1v60/audit.log

Of the clocks check's figures, only the clock-pin slew at tt had nothing in
its place. The project's own clock-pin slew check (``make
own-clock-pin-slew``) reads the slew at every register, latch and SRAM clock
pin of the final DEF on the typical corner's extracted parasitics, in func
and shift mode, and holds the larger of rise and fall to 150 ps; it lists
the clock network's other input pins without a limit. Its fault makes one
leaf clock net forty times heavier in those parasitics, and the check must
name that net's pins as over the limit in both modes (``make
own-fault-clock-pin-slew``).

Both were run on the layout that build/base holds, release 1.2's, where the
sign-off's clocks check runs to its end:

.. code-block:: text

   sign-off  pass slew/func/tt_025C_1v80: 128.87 ps (at most 150),
             u_clocks.u_gate_sample.u_latch/GATE_N; 0 of 5917 pins over
   own       PASS  func_tt_025C_1v80 clock-pin slew   5937 clock pins, 0 over the limit, ...
             largest 0.1289 ns at u_clocks.u_gate_sample.u_latch/GATE_N (sky130_fd_sc_hd__dlxtn_1)

The two agree at the same pin. The own check counts 20 pins more than the
sign-off item; there are 20 SRAM clock pins, but which pins the sign-off
item leaves out was not read.

Run r67 was made from a clean clone of commit f4c3a4f with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r67`` (71 minutes). Its
final DEF is byte for byte r63's (sha256 41298bcf...), the four checks stand
open under their rows as in r65, every other check passed with r65's figures
(power 77.858 mW, latency 869 cycles, hold +0.009423 ns), and the own checks
passed 14 of 14:

.. code-block:: text

   SIGNOFF OPEN aosta_tle (not signed off): 26 passed; open: clocks, sdc,
   constrained, exceptions; not applicable: rebuilt, levels, faults, record
   clock             pins        count      min     mean      max  worst pin
   clk_host          register      146   0.0954   0.0984   0.1037  u_report.rpt_data[4]$_DFFE_PN0P_/CLK
   clk_ring          register      134   0.0444   0.0605   0.0697  u_clocks.u_reset_smp_ring.stage2$_DFF_PN0_/CLK
   clk_smp           SRAM           20   0.0389   0.0425   0.0501  u_tracker.g_bank[2].u_sram.u_macro/clk0
   clk_smp           latch          24   0.0316   0.0667   0.1290  u_clocks.u_gate_tracker.u_latch/GATE_N
   clk_smp           register     5650   0.0155   0.0627   0.0987  u_report.first_word[2][54]$_DFFE_PP_/CLK
   note  func_tt_025C_1v80 clock network: 1246 other input pins, largest slew 0.5512 ns at
         tracker_spine_7/A (sky130_fd_sc_hd__clkinv_16); no limit is applied to them here
   PASS  func_tt_025C_1v80 clock-pin slew   5974 clock pins, 0 over the limit, ...
         largest 0.1290 ns at u_clocks.u_gate_beam.u_latch/GATE_N (sky130_fd_sc_hd__dlxtn_1), limit 0.150 ns
   PASS  shift_tt_025C_1v80 clock-pin slew  5974 clock pins, 0 over the limit, ...
   14 passed, 0 failed

The four regional gate latches share the largest figure, 129.0 ps, on the
clk_smp mux's output net, which also drives their NANDs. ``make own-checks-faults`` in the same clone passed 15 of
15; the new fault's lines:

.. code-block:: text

   pass clock_pin_slew:       over  func_tt_025C_1v80  u_beam.access_pending$_DFF_PN0_/CLK  0.7918 ns  on beam_leaf_25_2_net
   pass clock_pin_slew:       over  shift_tt_025C_1v80  u_beam.access_pending$_DFF_PN0_/CLK  0.7918 ns  on beam_leaf_25_2_net

The trunk spines' inputs take 0.551 ns at tt at the end of the trunk wire;
they are within the Liberty limits that the electrical check holds, and no
clock-path slew limit is set in the constraints.

Run r68 is ``make ci`` from a clean clone of commit 8bd1f10 with an empty
home folder: ``ci: 11 passed, 0 failed`` in 14 minutes. Its one-lane workload
run gives 1,124 cycles, and its early run on the placed design passes sdc
(23 items), constrained (19) and exceptions (3). CI does not run the own
checks on the final layout, the new one among them, since it builds the
design only through detailed placement.

Early run on the final layout
=============================

The sign-off command's early run takes the final DEF as well as a placed
one, and on r67's layout it runs to its end. Run r69 is ``make
signoff-early-final`` at commit 139bd13 in r67's clone, on r67's final DEF
(69 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 52 s
         note: timed by set_max_delay alone, with no port budget: rst_host_n, rst_ring_n, rst_smp_n
   PASS  sdc          23 of 23 items passed, 52 s
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  placement    2 of 2 items passed, 68 s
   SIGNOFF PARTIAL aosta_tle (not signed off): 5 passed; not run: ...

It reads the final netlist with ideal clocks and no parasitics, so it stands
in for the sdc, constrained and exceptions checks on the released netlist,
beside the early run on the placed design in CI. What only a whole run
judges (slack, clock latencies, what a port delay counts from) it leaves
out. ``make signoff`` now ends with it, after the own checks; run r67 was
made before that.

Run r70 is ``make ci`` from a clean clone of commit c268226, which holds the
sign-off target with its early run on the final layout, with an empty home
folder: ``ci: 11 passed, 0 failed`` in 15 minutes, with the same one-lane
latency (1,124 cycles) and early run on the placed design (sdc 23,
constrained 19, exceptions 3) as r68.
