.. ============================================================================
.. extraction_compare.rst    Flow and sign-off extraction of one tracker net
.. ============================================================================

=====================
Extraction comparison
=====================

The repair stage times the routed layout on the router's extraction with the
kit's maximum rules (rules.openrcx.sky130A.max.calibre). The sign-off run
extracts the same DEF with OpenROAD's extract_parasitics and the same rules
file. Run r16 found long tracker nets with up to 9 % more capacitance at
sign-off, and since then the repair stage has counted every setup end under
0.25 ns as failing. Run r20 compares the two extractions of the r18 layout
(commit 7235654). The inputs were the final DEF, the flow's last extraction of
it (eco_6.spef) and the sign-off extraction (ss_100C_1v60.spef).

Net
===

Of the nets in the tracker column (x above 2,200 um), net3984 differs most. It
carries the output of rebuffer3984 (inv_16) to load_slew9658, load_slew9659,
u_tracker._3234_ and u_tracker._3456_. This is the net on the failing path of
r16, and it runs 2,767 um, mostly on met4 and met3. The table below gives its
figures in the two SPEFs, with coupling as the sum of the net's coupling
capacitors.

=========================  ============  ============  ======================
Figure                     Flow          Sign-off      Difference
=========================  ============  ============  ======================
total capacitance          445.96 fF     492.77 fF     +46.81 fF (+10.5 %)
ground capacitance         265.09 fF     264.73 fF     -0.36 fF
coupling capacitance       180.87 fF     228.04 fF     +47.17 fF
coupled nets               84            149           +65
resistance                 1115.0 ohm    1182.6 ohm    +67.6 ohm (+6.1 %)
=========================  ============  ============  ======================

Neither SPEF is broken down by layer, so the DEF was extracted again with each
extractor and the kit's LEFs. Each extractor reproduces its SPEF from the DEF
with the same total on all 32,726 nets. A layer's capacitance comes from a run
that keeps only that layer's capacitance tables. The others are scaled by
1e-6, because the router refuses a table of zeros. A layer's resistance comes
from a run that keeps only that layer's resistance, with the cut resistances
at zero. The via figure is the total less the total with the cut resistances
at zero. A capacitance is listed under the layer whose tables gave it, so a
neighbour's met1 or met2 wire under the net's met3 or met4 counts under met1
or met2. The diagonal part is the drop when that layer's diagonal tables are
also scaled away.

The per-layer figures for net3984 are given in the table below. Lengths are
from OpenROAD's report_wire_length on the DEF.

=========  ========  ========  ========  ==========  ==========  ========  ========
Layer      Length    Flow      Diagonal  Sign-off    Diagonal    Flow      Sign-off
           (um)      (fF)      (fF)      (fF)        (fF)        (ohm)     (ohm)
=========  ========  ========  ========  ==========  ==========  ========  ========
li1        0         0         0         0           0           0.1       77.3
met1       139.0     27.96     0.22      47.54       24.29       230.0     235.9
met2       67.7      13.60     0.08      33.81       21.38       111.1     116.9
met3       991.2     178.87    1.25      181.16      9.51        229.1     234.7
met4       1569.3    222.32    0.64      230.27      0.16        363.2     365.7
vias (58)  --        0         0         0           0           182.3     152.1
whole net  2767.2    445.96    5.40      492.77      55.34       1115.0    1182.6
=========  ========  ========  ========  ==========  ==========  ========  ========

The router's layers add up to 3.2 fF less than its whole net, and no single
layer carries that part. Neither extractor gives vias any capacitance. Both
SPEFs are written without pin capacitance, which the timer takes from Liberty
in either case. The li1 resistance at sign-off is 15.5 ohm under each of the
five contacts, which the router leaves out.

Cause
=====

The difference comes from the diagonal tables of the rules file. These tables
give the coupling between a wire and a parallel wire one or more layers above
or below it that is offset to one side. In sky130, met2 and met4 both run
vertically, and met1 and met3 both run horizontally. A long met4 run over the
met2 traffic of the tracker column, or a met3 run over met1, picks up such
coupling along its whole length.

The sign-off extractor takes 55.34 fF from these tables on net3984, and
34.77 fF of this is coupling to other nets. At sign-off the net couples to 66
nets that the flow does not list, with 25.34 fF in all. For example, net8316
has a met2 wire 0.86 um to the side of and below about 360 um of the net's
met4. It couples 7.89 fF at sign-off against 0.22 fF in the flow. The router
takes 5.40 fF from the same tables and books all of it as ground capacitance.
With the diagonal tables scaled away in both extractors, net3984 comes out at
440.56 fF in the flow and 437.43 fF at sign-off (-0.7 %).

The same holds over the layout. The diagonal part is 6.24 pF in the flow and
26.80 pF at sign-off. The layout has 205 nets longer than 800 um in the
tracker column. The sign-off to flow ratio of these nets runs from 0.932 to
1.153 (median 1.002), and from 0.836 to 1.026 without the diagonal tables.
Over the 1,092 nets above 100 fF, the largest ratio falls from 1.371 to 1.074
without them. The largest ratio is on tracker_tap_10_0_net, at 118.4 against
162.3 fF.

Inputs swapped
==============

A diff of the kit's technology LEF (sky130_fd_sc_hd__nom.tlef) against the
platform's (sky130_fd_sc_hd.tlef) shows only the differences in the table
below, apart from the place of one USEMINSPACING line. Width, pitch, spacing,
thickness, area capacitance and edge capacitance agree on every layer. The
sign-off script sets the same cut resistances that the kit's LEF gives.

=========================  ========================  ============
Statement                  Kit LEF                   Platform LEF
=========================  ========================  ============
licon layer                cut layer                 absent
li1 sheet resistance       12.8 ohm                  12.2 ohm
cut resistance             mcon 9.30, via 4.50,      absent
                           via2 3.41, via3 3.41,
                           via4 0.38 ohm
=========================  ========================  ============

Each input was then swapped alone, and the table below gives net3984's figures
for each run.

=========  ===============================================  ==========  ==========  =================================
Extractor  Set-up                                           C (fF)      R (ohm)     Other nets
=========  ===============================================  ==========  ==========  =================================
sign-off   sign-off script on final.odb (platform LEFs,     492.77      1182.6      equal to ss_100C_1v60.spef
           cut resistances set, process corner)
sign-off   DEF with the kit's LEFs, as the flow reads it    492.77      1182.6      unchanged
sign-off   platform LEFs, no cut resistances                492.77      1030.5      capacitance unchanged
sign-off   no process corner defined                        492.77      1182.6      unchanged
sign-off   -skip_over_cell                                  492.77      1182.6      unchanged
router     DEF with the kit's LEFs (the flow's set-up)      445.96      1115.0      equal to eco_6.spef
router     platform technology LEF                          445.96      1064.5      capacitance unchanged
router     platform cell LEF                                445.96      1115.0      6,886 nets, -0.05 pF in all
router     platform LEFs, cut resistances set, corner       445.96      1115.0      as the platform cell LEF
router     neighbour reach 10 tracks, context depth 5       445.96      1115.0      unchanged
router     older extraction engines that it can select      428.67      1115.7      493.74 pF in all, none closer
router     diagonal tables scaled by 1e-6                   440.56      1115.0      516.67 pF in all
sign-off   diagonal tables scaled by 1e-6                   437.43      1182.6      474.48 pF in all
=========  ===============================================  ==========  ==========  =================================

The technology LEF, the cut resistances and the process corner do not change
the capacitance in either extractor. The cut resistances only restore the via
resistance that the platform LEF lacks.

Timing and the repair margin
============================

The layout was timed in OpenROAD's timer with each SPEF, using the DEF's
netlist, the functional constraints, the ss_100C_1v60 cells, the flow's copies
of the SRAM views and propagated clocks. The sign-off SPEF gives +0.085 ns
(smp_ready), which matches r18's sign-off, and the flow's gives +0.061 ns. The
table below gives the setup ends within 1.5 ns in both.

==================================  ==========  ==========  ==========
Ends                                Count       Worst loss  Median
==================================  ==========  ==========  ==========
all                                 465         -0.042 ns   +0.188 ns
u_tracker                           113         -0.042 ns   +0.081 ns
within 0.5 ns on the flow's SPEF    18          -0.027 ns   --
==================================  ==========  ==========  ==========

The largest loss is at u_tracker.angle[15]$_DFFE_PP_/D (0.901 ns in the flow,
0.858 ns at sign-off). At most ends the sign-off extraction gives more slack,
since it gives short nets less capacitance.

The 0.25 ns repair margin is still justified. The capacitance figure behind it
has not shrunk (10.5 % on net3984 against the 9 % that was recorded for r16),
and its cause is systematic. The small loss on r18 does not show that a
smaller margin would do, because r18 was repaired with the margin. Its
tightest tracker end has 0.270 ns on the flow's extraction
(u_tracker.u_filter.beta_low[20]) in the same timer. The margin covers the
0.19 ns loss seen in r16 with 0.06 ns to spare. It could be reduced only once
the repair stage times on the sign-off extractor's figures. The comment on the
margin in flow/settings.tcl still gives the r16 figure of 9 %.

Fix
===

No change was made to the flow. The repair stage could write the DEF after
each round, extract it with OpenROAD's extract_parasitics and the maximum
rules as the sign-off script does, and read that SPEF back in place of the
router's extraction. One extraction of this layout takes 16 s on four threads.
The router's extraction is not wrong by any reference checked here, only
different, so the choice between the two is a choice of which figures the
repair stage should agree with.

Not checked
===========

- Which extractor is closer to silicon was not checked. No field solver or
  reference extraction was run.
- The opposite difference on short nets was not traced. Over all nets the
  sign-off gives less capacitance (median ratio 0.83, 501.28 against
  522.91 pF), mostly as ground capacitance, and this remains without the
  diagonal tables.
- The via resistance differs (182.3 ohm in the flow against 152.1 ohm at
  sign-off on net3984). The cause was not traced.
- Slack was compared in OpenROAD's timer, not in the router's timer.
- No sign-off run was made, and neither the flow nor the margin was changed.