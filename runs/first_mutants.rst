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
