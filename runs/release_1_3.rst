.. ============================================================================
.. release_1_3.rst    Release 1.3: the overrun flag as a layout change
.. ============================================================================

===========
Release 1.3
===========

Change
======

Release 1.3 is release 1.2 with report word 0 bit 32 carrying
overrun_since_last (interface specification, Report words). The RTL adds one
register in u_control and merges it into word 0 on its way into the report
FIFO. The layout was not built again from synthesis. The change stage
(flow/change.mk) rebuilds release 1.2's layout from commit 510ada9 in a tree
of its own under build/base, with that commit's own files, and applies the
change to its routed database.

The patch was written from the base and new synthesized netlists by random
simulation of the next state of every register. The new synthesis has 105
cells more than the base's (24,774 against 24,669), spread over every unit,
because the mapping moves with any change, but only the registers below
differ in function.

.. code-block:: text

   eco patch: 1 registers added, 0 removed, 3 gates copied, 4 register pins reconnected
     added     u_control.overrun_since_last$_DFFE_PN0P_ (sky130_fd_sc_hd__dfrtp_1)
     reconnect u_report.first_word[0..3][32]$_DFFE_PP_/D to the new register's Q
     gate      eco_1 (inv_1), eco_2 (or3_1), eco_0 (o21ai_0)

Every other input of the new register and its gates is a net that the base
already has, found by its simulated function. The new register became a
sdfrtp_1, stands 16 um from u_control.clear_pending, whose ungated clock leaf
(ungated_leaf_16_0_net) it shares, and joins scan chain 11 after
u_tracker.u_filter.beta_low[0], which makes that chain 404 registers long.
The cells took the nearest runs of fill and decap cells in free rows, and no
base cell moved. The first route left 11 slew and load misses on the new nets
(the or3_1 drives 0.9 mm to the flag's D input, and the flag drives the four
FIFO bits and its scan neighbour), so a second round repaired the new nets
alone, with every base cell and net kept, and added two buffers.

The change is recorded below, from the stage's report.

=====================  =====  ================================================================
Figure                 Count  Cells or nets
=====================  =====  ================================================================
cells added            6      the register, eco_0, eco_1, eco_2, load_slew11509, load_slew11510
cells removed          0      --
fill and decap taken   9      fill and decap cells in the runs that the new cells took
cells resized          0      --
cells moved            0      --
nets routed again      16     the new nets, the nets that gained a pin (window_last_q,
                              ready_seen_q, the reset and scan enable nets, the clock leaf,
                              the scan neighbour's Q), and the repair's two
=====================  =====  ================================================================

Sign-off's frozen check counts 514 nets rerouted. Of the 515 nets whose DEF
wiring differs from the base's, 6 are new and 10 more changed their pins. The
other 499 keep their pins: the detailed router redrew their wires where its
repair passes met the new routes (119 violations after the first pass, none
at the end), as it does on any routed database. No cell moved.

The stage took about 40 s. The final DEF of a clean checkout equals that of the
working tree (sha256 93992c46...), and the base DEF equals release 1.2's
(7988bdb9...).

Runs
====

In a clean clone of commit c46c10d, with an empty home folder,
``make signoff SIGNOFF_ARGS=--record RUN=r32`` rebuilt release 1.2's layout
under build/base from its commit, synthesized the new RTL, applied the change
and signed it off. The release bars then ran on the same layout
(``signoff run signoff/aosta_tle.toml --release``, run r33). The verdict lines
are given below.

.. code-block:: text

   r32  PASS  frozen       7 of 7 items passed
   r32  SIGNOFF PASS aosta_tle: 30 passed; not applicable: rebuilt, levels, faults, record
   r32  own checks: 9 passed, 0 failed
   r33  PASS  record       18 of 18 items passed
   r33  SIGNOFF PASS aosta_tle: 31 passed; not applicable: rebuilt, levels, faults

The trunk plan's arrival table was regenerated in r32. Its header names
commit c46c10d "+ changes", because the record file that the same run had
just written was then the one changed file in the checkout.

The record moved in runs/signoff.csv as below (r29 against r32). Every other
recorded figure is unchanged.

======================  ==========  ==========
Figure                  r29         r32
======================  ==========  ==========
synthesized cells       24,669      24,774
cell area (um2)         392,675     392,734
timed endpoints         32,102      32,115
excepted endpoints      9,895       9,900
hold slack (ns)         +0.095      +0.097
power (mW)              93.07       93.07
wire length (um)        2,672,230   2,675,810
======================  ==========  ==========

The clock table, the port registers, the gating checks, the port skews, the
clock-pin slew, the SRAM input slew and IR drop are as in r29: clk_smp
insertion 2.925 ns and skew 0.413 ns at ss, 1.118 and 0.166 ns at ff, gating
setup +1.798 ns, shift port skew 0.982 ns, clock-pin slew 128.9 ps.

The mutant run drew another control set on the changed RTL. It caught 17 of
20 again, and its survivors are 94 (u_range.range_done without its reset),
96 and 98. Mutant 94 is new to the records (runs/second_mutants.rst).

Views
=====

``make views-from`` built the hand-off views from the r32 layout in the same
clone. ``make views-check`` passed 5 of 5, ``make views-compare`` passed with
the func models within -5.5 to +3.5 ps of flat timing at ss and -1.4 to +0.4 ps
at ff, and ``make views-check-faults`` passed 10 of 10. rpt_data[32] is now
timed: +6.357 ns setup at ss and +0.769 ns hold at ff in flat timing.
