.. ============================================================================
.. fifth_signoff.rst    Clock-pin slew and late taps: runs r16 and r17
.. ============================================================================

=====================
Fifth sign-off
=====================

Cause
=====

The release run r14 failed only the sign-off's clocks check: 23 register
clock pins over 150 ps at tt (worst 154.2 ps), all under leaf cells that the
tap cells drive directly with up to 24 sinks. The project's clock-tree check
also missed insertion (3.639 ns) and skew (1.082 ns) at ss.

Reading the r14 layout gave two causes that the release notes had not named:

- The flow's own extraction and the sign-off run's agree on the clock taps.
  Timed with each SPEF on the same netlist, the latest clock pin of every tap
  differed by -0.026 to +0.061 ns (median +0.015 ns), so the late tracker taps
  were late on the flow's extraction as well (3.606 ns against 3.639 ns). The
  release notes had blamed a difference of up to 0.4 ns between the two
  extractions; that was wrong.
- The repair stage's balance could only add, remove or resize padding cells,
  so it had no way to make a late tap earlier. The late taps were those whose
  tap cell drives a long tap net with a small cell: tracker_tap_5 by a
  clkbuf_8 over 0.339 pF (0.887 ns slew), beam_tap_16 by a clkinv_4 over
  0.327 pF (0.965 ns slew). The clock tree stage had trimmed those cells on
  the global routes, where the taps looked early.

Fix
===

- Clock tree stage: a tap later than 2.80 ns on the global routes gets the
  strongest cell of its function (clkinv_16 or clkbuf_16) for every cell of
  its chain and leaf tree, and the other taps aim no later than 2.80 ns.
- Repair stage: in its first two rounds a tap later than its aim without
  padding has its cells swapped for the strongest of their function one at a
  time, each kept only where the tap's latest pin comes earlier; the common
  aim is no later than 2.90 ns. In every round each register clock pin is
  held under 0.22 ns of slew at ss: on the r14 extraction the ss slew of each
  clock pin over 100 ps at tt was 1.51 to 1.86 times its tt slew, so 0.22 ns
  holds it under 146 ps at tt. A cell over it gets a stronger cell, then the
  cells above it; where that is not enough the cell, or its driver where its
  input edge is slower than 0.40 ns, is split in two, each half driving the
  pins on one side of their median.

Run r16 (layout of commit 8604b2b)
==================================

``make signoff SIGNOFF_ARGS=--record RUN=r16`` in the working tree, rebuilt
from the placed design. The clock-pin slew at tt passed (139.8 ps, no pin
over), which left the pending row for it with nothing under it. One setup end
failed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.10282 ns (at least 0), u_tracker.captured[2][1]$_DFF_P_/Q to u_tracker.range_rate[7]$_DFFE_PP_/D; 1 of 15569 endpoints miss, by 0.1028 ns in all
   FAIL  clocks       16 of 17 items passed
        fail pending/slew/*: nothing fails under the pending row aosta_tle:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL aosta_tle (not signed off): 27 passed; failed: slack, clocks

The repair stage had seen +0.086 ns on that end. Timed on the same netlist
with the two SPEFs, the path's nets carry up to 9 % more capacitance in the
sign-off run's extraction (rebuffer3984: 0.516 against 0.472 pF), and the
slack of the near-critical tracker ends came out 0.08 to 0.19 ns lower. The
sign-off run reads the layout with its own technology view; where the
difference comes from was not isolated. The repair stage had repaired setup
only at failing ends, so its 0.10 ns margin did not reach ends that were
already met. It now counts every end under 0.25 ns as failing, and the flow's
extraction then gives +0.271 ns at ss.

The project's clock-tree check on r16's extraction: clk_smp insertion
3.441 ns, skew 1.043 ns, port registers 2.398 to 2.604 ns against the window
of 2.387 to 2.8 ns (met, where r14 missed it).

Run r17 (layout of commit 13e6a91)
==================================

The same command as r16 on the layout with the 0.25 ns setup margin. Setup
was met (+0.305 ns at ss, smp_ready the tightest output) and the clock-pin
slew at tt held (139.8 ps). The pending row for the slew had been removed
from the working tree during the run, but the run had read it at its start.

.. code-block:: text

   FAIL  clocks       15 of 17 items passed
        fail port_skew/func/ss_100C_1v60/clk_smp: 0.50813 ns (at most 0.5), u_control.beat_channel[0]$_DFF_PN0_/CLK at 2.233, mean 2.741; 8 of 52 port registers over
        fail pending/slew/*: nothing fails under the pending row aosta_tle:clocks:slew/*: remove the row
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL aosta_tle (not signed off): 28 passed; failed: clocks

The port taps had aimed at 2.55 ns, and the earliest port register came
0.508 ns before the mean clock arrival. The project's clock-tree check put
the port registers at 2.347 to 2.594 ns, under the lower end of their window
(2.379 ns). Moving the port aim to 2.65 ns in the balance rounds changed every
later round of the repair stage: a trial of it left a two-pin net of about
200 um routed over 3.4 mm round the tracker channel, at the slew limit after
every round, and a trial that buffered such nets at the middle of their wire
found new detours in each round and did not converge. Neither was kept. The
port taps now move to 2.65 ns in a round of their own, after the rest of the
stage is met, which pads or swaps padding on the port taps alone.

Run r18 (layout of commit 7235654)
==================================

The same command on the layout whose port taps move in a final round. The
repair stage met everything in five rounds, exactly as for r17, and in a
sixth round padded one port tap; that round rerouted only its nets. The run
read the pending list without the slew row.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS aosta_tle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed but for the clock-tree check (8 of 9):

.. code-block:: text

   FAIL  ss_100C_1v60 clk_smp insertion     3.478 ns at most (limit 3.0 ns)
   FAIL  ss_100C_1v60 clk_smp skew          0.910 ns (limit 0.6 ns)
   PASS  ss_100C_1v60 port registers        2.568 to 2.591 ns, window 2.376 to 2.8 ns, 52 registers
   PASS  ff_n40C_1v95 clk_smp insertion     1.265 ns at most (limit 3.0 ns)
   PASS  ff_n40C_1v95 clk_smp skew          0.343 ns (limit 0.6 ns)

The tightest setup end is now smp_ready (+0.085 ns at ss), whose register the
port round moved later by one padding cell (0.25 ns by the table), and the
trunk plan's arrival table was generated from this run.

Run r19 (clean checkout of commit 9668375)
==========================================

``make signoff SIGNOFF_ARGS=--record RUN=r19`` in a clean clone of commit
9668375 with a copy of the locked limits beside it, rebuilt from synthesis.
The final DEF came out identical to r18's (same sha256), the repair stage
took the same six rounds, and the run ended in SIGNOFF PASS with 29 checks
passed; its recorded figures left runs/signoff.csv unchanged. The own checks
gave the same results as r18 (8 of 9, the clock-tree check failed on
insertion 3.478 ns and skew 0.910 ns at ss). The release bars were not run.

Before and after
================

==============================  ==============  ==============  ==============  ==============
Figure                          r14             r16             r17             r18
==============================  ==============  ==============  ==============  ==============
verdict                         FAIL (clocks)   FAIL (slack)    FAIL (clocks)   PASS
setup, func, ss                 +0.078 ns       -0.103 ns       +0.305 ns       +0.085 ns
hold, ff                        +0.038 ns       +0.080 ns       +0.080 ns       +0.043 ns
clock-pin slew at tt            154.2 ps        139.8 ps        139.8 ps        139.8 ps
port skew at ss (sign-off)      0.423 ns        0.467 ns        0.508 ns        0.294 ns
clk_smp insertion at ss         3.639 ns        3.441 ns        3.468 ns        3.478 ns
clk_smp skew at ss              1.082 ns        1.043 ns        1.122 ns        0.910 ns
port registers at ss            2.558-2.865     2.398-2.604     2.347-2.594     2.568-2.591
DRC (KLayout deck)              clean           clean           clean           clean
power                           91.5 mW         91.4 mW         91.4 mW         91.4 mW
==============================  ==============  ==============  ==============  ==============
