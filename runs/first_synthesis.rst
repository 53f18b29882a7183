.. ============================================================================
.. first_synthesis.rst    First synthesis of the full design
.. ============================================================================

===========================
First synthesis
===========================

The whole RTL was synthesized at ss_100C_1v60 with LANES = 2, the largest value
that the steering table's two read ports can feed. The netlist has 24,818 cells
and 5,899 registers, with 0.291 mm2 of standard cells beside the 2.470 mm2 of
the ten SRAMs. The planned size was 37,200 cells, so the design is a third
smaller than planned. Nothing was added to reach the plan, and the planned size
is corrected to the synthesized count.

The cells per top-level instance are listed below against the planned size,
grouped as the plan groups them.

=========================================  =======  =========  ======
Instances                                  Cells    Registers  Plan
=========================================  =======  =========  ======
u_intake, u_buffer                         1,600    701        2,400
u_reference                                680      182        1,200
u_correlator                               2,871    766        4,500
u_calibration, u_phase                     1,219    147        1,700
u_beam (two lanes)                         12,174   2,295      13,400
u_range                                    323      71         3,500
u_tracker                                  2,892    443        4,900
u_report                                   1,143    669        2,800
u_ring, u_control, u_clocks, scan, glue    1,916    625        2,800
total                                      24,818   5,899      37,200
=========================================  =======  =========  ======

The largest shortfall is in u_range, planned at 3,500 cells: the range division
by a channel step of at most 63 is an iterative restoring divider of a few
hundred cells. The tracker and correlator are also smaller, because both keep
their state in the SRAMs and in one accumulator pair per bank.

The synthesis tool sized for the period and estimated 0.02 ns of slack with its
own wire model. The fraction of clk_smp registers behind a regional gate is
91.1 % (5,078 of 5,574).
