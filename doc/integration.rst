.. ============================================================================
.. integration.rst    Aosta-TLE notes for chip integration
.. ============================================================================

=============================
Aosta-TLE integration notes
=============================

.. sectnum::

Block
=====

``aosta_tle`` is the tag localization engine of the reader chip, hardened as
one flat block in sky130hd with ten SRAMs of the kit's sky130_sram_macros (six
sky130_sram_2kbyte_1rw1r_32x512_8 and four sky130_sram_1kbyte_1rw1r_32x256_8).
Samples and decoder beats enter on the west edge, reports leave on the east
edge, the register ring passes the north edge and the test port sits on the
south edge. The behaviour of the ports is given in the interface
specification, and the clocking and floorplan in the design specification.

The sign-off command passes the block (SIGNOFF PASS in run r23 and in the
release bars), but the project's own clock-tree check misses the clk_smp
insertion and port-register targets at ss (Section `Open items`_). These notes
describe release 1.1, the layout that a clean checkout of commit 4a6b0a1 built
in sign-off run r23. Figures that depend on the layout are taken from r23,
either from its sign-off or from the hand-off views built from its final
database (GDS sha256 c9fa3019...).

Since release 1.0 (run r14, commit c53c435) the clk_smp port buffer has been
removed, so the test clock mux takes the pin directly. The clk_smp tree below
each trunk now has four levels (spine, distribution, tap and leaf), as given
in the design specification (Clock structure) and the trunk plan, and the
repair stage has changed. The outline, pins, supply straps and scan chains
were read again from the DEF and the abstract of r23 and are the same as in
release 1.0. The port budgets and reset bounds of the integration constraints
are also unchanged.

Outline
-------

The outline below was read from the final DEF of r23 and agrees with the
abstract. Coordinates are in um from the block origin, the lower-left corner
of the die.

======  ==============  ======================  =====================  =====
Area    Lower left      Upper right             Size (um)              mm2
======  ==============  ======================  =====================  =====
die     (0, 0)          (3,020.835, 2,022.155)  3,020.835 x 2,022.155  6.109
core    (10.12, 10.88)  (3,010.70, 2,010.08)    3,000.58 x 1,999.20    5.999
======  ==============  ======================  =====================  =====

The core is inset 10.12 um from the west edge, 10.88 um from the south edge,
10.135 um from the east edge and 12.075 um from the north edge. Its rows use
the unithd site (0.46 x 2.72 um).

Pins and power
==============

Signal pins
-----------

The signal pins of the r23 abstract are listed below by edge. Positions are
pin centres along the edge, y for the west and east edges and x for the north
and south edges. For a bus the bit at each end is given in parentheses.

==================  ===  =====  =====  =============================
Pin or bus          Dir  Edge   Layer  Position (um)
==================  ===  =====  =====  =============================
dec_tag[3:0]        in   west   met3   940.10 (0) to 923.78 (3)
dec_channel[5:0]    in   west   met3   972.74 (0) to 945.54 (5)
dec_error           in   west   met3   978.18
dec_last            in   west   met3   983.62
dec_bit             in   west   met3   989.06
dec_ready           out  west   met3   994.50
dec_valid           in   west   met3   999.94
rst_smp_n           in   west   met3   1,005.38
clk_smp             in   west   met3   1,010.82
smp_window          in   west   met3   1,016.26
smp_half            in   west   met3   1,021.70
smp_element[2:0]    in   west   met3   1,027.14 (0) to 1,038.02 (2)
smp_data[23:0]      in   west   met3   1,043.46 (0) to 1,168.58 (23)
smp_tag[3:0]        in   west   met3   1,174.02 (0) to 1,190.34 (3)
smp_ready           out  west   met3   1,195.78
rst_host_n          in   east   met3   1,005.38
clk_host            in   east   met3   1,010.82
rpt_valid           out  east   met3   1,016.26
rpt_ready           in   east   met3   1,021.70
rpt_last            out  east   met3   1,027.14
rpt_data[63:0]      out  east   met3   1,032.58 (0) to 1,375.30 (63)
ring_in_data[7:0]   in   north  met2   1,193.47 (0) to 1,155.29 (7)
ring_in_start       in   north  met2   1,198.99
ring_in_valid       in   north  met2   1,204.05
rst_ring_n          in   north  met2   1,209.57
clk_ring            in   north  met2   1,215.09
ring_out_valid      out  north  met2   1,220.61
ring_out_start      out  north  met2   1,226.13
ring_out_data[7:0]  out  north  met2   1,231.19 (0) to 1,269.37 (7)
clk_scan            in   south  met2   70.15
scan_en             in   south  met2   75.67
test_mode           in   south  met2   81.19
scan_in[15:0]       in   south  met2   111.09 to 2,925.37, by chain
scan_out[15:0]      out  south  met2   116.61 to 2,930.89, by chain
==================  ===  =====  =====  =============================

The scan pin pairs are placed over their chains (Section `Scan`_). West and
east pins are met3 rectangles 0.30 um wide and 0.80 um deep, and north and
south pins are met2 rectangles 0.14 um wide and 0.49 um deep, each touching
the die edge. All pin centres lie on kit tracks relative to the block origin
(met3 at 0.34 + 0.68 k um, met2 at 0.23 + 0.46 k um), so the pins stay on the
chip's tracks when the origin is placed on a multiple of 0.46 um in x and
0.68 um in y. The abstract gives the antenna gate area of each input pin and
the antenna diffusion area of each output pin.

Supply pins
-----------

The supply pins VDD and VSS are the block's met5 straps. The grid that they
close is listed below.

=====  ==========  ==========  ===============  ==================================
Layer  Direction   Width (um)  Pitch (um)       Use
=====  ==========  ==========  ===============  ==================================
met1   horizontal  0.48        row              cell rails
met4   vertical    1.6         54.4 per net     straps, kept off the SRAMs
met5   horizontal  1.6         54.4 per net     straps over the core and SRAMs,
                                                the block's supply pins
=====  ==========  ==========  ===============  ==================================

The met5 straps run from x = 10.12 to 3,010.70 um. VDD straps are centred at
y = 24.48 + 54.4 k um and VSS straps at y = 51.68 + 54.4 k um (k = 0 to 36),
so the nets alternate every 27.2 um. Each net also has one shorter strap (VDD
at y = 1,997.50 um from x = 77.32 to 1,602.12 um, VSS at y = 15.30 um from
x = 104.52 to 867.72 um). Over the SRAMs the met5 straps land on the macros'
met4 supply rings (vccd1, vssd1).

met5 is the kit's top routing layer, and the abstract blocks it over the whole
outline, so no chip strap can cross the block and no via can land on its
straps from above. The chip's met5 straps must meet the block's straps end to
end at the west and east edges, at the y positions above. Note that the met5
blockage also covers the margin between the die edge and the strap ends
(10.12 um on the west, 10.135 um on the east), so a chip strap that reaches a
strap end overlaps the blockage there. The chip's grid builder must accept that
overlap, or the chip must read an abstract that leaves the strap positions open
in the margin. No chip grid has been built against this abstract, so the
connection has not been checked.

The block's static IR drop in run r23 is 0.071 % on VDD (1.28 mV) and 0.078 %
on VSS (1.41 mV), with 6 mW taken for each SRAM. The chip grid's drop to the
straps adds to it, and both together must stay within the 3 % per rail of the
specification. The workload run gives 93.6 mW for the block at tt (r23).

Keep-outs
=========

The abstract blocks nwell, pwell, li1 and met1 to met5 over the whole outline,
and only the pins are open. The chip places no cell and routes no wire over the
block. Signal pins are reached from outside the die edge on the pin's layer,
and the supply straps at the west and east edges. The block holds its taps,
decoupling cells and fill up to the core edge, and its GDS already contains the
ten SRAM layouts as the kit provides them, so nothing is added inside the
outline. The sign-off DRC of run r23 found no violation in the block's GDS.
It treats the ten SRAMs as black boxes and does not check density.

Clocks
======

The block has four clock pins. clk_smp, clk_host and clk_ring are asynchronous
to each other, and clk_scan runs in shift mode only.

========  ===================  =========  =====================  ==============================
Clock     Pin                  Period     Setup / hold unc.      Domain
========  ===================  =========  =====================  ==============================
clk_smp   west, y = 1,010.82   12.207 ns  0.37 / 0.05 ns         engine, report FIFO write side
clk_host  east, y = 1,010.82   16.0 ns    0.48 / 0.05 ns         report FIFO read side and port
clk_ring  north, x = 1,215.09  50.0 ns    1.5 / 0.05 ns          ring node
clk_scan  south, x = 70.15     40.0 ns    1.2 / 0.05 ns          all registers, shift mode
========  ===================  =========  =====================  ==============================

clk_smp enters at mid-height of the west edge and drives the clock mux
u_clocks.u_mux_smp (mux2_8) directly, without a port buffer. The mux passes
clk_scan while test_mode is high, and it drives the four regional gates
(sdlclkp_4 for the sample, correlator, beam and tracker regions) and the
ungated branch. In r23 the mux stands 19 um and the gates at most 34 um from
the pin. Below each trunk every clock pin sits under a spine, a distribution
cell, a tap and a leaf. The gates take scan_en as their test enable, so all
four are open while shifting. clk_host and clk_ring each pass a clkbuf_8 and a
mux2_4 (u_clocks.u_mux_host, u_clocks.u_mux_ring). In r23 the antenna repair
again placed a buf_8 between the clkbuf_8 and the mux of clk_ring. clk_scan
passes an input buffer and the repair stage's buffers and inverters to reach
the three muxes. Its three trees are not balanced against each other.

A port budget counts from the clock edge at the block's clock pin, so the
block's insertion delay is inside it. The insertion delays of run r23 are
given below in ns. The rows for clk_smp, clk_host and clk_ring come from the
project's clock-tree check (late rising edge, derated, extracted), which
drives each clock pin with a sky130_fd_sc_hd__buf_4 as the block's
constraints do. The clk_scan row was timed on the views of the same layout
with the integration constraints, so with an ideal edge at the pin, and spans
its early and late arrivals.

=====================================  ======  ======  ======  ======
Clock pins                             ss min  ss max  ff min  ff max
=====================================  ======  ======  ======  ======
clk_smp, sample and decoder port regs  2.569   2.864   0.968   1.084
clk_smp, all clock pins                2.569   3.071   0.968   1.195
clk_host                               1.419   1.429   0.516   0.523
clk_ring                               2.023   2.043   0.708   0.716
clk_scan                               3.42    5.07    1.23    1.69
=====================================  ======  ======  ======  ======

These figures include the driver at the clock pin. On the views at ss, a
buf_4 at the pin delays the latest arrival by 0.07 ns on clk_smp, 0.05 ns on
clk_host, 0.23 ns on clk_ring and 0.14 ns on clk_scan against an ideal edge,
so the insertion that the chip sees depends on its own clock drivers.

Port budgets
============

The block was closed with the input and output delays below, counted from the
clock edge at the block's clock pin. They are the figures of the constraints,
which the design specification rounds to 7.93 and 5.49 ns for the first two.
Minimum input and output delays are 0 ns on all ports.

=========  ======================  ========  ===============  ========
Interface  Ports                   Clock     Max delay, in    Share of
                                             and out          period
=========  ======================  ========  ===============  ========
sample     smp_*                   clk_smp   7.935 ns         65 %
decoder    dec_*                   clk_smp   5.494 ns         45 %
report     rpt_*                   clk_host  6.4 ns           40 %
ring       ring_*                  clk_ring  20.0 ns          40 %
test       scan_in*, scan_out*     clk_scan  16.0 ns          40 %
=========  ======================  ========  ===============  ========

The test port is timed in shift mode only. In shift mode the functional inputs
are held low and the functional outputs are bounded to 16.0 ns. In functional
mode scan_in is held low. test_mode and scan_en are set by case analysis in
both modes, so neither is timed. The inputs were driven by a
sky130_fd_sc_hd__buf_4 (pin X) and the outputs loaded with 20 fF. The
integration constraints leave that environment out, so that the chip's drivers
and loads take its place.

The worst port slack of the r23 views is given below in ns, timed flat on the
netlist and SPEF with the integration constraints and no port driver or load.
Setup is at ss with the max extraction, hold at ff with the min extraction,
and the test row is in shift mode.

=========  ==========  ===========  =========  ==========
Interface  Setup, in   Setup, out   Hold, in   Hold, out
=========  ==========  ===========  =========  ==========
sample     +0.839      +0.296       +0.209     +1.072
decoder    +0.718      +2.181       +0.346     +1.239
report     +1.780      +5.356       +0.405     +0.753
ring       +21.044     +23.576      +0.341     +0.879
test       +17.998     +14.819      +0.500     +1.819
=========  ==========  ===========  =========  ==========

smp_ready is the tightest output. At ss it arrives 3.606 ns after the edge at
the clk_smp pin, against the 3.902 ns that the 65 % budget and the setup
uncertainty leave. With the port environment of the block's constraints (a
buf_4 at each input and 20 fF on each output), sign-off run r23 gives
smp_ready +0.143 ns at ss, the worst setup slack of the run.

Resets
======

Each clock domain has an active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its domain. Each reset must be
held low for at least 250 ns, which covers at least four periods of every clock
whose logic it clears. test_mode bypasses the synchronizers, and shift mode
holds all three resets high. The resets are listed below.

==========  =====  ==============================================  ==========
Reset       Edge   Clears                                          Max delay
==========  =====  ==============================================  ==========
rst_smp_n   west   clk_smp logic, the ring handshake toggles in     12.207 ns
                   clk_ring, and the report FIFO read side in
                   clk_host (through a flush synchronizer)
rst_host_n  east   clk_host logic and the report FIFO write side    12.207 ns
                   in clk_smp
rst_ring_n  north  the ring node                                    50.0 ns
==========  =====  ==============================================  ==========

The max delay bounds the path from the reset pin to each synchronizer that it
feeds, without clock latency, and hold is not checked on it. After rst_smp_n
is released, the track table is cleared in 256 clk_smp cycles (3.125 us), and
smp_ready and dec_ready stay low until then. The effect of each reset alone is
given in the interface specification (Resets).

Scan
====

Every register is a scan register. The 16 chains are stitched by placement,
each within one clock domain, and each begins and ends at the south edge.
Chain i runs from scan_in[i] to scan_out[i] without inversion. The chains of
run r23 are listed below, from the flow's scan chain report, with the pin
positions of the abstract.

=====  ========  =========  ===================  ====================
Chain  Domain    Registers  scan_in x (um)       scan_out x (um)
=====  ========  =========  ===================  ====================
0      clk_smp   403        111.09               116.61
1      clk_smp   403        313.49               318.55
2      clk_smp   403        515.43               520.95
3      clk_smp   403        717.83               722.89
4      clk_smp   403        919.77               925.29
5      clk_smp   403        1,121.71             1,127.23
6      clk_smp   403        1,324.11             1,329.63
7      clk_smp   403        1,526.05             1,531.57
8      clk_smp   403        1,728.45             1,733.51
9      clk_smp   403        1,930.39             1,935.91
10     clk_smp   403        2,132.79             2,137.85
11     clk_smp   403        2,334.73             2,340.25
12     clk_smp   403        2,536.67             2,542.19
13     clk_smp   404        2,739.07             2,744.59
14     clk_host  146        2,925.37             2,930.89
15     clk_ring  124        1,215.09             1,220.61
=====  ========  =========  ===================  ====================

The modes are set at the test pins as follows.

=======  =========  =======  ======  ==========================================
Mode     test_mode  scan_en  Resets  Clocks
=======  =========  =======  ======  ==========================================
func     0          0        used    clk_smp, clk_host, clk_ring
shift    1          1        high    clk_scan through each domain's clock mux
=======  =========  =======  ======  ==========================================

scan_out is held low while test_mode is low, because each bit leaves through an
AND gate with test_mode. Each gate drives its scan_out pin through a
sky130_fd_sc_hd__buf_4 port buffer. While scan_en is high the SRAM chip selects
are forced off. Capture cycles (test_mode high, scan_en low) are timed by
neither mode.

Hand-off views
==============

``make views`` builds the final layout and writes the views below into
build/aosta_tle/views, together with NOTES.txt, which gives the sha256 of
each view and of the database and GDS that they were built from, and lists
the constraint lines left out of the integration copies. ``make views-check``
reads each view once and fails on any message of the tools that read it, but
for a few that it lets pass with their reason. The views of release 1.1 were
written by ``make views-from`` from the final database of r23, and all five
checks of ``make views-check`` pass on them.

===========================  ==============================================================
File                         Content
===========================  ==============================================================
aosta_tle.gds                merged layout, SRAM layouts included
aosta_tle.lef                abstract: outline, pins, met5 supply straps, layers blocked
aosta_tle.v                  scan-inserted netlist without power pins and without fill
                             and tap cells
aosta_tle.pg.v               scan-inserted netlist with power pins and all cells
aosta_tle_RC.spef            parasitics for RC = min, nom and max
aosta_tle_MODE.sdc           integration constraints for MODE = func and shift
aosta_tle_MODE_CORNER.lib    timing model of one mode at one corner
===========================  ==============================================================

Each timing model was written in a separate session, with only its corner's
libraries loaded, from the final database, the integration constraints of its
mode and the SPEF of its extraction corner, as below.

============  =============================  ==================  ===========
Corner        Cell library                   SPEF                SRAM views
============  =============================  ==================  ===========
ss_100C_1v60  sky130_fd_sc_hd__ss_100C_1v60  aosta_tle_max.spef  TT_1p8V_25C
tt_025C_1v80  sky130_fd_sc_hd__tt_025C_1v80  aosta_tle_nom.spef  TT_1p8V_25C
ff_n40C_1v95  sky130_fd_sc_hd__ff_n40C_1v95  aosta_tle_min.spef  TT_1p8V_25C
============  =============================  ==================  ===========

The integration constraints are the block's constraints, with
``set_propagated_clock [all_clocks]`` added and the port environment left out.
The models hold the block's insertion delays, and a parent times them with
propagated clocks. Each SPEF file of release 1.1 leaves 342 drivers without
a load unannotated (262 outputs whose net has no load and 80 outputs left
open).

Timing models
-------------

The model writer leaves the block's 5 % derate off the clock-to-output arcs,
while the setup and hold checks at the inputs include it. A parent must
therefore apply the block's cell derates to the model's library cell:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95 [get_lib_cells */aosta_tle]
   set_timing_derate -late  -cell_delay 1.05 [get_lib_cells */aosta_tle]

In OpenSTA 3.1.0 a derate on the library cell takes precedence over a
design-wide one, so these two lines hold the block's 5 % whatever derate the
parent applies elsewhere. Under the integration constraints they change no
slack, because the constraints' design-wide 5 % cell derate already reaches
the model's arcs. A parent without a design-wide derate does need them, since
without any derate the outputs come out 124 to 226 ps optimistic in setup at
ss.

With these derates the port slacks of the func models differ from flat timing
of the r23 netlist and SPEF by the amounts below (model minus flat, ps), as
``make views-compare`` measures them on the views of release 1.1.

======================  ===============  ===============
Ports                   ss               ff
======================  ===============  ===============
outputs, setup          -9.2 to -0.1     -2.0 to +0.0
outputs, hold           +1.8 to +4.1     -0.2 to +0.3
inputs, setup           -0.4 to +4.1     -0.5 to +0.0
inputs, hold            -0.6 to +2.6     -0.1 to +1.0
======================  ===============  ===============

The reset ports are bounded with ``set_max_delay -ignore_clock_latency``, which
the models cannot hold. Their checks in the models include the capture clock's
latency and are optimistic by 1.24 ns (rst_smp_n), 2.76 ns (rst_host_n) and
1.92 ns (rst_ring_n) at ss. The reset bounds are therefore checked on the
netlist and SPEF, not on the models.

Basis of the figures
====================

The kit has typical timing views only (TT, 1.8 V, 25 C) for the two SRAMs,
and they are used at every corner with a 10 % cell derate (0.90 early, 1.10
late). Paths through the SRAMs, the block's power and its IR drop are
therefore estimates, and the IR drop assumes 6 mW for each SRAM. The SRAM
views' delay tables end at an input slew of 0.04 ns, so each SRAM arc at a
larger input slew is extrapolated, and no cell drives an SRAM input that fast.
The views limit only the address and mask pins, to 0.04 ns, and give a default
limit of 0.5 ns. The flow's copies of the views hold all SRAM inputs to that
0.5 ns, and sign-off holds the address and mask pins to the design limit of
1.5 ns.

Open items
==========

The open item below stands in signoff/pending under the key
``own-clock-tree``. It comes from run r23, the sign-off of commit 4a6b0a1
that built release 1.1. The sign-off command ended in SIGNOFF PASS with 29
checks passed. Of the project's own checks 8 passed and the clock-tree check
failed. Its misses are listed below, each with its figure.

==============  ===============================  ==============================================
Check           Item                             Figure
==============  ===============================  ==============================================
own-clock-tree  ss_100C_1v60 clk_smp insertion   3.071 ns against 3.0 ns
own-clock-tree  ss_100C_1v60 port registers      2.569 to 2.864 ns against a window of 2.332
                                                 to 2.8 ns, 52 registers
==============  ===============================  ==============================================

At ss the clk_smp skew of 0.502 ns meets its 0.6 ns limit. At ff the
clock-tree check passes, with a clk_smp insertion of 1.195 ns and a skew of
0.227 ns. Every check of the sign-off command that applies passes, among them
clocks (clock-pin slew at most 102.4 ps against 150 ps at tt), electrical
(slew, capacitance, fanout and port buffers), DRC, LVS and IR drop. The other
eight own checks pass, scan shift through all 16 chains among them.

The release bars (``signoff run signoff/aosta_tle.toml --release``) were run
on the same layout and ended with the line below. No check failed, and the
record check found every figure within its tolerance of the r23 figures in
runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS aosta_tle: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not run the project's own checks, so the clock-tree misses
above stay open in release 1.1.

Layout of run r27
=================

The layout of commit 7987b79 (run r27, SIGNOFF PASS with 29 checks, own
checks 9 of 9) keeps the outline, pins, power grid and port budgets of
release 1.1 and changes the clock distribution as follows.

- Each regional gate is an OR of its enable and scan_en, a latch open while
  clk_smp is low (dlxtn_1), a NAND and a clkinv_16 (``u_clocks.u_gate_*``,
  cells ``u_enable``, ``u_latch``, ``u_nand`` and ``u_cell``). Sign-off times
  the clock gating check on each NAND: +1.80 ns setup and +0.51 ns hold at
  ss, +0.13 ns hold at ff.
- smp_window reaches the sample gate's latch while it is open, so a parent's
  timer reports that input's setup slack as 0 with time borrowed; the margin
  of the path is the NAND's gating setup above. The sample gate's latch is
  clocked at the root and is listed in the sign-off configuration as clocked
  apart for port timing.
- The latches' data reaches the clock pins in the timer, so a clock
  arrival read from a pin's arrival property can be the data's (up to 11 ns).
  Read clock arrivals from the clock's own paths.
- clk_scan reaches the three clock muxes through clkbuf_16 cells at most
  1.3 mm apart; the shift port skew is 0.982 ns against 1.2 ns at ss.

The clock arrivals of the trunk plan, section 5, are those of r27. The mean
clk_smp arrival at the port registers is 2.610 ns at ss (sign-off's port
skew check), against 2.695 ns in release 1.1.

The hand-off views were built from the r27 layout in the run's own checkout.
``make views-check`` passed on all five kinds of view. ``make views-compare``
failed on one port: smp_window's setup slack is +0.462 ns at ss and +2.961 ns
at ff in the func models, against 0 in flat timing, where the latch borrows;
every other port agrees within 10 ps. The comparison's tolerance was not
changed, and the miss stands as an open item of these views.
