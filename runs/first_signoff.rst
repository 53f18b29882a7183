.. ============================================================================
.. first_signoff.rst    First full sign-off run on the routed design
.. ============================================================================

=====================
First full sign-off
=====================

The routed design was signed off in full for the first time, in both modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics. The
verdict was SIGNOFF FAIL: 26 checks passed, and crossings, slack, electrical
and record failed. The run took about 25 minutes at eight threads.

The checks that failed, and what was seen, are listed below.

===========  ======================================================================
Check        Seen
===========  ======================================================================
crossings    4,202 crossings had no entry; the configuration now lists the reset
             synchronizers, the flush synchronizer, the Gray pointers and toggles,
             and the qualified FIFO words and ring registers, and the check then
             passed (10 of 10 items, run separately)
slack        setup func ss -0.153 ns on 4 endpoints in the tracker's alpha-beta
             input stage; hold shift -4.53, -2.43 and -1.56 ns at ss, tt and ff on
             the 16 scan_in paths
electrical   7.57 ns slew at ss on the test_mode net; up to 51.6 fF at SRAM read
             data pins (limit 27.56 fF) and 443.7 fF at repair buffers; 25 ports
             without a port buffer (rst_host_n and the scan inputs)
record       no recorded run yet
===========  ======================================================================

The other checks passed, among them bench, gatesim (24 of 24), coverage,
mutants, equiv, rtl, structure, placement, macros, grid, routing, antenna,
drc, lvs, clocks, sdc, constrained, exceptions, corners, power and ir. Some
figures of the run are given below.

==============================  ==========================
Figure                          Value
==============================  ==========================
synthesized cells               24,749
placed cells, with buffers      29,878
core                            3,000.58 x 1,999.20 um
utilization, placed             48.3 %
signal wire length              2.75 m
power, workload                 91.0 mW (76.9 mW SRAMs)
static IR drop                  1.41 mV, 0.08 %
setup slack, func, ss / ff      -0.153 / +2.514 ns
hold slack, func, ss / ff       +0.326 / +0.027 ns
clock-pin slew, typical         136 ps
==============================  ==========================

The project's own checks on the same run passed for the gated fraction (91.2 %),
the outline (46.03 % starting utilization, 1.5009 : 1), the scan shift through
all 16 chains, the four-state outputs of RTL and netlist, and clock-path slew
(not applicable). The clock-tree check failed: with extracted parasitics the
latest clk_smp pin arrives at 3.363 ns at ss against 3.0 ns, and the clk_smp
skew is 0.778 ns against 0.6 ns, where the placement estimate had given 2.972
and 0.512 ns. Its session also found 334 drivers without parasitics, which the
check counts as a failure.
