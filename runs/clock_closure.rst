.. ============================================================================
.. clock_closure.rst    Clock tree attempts against the insertion and skew limits
.. ============================================================================

=====================
Clock tree closure
=====================

The second full sign-off (r10) left clk_smp at 3.407 ns of insertion and
0.791 ns of skew at ss with extracted wires, against 3.0 ns and 0.6 ns, while
the placement estimate had met both. The leaf trees under each tap spread by
less than 0.05 ns once extracted, so the spread lay between the taps, and the
taps had been balanced on an estimate that gave every clock net the met4 and
met5 values. The first run of this series (r12) repeated r10's tree on the
layout that holds the SRAM inputs to 0.5 ns and gave 3.539 ns and 0.905 ns.

Every attempt below was built through the clock tree stage and judged on the
global routes of the tree. Those that looked better were routed and extracted
with the flow's own extraction (maximum rules, ss, func mode), and measured by
the project's clock-tree check. Insertion is the latest late arrival at any
clk_smp register or SRAM clock pin, skew the spread over all of them.

==========  =====================================================  =========  =========  =========  ============
Attempt     Structure                                              Routes     Extracted  Extracted  Port
                                                                   max (ns)   max (ns)   skew (ns)  registers
==========  =====================================================  =========  =========  =========  ============
r12         r10's tree, taps balanced on the placement estimate    2.973 [1]  3.539      0.905      2.634-2.743
A           taps balanced on global routes, window 0.1 ns, trunk   3.200      3.296      0.645      2.650-2.733
            at minimum width with double spacing
B           the place-and-route tool's own tree from the clock     4.104      --         --         --
            sources, skew limit 0.15 ns
C           A with the leaf roots taken out and lightly used       3.617      --         --         --
            trunk nodes dropped (aims taken again each round)
D           one trunk wire driven by the head, every node one      4.130      --         --         --
            stage from it
E           C with the aims set once, no nodes dropped             3.203      3.363      0.749      2.615-2.728
F           E with every node within 2.4 mm of the head dropped    4.040      --         --         --
G           A with taps of at most 300 um and 100 sinks            3.407      --         --         --
H           A with the aims set once                               3.240      3.390      0.605      2.785-2.886
J           E with nodes under a quarter of the sinks dropped      3.257      3.425      0.718      2.707-2.748
            and the tap cells trimmed by size
K (r16)     J with the strongest cells in late taps at both        3.386      3.441      1.043      2.398-2.604
            stages, aims of 2.80 and 2.90 ns, clock pins held
            under 0.22 ns at ss (sign-off extraction)
K (r18)     K with the port taps moved to 2.65 ns in a final       3.386      3.478      0.910      2.568-2.591
            round (sign-off extraction)
==========  =====================================================  =========  =========  =========  ============

[1] placement estimate, the figure that r10's tree was judged on.

The global routes track extraction to within 0.10 to 0.17 ns at the latest
pin, where the placement estimate was 0.57 ns short. The error is in the
taps that carry padding cells: the table delay of a padding cell differs from
its extracted delay by up to 0.1 ns, so padded taps land up to 0.15 ns apart.

None of the structures brings the latest pin under 3.0 ns. The delay up to
the regional gate output is 1.11 ns at ss (input buffer 0.21, clock mux 0.36,
gate 0.51 ns, against the plan's 0.25, 0.30 and 0.35 ns), and the kit has no
larger gate cell. A clkinv_16 stage on the minimum-width met5 trunk takes 0.39
to 0.43 ns for 1.5 mm (0.23 pF/mm with the maximum rules), and the tracker
column, 2.3 mm east of the gates, is three such stages away because the trunk
row crosses the steering table and a node stands at each of its edges. The
leaf tree under a tap then takes 0.8 to 1.0 ns. Dropping the node at the
table's west edge (F) pulls the beam column's taps onto long ribs from the
east edge, and a trunk of few, long stages driven from the head (D) loads the
head with 0.7 pF. Both were later than the chain. The tool's own tree (B)
balances well (0.25 ns) at a uniform 3.9 to 4.1 ns.

The port registers must lie between the mean less 0.5 ns and 2.8 ns. With the
taps balanced to the latest natural tap, about 3.3 ns once extracted, that
window is at most 0.1 ns wide, so the latest tap also decides whether the port
registers can be placed in time.

Stronger cells for late taps (K)
================================

Timed on the release layout (r14) with both SPEFs, the flow's extraction and
the sign-off run's put the latest pin of each tap within -0.026 to +0.061 ns
of each other, so the late taps were late on the flow's extraction too. The
repair stage's balance could only pad, so it could not make a late tap
earlier, and the taps that came out late were those whose tap cell the clock
tree stage had trimmed to a clkbuf_8 or clkinv_4 over a tap net of 0.33 pF.
Attempt K gives every cell of a tap that stands later than the aim the
strongest cell of its function, without measuring at the clock tree stage and
one measured swap at a time in the repair stage, and aims every tap no later
than 2.80 ns on the global routes and 2.90 ns on extraction.

The latest pin came 0.20 ns earlier (3.639 to 3.441 ns at the sign-off
extraction) and the port registers came inside their window, but the
tracker taps stay late: the tracker trunk's second stage switches at about
1.95 ns, and the tap cell at the trunk drives 0.33 to 0.48 pF of tap net to
sinks 500 um away, through a leaf tree of two or three levels. The port
registers are clocked at about 2.6 ns for the smp_ready budget, so the skew
stays at 0.9 to 1.0 ns. With the port taps moved to 2.65 ns in a final round
(r18) the port registers lie at 2.568 to 2.591 ns and the skew is 0.910 ns.
Insertion and skew at ss stay open after the ten structures A to K.
