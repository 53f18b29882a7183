.. ============================================================================
.. release_signoff.rst    Release build and fourth full sign-off
.. ============================================================================

=====================
Release sign-off
=====================

The release build is ``make signoff`` in a clean clone of the repository, with
a copy of the locked limits beside it, and its sign-off run records its
figures in runs/signoff.csv. The first five attempts stopped in the repair
stage, each on a fault of that stage, which was fixed before the next attempt.
A sixth attempt asked for ``--record`` and ``--release`` in one run, which the
sign-off command refuses, so the release bars were applied in a run of their
own afterwards.

=========  ==========================================================  ==========================================
Commit     Where it stopped                                            Fix
=========  ==========================================================  ==========================================
1366c78    setup on smp_ready 0.011 ns short, its port tap 0.05 ns     port taps aim at 2.55 ns
           past the 2.62 ns aim
a218735    one net over the side-area antenna ratio at a report        pins left over a rule get a buffer
           synchronizer input after the router's passes
5941d21    the antenna check read nets whose wires the clock           antennas checked before the clock taps
           balance had just removed                                    are edited
4b622bc    a diode joined to an extracted clock net left its net       that net estimated until the round's
           estimated (STA-3192), which the stage did not let pass      extraction
29b0c77    the third clock balance round met a tap whose padding       no stale net read, two balance rounds
           had been taken out
c53c435    sign-off refused --record with --release in one run         the two run apart
=========  ==========================================================  ==========================================

The seventh attempt, at commit c53c435, built the layout from synthesis in a
clean clone and ran the sign-off with ``--record`` as run r14. It ended in
SIGNOFF FAIL with 28 checks passed. The repair stage needed four rounds, and
its clock balance moved padding on the extraction in the first two.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 154.2 ps (at most 150), u_correlator.y_i[11]$_DFF_P_/CLK; 23 of 5913 pins over
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL aosta_tle (not signed off): 28 passed; failed: clocks

The table compares the third sign-off (r13) with r14.

==============================  ================  ================
Figure                          r13               r14
==============================  ================  ================
setup, func, ss                 +0.171 ns         +0.078 ns
hold, ff                        +0.042 ns         +0.038 ns
slew pins over, ss              7                 0
port skew at ss (sign-off)      0.520 ns          0.423 ns
clock-pin slew at tt            168.8 ps, 3 pins  154.2 ps, 23 pins
clk_smp insertion at ss         3.496 ns          3.639 ns
clk_smp skew at ss              0.993 ns          1.082 ns
DRC (KLayout deck)              clean             clean
power                           91.1 mW           91.5 mW
==============================  ================  ================

The project's own checks passed but for the clock-tree check (8 of 9): the
SRAM input slew (worst 0.401 ns at ss against 0.5 ns), the gated fraction
(91.2 %), the outline, the scan shift through all 16 chains, the four-state
outputs, the clock-path slew and the idle regional clocks. The trunk plan's
arrival table was generated from this run. Its commit is marked with changes
because the run had rewritten runs/signoff.csv before the own checks ran.

The clock-pin slew at tt comes from leaf cells that the tap cells drive
directly, each with up to 24 sinks, and the next layout would take smaller
leaf clusters. The clock-tree miss grew on this layout: the repair stage
balanced the taps on the flow's own extraction, and the sign-off run's
extraction put the tracker's latest tap 0.4 ns later than that balance saw.
(Corrected in the Fifth sign-off record, section Cause: timed with both
SPEFs on the same netlist, the two extractions agree to within 0.06 ns on
every tap. The 0.4 ns compared the sign-off extraction with the balance's
aim, not with the flow's extraction, and the late taps could not be made
earlier by padding.)

The release bars were then applied to the same layout in run r15
(``signoff run signoff/aosta_tle.toml --release``), in the same clone, which
compares the main figures with the record that r14 wrote. It ended in SIGNOFF
FAIL with 29 checks passed, the record check among them, and the same clocks
miss (154.2 ps, 23 pins), so release 1.0 is not signed off.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF FAIL aosta_tle (not signed off): 29 passed; failed: clocks
