.. ============================================================================
.. lost_flag.rst    Report word 0 bit 33, runs r47 to r49
.. ============================================================================

==========================
Lost-reply flag in word 0
==========================

Runs
====

Report word 0 bit 33 carries lost_since_last (interface specification, Report
words). The change is built from two patches in eco/, which make applies in
name order to a copy of the release 1.4 sources: lost_flag_rtl.patch for the
RTL and lost_flag_tests.patch for the reference model, the testbench and the
cases. The model gives each reply lost by a time-out or a discard to the first
report written into the FIFO after it (verification plan, Lost-reply flag).
The regenerated cases hold 154 reports, of which 20 expect the flag set and 23
leave it open. The errors case gained three empty slots whose time-out and
discard meet, and a sweep (K line) that moves a discarded reply across a
report write. The reset_host case gained a reply lost before the clk_host
reset that drops a report.

The commands below were run from the work tree. The first run builds the
copy with both patches. Run r47 applies the tests patch alone, so that the
bench and cases of the change run on the release 1.4 RTL. Run r49 is the copy
of r48 with the mutant patch applied by hand to its control.sv.

.. code-block:: text

   make eco-source BUILD=/var/cache/aosta-build/tb22
   (cd /var/cache/aosta-build/tb22/eco/source && python3 -m pytest -q model/test_model.py)
   make eco-source BUILD=/var/cache/aosta-build/tb22c
   patch -p1 -d /var/cache/aosta-build/tb22c/eco/source < eco/mutants/lost_write_cycle_lost.diff
   touch /var/cache/aosta-build/tb22c/eco/source/patched
   make eco-sim BUILD=/var/cache/aosta-build/tb22 BENCH_THREADS=2 THREADS=2
   make eco-sim-errors BUILD=/var/cache/aosta-build/tb22b ECO_PATCHES=eco/lost_flag_tests.patch BENCH_THREADS=1
   make eco-sim-errors BUILD=/var/cache/aosta-build/tb22c BENCH_THREADS=1
   make eco-sim BUILD=/var/cache/aosta-build/tb22 BENCH_THREADS=4
   make eco-sim BUILD=/var/cache/aosta-build/tb22b ECO_PATCHES=eco/lost_flag_tests.patch BENCH_THREADS=4
   make eco-sim BUILD=/var/cache/aosta-build/tb22c BENCH_THREADS=4

The touch keeps make from copying the sources again over the mutant. The
three bench builds ran at the same time, so they shared four threads, and the
last three commands repeat every run on the built benches.

Release 1.4 RTL (run r47)
=========================

On the release RTL, which drives bit 33 low, four runs failed, each only in
bit 33 of word 0. The errors run reached the bench's limit of ten errors in
its overrun sweep, where every second report expects the flag, so it ended
before the new sweep. The lines below are from the logs.

.. code-block:: text

   errors       BENCH FAIL at 450979.7 ns: report 38b715201d7c0008 0000232723272700,
                expected 38b715221d7c0008 0000232723272700 (line 558)
   errors       BENCH FAIL at 601059.7 ns: report 034f0a50c55afff4 0000110011008001,
                expected 034f0a52c55afff4 0000110011008001 (line 569)
   errors       BENCH FAIL at 762083.7 ns: report 8577f95001640008 0000320832081701,
                expected 8577f95201640008 0000320832081701 (line 615)
   reset_smp    BENCH FAIL at 417315.7 ns: report 05faf91d6b140008 0000080108012701,
                expected 05faf91f6b140008 0000080108012701 (line 573)
   reset_smp    BENCH FAIL at 495267.7 ns: report af9d0e1d911c0008 00002a4f2a4f2701,
                expected af9d0e1e911c0008 00002a4f2a4f2701 (line 588)
   reset_host   BENCH FAIL at 538339.7 ns: report d74711190f88fff8 000037b437b42701,
                expected d747111b0f88fff8 000037b437b42701 (line 574)
   reset_sweep  BENCH FAIL at 474275.7 ns: report ae980a5d2b18ff66 000038f738f71701,
                expected ae980a5e2b18ff66 000038f738f71701 (line 587)

Changed RTL (run r48)
=====================

With both patches every run passed, 12 of 12, in 14.5 s for the twelve runs
together. The errors run took 137,036 cycles and printed the two sweep lines
below. The model's own tests passed in the copy, 54 of 54.

.. code-block:: text

   overrun sweep: 13 groups, the first report carries the overrun of a window
   opened 6 or more cycles before it, the next report 5 or fewer
   lost sweep: 10 groups, the first report carries the loss of a last beat 7 or
   more cycles before it, the next report 6 or fewer

The cycles were confirmed once by a top built outside the repository, which
instantiates the bench unchanged and prints the clk_smp cycles in which
u_control.lost or report_store is high. In the errors run it found one write
cycle with a loss, in the sweep group whose last beat is accepted 6 cycles
before the report, and one cycle in which event_timeout and event_discarded
are both high, that of the middle empty slot. The report written in that
cycle carried 0 and the next report carried 1. The top is not kept.

Write-cycle mutant (run r49)
============================

The mutant patch eco/mutants/lost_write_cycle_lost.diff makes the
report_store branch of the flag register load 0 in place of lost, so a loss
taken in the cycle of a report write goes to neither report. The errors run
failed at that group, and the eleven other runs passed.

.. code-block:: text

   errors   BENCH FAIL at 1520814.9 ns: line 747: lost sweep, last beat 6 cycles
            before the first report: word 0 bit 33 is 0 in both reports, expected 1
            in exactly one

Results
=======

The results of the three runs are given below.

==========================  ====================  ====================  ====================
Run                         r47, release 1.4 RTL  r48, changed RTL      r49, mutant RTL
==========================  ====================  ====================  ====================
errors                      FAIL, line 558        pass                  FAIL, line 747
reset_smp                   FAIL, line 573        pass                  pass
reset_host                  FAIL, line 574        pass                  pass
reset_sweep                 FAIL, line 587        pass                  pass
the eight other runs        pass                  pass                  pass
total                       8 of 12               12 of 12              11 of 12
==========================  ====================  ====================  ====================

Unchecked
=========

Only the two-lane build was run. The one-lane build, the four-state simulator
and the sign-off command's bench, coverage and mutants checks were not run on
the change. Three reports leave the flag open outside the sweep, because the
model cannot order their loss against the writes: the late reply whose buffer
the forced window finds busy and the reply after it (errors, lines 546 and
549), whose forced window's reply is discarded within the first report's
bound, and the report waiting in the engine behind a held port (backpressure,
line 557). No reply can be lost during the track clear, so the rule that a
track clear keeps the flag is not checked.
