.. ============================================================================
.. overrun_flag.rst    Report word 0 bit 32 against release 1.2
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
