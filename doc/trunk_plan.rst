.. ============================================================================
.. trunk_plan.rst    clk_smp trunk plan as built
.. ============================================================================

==========
Trunk plan
==========

1 Structure
===========

clk_smp enters at mid-height of the west edge, 1,010.8 um above the die's
lower edge. A clkbuf_8 port buffer drives the test clock mux (mux2_8, clk_scan
on its other input), which drives the four regional gates (sdlclkp_4, test
enable on scan_en) and the head of the ungated branch. The mux, the port buffer
and the four gates stand in the west channel within 35 um of the pin, in the
rows at mid-height. The table gives the origin of each cell in the layout of
run r18, where they stand as in the release layout (run r14).

======================================  ==================  ===================
Cell                                    Master              Origin (um)
======================================  ==================  ===================
clk_smp port buffer                     clkbuf_8            23.9, 1,009.1
u_clocks.u_mux_smp.u_cell               mux2_8              14.3, 1,009.1
u_clocks.u_gate_sample.u_cell           sdlclkp_4           24.4, 1,014.6
u_clocks.u_gate_correlator.u_cell       sdlclkp_4           24.4, 1,011.8
u_clocks.u_gate_beam.u_cell             sdlclkp_4           24.4, 1,006.4
u_clocks.u_gate_tracker.u_cell          sdlclkp_4           24.4, 1,003.7
======================================  ==================  ===================

Each gate drives a trunk head (clkinv_16; clkbuf_16 for the ungated branch)
beside it. The trunk runs east along the gate rows on met5 at minimum width
and twice the minimum spacing, with its upright parts on met4. Trunk nodes
stand where taps need them, at most 1.6 mm apart, and at each edge of the
steering table, which the trunk row crosses. A node that holds less than a
quarter of its branch's sinks is left out where the trunk reaches 2.4 mm past
it, so the tracker trunk has no node at the steering table's west edge. A node
with more taps than eight gets companion cells (clkinv_16) driven from the
stage before.

==========  ======================================================  =========
Branch      Trunk cells, x in um                                     Taps
==========  ======================================================  =========
sample      head 79.6, node 1,268.7                                  19
correlator  head 81.4, node 824.3 with two companions, node 2,362.6  16
beam        head 70.4, node 1,586.5 with three companions,           19
            node 2,344.2
tracker     head 70.4, node 2,310.1 with two companions              18
ungated     head 93.4 (clkbuf_16), node 1,586.5                      9
==========  ======================================================  =========

2 Taps and leaf trees
=====================

The sinks of each branch are binned on a 450 um grid into taps of 20 to 200
sinks. SRAM clock pins and the sample and decoder port registers get taps of
their own. Each tap is fed by a rib from the trunk node that reaches it through
the fewest cells: a clkinv_16 or, where the polarity needs it, a clkbuf_16 at
the node, and an inverter for every 800 um of rib. The tree builder clusters
the sinks of each tap into leaf clusters of at most 24 sinks and 120 um, each
driven by a clkinv_8 (a clkinv_16 where the balance or the clock-pin slew
below asks for it). Where the tree builder puts a single root cell under a
tap, it is taken out and the tap cell drives the next level directly; under
the largest taps of the tracker column the tree keeps two or three levels.

The taps are balanced twice. The clock tree stage first gives every cell of a
tap that the global routes put later than 2.80 ns the strongest cell of its
function (clkinv_16 or clkbuf_16), then pads early taps with clock buffers and
delay cells on the global routes of the tree, and trims tap cells by size. The
repair stage on the routed database then measures every tap on the extracted
wires. In its first two rounds it swaps the cells of a tap that stands later
than its aim without padding for stronger ones, one at a time and kept only
where the tap's latest pin comes earlier, and adds, removes or resizes padding
cells so that every tap comes within 0.03 ns of a common aim. The common aim is
the latest tap as it stands without padding, but no later than 2.90 ns and no
later than the port registers' window allows. The port taps aim at 2.55 ns
in those rounds, and once every other check of the stage is met they move in
a round of their own to 2.65 ns, which keeps the earliest port register within
0.5 ns of the mean and smp_ready inside its output budget; that round pads or
swaps padding on the port taps alone, so it reroutes only their nets at the
west edge. In every round the stage also holds the
register clock pins under 0.22 ns of slew at ss, which keeps them under 146 ps
at tt by the ratio measured on the release layout: a cell over it gets the
strongest cell of its function, then the cells above it, and where that is not
enough the cell, or its driver where the edge already arrives slow, is split in
two, each half driving the clock pins on one side.

3 Stage budget
==============

The plan budgets 2.50 ns at ss for the farthest region. The table compares it
with the stages to the latest register of the tracker branch on the sign-off
run's extraction of run r18, late edges with derating.

=========================================  ========  ==========
Stage                                      Budget    As built
=========================================  ========  ==========
input pin and buffer                       0.25 ns   0.24 ns
test clock mux                             0.30 ns   0.36 ns
regional gate                              0.35 ns   0.50 ns
trunk to the tracker column, 2.3 mm        0.80 ns   0.84 ns
tap cell and leaf tree                     0.80 ns   1.53 ns
total                                      2.50 ns   3.48 ns
=========================================  ========  ==========

The gate and the mux take more than the plan gave them, and the kit has no
larger gate cell. The tap cell of this register, a clkbuf_16 at the trunk
node, drives 0.37 pF of tap net to sinks 500 to 950 um north of it, and the
tree builder put two more levels under it for its 151 sinks. Late taps get
the strongest cells and the other taps aim at no more than 2.90 ns, so the
latest pin is set by the tracker taps, above 3.0 ns in every structure tried
(Clock tree closure run record). The flow's extraction and the sign-off
run's agree on every tap to within 0.06 ns.

4 Arrivals
==========

.. include:: trunk_plan_table.rst
