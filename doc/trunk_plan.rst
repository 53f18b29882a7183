.. ============================================================================
.. trunk_plan.rst    clk_smp tree structure, budget and arrivals
.. ============================================================================

==========
Trunk plan
==========

1 Structure
===========

clk_smp enters at mid-height of the west edge, 1,010.8 um above the die's
lower edge, and goes straight into the test clock mux (mux2_8, clk_scan on
its other input), which stands at the pin. The port has no buffer of its own.
The mux drives the four regional gates, which stand beside it, and the
ungated branch through a clkbuf_8, whose small input keeps the mux fast.

Each regional gate is built from kit cells in its wrapper: an OR of the
enable and scan_en, a latch (dlxtn_1) that is open while the clock is low, a
NAND whose inputs are the clock and the latch output, and the gate's own
clock inverter (clkinv_16), which restores the polarity and is the first
stage of the region's trunk. The NAND replaces the integrated gate cell of
the first structure (sdlclkp_4, 0.47 ns at ss behind the mux) with a stage of
0.20 to 0.26 ns, though its larger input makes the mux 0.07 ns slower, and
its inversion gives the tracker and sample regions the polarity that lets
every cell below the trunk be an inverter. The wrapper instantiates a
nand2_8; the clock tree stage keeps it for the tracker and sizes the other
three gates' NANDs down to nand2_4, which loads the mux less, as it sizes the
mux itself.
Sign-off times the clock gating check on each NAND: the latch output must
settle before the clock rises at the NAND and must hold until it falls. The
latch and its NAND stand side by side, so that the latch's own delay covers
that hold. The sample and correlator gates must stay at the root, because the
reply-window and decoder-valid inputs open them in the same cycle. The other gates stay there too: moved to the head of their
region, each would sit behind the same trunk stages and drive the same
spines, so the path gains nothing (section 2), and their enables would still
have to be timed against the later gate clock.

The tracker and sample gates' inverters drive their trunk wires east on
met5. The correlator and beam gates' inverters drive a trunk head
(clkinv_16) beside them, whose output has the polarity that their trunk
nodes need. The ungated branch's head is the clkbuf_8 and a clkinv_16. Every
register and SRAM clock pin then sits under the same four levels of clock
cells below the trunk:

=============  =========  ==========================================  =============
Level          Cell       Drives                                      Fanout
=============  =========  ==========================================  =============
spine          clkinv_16  distribution cells, from the trunk row       up to 3
distribution   clkinv_16  tap cells, at the centre of its taps         up to 3
tap            clkinv_16  leaf cells, at the centre of its leaves      up to 4
leaf           clkinv_8   clock pins, at the centre of its pins         up to 24
=============  =========  ==========================================  =============

Each SRAM clock pin is clocked through a port gate of its own (specification,
Clock structure), which stands beside the macro, just outside its halo. The
gate's NAND (nand2_2) takes the place of a tap and its clock inverter
(clkinv_4) that of a leaf, so the pin's branch leaves the trunk through a
spine and a distribution cell like any other and keeps the four levels. The
distribution cell drives the NAND's clock input and the gate's latch, whose
clock pin stands on the same net, so that the latch closes as the NAND's
clock rises and its own delay covers the gating hold. The 20 gates are
placed before the tree is built and kept at their sites.

Each level is built bottom up. The clock pins of a branch are halved at the
median across their longer side until no cluster has more pins than the
fanout or spreads more than its span (width and height together): 120 um for
a leaf, 250 um for a tap, 500 um for a distribution cell and 700 um for a
spine. Each cell stands at the centre of what it drives. The sample and
decoder port registers take leaves and taps of their own, so that their taps
can be clocked apart from the rest.

Trunk nodes stand at most 1.6 mm apart along the trunk row and at each edge of
the steering table where the row crosses it. A node that holds less than a
quarter of its branch's sinks is left out where the trunk reaches 2.4 mm past
it. Each spine takes the node nearest to it, a node further out counting as
300 um of wire. A node that drives the trunk on takes no spine itself: up to
three spines hang on each of its companions, which stand beside it and are
driven from the trunk wire before it. The last node of a trunk gets no cell at
all, and its spines hang on the trunk wire where it passes nearest to them, so
that no repeater with a slow input edge stands between the long wire and the
spines.

The clock pins must see the rising edge of clk_smp through an even number of
inversions, the gate's NAND counted. A spine on a node whose output has the
wrong polarity is fed from the trunk wire into that node. A spine fed from the
head or from the last trunk wire with the wrong polarity is a clkbuf_16, which
also loads that wire least; with the NAND gates none is needed on the
tracker and sample trunks.

The trunk, node and spine nets are routed on met4 and met5, the distribution,
tap and leaf nets on the clock layers (met3 to met5 for the upper parts). Each
trunk runs in a gap of its own between the met5 straps (section 3).

2 Stage budget
==============

The budget takes each stage's delay from the ss Liberty tables (ss_100C_1v60)
at the stage's load and input slew, with the late derating of 1.05 that the
sign-off constraints apply to cells, and adds the wire's Elmore delay. Wire
loads are those of the extracted clock nets: 0.195 fF/um on met5 at the
minimum spacing (the tracker trunk of attempt G of the clock redesign record),
0.20 fF/um on met3 and met4 and 0.16 fF/um below, fitted over the clock nets
of sign-off run r18. A clock pin counts 0.0023 pF, that of the scan flop with
reset. The clock port adds 0.033 ns at the 0.06 ns edge that the input's
driving cell in the constraints gives. The path starts from the rising edge
at the pin, and the budget fails unless the clock pins see it rising. The
target is 2.75 ns at the latest sink, which leaves 0.25 ns for the difference
between the budget and the extracted layout.

.. include:: trunk_budget_table.rst

The SRAM clock pins are budgeted through their port gates on the path of the
latest register of their region down to its distribution cell, whose wire is
taken at the full span of the level (250 um) and which drives two taps besides
the gate. The gate's NAND and inverter then take about 0.30 ns at ss, against
0.25 to 0.43 ns for a tap and a leaf. Each SRAM pin is budgeted between 0.15 ns
after (sample) and 0.18 ns before (tracker) the latest register of its region
at ss, and between 0.04 ns after and 0.12 ns before it at ff, and the balance
pads an early pin like any early tap. At ss the pins are budgeted at 2.29 to
2.51 ns and at ff at 0.95 to 1.05 ns, within the 3.0 ns limit at both
corners.

Every region meets the 2.75 ns target. The tracker, the latest, is budgeted
at 2.65 ns: its trunk wire is 2.4 mm long to the tracker column and carries
the six spines of that column, which are inverters hanging on the trunk wire's
end. The first structure (an integrated gate cell and a trunk head inverter)
was budgeted at 2.93 ns there, since its gate took 0.47 ns and its tracker
spines needed a buffer for polarity, which took 0.77 ns behind the slow edge
at the end of the wire. The alternatives were worked through the same tables:
inverter spines on the wire behind a trunk node, a buffer at the distribution
or the tap level, non-inverting leaves, a buffer node halfway along the trunk,
two trunk heads, and the gate inverter moved east along the trunk (2.82 ns at
300 um, 3.12 ns at 1.15 mm, as the NAND then drives the wire). All of them are
later. The front (mux and NAND, 0.64 ns at the tracker) meets the 0.9 ns asked
of it. Every cell on the tracker path is the strongest clock cell of its
function, so the repair stage has nothing to speed up there.

The falling edge of clk_smp is 0.30 ns slower through the mux than the rising
edge at ss (0.71 against 0.41 ns at the mux's load), so the clock pins see the
falling edge about 0.3 to 0.4 ns later than the budget's rising edge. The
SRAMs launch their read data on it. Sign-off times those paths with both
edges, and the limits of the clock table apply to the rising edge that clocks
the registers.

3 Trunk routing
===============

Only met5 runs horizontally over an SRAM, since the SRAMs block met1 to met4.
Over the steering table (x 1,617 to 2,300 um) every signal net between the beam
and tracker columns therefore takes met5, and each 27.2 um gap between the
met5 straps carried three nets across the whole table. The first layouts of
this structure (attempts A and E of the clock redesign record) routed the tracker trunk round the table's
north edge, or down to its south edge, with 0.56 to 0.84 mm of met4 jogs, and
its extracted load came out at 0.60 to 0.71 pF against 0.46 pF on global routes.
The tracker column, the 60 um channel between the table and the tracker banks,
is where the spines and the nets that pass the banks meet, and global routing
put up to 175 % of its capacity there.

Three changes bring the trunks straight. Each trunk node row lies in its own
gap between the straps (sample 990.1, correlator 1,017.3, beam 962.9, tracker
1,044.5 and ungated 1,071.7 um), the trunk and spine nets carry a length bound
of their pins' half perimeter plus 10 %, which makes the router take them
first and give way last, and they are routed at the minimum spacing, which
needs one track in place of three. The distribution and tap nets keep off
met5. With these the tracker trunk crosses the table on met5 in one run and
its load is 0.51 pF extracted.

4 Balance
=========

The taps are balanced on global routes and then on extracted wires. The clock
tree stage pads early taps with clock buffers and delay cells on the global
routes of the tree, and trims the cells of padded taps by size. The repair
stage on the routed database then measures every tap on the extracted wires.
In its first three rounds it swaps the cells of a tap whose latest pin stands
later than its aim without padding for stronger ones, one at a time and kept
only where the tap's latest pin comes earlier, and adds, removes or resizes
padding cells so that every tap comes within 0.03 ns of a common aim. A
padding cell's delay is read from the timer, the table's figure for a cell
that replaces it is scaled by the same ratio to choose it, and the tap is
timed again once the cell is swapped. The common aim is the latest tap as it
stands without padding, but no later than 2.80 ns and no later than the port
registers' window allows. The port taps aim at 2.55 ns. A port gate is balanced as a tap: its padding
cells stand in front of its NAND and its latch together, so that both keep
one clock net. A round whose balance
changed a tap is followed by another, so that the change is timed on
extracted wires. In every round the stage also holds the register clock pins
under 0.22 ns of slew at ss. Every arrival that the stages balance on is read from
the clock's own paths: the gate latches' data reaches the clock pins in the
timer, and read from a pin's arrival it made taps look up to 0.5 ns late.

5 Arrivals
==========

.. include:: trunk_plan_table.rst
