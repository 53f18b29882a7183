.. ============================================================================
.. design_review.rst    Aosta-TLE plan review findings and their cover
.. ============================================================================

============================
Aosta-TLE plan review
============================

.. sectnum::

Findings
========

The plan was reviewed against the statement of work before design work, by
working concrete cases through it: ordinary operation, limits and errors, mode
changes, and the timing, clock and area budgets. A second review of the plan
added the cases marked S1 to S6. The table below gives each finding that could
be shown with a failing case, its severity, the fix now in the specification,
and the testbench run or flow report that covers it. Runs are those of the
verification plan.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
R1    A window longer than its reply, or an empty    high      Four buffer states; smp_ready only while free;     workload, errors
      slot, left smp_ready low for good                        release by correlation end after close, by an
                                                               error reply, or by a time-out
R2    16 full-scale samples of a 320 kHz             high      22-bit integrators, rounded and saturated 15-bit   miller
      half-symbol wrap a 15-bit sum                            slice chosen by a shift setting
R3    A 128-bit reply is 270 half-symbols and wraps  high      At most 256 half-symbols stored, the rest          errors
      the buffer; halves unknown while streaming               counted; correlation starts at dec_last and
                                                               splits the stored reply in equal halves
R4    A dropped or reset window shifts the pairing   high      Window tags on both ports; a reply pairs only      errors, reset_smp
      of every later reply                                     with the stored window of its tag
R5    A four-phase ring write takes about 500 ns     high      Toggle handshake of about 250 ns, held address     ring, reset_ring
      against a 400 ns frame; resets corrupt it                and data, writes refused while busy or in reset
R6    Macro columns as wide as the macros, so        high      60 um between columns, no SRAM on the core edge,   placed-design check in CI
      neighbouring SRAMs touch                                 30 um of rows kept to the edge
R7    clk_smp insertion to the east column           high      Stage budget of 2.5 ns, fast mux driving the       own clock-tree check (fails, r09)
      exceeds 3.0 ns at ss                                     gates, placed spine, FIFO storage moved west
R8    12.207 - 7.93 - 0.37 leaves 3.9 ns, so the     high      Sample and decoder port registers clocked          sign-off output slack at ss
      3.0 + 0.9 ns split does not close                        between mean - 0.5 ns and 2.8 ns, at their pins    (met, r09)
R9    Disable during a scan let a table write        medium    Disable is a request; tables accessible only       ring
      meet a scan read                                         while idle; settings copied at each window
R10   A one-sided reset split a two-word report      medium    Reports move as whole pairs; each reset reaches    reset_host, reset_sweep
                                                               the domains that it clears
R11   A regional gate closed before the last SRAM    medium    Each region stays enabled in the cycle after the   parity (last words checked)
      read was captured                                        done pulse that ends its phase
R12   The size ceiling reads as 114,000 cells        none      None: the ceiling is twice the estimate, and the   synthesis cell count
                                                               first synthesis count is reported against it
S1    Half-symbol sums cancel a Miller subcarrier    high      Samples multiplied by the subcarrier sign,         miller
                                                               restarted at each half-symbol, period a setting
S2    After a time-out or a reset, late replies      high      Window tags (as R4); a late reply no longer        errors, reset_smp
      pair with later windows                                  matches and is discarded and counted
S3    Two tags with one EPC hash index share a       high      Records hold a valid bit and a 16-bit identity;    tracking
      record undetected                                        a mismatch restarts the record and is flagged
S4    Range undefined when the channel repeats or    medium    Same channel refreshes the phase and keeps the     tracking
      on a tag's first reply                                   range; a first reply only starts the record
S5    rst_ring_n alone makes the handshake repeat    high      Toggles cleared only by rst_smp_n; an issued       reset_ring
      the last access                                          request completes exactly once
S6    rst_smp_n can tear the report output stage     high      rst_smp_n reaches clk_host through a plain         reset_host, reset_sweep
                                                               synchronizer; the read side flushes by taking
                                                               the synchronized write pointer
====  =============================================  ========  =================================================  ==============================

Changes to the plan
===================

The window tags (smp_tag and dec_tag, four bits each) add ports to the sample and
decoder interfaces. They were reviewed in the same way as the plan: a reply whose
window was dropped by an overrun, released by the time-out or cut by a reset now
carries a tag that no stored window holds, so it is discarded whatever the timing.
A stale reply is taken for a new one only if it is 16 windows late.
