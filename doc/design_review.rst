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

Clock tree review
=================

The four-level clk_smp tree of the trunk plan was reviewed before its first
full sign-off, against the specification and the trunk plan alone, by working
its stage budget through the Liberty tables at ss, tt and ff. The findings are
given in the table below with the fix taken and what covers it.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
C1    The budget drove the tracker trunk with        medium    Budget on 0.195 fF/um for met5 at the minimum      own clock-tree check at ss;
      0.45 pF where extraction gives 0.51 pF, and              spacing and 0.0023 pF clock pins: 2.93 ns, 0.07    trunk plan section 2
      flop pins at 0.0018 pF: the tracker's latest             ns against the limit, stated as a miss of the
      sink is 2.91 to 2.97 ns, not 2.83 ns                     2.75 ns target; no faster structure found
C2    The clk_smp pin has no buffer, so a slow       medium    The constraints' driving cell gives 0.06 ns at     sign-off slack and own
      outside edge (0.3 ns) adds 0.1 ns to every               the pin; the integration notes state the edge      clock-tree check at that edge
      sink                                                     the budget assumes
C3    The mux falls 0.3 ns slower than it rises,     medium    None: the limits apply to the rising edge, and     sign-off setup and hold
      so the SRAMs' falling-edge reads see 3.1 ns              sign-off times the SRAM read paths on both         (SRAM to capture registers)
                                                               edges
C4    The budget chose its starting edge from the    medium    The budget starts from the rising edge and fails   budget run on a plan with one
      inversion count, so an odd path passed                   unless the clock pins see it rising                inverter more (fails)
C5    Trunk-head and spine edges reach 0.5 ns at     medium    None needed: the limit on tree pins is the         sign-off electrical at ss,
      ss, with no limit budgeted                               Liberty's 1.5 ns, met at every corner              tt and ff
C6    The trunk head's first met1 segment carries    medium    Not changed; left as a weakness in the README      not checked: no EM check on
      0.63 to 0.73 mA rms at ff against 0.85 mA                                                                   signal or clock nets
C7    The specification still gave the input         low       Clock structure of the specification brought in    --
      buffer, double spacing, two buffer levels                line with the trunk plan
      and a 2.5 ns budget
C8    No arrival table of the new structure, no      low       Arrival table regenerated from the sign-off run;   trunk plan section 5
      clk_scan feed in the plan                                clk_scan enters at the south edge and reaches
                                                               the mux through its port buffer
====  =============================================  ========  =================================================  ==============================

Clock gate review
=================

The regional gates built from a latch, a NAND and a clock inverter were
reviewed against the specification, the trunk plan and the gate wrapper
alone, by working the Liberty tables and by timing a small netlist of one
gate and its tracker path. The findings are given in the table below with
the fix taken and what covers it.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
G1    The latch's output reaches the clock pins as   medium    The tree stage, the repair stage and the own       own clock-tree check at ss
      data, and the timer's pin arrivals count it:             clock-tree check read arrivals from the clock's    and ff
      11.4 ns at a tracker flop against 2.6 ns                 own paths only
G2    The gate latches are registers to the timer,   medium    Own checks take edge-triggered registers only;     sign-off clocks (port skew)
      so a skew or port check sees a sink at                   the sample gate's latch is listed as clocked
      0.4 ns                                                   apart for port timing, with its reason
G3    smp_window and dec_valid reach the latch       medium    None in the design: hold at the latch inputs is    sign-off hold at ff
      input in the same cycle, with an estimated               timed and repaired like any other hold end
      hold slack of -0.03 ns at ff
G4    The NAND's gating hold rests on the latch's    low       Each gate's latch, NAND and inverter are fixed     sign-off gating hold at ff
      own delay, so a latch placed away from its               side by side beside the mux before placement
      NAND loses it
G5    The plan's mux figures were those of its old   low       Plan text brought in line with the generated       --
      load, and the NAND's larger input was not                budget table
      counted
G6    The wrapper instantiates nand2_8 for every     low       Not changed: the tree stage sizes three NANDs      equivalence of the final
      gate while the layout uses nand2_4 for three             down, as it sizes the mux; the plan says so        netlist against the RTL
G7    The plan of record still names the             low       The departure is recorded here and in the          --
      integrated gate cell, and the specification              specification's clock structure; the OR wording
      counted one OR on the smp_window path                    corrected
====  =============================================  ========  =================================================  ==============================

Report word 0 review
====================

The change that gives report word 0 bit 32 the flag overrun_since_last was
reviewed against the interface specification's Report words section and the
changed RTL alone, by working the cases below and by simulating the control
unit, the report FIFO and the word 0 merge on one ungated clock. The table
gives each finding with the fix taken and what covers it.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
V1    From the ports, the write cycle of a report    medium    Interface specification: an overrun within a       the bench leaves the bit open
      cannot be seen, so an overrun within a cycle             cycle of a write can be carried by either of the   where the model cannot order
      of it has no predictable carrier                         two reports, and by exactly one                    it (backpressure run)
V2    Overrun while the tracker region's clock is    none      The flag sits in u_control on the ungated clock    errors, reset_smp, reset_host
      stopped (buffer waiting, engine disabled)                                                                   runs (flag 1 after idle
                                                                                                                  overruns)
V3    Overrun and report write in one cycle          none      report_store loads the flag with that cycle's      reviewer's unit simulation
                                                               overrun, so it goes to the next report             only: no bench case reaches
                                                                                                                  that cycle
V4    Report dropped while clk_host is in reset      none      store is low, so the flag is kept                  reset_host run
V5    Reports emptied from the FIFO by rst_host_n    low       Interface specification: their flag is lost        --
      lose their flag silently                                 with them
V6    A window still open when rst_smp_n is          low       Interface specification: it counts, as for STATUS  reset_smp run
      released
V7    rst_host_n falling in the cycle of a write     low       None: the drop counter and the flag can take the   not tested (needs a gate-level
      can count a drop while the flag clears                   two outcomes of one asynchronous edge              run with delays)
V8    rst_smp_n falling in the cycle of a write can  low       None, and not caused by this change: the write     not tested (as V7)
      update the FIFO's write pointer partly                   pointer is not cleared by rst_smp_n
V9    The specification named u_report as the        low       Specification corrected: the top level merges      --
      flag's destination, and did not say whether              the flag into word 0, and a write of 1 to STATUS
      STATUS w1c clears it                                     overrun leaves it
V10   Bit 32 crosses to clk_host with word 0         none      Stored with the word on the same edge and read     sign-off crossings
                                                               after the Gray pointer, as every other bit
====  =============================================  ========  =================================================  ==============================

Report word 0 bit 33 review
===========================

The change that gives report word 0 bit 33 the flag lost_since_last was
reviewed against the interface specification's Report words and Orderings
sections and the patched RTL alone, by working the cases below cycle by cycle
and by simulating the patched control unit and report FIFO with a gated
tracker clock. The table gives each finding with the fix taken and what
covers it. Runs r47 to r49 are recorded in runs/lost_flag.rst.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
L1    The RTL patch came without model, cases or     medium    The tests patch gives the model the flag, fixes    r47 fails on the release RTL,
      bench, so the change's bench failed on every             the bit where the order is certain and leaves it   r48 passes 12 of 12
      report after a loss                                      open near a write, and regenerates the cases
L2    A loss in the cycle of a report write has no   none      Interface specification: carried by the next       errors run, lost sweep (K);
      carrier that the ports can predict                       report, so by either of the two seen from the      r49 fails there with the loss
                                                               ports, and by exactly one                          dropped in the write cycle
L3    A time-out and a discard in one cycle          none      Both counters count, and the flag is set once      errors run (the middle of three
                                                                                                                  empty slots); the review's
                                                                                                                  unit simulation
L4    A loss while the tracker region's clock is     none      The flag sits in u_control on the ungated clock    the review's unit simulation
      stopped (engine disabled, buffer waiting)
L5    A counter cleared by a write, or saturated,    none      The flag takes the event, not the counter          the review's unit simulation
      in the cycle of a loss
L6    A report dropped while clk_host is in reset    none      report_store is low, so the flag is kept           reset_host run (loss before
                                                                                                                  the dropped report)
L7    Reports emptied by rst_host_n lose their flag  low       Interface specification: their flag is lost with   the review's unit simulation
                                                               them
L8    rst_smp_n during a paired reply                none      The cut reply's late beats are discarded, so the   reset_smp and reset_sweep runs
                                                               flag is set after the reset; rst_smp_n itself
                                                               clears it
L9    A track clear keeps the flag                   none      Nothing in the flag's logic reads the clear        not tested: no reply can be
                                                                                                                  lost during the clear, since
                                                                                                                  dec_ready is low
L10   The interface gave COUNT_DISCARDED's           none      Interface specification corrected: two cycles      --
      increment at the reply's last beat; the RTL              after the last beat is accepted
      counts two cycles later
L11   The Orderings row of a window opened while     none      Row extended                                       --
      the buffer is busy named bit 32 only, but
      that window's reply is discarded and sets
      bit 33
L12   The RTL comment restated the specification     low       Cut to a label and the write-cycle hazard          --
L13   An asynchronous reset edge in the cycle of a   low       None: every register that reads report_store       not tested (as V7 and V8)
      report write                                             samples the same edge, and both outcomes are as
                                                               specified
L14   Bit 33 crosses to clk_host with word 0         none      Stored with the word on the same edge and read     sign-off crossings of the
                                                               after the Gray pointer, as bit 32                  change
====  =============================================  ========  =================================================  ==============================
