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

These notes describe release 1.5, the layout that a clean checkout of commit
b5caaf8 builds (sign-off run r52): release 1.4's layout with the lost-reply
flag in report word 0 bit 33 drawn in metal from spare cells (Section
`Release 1.5`_). Release 1.4 has the RTL of release 1.3 (report word 0 bit 32
carries overrun_since_last, Section `Release 1.3`_), laid out again from
synthesis in the fixed outline of release 1.2 and with groups of spare cells
over the logic (Section `Spare cells`_). The figures of Section `Release
1.4`_ and of the outline and spare cell sections are from r45, and release
1.5 keeps each of them within the ranges that Section `Release 1.5`_ gives.
The other sections give release 1.2's figures (run r29), which the pins,
supply straps, port budgets, reset bounds and clock structure of releases 1.4
and 1.5 keep.

Release 1.2 replaced each regional clock gate cell of release 1.1 with a gate
built from kit cells (Section `Regional clock gates`_), which brings the
clk_smp tree within its insertion and skew targets at ss.

Outline
-------

The die and core are fixed figures of the floorplan settings, equal to
those that release 1.2's floorplan derived from its cell area, so an RTL
change no longer moves the outline. Sign-off's frozen check holds the die,
core, ports, pin shapes and pin order of r45 to release 1.2's final DEF,
rebuilt from its commit. Coordinates are in um from the block origin, the
lower-left corner of the die.

======  ==============  ======================  =====================  =====
Area    Lower left      Upper right             Size (um)              mm2
======  ==============  ======================  =====================  =====
die     (0, 0)          (3,020.920, 2,022.215)  3,020.920 x 2,022.215  6.109
core    (10.12, 10.88)  (3,010.70, 2,010.08)    3,000.58 x 1,999.20    5.999
======  ==============  ======================  =====================  =====

The core is inset 10.12 um from the west edge, 10.88 um from the south edge,
10.22 um from the east edge and 12.135 um from the north edge. Its rows use
the unithd site (0.46 x 2.72 um).

Pins and power
==============

Signal pins
-----------

The signal pins of the r29 abstract are listed below by edge. Positions are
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
0.68 um in y. The east pins stand 0.40 um inside the east edge, which moved
with the die. The abstract gives the antenna gate area of each input pin and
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
(10.12 um on the west, 10.22 um on the east), so a chip strap that reaches a
strap end overlaps the blockage there. The chip's grid builder must accept that
overlap, or the chip must read an abstract that leaves the strap positions open
in the margin. No chip grid has been built against this abstract, so the
connection has not been checked.

The block's static IR drop in run r29 is 0.078 % (1.41 mV) on the worse rail,
with 6 mW taken for each SRAM. The chip grid's drop to the straps adds to it,
and both together must stay within the 3 % per rail of the specification. The
workload run gives 93.1 mW for the block at tt (r29), of which 76.8 mW is the
SRAMs' estimate.

Keep-outs
=========

The abstract blocks nwell, pwell, li1 and met1 to met5 over the whole outline,
and only the pins are open. The chip places no cell and routes no wire over the
block. Signal pins are reached from outside the die edge on the pin's layer,
and the supply straps at the west and east edges. The block holds its taps,
decoupling cells and fill up to the core edge, and its GDS already contains the
ten SRAM layouts as the kit provides them, so nothing is added inside the
outline. The sign-off DRC of run r29 found no violation in the block's GDS.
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

Distribution
------------

clk_smp enters at mid-height of the west edge and drives the clock mux
u_clocks.u_mux_smp (mux2_8) directly, without a port buffer. The mux stands
14 um from the pin. It passes clk_scan while test_mode is high, and it drives
the four regional gates and the ungated branch. Each gate drives its region's
trunk, and below each trunk every clock pin sits under a spine, a distribution
cell, a tap and a leaf, as the design specification (Clock structure) and the
trunk plan give them. clk_host and clk_ring each pass a clkbuf_8 and a mux2_4
(u_clocks.u_mux_host, u_clocks.u_mux_ring). clk_scan passes an input buffer
and then clkbuf_16 feed cells at most 1.3 mm apart to reach the three muxes.
Its three trees are not balanced against each other beyond the shift port
skew of the sign-off clocks check (0.982 ns against 1.2 ns in r29).

Regional clock gates
--------------------

Each regional gate is built in its wrapper (``u_clocks.u_gate_*``) from the
kit cells below. The latch, NAND and inverter of the four gates stand beside
the clk_smp pin, within 50 um of the west edge, and each OR stands near the
logic that drives its enable.

=========  ============================  ============================================
Cell       Kit cell                      Function
=========  ============================  ============================================
u_enable   or2 (sized by the flow)       enable OR scan_en
u_latch    dlxtn_1                       holds the enable; open while clk_smp is low
u_nand     nand2_4, nand2_8 (tracker)    passes the clock while the latch holds a one
u_cell     clkinv_16                     restores the polarity, drives the trunk
=========  ============================  ============================================

The latch's GATE_N and the NAND's clock input both take the mux output, so the
enable can change only while the clock is low, and the NAND passes whole high
phases. Sign-off times the clock gating check on each NAND. In r29 the gating
setup slack is +1.80 ns at ss and the gating hold slack +0.131 ns at ff. The
gating hold rests on the latch's own delay from GATE_N to Q, which holds only
while each latch stands beside its NAND, as the floorplan fixes them. The
latches are the only latches of the block.

Insertion delays
----------------

A port budget counts from the clock edge at the block's clock pin, so the
block's insertion delay is inside it. The insertion delays of run r29 are
given below in ns. The rows for clk_smp, clk_host and clk_ring come from the
project's clock-tree check (late rising edge, derated, extracted), which
drives each clock pin with a sky130_fd_sc_hd__buf_4 as the block's
constraints do. The clk_scan row was timed on the views of the same layout
with the shift integration constraints, so with an ideal edge at the pin, and
spans the early and late arrivals at the register and SRAM clock pins.

=====================================  ======  ======  ======  ======
Clock pins                             ss min  ss max  ff min  ff max
=====================================  ======  ======  ======  ======
clk_smp, sample and decoder port regs  2.623   2.654   0.993   1.008
clk_smp, all clock pins                2.511   2.925   0.952   1.118
clk_host                               1.443   1.455   0.504   0.514
clk_ring                               1.939   1.948   0.676   0.680
clk_scan                               2.508   4.031   0.908   1.524
=====================================  ======  ======  ======  ======

At ss the clk_smp skew is 0.413 ns against the 0.6 ns target and the latest
arrival 2.925 ns against 3.0 ns. The port registers lie inside their window
of 2.244 to 2.8 ns. The figures for each region are given in the trunk plan
(section 5), whose table is generated from r29. The clk_scan arrivals are
earlier than in release 1.1 (3.42 to 5.07 ns at ss), because of the feed
cells.

The clk_smp figures include the driver at the clock pin and hold for the input
edge that it gives (0.06 ns), because the pin has no buffer. The chip's own
driver must give a comparable edge, or the insertion delay moves with it.

Latches in a parent's timer
---------------------------

The enables reach the latches' D pins as data, and through each latch's
output and its NAND they reach the clock pins of its region. A timer that
reads a clock pin's arrival property can therefore return the arrival of that
data (up to 11 ns in the block's own checks) instead of the clock's. Clock
arrivals must be read from the clock's own paths.

Sample gate and smp_window
==========================

smp_window opens the sample gate in the cycle in which it rises, so that the
first sample of a window is captured on the next edge. It reaches the sample
gate's latch (u_clocks.u_gate_sample.u_latch) through the input buffer, an OR
in u_control and the gate's own OR. The latch is open while clk_smp is low and
closes on its rising edge, and smp_window arrives while the latch is open, so a
timer borrows time at the latch and reports the input's setup slack there as
0. The sign-off run reports its worst setup slack as 0 for this reason.

The checks on smp_window are listed below, with the margin that each leaves, as
timed flat on the r29 views with the integration constraints (func mode, ss
with the max extraction and ff with the min extraction). A margin is how much
later smp_window may arrive with the check still met.

==============================================  ==========  ==========
Check                                           ss (ns)     ff (ns)
==============================================  ==========  ==========
setup at u_control.window_q                     +0.461      +2.961
gating setup at the sample gate's NAND          +1.817      +3.253
latch borrow left (max 5.603 / 5.976 ns)        +2.107      +3.344
setup at u_control.smp_ready                    +1.061      +3.150
setup at u_intake.window_q                      +1.602      +3.340
==============================================  ==========  ==========

smp_window borrows 3.496 ns at ss and 2.633 ns at ff. Past the latch, the
path's limit is the NAND's gating setup, which binds before the borrow limit
at both corners. The register u_control.window_q binds before either, so a
parent has 0.461 ns of setup margin on smp_window at ss and 2.961 ns at ff.
The input's hold is checked at u_intake.window_q (+0.981 ns at ss, +0.221 ns
at ff).

The func timing models carry the window_q setup as smp_window's setup
constraint, +0.462 ns at ss and +2.961 ns at ff, and carry no latch. That
bound is no kinder than the latch and the gating check, by 1.36 ns at ss and
0.29 ns at ff, so a parent timing the model holds both. ``make
views-compare`` times the same check in flat timing (Section `Timing
models`_), so a layout on which the latch path came to bind would fail it.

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

The worst port slack of the r29 views is given below in ns, timed flat on the
netlist and SPEF with the integration constraints and no port driver or load,
with smp_window's margin taken as in Section `Sample gate and smp_window`_.
Setup is at ss with the max extraction, hold at ff with the min extraction,
and the test row is in shift mode.

=========  ==========  ===========  =========  ==========
Interface  Setup, in   Setup, out   Hold, in   Hold, out
=========  ==========  ===========  =========  ==========
sample     +0.372      +0.173       +0.221     +1.125
decoder    +0.829      +2.569       +0.365     +1.156
report     +1.312      +5.534       +0.558     +0.730
ring       +22.807     +23.282      +0.268     +1.093
test       +18.174     +15.172      +0.358     +1.739
=========  ==========  ===========  =========  ==========

smp_ready is the tightest output and smp_tag[1] the tightest input. With the
port environment of the block's constraints (a buf_4 at each input and 20 fF on
each output), sign-off run r29 gives smp_ready +0.052 ns at ss, the worst
setup slack of the run at a register or port.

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
given in the interface specification (Resets). Registers whose outputs reach
another reset's domain, a clock gate latch or a table port clear from a
registered copy of their reset, so that a reset edge close to a clock edge
cannot split a load (design specification, Crossings). A parent that asserts a
reset must therefore keep the reset's clocks running for the four periods that
the minimum length covers.

Scan
====

Every register is a scan register. The 16 chains are stitched by placement,
each within one clock domain, and each begins and ends at the south edge.
Chain i runs from scan_in[i] to scan_out[i] without inversion. The chains of
run r29 are listed below, from the flow's scan chain report, with the pin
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
are forced off and the four regional gates are open, because scan_en enters
each gate's OR. The gate latches are not on a chain. Capture cycles
(test_mode high, scan_en low) are timed by neither mode.

Spare cells
===========

The logic is covered by groups of spare cells, so that a later change can be
made by metal layers alone. Each group holds the cells below, 134 um2 in all.

============  =========================  =====  ====================================
Name          Cell                       Count  Use
============  =========================  =====  ====================================
dff0, dff1    sky130_fd_sc_hd__sdfrtp_1  2      scan register with asynchronous reset
inv0, inv1    sky130_fd_sc_hd__inv_2     2      inverter
nand0, nand1  sky130_fd_sc_hd__nand2_1   2      NAND2
nor0, nor1    sky130_fd_sc_hd__nor2_1    2      NOR2
mux0          sky130_fd_sc_hd__mux2_1    1      MUX2
aoi0          sky130_fd_sc_hd__a21oi_1   1      AND-OR-invert
oai0          sky130_fd_sc_hd__o21ai_1   1      OR-AND-invert
xor0          sky130_fd_sc_hd__xor2_1    1      XOR2
buf0          sky130_fd_sc_hd__buf_8     1      buffer for a net of 1 mm or more
tie           sky130_fd_sc_hd__conb_1    1      tie cell of the group
============  =========================  =====  ====================================

Placement
---------

The groups are placed by the layout flow after global placement, from the
registers' places at that point. The core is divided into squares of 280 um
from its lower-left corner, and a group is placed at the centre of each
square that holds a register, so that no register lies more than 198 um from
a group's centre. u_control and u_report, where a late change is most likely
because both report word changes so far sat there, get a group in each
140 um square that holds one of their registers, unless that square's centre
is within 70 um of another group. A group whose centre falls on an SRAM or
its halo moves to the nearest free place, and any register then left more
than 180 um from a spare register gets a group of its own beside it.

A group fills two rows. The lower row holds the tie cell, with a free site
on each side (the site takes a guard fill cell, as for every conb_1), then
dff0, inv0, nand0, nor0 and mux0. The upper row holds dff1, inv1, nand1,
nor1, aoi0, oai0, xor0 and buf0. Each cell goes to the first free site east
of its neighbour, past the tap cells. All spare cells are fixed, so no later
stage moves them, and the gates and tie nets are marked dont_touch, so that
no repair resizes, removes or buffers them. The registers are not marked,
because the clock tree builder stops at a register it may not touch, but no
stage changes them. The scan chains are stitched before the groups are
placed, so no spare is on a chain.

Connections
-----------

Every input of a group is tied through its tie cell. The net
spare_g\ *NN*\ _hi holds both registers' RESET_B pins, and
spare_g\ *NN*\ _lo holds every other input: CLK, D, SCD and SCE of the
registers and all gate inputs. An input is taken by cutting its wire from
the tie net and routing the new net to it, which changes metal and vias
only. All outputs are open. A spare register used in a change is connected
as follows.

=======  ====================================================================
Pin      Connection
=======  ====================================================================
CLK      the nearest leaf net of a clk_smp branch that runs whenever the
         register must load (an ungated leaf for logic of u_control)
RESET_B  the synchronized reset of its domain, u_clocks.u_reset_smp for
         clk_smp
D        the new next-state logic, built from the group's gates
SCD      the Q of the register before it on a nearby chain, whose own
         successor then takes this register's Q
SCE      the scan enable net of that chain's neighbours
=======  ====================================================================

Instances are named spare_g\ *NN*\ _\ *name* after the table above, with
the groups numbered from g00 upwards by their centres, south to north and
west to east within a row of squares. The flow writes the plan,
build/aosta_tle/layout/spare_plan.tsv, which lists each group's centre and
each cell with its master, site, orientation and the net of every pin. A
change script finds the nearest group to its logic from that file, and the
project's own check (``make own-spares``) holds the final DEF to it.

Figures
-------

The table below gives the spare figures of the release layout (run r45).

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
groups: 280 um squares, 140 um, reach          81: 48, 26, 7
spare cells                                    1,134
spare registers                                162
spare area                                     10,844 um2
share of the logic cell area                   2.79 % of 388,109 um2
farthest register from a spare register        170.6 um
starting utilization, logic alone              46.032 %
starting utilization, with the spares          46.213 %
=============================================  ==========================

The spares are counted apart from the logic in the gated fraction, the scan
chains and the cell figures of this document.

Power
=====

The workload run of sign-off run r52 (release 1.5) gives 93.52 mW at tt.
Of it, 60.0 mW is the allowance of 6 mW for each SRAM that the limits add
for the IR analysis, 16.84 mW the SRAM views' clock-pin energy, 7.40 mW the
clock-tree cells, 6.88 mW the registers' internal power (6.26 mW of it on
their clock pins), 0.41 mW the registers' output switching and leakage and
1.99 mW the other logic. The SRAM views charge 13.808 pJ on each rising and
each falling clock edge of a 32x512 port and 9.589 pJ of a 32x256 port,
whatever its chip select, and up to release 1.5 every port took every edge of
its region's clock.

Plan
----

Each of the 20 SRAM ports gets a clock gate of its own, open at the edges at
which the port's chip select is asserted, and a read port also at the edges
at which port 0 writes (specification, Clock structure). No register group
gets a gate. The counts below are from the workload run of the testbench in
the four-state simulator: 116,308 clk_smp cycles at 12.207 ns, of which the
sample region runs 94,312. The edges now are those of the RTL of commit
c06d183, and the gated edges those of the RTL with the gates (own-sram-clocks-rtl),
whose reads and writes are the same. A port's power is its edge count times
the rise and fall energy over the run's time, which gives r52's SRAM instance
power to within 0.01 %. The gate's own power is that of its latch clock pin
and NAND clock input in every cycle of its region, and of its NAND and
inverter outputs in every access cycle (tt library, 0.15 ns input slew).

==========================  ====  =========  =====  ======  =========  ===========  ========  ==========  =========  ===========
Macro                       Port  Edges now  Reads  Writes  At writes  Edges gated  Now (mW)  Gated (mW)  Gate (uW)  Saving (mW)
==========================  ====  =========  =====  ======  =========  ===========  ========  ==========  =========  ===========
u_buffer.u_bank0            0        94,312      0   4,160          0        4,160     1.835       0.081        4.7        1.749
u_buffer.u_bank0            1        94,312  4,032       0      4,098        8,130     1.835       0.158        4.6        1.672
u_buffer.u_bank1            0        94,312      0   4,160          0        4,160     1.835       0.081        4.7        1.749
u_buffer.u_bank1            1        94,312  4,032       0      4,096        8,128     1.835       0.158        4.6        1.672
u_buffer.u_bank2            0        94,312      0   4,160          0        4,160     1.835       0.081        4.7        1.749
u_buffer.u_bank2            1        94,312  4,032       0      4,091        8,123     1.835       0.158        4.6        1.672
u_buffer.u_bank3            0        94,312      0   4,160          0        4,160     1.835       0.081        4.7        1.749
u_buffer.u_bank3            1        94,312  4,032       0      4,087        8,119     1.835       0.158        4.6        1.672
u_calibration.u_table       0        11,088      0      48          0           48     0.216       0.001        0.5        0.214
u_calibration.u_table       1        11,088    288       0         48          336     0.216       0.007        0.5        0.209
u_beam.u_steering           0        11,976  4,608     512          0        5,120     0.233       0.100        0.9        0.133
u_beam.u_steering           1        11,976  4,608       0        512        5,120     0.233       0.100        0.8        0.133
u_tracker.g_bank[0].u_sram  0        10,391      0     274          0          274     0.140       0.004        0.5        0.136
u_tracker.g_bank[0].u_sram  1        10,391     18       0        274          292     0.140       0.004        0.5        0.136
u_tracker.g_bank[1].u_sram  0        10,391      0     274          0          274     0.140       0.004        0.5        0.136
u_tracker.g_bank[1].u_sram  1        10,391     18       0        274          292     0.140       0.004        0.5        0.136
u_tracker.g_bank[2].u_sram  0        10,391      0     274          0          274     0.140       0.004        0.5        0.136
u_tracker.g_bank[2].u_sram  1        10,391     18       0        274          292     0.140       0.004        0.5        0.136
u_tracker.g_bank[3].u_sram  0        10,391      0     274          0          274     0.140       0.004        0.5        0.136
u_tracker.g_bank[3].u_sram  1        10,391     18       0        274          292     0.140       0.004        0.5        0.136
total                                                                                 16.696       1.193       43.8       15.459
==========================  ====  =========  =====  ======  =========  ===========  ========  ==========  =========  ===========

The plan expects the SRAM clock pins to take 1.19 mW in place of 16.70 mW and
the gates 0.04 mW, a saving of 15.46 mW, which brings the workload to about
78.1 mW at tt against the goal of 80.0 mW. A read port's edges at port 0's
writes cost 0.34 mW of it, mostly in the reply buffer banks, whose port 1
sees every sample write. The clock tree keeps its cells, so its share is
expected to stay near 7.4 mW, with the gates' branch wires and padding on
top (about 0.1 mW by the review, P4).

The register groups with the most internal power in r52 are listed below. A
group is a register name with its bit index taken off, and its load share is
its enable pin's duty or, without an enable, its output's toggles per clock
cycle, which is a lower bound. The best saving of a gate of its own is the
group's internal power in the cycles without a load.

===================  =========  ===============  ==========  =========  ======  ================
Group                Registers  Clock            Power (mW)  Loads (%)  From    Best saving (mW)
===================  =========  ===============  ==========  =========  ======  ================
u_report.held_word          64  clk_host              0.197       0.02  enable             0.193
u_report.rpt_data           64  clk_host              0.189       0.04  Q                  0.185
u_control.reg_rdata         32  ungated clk_smp       0.124       0.00  Q                  0.118
u_ring.result_data          32  ungated clk_smp       0.124       0.00  Q                  0.118
u_control.tbl_wdata         31  ungated clk_smp       0.120       0.29  Q                  0.114
u_intake.wr_data            30  sample                0.104      57.55  Q                  0.037
u_intake.ring_q[0]          22  sample                0.100      78.59  enable             0.013
u_intake.ring_q[2]          22  sample                0.100      78.59  enable             0.013
u_intake.ring_q[3]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_q[1]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_q[6]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_q[7]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_q[4]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_q[5]          22  sample                0.099      78.59  enable             0.013
u_intake.ring_i[0]          22  sample                0.098      78.59  enable             0.013
===================  =========  ===============  ==========  =========  ======  ================

The five groups that load in under 0.3 % of cycles would save 0.73 mW at
best, and the intake's integrator registers, which load in most sample
cycles, little. Over the block, the 156 groups of eight registers or more that
load in under 5 % of cycles take 3.74 mW, of which 3.46 mW could be saved at
best. The port gates alone are expected to meet the goal, so no group is
gated, which keeps the gated fraction and the clock tree as they are.

Hand-off views
==============

``make views`` builds the final layout and writes the views below into
build/aosta_tle/views, together with NOTES.txt, which gives the sha256 of
each view and of the database and GDS that they were built from, and lists
the constraint lines left out of the integration copies. ``make views-check``
reads each view once and fails on any message of the tools that read it, but
for a few that it lets pass with their reason. The views of release 1.2 were
written by ``make views-from`` from the final database of r29 in the run's own
checkout, and all five checks of ``make views-check`` pass on them.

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
propagated clocks.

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

The models time the inputs of a gate that carry one signal one by one, as
flat timing and sign-off do, not as switching together, which would make
such gates faster on the early side and the models' hold checks tighter
than flat timing.

The model writer leaves the gate latches out of the models. The only input
that reaches a latch is smp_window, whose model constraint is set by a
register and is no kinder than the latch path (Section `Sample gate and
smp_window`_).

``make views-compare`` times every port twice at ss and at ff, flat on the
netlist and SPEF and through the func model in a wrapper, each session in
sta on one thread, and fails if a port's setup or hold slack differs by more
than 10 ps. Where an input borrows
at a latch, its flat figure at that latch is the borrow still allowed or the
worst slack of the paths that the latch passes on, whichever is less, so both
sides time the input's real margin. With the derates above the func models of
release 1.7, built from the layout of sign-off run r65, differ from flat
timing by the amounts below (model minus flat, ps).

======================  ===============  ===============
Ports                   ss               ff
======================  ===============  ===============
inputs, setup           +0.4 to +4.0     -0.6 to +0.3
inputs, hold            +0.1 to +1.8     -1.8 to +0.7
outputs, setup          -8.4 to +0.9     -1.4 to +0.0
outputs, hold           +0.7 to +3.6     +0.0 to +0.4
======================  ===============  ===============

The comparison is shown failing on three broken copies of the models: one
whose smp_ready delay is 20 ps longer, one whose smp_window setup is 50 ps
larger, and one without the clk_ring arcs (``make views-check-faults``).

The reset ports are bounded with ``set_max_delay -ignore_clock_latency``, which
the models cannot hold. Their checks in the models include the capture clock's
latency and are optimistic by 1.15 ns (rst_smp_n), 2.90 ns (rst_host_n) and
1.85 ns (rst_ring_n) at ss in release 1.7. The reset bounds are therefore checked on the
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

Release 1.2 has no failing check. The items below are weaknesses that a chip
integrator should know of, each with its figure from r29.

==========================================  ==========================================
Item                                        Figure
==========================================  ==========================================
gating hold at the gate NANDs rests on the  +0.131 ns at ff
latch's own delay beside its NAND
clk_scan trees not balanced beyond the      shift port skew 0.982 ns against 1.2 ns
shift port skew
tightest register or port end, smp_ready    +0.052 ns at ss with the port environment
smp_window margin at ff against its latch   model bound 0.29 ns tighter than the
path                                        gating check
reset ports in the models                   optimistic by 1.23 to 1.91 ns at ss
no chip grid built against the abstract     strap connection unchecked
==========================================  ==========================================

The release bars (``signoff run signoff/aosta_tle.toml --release``, run r30)
and the project's own checks were both run on the r29 layout. The records of
release 1.1 and of the runs before it are kept in runs/.

Release 1.3
===========

Release 1.3 gives report word 0 bit 32 the flag overrun_since_last, which is
1 when a window has opened while smp_ready was low since the previous report
was written into the report FIFO (interface specification, Report words).
Bit 33 stays zero, and no other field, register, port or timing budget
changes. Host software that read bit 32 as zero must now mask it.

The layout is release 1.2's routed database with the change applied to it,
as recorded below. A clean checkout of commit c46c10d rebuilds the
release 1.2 layout from commit 510ada9 and applies the change (run
r32).

=====================  =====================================================
Item                   Change
=====================  =====================================================
cells added            6: the flag register (sdfrtp_1) in u_control, three
                       gates and two buffers
cells removed,         0
resized or moved
fill and decap cells   9 taken out where the new cells stand
nets routed again      16
clock                  the register sits on the ungated clk_smp leaf
                       ungated_leaf_16_0_net, which runs at every set and
                       clear of the flag
scan                   chain 11 (clk_smp) is 404 registers long, the others
                       as in release 1.2
outline, pins, straps  unchanged, as sign-off's frozen check confirms
=====================  =====================================================

The change leaves the figures of the sections above as they are, but for
those below, measured on the r32 layout and its views. Sign-off's worst setup
slack is again 0 at the sample gate's latch, and smp_ready stays the worst
register or port end.

=====================================  ===========  ===========
Figure                                 Release 1.2  Release 1.3
=====================================  ===========  ===========
hold slack, func and shift, ff (ns)    +0.095       +0.097
clk_smp insertion, skew at ss (ns)     2.925 0.413  2.925 0.413
rpt_data[32] setup at ss, flat (ns)    untimed      +6.357
rpt_data[32] hold at ff, flat (ns)     untimed      +0.769
power, workload at tt (mW)             93.07        93.07
registers                              5,917        5,918
=====================================  ===========  ===========

The hand-off views were built again from the r32 layout. ``make views-check``
and ``make views-compare`` pass on them with the ranges of Section
`Timing models`_.

Release 1.4
===========

Release 1.4 has the RTL of release 1.3 and is laid out again from its
synthesized netlist. The floorplan keeps release 1.2's die, core, pins and
supply straps as fixed figures (Section `Outline`_), and a stage after global
placement places the spare cell groups (Section `Spare cells`_). The repair
stage on the routed database now balances the clock taps in up to six
rounds, each on the last round's extraction, times every swapped padding
cell at once, and aims padded taps at 2.80 ns (runs/release_1_4.rst). Sign-off run r45 was made from a clean
checkout of commit 7ea1471, and the release bars (run r46) passed on the same
layout.

The figures below changed from release 1.3 (run r32) to release 1.4 (run
r45). Timing is at ss for setup and at ff for hold, in both modes, on the
sign-off run's extraction.

=========================================  ===========  ===========  ==========
Figure                                     Release 1.3  Release 1.4  Difference
=========================================  ===========  ===========  ==========
smp_ready output setup, func, ss (ns)      +0.052       +0.254       +0.202
smp_data[4] to sample_q[4] setup, ss (ns)  +1.026       +0.054       -0.972
smp_data[4] to sample_q[4] hold, ff (ns)   +0.399       +0.706       +0.307
smp_window setup at window_q, ss (ns)      +0.461       +0.378       -0.083
clock gating setup at the NANDs, ss (ns)   +1.798       +2.115       +0.317
hold, func and shift, ff (ns)              +0.097       +0.114       +0.018
clk_smp insertion at ss (ns)               2.925        2.917        -0.008
clk_smp skew at ss (ns)                    0.413        0.516        +0.103
clk_smp insertion at ff (ns)               1.118        1.125        +0.007
clk_smp skew at ff (ns)                    0.166        0.226        +0.059
port registers at ss (ns)                  2.623-2.654  2.401-2.449  -0.222
port skew to the mean, clk_smp, ss (ns)    0.114        0.359        +0.245
latest unpadded tracker tap, mean (ns)     2.804        2.873        +0.069
tracker branch latest pin at ss (ns)       2.911        2.911        0.000
shift port skew, clk_scan, ss (ns)         0.982        0.669        -0.314
shift output setup, ring_out_data (ns)     +9.440       +9.148       -0.293
clock-pin slew at tt (ps)                  128.9        131.5        +2.7
power, workload at tt (mW)                 93.07        93.51        +0.44
placed cells, spares included              32,460       32,645       +185
=========================================  ===========  ===========  ==========

The causes of the figures that moved by more than 50 ps are given below,
except for the shift-mode figures, whose cause was not analysed. The worst register or port end is now the sample port register
u_intake.sample_q[4] at +0.054 ns, where release 1.3 had smp_ready at
+0.052 ns. Its input path carries one delay cell more than in release 1.3
(the port buffer is itself a dlygate4sd3_1, and four more delay cells follow
it, against a buf_1, four delay cells and a clkbuf_4), which the hold repair
placed before the port taps were balanced, so the path gave up 0.75 ns of
setup and gained 0.31 ns of hold, and its register is clocked 0.22 ns
earlier. The port register u_control.window_q, which sets smp_window's
margin for a parent, is clocked 0.2 ns earlier too, and the input path
gives part of that back (see the gating setup below), so smp_window keeps
+0.378 ns at ss in flat timing (+0.376 ns in the model).

The port registers stand 0.22 ns earlier because the repair stage no longer
moves their taps from 2.55 to 2.65 ns in a round of its own (that round
left smp_ready failing in runs r37 to r40), so smp_ready gains 0.20 ns, the
clk_smp skew at ss and ff is set by the port registers against the latest
padded taps, and the port skew to the mean grows to 0.36 ns of its 0.5 ns.
The gating setup gains 0.32 ns because smp_window now reaches the sample
gate's latch 0.33 ns earlier (9.595 against 9.928 ns): in release 1.3 the
repair had put two inverter pairs on that path, and here the input buffer
drives the OR gates directly. The latest unpadded tracker tap is later by
0.069 ns because its registers, part of the report FIFO, stand 211 um
farther from the clk_smp pin than those of release 1.3's latest unpadded
tap. The shift port skew and the ring output's setup in shift mode changed
with the new placement of the clk_ring registers and of the clk_scan feed,
and both keep large margins (0.53 ns of 1.2 ns, and 9.1 ns).

The scan chains keep their lengths (403 or 404 registers on clk_smp, 146 on
clk_host and 124 on clk_ring), but the registers of each chain follow the new
placement, so a test program must take the chain order from the flow's chain
report of this release. The hand-off views were built again from the r45
layout, and ``make views-check`` and ``make views-compare`` pass on them
(models within -8.4 to +4.5 ps of flat timing at ss and -1.1 to +0.5 ps at
ff, views-check-faults 10 of 10).

Release 1.5
===========

Release 1.5 gives report word 0 bit 33 the flag lost_since_last, which is 1
when at least one reply was lost since the previous report was written into
the report FIFO, a reply being lost when its buffer is released by the
time-out or when it is discarded (interface specification, Report words). No
other field, register, port or timing budget changes. Host software that read
bit 33 as zero must now mask it.

The change is made in metal alone on release 1.4's routed database, which a
checkout of commit b5caaf8 rebuilds in build/aosta_tle, from spare cells that
release 1.4 placed. At that commit the change's RTL and test patches stand in
eco/, and its layout, views and sign-off in build/eco (runs/release_1_5.rst).
From release 1.6 on, the flag is part of the source tree. The
table below records the change.

=====================  =====================================================
Item                   Change
=====================  =====================================================
cells added, removed,  0, fill, tap and tie cells included
resized or moved
spare cells used       5: nor0 and buf0 of group g35, nand0, nand1 and dff0
                       of group g63
base pins moved        5: the D pins of u_report.first_word[0..3][33], from
                       their tie cells to the flag, and the scan input of
                       u_report.second_word[3][11]
nets routed again      17 (5 new, 12 with a pin added, moved or removed),
                       every other net's wires held
layers changed         li1 (via plates), mcon, met1, via, met2, via2, met3,
                       via3 and met4
layers unchanged       met5 and via4
clock                  spare_g63_dff0 sits on the ungated clk_smp leaf
                       ungated_leaf_22_0_net, beside overrun_since_last,
                       which runs at every set and clear of the flag
scan                   chain 11 (clk_smp) is 404 registers long, the flag
                       between u_report.second_word[2][11] and [3][11]
outline, pins, straps  unchanged, as sign-off's frozen check confirms
=====================  =====================================================

The flag's logic is NOR(event_discarded, event_timeout) in g35, between the
two event registers, whose output crosses 1.1 mm to g63 on the group's buf_8,
and two NAND gates in g63 with the report FIFO's existing ~report_store. A
test program must take chain 11's order from the change's chain report
(build/eco/aosta_tle/layout/scan_chains.rpt).

Release 1.3 added a change of the same size (6 cells, 16 nets) with new cells
in the fill and routing on every layer, and its router redrew 499 other
nets. This change added no cell and redrew no other net.

Spares left
-----------

After the change 1,129 of the 1,134 spare cells are free, 161 of the 162 spare
registers among them. Groups g35 and g63 keep 12 and 11 cells. Every
register, the flag included, is within 170.6 um of a free spare register.

Figures
-------

The figures below are from release 1.4's run r45 and the change's run r52,
both on the sign-off run's extraction. Timing is at ss for setup and at ff
for hold, in both modes.

=========================================  ===========  ===========
Figure                                     Release 1.4  Release 1.5
=========================================  ===========  ===========
worst register or port setup, ss (ns)      +0.054       +0.054
smp_ready output setup, func, ss (ns)      +0.254       +0.254
clock gating setup at the NANDs, ss (ns)   +2.115       +2.115
hold, func and shift, ff (ns)              +0.114       +0.114
clk_smp insertion, skew at ss (ns)         2.917 0.516  2.917 0.516
clk_smp insertion, skew at ff (ns)         1.125 0.226  1.125 0.226
tracker branch latest pin at ss (ns)       2.911        2.913
port skew to the mean, clk_smp, ss (ns)    0.359        0.360
shift port skew, clk_scan, ss (ns)         0.669        0.669
clock-pin slew at tt (ps)                  131.5        131.5
power, workload at tt (mW)                 93.509       93.517
wire length (mm)                           2,679.5      2,682.0
vias                                       292,376      292,429
registers                                  5,918        5,919
timed endpoints                            32,114       32,127
=========================================  ===========  ===========

In the change's own extraction the flag's input path from event_timeout has
+8.03 ns of setup at ss and +0.45 ns of hold at ff, and its scan input +0.21
ns of hold in shift mode. The hand-off views were built again from the r52
layout, and ``make change-views-check`` passes on them (views-check 5 of 5, models within -8.4 to +4.5 ps of flat
timing at ss and -1.1 to +0.5 ps at ff, views-check-faults 10 of 10).

Release 1.6
===========

Release 1.6 clocks each SRAM port through a gate of its own (specification,
Clock structure), following the power plan (section Power), and is laid out
again from synthesis in release 1.4's outline and spare plan. The function,
ports, pins, pin order, outline and straps are those of release 1.5, as the
bench and the frozen check confirm. The table below gives the gates.

=====================  =======================================================
Item                   Release 1.6
=====================  =======================================================
port 0 gates           10, port_gate: inv_1 enable, dlxtn_1, nand2_2,
                       clkinv_4 (33.8 um2)
port 1 gates           10, read_port_gate: o21ai_1 enable (csb1 low, or port
                       0 writing), dlxtn_1, nand2_2, clkinv_4 (35.0 um2)
gate placement         beside the SRAM clock pin, just outside the halo,
                       inverters 12 to 26 um from their pins, fixed
latches                24 in all: 4 regional, 20 port gates; none scanned
gate clocks            the NAND and latch of each gate hang on one
                       distribution net of their region, in a tap's place
starting utilization   46.045 % (46.032 % in release 1.4)
spare groups           80 groups, 1,120 cells (81 and 1,134 in release 1.4)
=====================  =======================================================

A parent sees no new port or timing arc. The SRAMs take fewer clock edges,
and a read port's data holds between its accesses as before, since the
capture registers take it at the edge after the read. The workload at tt
takes 77.8 mW in run r58 against the plan's 78.1 mW: the SRAM clock pins and
the macros' leakage 1.34 mW (1.19 mW planned, and 0.14 mW of leakage), the
clock-tree cells and gates 7.11 mW against 7.40 mW, and the registers, the
other logic and the SRAMs' 60 mW allowance as before.

Comparison with release 1.4
---------------------------

The figures below compare run r58 with release 1.4's layout, timed in func
mode on each layout's own sign-off extraction, one corner a session
(signoff/scripts/release_compare.py, which agrees with sign-off's slacks to 2
ps). Every figure that moved by more than 50 ps is listed, with its reason.

=================================================  ===========  ===========
Figure (ns)                                        Release 1.4  Release 1.6
=================================================  ===========  ===========
worst register or port setup, ss                   +0.054       +0.084
u_intake.sample_q[4] setup at ss, hold at ff       +0.054       +2.025
                                                   +0.706       +0.290
smp_ready output setup, ss                         +0.254       +0.084
ends 3 to 10 by setup, ss                          +0.115 to    +0.382 to
                                                   +0.215       +0.530
clock gating setup at the NANDs, ss                +2.115       +1.944
bounded crossings (path delay), setup, ss          +3.518       +2.414
asynchronous recovery, ss                          +4.553       +3.250
clk_host setup, ss                                 +1.520       +2.538
clk_ring setup, ss                                 +22.210      +23.517
hold, func, ff (ten worst)                         +0.114 to    +0.056 to
                                                   +0.126       +0.070
clk_ring hold, ss                                  +0.753       +0.457
clk_host hold, ss                                  +0.743       +0.636
clock gating hold, ss                              +0.508       +0.428
clk_smp min, max and skew at ss                    2.401 2.917  2.510 2.965
                                                   0.516        0.456
clk_smp min, max and skew at ff                    0.900 1.125  0.947 1.137
                                                   0.226        0.190
port registers at ss                               2.401-2.449  2.510-2.548
SRAM clock pins at ss                              2.627-2.841  2.574-2.838
clk_ring registers at ss                           1.738-1.751  1.854-1.872
SRAM read setup at ss, twelve read ports           +4.265 to    +4.206 to
                                                   +4.590       +4.509
=================================================  ===========  ===========

The reasons are as follows.

- Sample port inputs. The repair stage's hold repair now pads only ends under
  its margin, so the sample inputs keep the three delay cells that the clock
  tree stage's hold repair asked for and lose the fourth. sample_q[4] gains
  1.97 ns of setup at ss and keeps +0.290 ns of hold at ff, and ends 3 to 10
  are now tracker paths above +0.38 ns.
- Port registers and smp_ready. The port taps land at their aim of 2.55 ns
  (2.510 to 2.548 ns), since the balance no longer undoes its swaps, where
  release 1.4's stopped 0.1 ns short. The clock of smp_ready is 0.1 ns later,
  which takes its output setup to +0.084 ns, now the worst port end, and
  raises the clk_smp minimum at ss by 0.109 ns and at ff by 0.047 ns, which
  lowers the skew.
- Gating setup. smp_window reaches the sample gate's latch 0.18 ns later,
  its input buffer and OR taking 0.37 and 0.84 ns against 0.25 and 0.77 ns,
  and the open latch passes the delay on to the NAND's check.
- Bounded crossings. The clk_ring to clk_smp path into smp_ready/D carries two
  delay cells of the clock tree stage's hold repair (2.07 ns) where release
  1.4 had one (0.55 ns), and keeps +2.41 ns against its 12.207 ns bound.
- Recovery. The reset net from u_reset_smp.stage2 is buffered differently;
  the worst recovery check moved from u_beam.phi_d[6] to u_beam.phi_b[6].
- clk_host and clk_ring setup. rpt_ready and ring_in_start carry fewer delay
  cells, as the hold repair pads only what misses, so rpt_data and
  held_data's enables settle 1.0 and 1.3 ns earlier.
- Hold at ff and clk_ring hold. For the same reason the inputs' hold ends
  stop at the margin: the ring inputs (ring_in_data to u_ring.frame_addr and
  frame_data) have +0.056 to +0.070 ns at ff, and the clk_ring capture clock
  is 0.12 ns later, through an input buffer that now drives 134 fF against
  101 fF.
- Gating hold. The new check at the port gates' NANDs (+0.428 ns at ss, +0.102
  ns at ff) rests on each latch's own delay, as at the regional gates.
- Clock table. Beam's minimum is 0.068 ns earlier (u_peak.quotient on
  beam_tap_75) and its skew 0.085 ns larger; correlator's skew is 0.051 ns
  larger; the ungated branch's mean is 0.058 ns earlier; clk_host's latest
  pin is 0.054 ns earlier with two levels below its mux in place of four.
- SRAM clock pins and read paths. Each pin now ends in its gate's NAND and
  inverter, with padding in front of some gates, in place of a tap and a
  leaf. The launching clock moved by -0.134 to +0.249 ns and the capture
  registers' taps by -0.155 to +0.082 ns, so the read setup slack moved by
  -0.240 to +0.206 ns (track bank 1 and the calibration table's port 1
  most), all above +4.2 ns; the read hold at ff moved by -0.082 to +0.070
  ns, all above +6.3 ns.


Release 1.7
===========

Release 1.7 changes what a parent sees in three ways. The report words of a
reply differ from release 1.6's for the same samples, because the reference
no longer takes the dummy bit after the data: L is two half-symbols and H
one smaller wherever the reply's reference is shorter than 256 half-symbols
and the buffer holds it, which moves the split between the two correlation
halves. The report of a reply with
long half-symbols comes within the latency bound, at most about 850 cycles
after its last decoded bit at two lanes (design specification, Reply
timeline). A ring request is issued two clk_ring cycles after its eighth byte
in place of at once, and still completes within one frame (400 ns) at the
nominal rates.

The resets keep their interface. Registers whose outputs cross a reset
domain clear from a registered copy of their reset, one or two clock edges
after the reset is asserted, so each reset's clocks must run while it is
held. The minimum length of 250 ns covers those edges at the nominal rates.
The layout is new from synthesis, in the same outline, pins and spare plan,
so the timing models, abstract and parasitics of release 1.6 do not apply.
