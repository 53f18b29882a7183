.. ============================================================================
.. trial_placement.rst    Trial placement at ss with scan
.. ============================================================================

===========================
Trial placement
===========================

The first run of the flow through global placement stopped on its own check.
The timer found one unconstrained endpoint:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     u_clocks.u_sync_flush.stage1$_DFF_PP0_/D

rst_smp_n is sampled as data by the two-stage synchronizer that flushes the
report FIFO's read side in clk_host. The reset ports had a maximum delay but no
arrival, so the timer had no start point for that path. Each reset port now has
a zero input delay on its own domain's clock, and the maximum delay and hold cut
from the port still apply.

With that change the flow ran through detailed placement (r03). The outline is
3,000.6 x 1,999.2 um of core at a starting utilization of 46.0 %, with 48.2 %
after scan, port buffers and repair. The scan swap made 5,899 scan registers in
16 chains of 124 to 403 registers. Placed timing, with ideal clocks, 5 % derates
and the uncertainties, is given below.

=========  ========  ========  =========
Clock      WNS (ns)  TNS (ns)  Endpoints
=========  ========  ========  =========
clk_smp    +0.401    0         14,821
clk_host   +4.821    0         416
clk_ring   +20.939   0         349
=========  ========  ========  =========

The worst path is the product stage of MAC lane 1 (operand_a_q to qq_low, four
full adders and a carry chain), followed by the tracker's alpha-beta stage
(+0.68 ns) and the range product (+0.71 ns). Hold is not timed before the clock
tree.
