.. ============================================================================
.. release_1_6.rst    Release 1.6: SRAM port clock gates
.. ============================================================================

===========
Release 1.6
===========

Change
======

Release 1.6 clocks each of the 20 SRAM ports through a gate of its own, to
cut the workload's power at tt from 93.52 mW (release 1.5, run r52) to under
80.0 mW, and lays the design out again from synthesis in release 1.4's
outline. The lost-reply flag of release 1.5 is folded into the source tree
first: its RTL and test patches were applied to rtl/, model/, tb/ and
tests/cases, where the bench and cases are now locked, and the 12 bench runs
and 54 model tests pass on the folded tree (commit c06d183).

Measurement and plan
====================

The workload run of the folded RTL, in the four-state simulator with a top
that counts each SRAM port's clock edges and chip selects
(signoff/scripts/sram_clocks_tb.sv), gave every port of a region an edge in
each of the region's cycles, 94,312 in the sample region, against about
4,000 accesses of each reply buffer port. At the views' 13.808 pJ (32x512)
and 9.589 pJ (32x256) a rising or falling edge, that is 16.70 mW, which r52's
instance power confirms to within 0.01 %. The plan, with its table, is in
the integration notes (section Power). It gates the 20 ports and no register
group: the five groups that load in under 0.3 % of their cycles would save
0.73 mW at best, and the ports alone were expected to reach about 78 mW.

The trunk plan budgeted the 20 SRAM pins through their gates at ss and ff
before the RTL was written (commit 86addad), each gate's NAND and inverter
taking the place of a tap and a leaf below a distribution cell.

Gates and review
================

The first RTL (commit b3dfbdf) opened each port's gate at its chip select
alone. Synthesis with the enable as a NOR in the unit's logic gave a
starting utilization of 46.071 %, one thousandth over the tolerance, because
the changed cone remapped u_beam (+599 um2). With the gate's enable as a kit
inverter inside the gate, synthesis left the units' logic nearly as it was
and gave 46.061 %.

The review of the specification, plan and RTL (design review, section SRAM
port gate review, P1 to P12) found two high findings that the bench cannot
see. The kit's macro drives a read word line while its clock is low and its
select of the last edge is on, so a read port whose clock stopped after a
read held that row, and port 0's writes into it fought the held word line
(P1); and no port took an edge in reset (P2). The SRAM clock check now fails
such a write: on the RTL of b3dfbdf it counts 3,810 of bank 0's 4,160
workload writes.

The review's proposal, a closing edge after each read from the units'
read-pending registers and every gate open in reset, was built first. Its
global placement stopped at once: the reset term put the path delay of
rst_smp_n onto the port latches' inputs

.. code-block:: text

   [ERROR STA-3582] at u_beam.u_steering.u_gate0.u_latch/D a path delay ends
   data that would pass the latch; what lies behind counts from its opening.

and its check would have had to allow edges in reset and after every read.
The release opens each read port's gate also at port 0's writes
(read_port_gate, commit 77240d2): a held read select is released at the very
edge of a write, including a select left from power-up or a reset, with no
new input to the wrappers and the gates closed in reset and in shift. The
NAND came down from nand2_4 to nand2_2 for its one pin, and synthesis gives
46.045 %. The bench passes 12 of 12 runs in Verilator and in the four-state
simulator at two lanes and at one on this RTL.

Layout
======

Detailed placement puts each gate beside its SRAM clock pin, just outside the
macro's halo, and fixes it (inverters 12 to 26 um from their pins, latches 5
to 14 um from their NANDs). The tree builder hangs each gate's NAND and latch
on a distribution cell in a tap's place, and both the clock tree stage and the
repair stage balance the gates with the taps, padding in front of the NAND
and the latch together.

The spare stage now counts flip-flops only, since the 24 gate latches stand
beside the gates and the SRAM pins, and leaves out registers that global
placement left over a macro. On the new netlist, u_tracker.flag_parity lay
over the steering table after global placement, and the stage stopped with
no free site within 300 um of it. The groups are placed again on the new
netlist: 80 groups of 1,120 cells, against release 1.4's 81 and 1,134.

Clock balance
-------------

The repair stage's balance did not settle in releases 1.4 and 1.5: its later
rounds swapped 43 or 44 padding cells back and forth. Run alone on release
1.4's repair database, it changed 45 cells in each of three calls and left
the taps where they were. About 21 taps sat 0.03 to 0.07 ns late with a
clkbuf_4 pad. The late step swapped each for clkbuf_16 on the table's
figures without timing it, which left the tap about 0.08 ns early, since on
these loads clkbuf_4 times at 0.36 ns and clkbuf_16 at about 0.21 ns against
the table's 0.30 and 0.25 ns. The early step then timed the swap back to
clkbuf_4, which ended nearer the aim, and kept it. Neighbouring cells are
0.11 to 0.15 ns apart, more than twice the 0.03 ns tolerance, so no cell
lands inside the band, and every round counted moves rather than changes.

Each swap is now timed and kept only where the tap ends nearer its aim
inside its band, a swap to the same cell is skipped, and the count returned
is of the cells that changed. On release 1.4's database the balance then
changed 34, 1 and 0 cells in three calls. On the first layout of this release
one pad still flipped between two sizes in every round, since routing its
nets again moved the tap by a picosecond across its band, so each padding
cell is now resized at most once over the rounds.

========  ==================  ==================  ==================
Round     Release 1.4         First 1.6 layout    Release 1.6 (r58)
========  ==================  ==================  ==================
1         7 added, 87 sized   1 added, 80 sized   10 added, 61 sized
2         4 added, 50 sized   3 sized             3 added, 7 sized
3         1 added, 43 sized   1 sized             1 sized
4         44 sized            1 sized             0, last round
5         44 sized            1 sized
6         43 sized            1 sized
7         no balance          no balance
========  ==================  ==================  ==================

Sample port input
-----------------

u_intake.sample_q[4] had +0.054 ns of setup at ss in release 1.4, with +0.706
ns of hold at ff. Its three hold cells of the clock tree stage were asked for
by the func hold check at both corners, which missed by 1.924 ns at ss and
0.815 ns at ff before them; sessions with one corner loaded give the same
misses, so no corners were mixed there. The extra cell came from the repair
stage's first round. Only its shift-mode hold repair ran (shift_ff at -0.040
ns on u_control.beat_channel[5]/SCD), and that call repairs every scene: the
func hold check at ff on sample_q[4]/D stood at +0.043 ns, because the same
round's balance had just moved the port tap from 2.331 to 2.667 ns against
its 2.55 ns aim, one of the swaps above. By default the hold repair also pads
ends that meet the margin, and from that state it added 401 cells for 46
failing ends. A later round put the tap back, but the padding stayed.

The balance fix removes the tap's move, and the repair stage's hold repair now
takes the option that keeps it to ends under the margin (tools/README.rst).
On release 1.4's database that gives sample_q[4]/D +2.194 ns of setup at ss
and +0.144 ns of hold at ff, with 279 hold cells in the design against 677,
and no hold miss in either mode at ss or ff, judged one corner at a time.

Port gates in the tree
======================

Run r56 laid out the final RTL with the gates clustered among the taps and
ran the whole sign-off: 30 checks passed, the record check failed as
expected on the new power (77.8 mW against 93.5 mW recorded) and on three
fewer excepted endpoints, and the project's own checks failed on two lines.
The latest tracker register arrived at 3.038 ns at ss, against 3.0 ns.

.. code-block:: text

   FAIL  ss_100C_1v60 clk_smp insertion     3.038 ns at most (limit 3.0 ns)
   FAIL  spare reach  3 of 5939 registers beyond 200 um, the worst
         u_buffer.u_bank0.u_gate0.u_latch at 388.0 um from group g00

The gates beside the track banks had formed distribution cells and spines of
their own, so the tracker gate's inverter drove 12 loads and 1.04 pF at the
trunk's end, against 6 spines and 0.69 pF in the budget, and every tracker
register came 0.12 ns later. The spare check counted the gate latches as
registers, which the spare stage no longer does, and now counts flip-flops
only.

Two other structures were tried. With each gate hung under the nearest
distribution cell of the registers (run r57), and with the gates' own
distribution cells hung on the registers' spines, the latest register came
to 2.956 ns and 2.941 ns, but the sign-off's clock check aborted inside the
timer in both, in a path search through the sample gate's latch:

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 99 s
         error run: openroad exited with -6
   sta::CheckCrpr::findCrpr ... sta::Latches::latchBorrowInfo ...
   sta::Latches::latchOutArrival ... sta::Search::findPathEnds

A session of the project's own reproduces the abort from the layout's DEF
and parasitics in three minutes: it takes the paths from clk_smp to clk_smp,
then from every clk_smp register clock pin at max and at min, with on-chip
variation and gated clock checks on. The abort needs all three searches, and
goes away when the sample gate latch's D to Q arc is disabled; the paths
through that latch are the same on every layout. Run r56's layout, like
release 1.4's, does not abort. The release clusters the gates with the taps
as r56 did, and hangs a distribution cell that holds gates alone on the
nearest spine of the registers' distribution cells. By the flow's
extraction its latest register is at 2.924 ns and its clk_smp skew 0.425 ns
at ss, and the session runs to its end on it.

Release runs
============

Run r58 was made from a clean clone of commit 4d64da4 with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r58`` synthesized and laid
out the design, rebuilt release 1.2's layout for the frozen check, and ran
the sign-off. It ended in SIGNOFF PASS with 30 checks passed, the lock check
(the locked bench and cases unchanged) and the goals among them, and the
project's own checks passed 12 of 12. The whole run took 37.4 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  power        5 of 5 items passed, 737 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS aosta_tle: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  ss_100C_1v60 clk_smp insertion     2.965 ns at most (limit 3.0 ns)
   PASS  ss_100C_1v60 clk_smp skew          0.456 ns (limit 0.6 ns)
   PASS  port gate regions                  20 SRAM clock pins, 20 behind a port gate of their own, 20 of 20 gates on their SRAM's region
   PASS  sram clocks  20 of 20 ports gated, runs workload
   12 passed, 0 failed

The repair stage's balance changed 61, 7, 1 and 0 cells in its rounds (10, 3
and 0 cells added), and the stage ended after its fourth round. The hand-off
views built from the r58 layout pass ``make views-check`` (5 of 5), ``make
views-compare`` (models within -3.5 to +4.4 ps of flat timing at ss and -1.5
to +0.9 ps at ff) and ``make views-check-faults`` (10 of 10).

The figures of the release are given below against release 1.4 (run r45) and
release 1.5 (run r52).

=========================================  ============  ============  ============
Figure                                     r45 (1.4)     r52 (1.5)     r58 (1.6)
=========================================  ============  ============  ============
power, workload at tt (mW)                 93.509        93.517        77.801
worst register or port setup, ss (ns)      +0.054        +0.054        +0.084
hold, func and shift, ff (ns)              +0.114        +0.114        +0.056
clk_smp insertion, skew at ss (ns)         2.917, 0.516  2.917, 0.516  2.965, 0.456
clk_smp insertion, skew at ff (ns)         1.125, 0.226  1.125, 0.226  1.137, 0.190
port registers at ss (ns)                  2.401-2.449   2.401-2.449   2.510-2.548
SRAM clock pins at ss (ns)                 2.627-2.841   2.627-2.841   2.574-2.838
clock-pin slew at tt (ps)                  131.5         131.5         148.2
starting utilization (%)                   46.032        46.032        46.045
spare groups, cells                        81, 1,134     81, 1,134     80, 1,120
own checks                                 10 of 10      10 of 10      12 of 12
=========================================  ============  ============  ============

Not run for this release: the bench at one lane on a netlist (the layout is
built for two lanes), and reset_sweep in the four-state simulator on the
final netlist, which the idle clock check leaves out for its run time.

Run r59 ran the release bars on the same layout in the same clone
(``signoff run signoff/aosta_tle.toml --release``).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aosta_tle: 31 passed; not applicable: rebuilt, levels, faults
