.. ============================================================================
.. first_mutants.rst    First mutant run on the passing testbench
.. ============================================================================

===========================
First mutants
===========================

The first mutant run on the passing testbench caught 25 of 30 mutants in the
draw over all modules (85 % is required) and 15 of 20 in control logic (70 % is
required). Twenty-one mutants were set aside by the tool's rule for SRAM idle
pins and redrawn.

===  ===========================================================  =========================
No.  Survivor                                                     Answer
===  ===========================================================  =========================
3    clock gate test enable stuck at 1                            scan_en held at 0 in
                                                                  functional mode
13   test_mode term stuck at 0 in the FIFO flush synchronizer     flush test with reports
                                                                  queued at rst_smp_n
20   scan output gate input stuck at 1                            scan shift run
22   ring reset synchronizer's first stage not reset              frame timing after
                                                                  rst_ring_n release
25   scan clock inverted at the ring clock mux                    test mode run, if the
                                                                  ports can show it
96   intake write strobe register not reset                       control draw, passes
98   tracker decision state match stuck at 0                      control draw, passes
105  first-beat flag inverted in the reply channel capture        control draw, passes
107  flush term stuck at 1 in the FIFO output stage load          flush test
111  beam phase-busy term stuck at 0                              control draw, passes
===  ===========================================================  =========================

Coverage from the same testbench was 90 % or more of lines and of branches.

After the new tests (a FIFO flush with reports queued at rst_smp_n, frames on
the second and third clk_ring edges after rst_ring_n, a scan run in test mode,
and a short reply after a long one on another channel), the mutant run caught
29 of 30 in the draw over all modules and 16 of 20 in control logic. Survivor 3
is visible only at the clock gate's test pin. Survivor 107, a load of the
output stage during a flush, needs the exact clk_host cycle in which the flush
starts, which the interface does not fix.
