.. ============================================================================
.. first_clock_tree.rst    First clock trunks and timing repair
.. ============================================================================

===========================
First clock tree
===========================

The clk_smp mux and the four regional gates were fixed within 25 um of the
clk_smp pin. Each gate drives an inverter trunk east along the pin row, with a
clkinv_16 every 600 um, ribs to taps binned on a 450 um grid, leaf trees from
the 55 tap nets, and buffers in front of the early taps to balance them. The
constraints were read again after the tree, and setup and hold were repaired at
ss and ff. All figures are at placement wire estimates with the maximum RC
rules at both corners.

The arrivals at ss are given below against the limits.

======================  =======================  ==================
Branch                  min / mean / max (ns)    Limit
======================  =======================  ==================
sample registers        2.901 / 3.325 / 3.377    3.0
correlator registers    3.140 / 3.243 / 3.300    3.0
beam registers          3.138 / 3.238 / 3.328    3.0
tracker registers       3.148 / 3.373 / 3.442    3.0
ungated registers       2.849 / 3.224 / 3.304    3.0
SRAM clock pins         3.132 / -- / 3.361       3.0
port registers          2.849 / 2.893 / 3.015    mean - 0.5 to 2.8
clk_smp skew            0.593                    0.6
======================  =======================  ==================

Setup at ss failed on one endpoint:

.. code-block:: text

   u_control.smp_ready -> smp_ready   slack -0.557 ns
   u_beam lane 0 operand -> ii_high   slack +0.030 ns

Hold was met at ss (+0.468 ns) and ff (+0.101 ns). The clock-pin slew at
typical was 123 ps at most.

Two placement faults set most of the miss. u_control's port registers were
placed 1.2 mm from their west-edge pins, so smp_ready's output path took 4.61 ns
against the 3.90 ns that its budget leaves. The report FIFO's clk_smp storage
was placed in the east channel, where its tap was the latest (3.41 ns before
balancing) and set the level to which every other tap was padded. The next run
places the port registers at their pins and the FIFO storage west of the track
banks.

Second run
==========

Placement regions now hold the 52 port registers in the west channel, the
report FIFO's clk_smp storage north of the steering table, and its clk_host
side beside the report pins. The trunks start beside an upsized mux, run in
1.6 mm stages with nodes at both edges of the steering table, and are padded
only up to the balance aim. The table compares the two runs at ss.

======================  =======================  =======================
Branch                  first (ns)               second (ns)
======================  =======================  =======================
sample registers        2.901 / 3.325 / 3.377    2.481 / 2.749 / 2.876
correlator registers    3.140 / 3.243 / 3.300    2.636 / 2.743 / 2.795
beam registers          3.138 / 3.238 / 3.328    2.675 / 2.844 / 2.972
tracker registers       3.148 / 3.373 / 3.442    2.675 / 2.808 / 2.969
ungated registers       2.849 / 3.224 / 3.304    2.460 / 2.772 / 2.885
SRAM clock pins, max    3.361                    2.946
port registers          2.849 to 3.015           2.460 to 2.486
clk_smp skew            0.593                    0.512
setup at ss             -0.557                   +0.199
hold at ff              +0.101                   +0.101
======================  =======================  =======================

Every clock target is met at placement estimates, the latest pin with 28 ps to
spare. The regional gate (0.51 ns) and the mux (0.36 ns) stay over their stage
budgets, since the kit has no larger gate cell, and the mean is 2.80 ns against
the planned 2.5 ns. The calibration table's capture register is clocked 0.23 ns
before its SRAM, which comes out of the half cycle and still meets timing.
