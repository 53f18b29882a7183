.. ============================================================================
.. clock_redesign.rst    Four-level clk_smp tree: attempts and runs r21 to r23
.. ============================================================================

==============
Clock redesign
==============

Cause
=====

Run r18 passed sign-off, but the project's clock-tree check missed at ss with
a clk_smp insertion of 3.478 ns and a skew of 0.910 ns. Every structure of the
clock tree closure record kept a port buffer ahead of the mux and drove its
taps from the trunk row with a buffer over tap nets of 0.3 to 0.5 pF, with up
to three leaf levels under it. The tracker taps took 1.53 ns below the trunk,
where the plan had given 0.80 ns.

Fix
===

The trunk plan gives the new structure and its budget. The port buffer is
gone, every clock pin sits under a spine, a distribution cell, a tap and a
leaf cell, each at the centre of what it drives, the last node of a trunk has
no cell, and each trunk runs in a met5 strap gap of its own, routed first. The
budget gives the tracker 2.93 ns at its latest sink, over the 2.75 ns target.

Attempts
========

About forty settings of this structure (leaf trees by the tool or built by
the flow, the fanout and span of each level, trunk stages, spine placement,
trunk rows at the sinks' mean height) were judged on global routes. The ones
below were routed and extracted with the flow's own extraction, before the
repair stage, and measured by the project's clock-tree check at ss. Insertion
is the latest clk_smp clock pin, padded taps included.

=======  ===================================================  =========  =========  =========  ==============
Attempt  Structure                                            Tracker    Insertion  Skew       Tracker trunk
                                                              max (ns)   (ns)       (ns)       (pF, met4 um)
=======  ===================================================  =========  =========  =========  ==============
A        four levels, spines at the nodes, all tree nets on   3.240      3.256      0.927      0.594, 808
         met4 and met5 at double spacing
B        A with the distribution and tap nets off met5        3.164      3.164      0.880      --
C        B with the last node open and buffer spines for      3.127      3.282      0.840      0.604, 758
         polarity; ungated head a buffer on 1.5 mm
D        C with each trunk in a strap gap of its own          2.917      3.009      0.621      --
E        D with a buffer ahead of the ungated head            3.236      3.236      0.837      0.709, 842
F        E with a length bound on trunk and spine nets        3.311      3.311      0.921      --
G        F at the minimum spacing                             2.961      3.007      0.768      0.505, 125
=======  ===================================================  =========  =========  =========  ==============

The difference between D and E lay in routing alone: the tracker trunk
crossed the steering table on met5 in D and went round its north edge in E.
Only met5 runs horizontally over an SRAM, and every signal net between the
beam and tracker columns takes it there, three across the whole table in each
27.2 um gap between the straps. A length bound makes the router take a net
first, but at twice the minimum spacing the trunk still found no free pair of
tracks (F). At the minimum spacing it crossed straight (G), with 125 um of
met4 against 842 um. The remaining crowding lies at the mouth of the channel
between tracker banks 2 and 3: global routing of G left one gcell at
(2,360, 1,525) um over by one track, which detailed routing cleared. The
floorplan and placement were not changed.

Run r21 (layout of commit d91e989)
==================================

``make signoff RUN=r21`` in the working tree, with attempt G taken through the
repair stage and the GDS. Every sign-off check passed but the record, whose
cell area (+4.9 %) and power (93.6 against 91.4 mW) moved with the new tree.
Setup was +0.142 ns at ss, hold +0.123 ns at ff, the clock-pin slew at tt
102 ps, and the sample and decoder port skew 0.247 ns at ss.

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL aosta_tle (not signed off): 29 passed; failed: record
   FAIL  ss_100C_1v60 clk_smp insertion     3.071 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.501 ns (limit 0.6 ns)
   FAIL  ss_100C_1v60 port registers        2.570 to 2.883 ns, window 2.329 to 2.8 ns, 52 registers
   PASS  ff_n40C_1v95 clk_smp insertion     1.177 ns at most (limit 3.0 ns)
   PASS  ff_n40C_1v95 clk_smp skew          0.208 ns (limit 0.6 ns)

The latest pins were padded ones: ungated_tap_10 at 3.071 ns and the sample
port tap at 2.883 ns. The repair stage had chosen their padding cells by the
table's delays, which came out up to 0.2 ns short of the timed ones behind the
slow edges at the trunk ends. The latest unpadded tap was tracker_tap_22 at
3.030 ns, against 2.995 ns on the flow's extraction.

The table below compares the budget of each region's latest sink with the
sign-off extraction of r21 at ss.

==========  ===========  ==============  ===================
Region      Budget (ns)  Built max (ns)  Unpadded tap
==========  ===========  ==============  ===================
sample      2.295        2.960           padded
correlator  2.367        2.966           padded
beam        2.622        2.889           padded
tracker     2.930        3.030           3.030
ungated     2.289        3.071           padded
==========  ===========  ==============  ===================

Attempts after r21
==================

The first layout with the repair stage's timed padding ended in its sixth
round: one resized cell sent two nets back to the router, which left two opens
on li1 at (2,329, 1,146) um in the tracker column ("more nets than tracks")
and one net with guides and no wire, and the stage stopped at the antenna
check. Attempt H then put a soft placement blockage over the channel between
the steering table and the track banks, so that the placer would keep logic
out of it. The tracker's sinks moved out of the channel and further from the
trunk end, and the tracker's latest pin came out at 3.196 ns on the flow's
extraction before repair (3.076 ns with the trunk end held at the column),
against 2.995 ns without the blockage. The blockage was not kept.

Fix for run r22
===============

The repair stage now takes a padding cell's delay from the timer on the
extracted wires, and scales the table's figure for a cell that replaces it by
the same ratio. It balances the taps in its first three rounds, each on the
extraction of the last, and gives the strongest cells to every tap whose
latest pin, not its mean, is later than the aim without padding.
Where a detailed route of the repair stage leaves violations, the nets named
in them lose their wires and are routed again, at most twice.

Attempt I, with the blockage taken out again, also left out a trunk end that
held less than a quarter of its branch's sinks. Its tree met the budget on
global routes (tracker 2.967 ns), but the repair stage ended after eight
rounds with setup at +0.056 ns on the flow's extraction, inside the 0.25 ns
margin, and one slew miss, on tracker paths that started at -2.560 ns. That
change was not kept either.

Run r22 (layout of commit 4a6b0a1)
==================================

The repair stage, rerun in the working tree with the timed padding and the
route retries, routed the two nets of its sixth round again and ended clean.
On the flow's extraction the project's clock-tree check gave 3.008 ns of
insertion (ungated_tap_10, padded) and 0.494 ns of skew, with the tracker's
latest pin at 3.000 ns and the port registers at 2.514 to 2.866 ns. The
timed padding did not settle the two padded taps: the sample port tap's
padding cell was swapped in the port round for a delay cell whose timed delay
(0.557 ns) came out 0.14 ns over the table's figure scaled from the cell it
replaced, and no later round balanced the port taps again. ungated_tap_10
stands 0.09 ns past its aim because no single padding cell of the table comes
nearer.

Run r23 (clean checkout of commit 4a6b0a1)
==========================================

``make signoff SIGNOFF_ARGS=--record RUN=r23`` in a clean clone of commit
4a6b0a1, rebuilt from synthesis, gave the same final DEF as r22 and SIGNOFF
PASS with 29 checks passed, and recorded its figures in runs/signoff.csv.
Setup was +0.143 ns at ss (smp_ready), hold +0.123 ns at ff in both modes,
the clock-pin slew 102.4 ps at tt, the sample and decoder port skew 0.251 ns
at ss, the SRAM input slew 0.435 ns at ss, the IR drop 0.08 % and the power
93.6 mW. Of the project's own checks 8 of 9 passed.

.. code-block:: text

   SIGNOFF PASS aosta_tle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  ss_100C_1v60 clk_smp insertion     3.071 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.502 ns (limit 0.6 ns)
   FAIL  ss_100C_1v60 port registers        2.569 to 2.864 ns, window 2.332 to 2.8 ns, 52 registers
   PASS  ff_n40C_1v95 clk_smp insertion     1.195 ns at most (limit 3.0 ns)
   PASS  ff_n40C_1v95 clk_smp skew          0.227 ns (limit 0.6 ns)
   PASS  ff_n40C_1v95 port registers        0.968 to 1.084 ns, window 0.567 to 2.8 ns, 52 registers

The table below compares each region's budget with r23 at ss.

==========  ===========  ==============  ===================
Region      Budget (ns)  Built max (ns)  Latest unpadded tap
==========  ===========  ==============  ===================
sample      2.295        2.961           padded
correlator  2.367        2.969           padded
beam        2.622        2.890           padded
tracker     2.930        3.049           3.049
ungated     2.289        3.071           padded
==========  ===========  ==============  ===================

Against r18 the insertion fell from 3.478 to 3.071 ns and the skew from 0.910
to 0.502 ns, which now meets its limit. The tracker's latest tap stands
0.12 ns over its budget, 0.05 ns of it between the flow's extraction and the
sign-off run's. The miss stays in signoff/pending with these figures.

Not done: the port taps are balanced once only after the port round, and the
table of padding cells has no cell between clkdlybuf4s18_2 and
clkdlybuf4s25_2 in the place of ungated_tap_10, so both padded misses remain.
Both are changes to the repair stage that were not run. The tracker's latest
tap has no stronger cell left on its path. Only one structure of the three
that the bound allows has been built.

Redesign 2: gates from a latch and a NAND
=========================================

Cause
-----

With the integrated gate cell (sdlclkp_4, 0.47 ns behind the mux) the budget
gave the tracker 2.93 ns, and every cell on its path was already the
strongest of its function. The gate's output also left the tracker and
sample spines needing a buffer for polarity, 0.77 ns behind the slow edge at
the end of the tracker trunk.

Fix
---

Each regional gate is now built in its wrapper from kit cells: an OR of the
enable and scan_en, a latch open while the clock is low, a NAND and a
clkinv_16 that drives the trunk (trunk plan, section 1). The NAND is 0.20 to
0.26 ns, and its inversion lets every tracker and sample cell below the trunk
be an inverter. The budget gives the tracker 2.65 ns. Sign-off times the
clock gating check on each NAND. RTL bench, idle-clock runs and the
equivalence of the synthesized netlist were run again and pass.

Global routes
-------------

Three settings of the new structure were judged on global routes before
routing. The figures are the latest tap's mean before padding.

=======  ===================================================  =======  =======  ==========  =======
Attempt  Structure                                            Tracker  Beam     Correlator  Latest
=======  ===================================================  =======  =======  ==========  =======
A        gate inverters drive every trunk; nand2_8 at every   2.810    3.004    2.813       3.004
         gate
B        A with a head inverter after the correlator and      2.814    2.752    2.662       2.814
         beam gates, so that their spines hang on nodes
C        B with three NANDs sized down to nand2_4 and the     2.718    2.741    2.645       2.741
         ungated head buffer to clkbuf_8
=======  ===================================================  =======  =======  ==========  =======

In A the beam and correlator spines hung on their gate inverter's wire
(0.94 pF on the beam head) because the NAND changed their polarity. The mux
carried four nand2_8 inputs and was 0.44 ns; in C it is 0.07 ns faster. C met
the 2.75 ns target on global routes and was routed.

Run r25 (working tree, layout of attempt C)
-------------------------------------------

The first repair stage on the new layout stopped after eight rounds with one
slew miss (-1.03 ns): a two-pin net in the tracker column between two repair
buffers 250 um apart was routed 3.0 mm round the column. The repair stage now
routes again, under a length bound, every signal net routed over four times
its pins' half perimeter and over 1 mm; it found six such nets in its first
round (up to 2.97 mm for 0.20 mm) and ended clean in four rounds.

``make signoff`` then gave the clk_smp insertion within its limit for the
first time, but the skew and three sign-off checks missed:

.. code-block:: text

   PASS  ss_100C_1v60 clk_smp insertion     2.910 ns at most (limit 3.0 ns)
   FAIL  ss_100C_1v60 clk_smp skew          0.834 ns (limit 0.6 ns)
   fail  port_skew/func/ss_100C_1v60/clk_smp: 1.7341 ns (at most 0.5), u_clocks.u_gate_sample.u_latch/GATE_N at 0.7027
   fail  port_skew/shift/ss_100C_1v60/clk_scan: 2.4733 ns (at most 1.2), u_clocks.u_reset_host.stage1$_DFF_PN0_/CLK at 6.614
   fail  port_buffers: 1 ports meet logic with no buffer or pad between: rst_host_n

Each had its own cause. The repair stage times both modes at both corners in
one session, and there the timer's arrival at a clock pin took in the gate
latches' data (3.31 ns read for a tap at 2.80 ns): the stage removed 61
padding cells and left taps up to 0.8 ns early. The tree and repair stages
and the own check now read the arrival of the clock's own paths. Sign-off
took the sample gate's latch for a port register, which it is not; it is now
listed as clocked apart for port timing, with its reason. Functional repairs
had strung small inverters and buffers along clk_scan, which put the clk_host
mux 3.8 ns behind the clk_smp mux in shift; the clock tree stage now builds
the clk_scan feed from clkbuf_16 cells at most 1.3 mm apart and keeps it from
the repairs. Setup repair had removed a buffer onto the rst_host_n port net;
a port net that feeds only its buffer is now kept during setup and limit
repair.

Run r26 (working tree, commit a8790ab)
--------------------------------------

Every own check passed, 9 of 9, and sign-off passed 29 checks but failed
electrical on four report FIFO inputs at 1.515 ns against 1.5 ns at ss. The
repair stage's extraction had put them just under the limit, so it repaired
nothing there. It now counts slew against the limit less 10 %, and repairs
with its 15 % margin.

.. code-block:: text

   PASS  ss_100C_1v60 clk_smp insertion     2.925 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.413 ns (limit 0.6 ns)
   PASS  ss_100C_1v60 port registers        2.623 to 2.654 ns, window 2.244 to 2.8 ns, 52 registers
   PASS  ff_n40C_1v95 clk_smp insertion     1.118 ns at most (limit 3.0 ns)
   PASS  ff_n40C_1v95 clk_smp skew          0.166 ns (limit 0.6 ns)
   fail  slew/func/ss_100C_1v60: 4 pins over; worst u_report.first_word[1][11]$_DFFE_PP_/D 1.515 ns (at most 1.5)

Run r27 (clean checkout of commit 7987b79)
------------------------------------------

``make signoff SIGNOFF_ARGS=--record RUN=r27`` in a clean clone of commit
7987b79, rebuilt from synthesis, ended in SIGNOFF PASS with 29 checks passed
and recorded its figures in runs/signoff.csv, and the project's own checks
passed 9 of 9. The clock tree came out as in r26; the repair stage's slew
guard cleared the four FIFO inputs.

.. code-block:: text

   SIGNOFF PASS aosta_tle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  ss_100C_1v60 clk_smp insertion     2.925 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.413 ns (limit 0.6 ns)
   PASS  ss_100C_1v60 port registers        2.623 to 2.654 ns, window 2.244 to 2.8 ns, 52 registers
   PASS  ff_n40C_1v95 clk_smp insertion     1.118 ns at most (limit 3.0 ns)
   PASS  ff_n40C_1v95 clk_smp skew          0.166 ns (limit 0.6 ns)
   PASS  ff_n40C_1v95 port registers        0.993 to 1.008 ns, window 0.548 to 2.8 ns, 52 registers
   gating_setup/func/ss_100C_1v60 1.7981 ns (at least 0), u_clocks.u_gate_sample.u_latch/Q to u_clocks.u_gate_sample.u_nand/B
   gating_hold/func/ff_n40C_1v95 0.13065 ns (at least 0), u_clocks.u_gate_beam.u_latch/Q to u_clocks.u_gate_beam.u_nand/B
   port_skew/shift/ss_100C_1v60/clk_scan 0.98192 ns (at most 1.2)

The table below compares each region's budget with r27 at ss. The built
maximum includes padded taps, which the repair stage balances to a common
aim of 2.84 ns on its own extraction.

==========  ===========  ==============  ===================
Region      Budget (ns)  Built max (ns)  Latest unpadded tap
==========  ===========  ==============  ===================
sample      2.136        2.899           all padded
correlator  2.310        2.908           2.769
beam        2.567        2.827           2.817
tracker     2.653        2.905           2.815
ungated     2.443        2.925           2.708
==========  ===========  ==============  ===================

Against r23 the insertion fell from 3.071 to 2.925 ns, the skew from 0.502
to 0.413 ns and the port registers' spread from 0.295 to 0.031 ns. The
tracker's latest unpadded tap is 0.16 ns over its budget (r23: 0.12 ns).

Other figures moved as follows. Sign-off's worst setup slack is now 0 at the
sample gate's latch, which the reply-window input passes while it is open;
the margin on that path is the NAND's gating check, +1.80 ns at ss. The worst
register or port end is smp_ready at +0.052 ns (r23: +0.143 ns), since the
mean clock arrival that its output budget counts from moved. Hold is +0.095
ns at ff (r23: +0.123 ns), the clock-pin slew at tt 128.9 ps (r23: 102.4 ps;
the worst pin is the sample latch's GATE_N on the mux's net), the shift port
skew 0.982 ns against 1.2 ns, and the power 93.1 mW.

Not checked: the clk_scan feed was built for shift-mode port skew only and is
not balanced further; no run measured the gating hold margin under a latch
placed away from its NAND.

``make views-from`` in the same checkout built the hand-off views of this
layout, and ``make views-check`` passed on all five kinds of view. ``make
views-compare`` failed on smp_window alone: the func models give its setup
slack as +0.462 ns at ss and +2.961 ns at ff, flat timing 0 at the sample
gate's latch, which borrows. Every other port agreed within 10 ps.
