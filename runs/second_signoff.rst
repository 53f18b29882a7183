.. ============================================================================
.. second_signoff.rst    Sign-off after the flow fixes and repair stage
.. ============================================================================

=====================
Second full sign-off
=====================

The misses of the first full sign-off were taken to their causes in the flow.
test_mode and scan_en now get buffer trees, because case analysis is lifted
around design repair. Each SRAM read port's capture registers are placed and
fixed beside its data pins. The clock tree stage also repairs hold in shift
mode. A scripted repair stage on the routed database times both modes at both
corners on extracted wires, repairs, reroutes the changed nets and rewrites the
final views. One intermediate run failed placement legality on 130 repair
buffers that were legalized where a lane region and a read-port band overlapped,
so the lane regions now start beyond the bands.

The second run ended in SIGNOFF FAIL with 26 checks passed. Setup and hold
are met in both modes at every corner (setup +0.089 ns at ss, hold +0.118 ns at
ff). The remaining misses are 18 npc.2 markers in the DRC deck, at cells that
the repair stage placed beside conb_1 and and2_0 cells without the padding that
the routing stages give them, and the electrical misses at ss in the table
below. The run was recorded in runs/signoff.csv. The table compares the two
runs.

==============================  ===========================  ===========================
Figure                          first run                    second run
==============================  ===========================  ===========================
setup, func, ss                 -0.153 ns, 4 endpoints       met
hold, shift, ss / ff            -4.53 / -1.56 ns             met
slew pins over, ss / tt / ff    70 / 26 / 26 (7.57 ns)       70 / 0 / 0 (2.39 ns)
capacitance pins over, ss       79 (SRAM dout 51.6 fF)       9 (558.7 fF, limit 495.3)
ports without a buffer          25                           16 (scan_out)
crossings                       fail (unlisted)              pass
placement                       pass                         pass
DRC (KLayout deck)              clean                        18 npc.2 markers
==============================  ===========================  ===========================

The project's clock-tree check on the second run's parasitics gave the
arrivals below, late rising edge with derates, in ns.

============  =====  =====  =====  =====  =====  =====  =====  =====
Branch        ss     ss     ss     ss     ff     ff     ff     ff
              min    avg    max    skew   min    avg    max    skew
============  =====  =====  =====  =====  =====  =====  =====  =====
sample        2.616  2.933  3.069  0.454  0.959  1.074  1.118  0.159
correlator    2.784  2.908  3.236  0.452  1.038  1.072  1.208  0.169
beam          2.835  2.974  3.206  0.372  1.017  1.098  1.163  0.146
tracker       3.051  3.270  3.407  0.356  1.106  1.212  1.272  0.166
ungated       2.662  3.092  3.241  0.579  0.962  1.161  1.194  0.232
clk_smp       2.616  3.022  3.407  0.791  0.959  1.117  1.272  0.314
port regs     2.616  2.639  2.669  0.053  0.959  0.962  0.967  0.008
clk_host      1.584  1.589  1.594  0.011  0.559  0.564  0.567  0.008
clk_ring      1.960  1.969  2.016  0.056  0.704  0.708  0.726  0.022
============  =====  =====  =====  =====  =====  =====  =====  =====

The mux and the four regional gates stand within 34 um of the clk_smp pin. At
ss the latest clk_smp pin arrives at 3.407 ns against 3.0 ns, and the skew is
0.791 ns against 0.6 ns, so both limits are missed with extracted wires, while
the placement estimate had met them with 28 ps to spare. The trunk wires were
estimated without their double width and spacing, and the tracker column, the
latest, is where the estimate and the extraction differ most. The check's
session also found 368 drivers without parasitics (antenna gates and cells
whose outputs are left open), which it counts as a failure. The port registers
meet their window at both corners.
