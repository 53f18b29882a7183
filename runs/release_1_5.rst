.. ============================================================================
.. release_1_5.rst    Release 1.5: lost-reply flag by a metal-only change
.. ============================================================================

===========
Release 1.5
===========

Change
======

Release 1.5 gives report word 0 bit 33 the flag lost_since_last (interface
specification, Report words) as a metal-only change on the routed database
of release 1.4. The release's RTL, bench, model, cases and scripts stay as
they are, so make rebuilds release 1.4's database in build/aosta_tle. The
change's RTL and tests are patches in eco/, applied to a copy under
build/eco/source, and its layout is the script eco/lost_flag_layout.tcl, run
by the metal-only stages (flow/metal.mk) on that database. The change has its
own sign-off configuration, signoff/aosta_tle_eco.toml, with the same limits
and a frozen table against release 1.4's final DEF. The bench runs of the
change are recorded in runs/lost_flag.rst (r47 to r49).

Patch from spare cells
======================

The next state of the flag is
lost | (lost_since_last & ~report_store), with lost the OR of the registered
events event_timeout and event_discarded. The base netlist already holds
~report_store as the output of a NAND of u_tracker.fifo_write and
u_report.host_ready (u_report._0024_), so three gates build it:

===============  =====  ===========================================================
Cell             Group  Function
===============  =====  ===========================================================
spare_g35_nor0   g35    u_control.lost_n_near = NOR(event_discarded, event_timeout)
spare_g35_buf0   g35    u_control.lost_n, buffered for its 1.1 mm run to g63
spare_g63_nand0  g63    u_control.lost_hold_n = NAND(lost_since_last, ~report_store)
spare_g63_nand1  g63    u_control.lost_next = NAND(lost_n, lost_hold_n)
spare_g63_dff0   g63    lost_since_last, cleared by rst_smp_n's synchronized reset
===============  =====  ===========================================================

The event registers stand 490 um apart, near (863, 1191) and (1344, 1306),
and the report FIFO's bit 33 registers and report_store near (2100, 1550), so
the NOR sits in group g35 between the events and the rest in group g63, 44 um
from u_control.overrun_since_last. The register is clocked from
ungated_leaf_22_0_net, the nearest leaf of the ungated clk_smp branch (its
driver 39.9 um away), which runs whenever a loss or a report write can occur.
The nearer tracker leaves stop while the tracker region is idle, when losses
still happen. It joins scan chain 11 between u_report.second_word[2][11] and
u_report.second_word[3][11], which lengthens the chain by 16.4 um to 404
registers. The D pins of u_report.first_word[0..3][33], which two tie cells
held low, move to the flag. Those two tie cells stay, driving nothing.

Run r50 routed the same patch without the buffer. The final stage of the
change stopped on the limits:

.. code-block:: text

   max slew
   spare_g63_nand1/A                       1.35    6.30   -4.95 (VIOLATED)
   spare_g35_nor0/Y                        1.35    6.30   -4.95 (VIOLATED)
   max capacitance
   spare_g35_nor0/Y                        0.05    0.22   -0.17 (VIOLATED)

With the group's buf_8 on the long net the change meets every limit, so the
repair uses that spare buffer and nothing else.

Routing
=======

The stage removes the wires of the 17 nets whose pins changed, then routes
them in a scratch session read from the edited DEF, in which the wires of
every other net (33,546 nets, 632,066 shapes) are held as special wiring,
shape for shape, so the router sees them as fixed. The routed nets are then
spliced into the edited DEF. Global and detailed routing of the 17 nets took
under 2 s, and the whole change under 15 s.

==============================  ===========  ===================================
Nets                            Count        Names
==============================  ===========  ===================================
new                             5            u_control.lost_n_near, lost_n,
                                             lost_since_last, lost_hold_n,
                                             lost_next
existing, a pin added           6            event_discarded, event_timeout,
                                             u_report._0024_ (~report_store),
                                             ungated_leaf_22_0_net (clock),
                                             net8874 (reset), net120 (scan
                                             enable)
existing, a pin moved           1            u_report.second_word[2][11]
                                             (scan hop)
existing, pins removed          5            net6560, net6563 (bit 33 ties),
                                             spare_g35_lo, spare_g63_lo,
                                             spare_g63_hi
other nets redrawn              0            --
==============================  ===========  ===================================

A comparison of the final DEF with release 1.4's found the components,
special nets, pins and via definitions identical, and the entries of these 17
nets the only ones that differ. Their old and new wires lie on li1 (the lower
plate of the L1M1 vias), mcon, met1, via, met2, via2, met3, via3 and met4;
met5 and via4 are untouched. The frozen check of the change's sign-off keeps
met5 and via4 as layers, with base_layers, ports, pins, pin order, outline and
clock tree, and gives cells_added, cells_removed, cells_resized and
cells_moved as 0 and nets_rerouted as 17. Its one exception is the clock
tree's new sink, spare_g63_dff0.

Release 1.3 made a change of the same size (6 cells, 16 nets) by adding cells
in the fill and routing again on every layer, and its router redrew 499
other nets.

Development runs
================

Run r51 was made in the work tree on the changed layout before the change's
tests were in: ``signoff run signoff/aosta_tle_eco.toml --only
equiv,rtl,structure,crossings,frozen`` passed 5 of 5, and ``--only
layout,decks,timing`` passed 17 of 17, DRC and LVS among them, with the
slack, clock and electrical figures of release 1.4's run r45 (hold +0.114 ns
at ff, smp_ready +0.254 ns, gating setup +2.115 ns, port skew 0.360 ns). The
views built from that layout passed the load checks and the model comparison,
and the check faults passed 9 of 10: the SPEF fault dropped the first net
with a load, which in this SPEF is the port net clk_host, and the check then
failed on a missing pin instead of naming the unannotated net. The fault now
takes the first net between cells, and passes.

Release runs
============

Run r52 was made from a clean clone of commit b5caaf8 with an empty home
folder: ``make signoff SIGNOFF_ARGS=--record RUN=r52`` rebuilt release 1.4's
layout (its final DEF identical to run r45's), the change's copy, synthesis
and metal-only stages, and ran the change's configuration. It ended in
SIGNOFF PASS with 30 checks passed (record not applicable, as the change's
figures were recorded first in this run), and the project's own checks
passed 10 of 10 on the changed layout. The whole run took 37.8 minutes.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  rtl          7 of 7 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1515 s
   SIGNOFF PASS aosta_tle_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's items were base_layers, ports, pins, pin_order, outline
and clock_tree with 0 changes each (the clock tree's one new sink allowed by
its exception), and met5 and via4 with 0 changes, with nets_rerouted 17 and
no cell added, removed, resized or moved. On the change's RTL the mutant draw
caught 30 of 30 over all modules and 17 of 20 in control logic, with 96, 98
and 111 surviving and 94 proved equivalent. The changed layout's DEF is the
one of the work tree's runs (sha256 a97be9e3...), so ``make metal-compare``,
run there, stands for it: only the 17 listed nets differ, on li1, mcon, met1
to met4 and their vias.

Figures that moved from r45, on the sign-off run's extraction:

==============================  ===========  ===========
Figure                          r45          r52
==============================  ===========  ===========
registers                       5,918        5,919
timed endpoints                 32,114       32,127
wire length (mm)                2,679.5      2,682.0
vias                            292,376      292,429
power, workload at tt (mW)      93.509       93.517
tracker latest pin, ss (ns)     2.911        2.913
==============================  ===========  ===========

Setup, hold, gating, clock insertion and skew, port skew and clock-pin slew
are equal to r45's to the third decimal. The hand-off views built from the
r52 layout pass ``make change-views-check``: the load checks 5 of 5, the
models within -8.4 to +4.5 ps of flat timing at ss and -1.1 to +0.5 ps at
ff, and the check faults 10 of 10.

Run r53, ``signoff run signoff/aosta_tle_eco.toml --release -j 8`` in the
same clone on the same layout, passed the release bars with 31 checks, the
record check among them (18 of 18 figures within 2 % of r52's), and
release 1.5 was declared at commit b5caaf8.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aosta_tle_eco: 31 passed; not applicable: rebuilt, levels, faults

Not run for this release: the four-state simulator's bench runs and the
one-lane build on the change's sources (the sign-off bench and the idle clock
check ran them in Verilator and the four-state simulator on the netlist), and
the release 1.4 configuration's own sign-off (``make signoff-release``) on
the rebuilt database, whose final DEF is r45's.
