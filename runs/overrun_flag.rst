.. ============================================================================
.. overrun_flag.rst    Report word 0 bit 32, runs r31 and r34
.. ============================================================================

========================
Overrun flag in word 0
========================

Runs
====

Report word 0 bit 32 carries overrun_since_last (interface specification,
Report words). The reference model now gives each overrun to the first report
written into the FIFO after it, and the regenerated cases expect the flag set
in three reports. The same testbench and cases were built twice, once on the
release 1.2 RTL (commit 510ada9), whose bit 32 is always zero, and once on the
changed RTL (run r31).

On release 1.2 the three runs whose cases expect the flag set failed, each on
one report and only in bit 32 of word 0. The lines below are from their logs.

.. code-block:: text

   errors      BENCH FAIL at 346611.7 ns: report 38b715201d76fffe 0000232723272701,
               expected 38b715211d76fffe 0000232723272701 (line 546)
   reset_smp   BENCH FAIL at 417315.7 ns: report 05faf91c6b140008 0000080108012701,
               expected 05faf91d6b140008 0000080108012701 (line 573)
   reset_host  BENCH FAIL at 499875.7 ns: report d74711180f8afff8 000037b437b42701,
               expected d74711190f8afff8 000037b437b42701 (line 566)

The report in errors is that of the late reply whose buffer the forced window
found busy. The one in reset_smp follows a window forced in the track clear
after rst_smp_n. The one in reset_host is the first report written after a
clk_host reset that dropped the report of the late reply. On the changed RTL
every run passed, with two lanes and with one, and the sign-off command's
bench and coverage checks passed.

The results are given below.

==========================  ==================  ==================
Run                         Release 1.2 RTL     Changed RTL
==========================  ==================  ==================
errors                      FAIL, line 546      pass
reset_smp                   FAIL, line 573      pass
reset_host                  FAIL, line 566      pass
the nine other runs         pass                pass
one lane, 12 runs           not run             12 passed
sign-off bench              not run             PASS, 18 of 18
sign-off coverage           not run             PASS, lines 98.5 %,
                                                branches 97.0 %
==========================  ==================  ==================

RTL mutants
===========

Five changes to the flag register in u_control were built into copies of the
changed RTL and run on errors, reset_smp, reset_host, reset_sweep and
backpressure. Four were caught, as the table below shows.

==============================================  ======================================
Mutant                                          First failing run, line
==============================================  ======================================
a report write keeps the flag                   errors, line 549
a dropped report clears the flag                reset_host, line 566
rst_smp_n does not clear the flag               reset_smp, line 561
the end of the track clear clears the flag      reset_smp, line 573
an overrun in the cycle of a write is lost      not caught
==============================================  ======================================

Unchecked
=========

No case places an overrun in the cycle of a report write, so the last mutant
survives, and that rule is checked only by the model's own tests. Three
reports leave the flag open, because the model cannot order their overrun
against the writes: the first report after rst_smp_n in mid-reply (reset_smp,
line 588) and after all resets in mid-reply (reset_sweep, line 587), and the
report that waits in the engine while the forced windows open behind a held
port (backpressure, line 557). The changed RTL gave all three the flag set. In
the two reset cases the window is still open when rst_smp_n ends, and the RTL
then takes the window as opened while smp_ready was low. The interface
specification does not say whether such a window overruns.

Overrun in the cycle of a write (run r34)
=========================================

The errors run now ends with a sweep that places a forced window's overrun in
the cycle of a report write. Seen from the ports, such an overrun can be
carried by either of the two reports around the write, so the model leaves
bit 32 open in both, and the bench judges the flag from its outcome at every
position of the window. The bench sees only the ports, as the sign-off rules
require.

Each group of the sweep sends a reply whose report is the one written, an
empty slot whose dec_error beat comes after that report's bound, so that the
buffer stays full, a forced window, and a second reply, whose report is the
next one written. The first reply is also sent once before the sweep, so that
every group updates an existing track and reaches its write in the same number
of cycles. The case line ``O 13 12`` makes the next 13 groups a sweep. The
first group keeps the case's gap and times the report's presentation from the
forced window (186 cycles at two lanes, 441 at one). The other 12 groups open
the window 12 to 1 cycles before the presentation so timed, one cycle later in
each group. The write depends on clk_smp alone, so the overrun crosses it one
cycle at a time, while the presentation itself varies by a cycle through the
clk_host crossing. In every group exactly one of the two reports must carry the
flag, the first report in the earlier groups and the next report in the later
ones, and both must occur. The first group in which the next report carries
the flag is therefore the one whose overrun is taken in the write cycle. Every
other bit of the reports is compared with the model, and the counters read
after the sweep must show 13 discarded windows and 13 error replies.

The write cycle was confirmed once by a top built outside the repository,
which instantiates the bench unchanged and counts the clk_smp cycles in which
u_report.store and u_control.overrun are both high. On the committed cases it
counted none in any of the 12 runs. On the new cases it counted one, in the
errors run at two lanes and at one, in the group whose window opens 5 cycles
before the report. The groups on either side took the overrun one cycle before
and one cycle after the write. The report written in that cycle carried 0, the
flag as it stood, and the next report carried 1.

The last mutant of the table above was applied as a patch to a copy of the RTL
(the report_store branch of the flag register loads 0 in place of overrun), and
the bench was built against that copy with two lanes and with one. The errors
run failed in both builds on the same group, and the eleven other runs passed.
The line below is from the two-lane log. The one-lane log has the same line at
1191845.9 ns.

.. code-block:: text

   errors   BENCH FAIL at 1157773.4 ns: line 672: overrun sweep, window 5 cycles before
            the first report: word 0 bit 32 is 0 in both reports, expected 1 in exactly one

The results before and after the sweep are given below. Before r34, the
two-lane errors figures come from the same build folder before the change, the
count of write cycles from the monitoring top on the committed cases, and the
rest from runs r31 and r32. The mutant column is run r34's bench on the copy
with the mutation.

=================================  ==================  ==================  ==================
Item                               Before r34          r34                 r34, mutant RTL
=================================  ==================  ==================  ==================
errors, two lanes                  pass, 59,664        pass, 113,707       FAIL, line 672
                                   cycles, 0.7 s       cycles, 0.9 s
errors, one lane                   pass                pass                FAIL, line 672
eleven other runs, both builds     pass                pass                pass
write cycles with an overrun       0 in 12 runs        1, in errors        1, in errors
sign-off bench                     PASS, 18 of 18      PASS, 18 of 18      not run
sign-off coverage                  lines 98.5 %,       lines 98.5 %,       not run
                                   branches 97.0 %     branches 97.0 %
sign-off mutants, control          17 of 20, 94, 96    17 of 20, 94, 96    not run
                                   and 98 survive      and 98 survive
=================================  ==================  ==================  ==================

The sign-off mutants check still draws no mutant in the flag register, so the
survivors there are unchanged. The four-state simulator also passed the new
errors run. The commands were run from the work tree, with SCRATCH set to a
build folder outside it.

.. code-block:: text

   make cases
   make model-test
   make sim BUILD=$SCRATCH/build THREADS=4
   make sim-lanes1 BUILD=$SCRATCH/build THREADS=4
   make sim4-errors BUILD=$SCRATCH/build THREADS=4
   cp -r rtl $SCRATCH/mutant/rtl
   patch -d $SCRATCH/mutant/rtl -p1 < tests/mutants/overrun_write_cycle_lost.patch
   rtl_copy="$(ls $SCRATCH/mutant/rtl/*.sv | tr '\n' ' ')"
   make sim BUILD=$SCRATCH/mutant/build THREADS=4 BENCH_RTL="$rtl_copy"
   make sim-lanes1 BUILD=$SCRATCH/mutant/build THREADS=4 BENCH_RTL="$rtl_copy"
   signoff run signoff/aosta_tle.toml --only bench,coverage -j 4 --out $SCRATCH/signoff
   signoff run signoff/aosta_tle.toml --only mutants -j 4 --out $SCRATCH/mutants

The patch is kept as tests/mutants/overrun_write_cycle_lost.patch, and ``make
sim-overrun-lost`` applies it to a copy of the RTL under the build folder and
passes only if the errors run fails there at the sweep. It printed the line
above. The monitoring top is not kept. Races of a reset edge with a report
write (review V7 and V8) remain untested.
