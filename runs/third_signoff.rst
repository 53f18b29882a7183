.. ============================================================================
.. third_signoff.rst    Sign-off after the repair rounds and the tap balance
.. ============================================================================

=====================
Third full sign-off
=====================

The misses of the second full sign-off (r10) were taken to their causes. The
SRAM views' own default_max_transition of 0.5 ns now holds every SRAM input in
the flow. The repair stage on the routed database works in rounds, each of
which repairs on extracted wires, reroutes the changed nets and extracts again,
until both modes are clean at ss and ff. The npc.2 guards that the detailed
routing stage places beside conb_1 and and2_0 cells are placed again in every
round, and one file holds the padding for every stage that legalizes cells.
The scan_out ports have port buffers. The clock taps are balanced on global
routes in the clock tree stage and again on the extraction in the repair
stage (Clock tree closure run record).

Run r13 was made on the layout of commit cb6eaf6 and ended in SIGNOFF FAIL
with 27 checks passed. DRC is clean (0 markers), and setup and hold are met
in both modes at every corner. The report lines of the misses follow.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 7 pins over; worst u_beam.capture1[22]$_DFF_P_/SCE 1.568 ns (at most 1.5)
   FAIL  clocks       13 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk_smp: 0.52006 ns (at most 0.5), u_control.beat_channel[1]$_DFF_PN0_/CLK
             at 2.381, mean 2.901; 23 of 52 port registers over
        fail slew/func/tt_025C_1v80: 168.8 ps (at most 150), u_buffer.capture[2][31]$_DFF_P_/CLK; 3 of 5913 pins over

The slew misses are on the scan-enable net, which case analysis holds in both
modes, so the repair stage counted none of them. The stage now counts and
repairs the limits with scan_en and test_mode free in functional mode. The
clock-pin slew at tt came from a leaf cluster that spread 280 um from its
clkinv_8, and the leaf clusters are now held to 120 um. The port registers
stood 0.02 ns too early against the mean, because taps that are late without
padding pull the mean up, and the other taps now aim 0.1 ns inside the port
registers' window.

The table compares r10 and r13.

==============================  ===========================  ===========================
Figure                          r10                          r13
==============================  ===========================  ===========================
setup, func, ss                 +0.089 ns                    +0.171 ns
hold, func, ff                  +0.118 ns                    +0.042 ns
slew pins over, ss              70 (2.39 ns)                 7 (1.568 ns)
capacitance pins over, ss       9                            0
ports without a buffer          16 (scan_out)                0
DRC (KLayout deck)              18 npc.2 markers             clean
port skew at ss                 0.387 ns                     0.520 ns
clock-pin slew at tt            met                          168.8 ps (3 pins)
power                           91.4 mW                      91.1 mW
==============================  ===========================  ===========================

The project's clock-tree check on r13's parasitics gave a clk_smp insertion of
3.496 ns and a skew of 0.993 ns at ss, and placed the port registers from
2.502 to 2.777 ns against a window from 2.548 to 2.8 ns. The SRAM input slew
check, the gated fraction and the outline passed.
