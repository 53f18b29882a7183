.. ============================================================================
.. release_1_4.rst    Release 1.4: fixed outline and spare cells
.. ============================================================================

===========
Release 1.4
===========

Change
======

Release 1.4 lays the RTL of release 1.3 out again from synthesis, with two
changes to the flow. The floorplan takes the die and core of release 1.2 as
fixed figures in its settings, in place of sizing them from the synthesized
cell area, and a new stage after global placement places spare cell groups
over the logic (integration notes, Spare cells). The RTL is unchanged.

The spare stage reads the registers' places after global placement and puts a
group in each 280 um square that holds a register, in each 140 um square that
holds a register of u_control or u_report (unless another group is within
70 um), and beside any register still farther than 180 um from a spare
register. On the first layout (run r35) this gave 48, 26 and 7 groups, 81 in
all, of 14 cells each.

Development runs
================

Run r35 (``make signoff RUN=dev1`` on the first layout with spares) ended in
SIGNOFF FAIL with 30 checks passed and the record check failed, because the
new layout's figures differ from release 1.3's recorded ones (the excepted
endpoints, 9,898 against 9,900, were the first listed). The frozen check
passed on ports, pins, pin order and outline against release 1.2's DEF, and
equiv, rtl, structure, LVS and DRC passed with the spares in place. The
project's own clock tree check failed four ways.

.. code-block:: text

   FAIL  ss_100C_1v60 clock pins traced  6096 pins, 162 without a known branch or arrival:
                                         spare_g00_dff0/CLK (spare_g00_tie, none), ...
   FAIL  ss_100C_1v60 clk_smp insertion  3.013 ns at most (limit 3.0 ns)
   FAIL  ss_100C_1v60 clk_smp skew       0.718 ns (limit 0.6 ns)
   FAIL  ss_100C_1v60 port registers     2.295 to 2.438 ns, window 2.313 to 2.8 ns, 52 registers

The spare registers' clock pins are tied low by their group, so the check now
counts them apart. The port registers were early because the repair stage
ended after its third round, which changed no cell, before the round that
moves the port taps to their final aim (2.65 ns) had run, and the third
round's balance had swapped a port tap's padding cell for one 0.25 ns faster
than its table delay said. The latest pins (3.006 to 3.013 ns) stood on
padded ungated taps balanced to 2.894 ns, whose pins spread 0.06 ns above
their mean in the flow's extraction and another 0.06 ns in sign-off's.

The repair stage now ends no round before the port taps have moved, and
moves them in a second round where the first changed them. The repair aim
for clock insertion was lowered from 2.90 to 2.86 ns, to leave room for the
spread and the extraction difference.

Run r36 also lowered the clock tree stage's aim from 2.80 to 2.76 ns. Its
repair stage took 23 minutes, most of it in the first round's detailed
route, and a first form of the port round, which repeated until a round
changed nothing, swapped padding cells back and forth for three rounds and
left smp_ready at -0.042 ns, so the stage stopped on failing timing. With the
port rounds limited to two, the flow's own extraction gave port registers
of 2.616 to 2.683 ns and skew of 0.407 ns, but tracker_tap_31_0, an unpadded
clkinv_16 tap, stood at 2.983 to 3.023 ns. The clock tree stage's aim went
back to 2.80 ns.

Run r37 kept the clock tree stage at 2.80 ns. Its repair stage met timing
and limits after three rounds, and the port round then moved the port taps
to 2.65 ns, after which smp_ready stood at -0.003 ns and no later round could
repair it, because the port and clock cells are kept. The stage stopped on
failing timing.

.. code-block:: text

   eco: round 3  ss        setup  -0.000  hold   0.477
   eco: round 4  ss        setup  -0.003  hold   0.477
   smp_ready (output)                      3.90    3.91    0.00 (VIOLATED)

Run r38 lowered that final aim to 2.60 ns and ended the same way, with
smp_ready at -0.003 ns after the port round. Run r39 set it to 2.55 ns, the
aim of the clock rounds, so that the port round would only correct port taps
left off their aim, and run r40 timed every swapped padding cell at once and
took a swap back where it did not bring the tap nearer its aim. Both still
ended with smp_ready at -0.003 ns after the port round (two padding cells
swapped, and 584 nets with unchanged pins routed again). The
port round was then removed. The repair stage now balances the taps in its
first three rounds only, and a round whose balance changed the clock is
followed by one more, which times the change on extracted wires and repairs
what it breaks.

Run r41 met timing and limits after four rounds, the last of which only
timed the third round's balance. The project's clock tree check on the
flow's own extraction then gave the port registers at 2.317 to 2.440 ns and
a clk_smp skew of 0.637 ns, because the port taps, which the third round had
left at their aim as timed on estimated wires, came out 0.1 to 0.2 ns early
once their new padding cells were routed and extracted. The same arrivals
were read in a session set up as the repair stage's.

.. code-block:: text

   sample_tap_19_0_net sinks 29 stats 29 2.316 2.333 2.346
   ungated_tap_12_0_net sinks 23 stats 23 2.431 2.436 2.440
   FAIL  ss_100C_1v60 clk_smp skew          0.637 ns (limit 0.6 ns)

The taps are now balanced in up to six rounds, until a balance changes
nothing, each on the extraction of the round before.

In run r42 the balance went on for six rounds, swapping one or two padding
cells in each, and the port taps stayed where r41 had left them (2.317 to
2.441 ns, skew 0.637 ns on the flow's extraction). They were 0.12 to 0.22 ns
early, and the smallest padding cell (0.25 ns) would overshoot their aim, so
no cell was added to them. An early tap that no added cell brings nearer its
aim now has one of its padding cells swapped for a slower one, timed at once
and taken back where the tap does not come nearer its aim.

In run r43 the repair stage went through seven rounds, swapping 39 to 57
padding cells in each balance, and met timing and limits. On the flow's own
extraction the project's clock tree check gave clk_smp insertion 2.956 ns,
skew 0.530 ns and port registers 2.426 to 2.458 ns. On the sign-off run's
extraction (``signoff run --only parasitics``) it failed by a little.

.. code-block:: text

   FAIL  ss_100C_1v60 clk_smp insertion     3.009 ns at most (limit 3.0 ns)
   FAIL  ss_100C_1v60 clk_smp skew          0.608 ns (limit 0.6 ns)

The eight latest taps, 2.93 to 3.01 ns at their latest pin, were all padded
taps balanced to 2.86 ns, so the repair stage's insertion aim went down to
2.80 ns.

Run r44 is that layout, built in the work tree. The project's clock tree
check on the sign-off run's extraction passed: clk_smp insertion 2.917 ns,
skew 0.516 ns and port registers 2.401 to 2.449 ns at ss, and 1.125 ns and
0.226 ns at ff.

Release runs
============

Run r45 was made in a clean clone of commit 7ea1471 with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r45``. Its final DEF is the
same file as r44's (sha256 9f5e0dd9...). The sign-off run ended in SIGNOFF
PASS with 30 checks passed, and the project's own checks passed 10 of 10.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 282 s
   SIGNOFF PASS aosta_tle: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  ss_100C_1v60 clk_smp insertion     2.917 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.516 ns (limit 0.6 ns)
   PASS  ss_100C_1v60 port registers        2.401 to 2.449 ns, window 2.280 to 2.8 ns, 52 registers
   PASS  spares  81 groups, 1134 cells, 162 registers, 2.79 % of the logic area, worst register
                 170.6 um from a spare register
   PASS  starting utilization   46.032 % (target 46 +- 0.070 %)
   note  utilization with the spares  46.213 %, 1134 spare cells of 10,844 um2 in the layout

The frozen check holds ports, pin shapes, pin order and outline against
release 1.2's final DEF, which the run rebuilt from commit 510ada9 under
build/base. Its figures count the new layout against that one (5,589 cells
added, 37,375 nets rerouted), as expected of a layout built again from
synthesis. The integration notes (Release 1.4) compare the timing and clock
figures with release 1.3's run r32 and give the cause of every figure that
moved by more than 50 ps.

Run r46 ran the release bars on the same layout in the same clone
(``signoff run signoff/aosta_tle.toml --release``).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aosta_tle: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views were built from the r45 layout in the clone (``make
views-from``). ``make views-check`` passed 5 of 5, ``make views-compare``
passed with the models within -8.4 to +4.5 ps of flat timing at ss and -1.1
to +0.5 ps at ff, and ``make views-check-faults`` passed 10 of 10.

The results are given below.

=========================================  ============  ============
Figure                                     r32 (1.3)     r45 (1.4)
=========================================  ============  ============
worst register or port end, func, ss (ns)  +0.052        +0.054
smp_ready output setup, ss (ns)            +0.052        +0.254
hold, func and shift, ff (ns)              +0.097        +0.114
clk_smp insertion, skew at ss (ns)         2.925, 0.413  2.917, 0.516
clk_smp insertion, skew at ff (ns)         1.118, 0.166  1.125, 0.226
port registers at ss (ns)                  2.623-2.654   2.401-2.449
latest unpadded tracker tap (ns)           2.804         2.873
spare groups, cells                        none          81, 1,134
own checks                                 9 of 9        10 of 10
=========================================  ============  ============
