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
V7    rst_host_n falling in the cycle of a write     low       The FIFO write side takes the host reset from a    reset capture check
      can count a drop while the flag clears                   registered copy, so every register that reads the
                                                               write decides at the same edge
V8    rst_smp_n falling in the cycle of a write can  high      fifo_write clears from a registered copy of        reset capture check, and its
      update the FIFO's write pointer partly                   rst_smp_n and changes only at clock edges; the     fault with fifo_write cleared
                                                               write pointer is not cleared by rst_smp_n          straight from the reset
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
L13   An asynchronous reset edge in the cycle of a   low       report_store comes from registers that change      reset capture check
      report write                                             only at clock edges (fifo_write, host_ready), so
                                                               every register that reads it samples one value
L14   Bit 33 crosses to clk_host with word 0         none      Stored with the word on the same edge and read     sign-off crossings of the
                                                               after the Gray pointer, as bit 32                  change
====  =============================================  ========  =================================================  ==============================

SRAM port gate review
=====================

The release 1.6 change that clocks each of the 20 SRAM ports through a gate of
its own was reviewed against the specification's Clock structure, Regions, Gate
enables, Memories and Test sections, the integration notes' Power section, the
trunk plan and the RTL of the gate wrapper and the four units that hold SRAMs,
by working the cases below edge by edge. The testbench passes 12 of 12 runs on
the change with two lanes and with one, but the kit's behavioural SRAM model
and its timing views do not show what a macro does while its clock stands
still. The review therefore also simulated one wrapper and the whole workload
run in the four-state simulator, with probes on the model's registered chip
selects, and simulated the SRAM's port control logic and bit cell from the
kit's transistor netlist. The table gives each finding with the fix now in the
specification and RTL, and what covers it.

====  =============================================  ========  =================================================  ==============================
ID    Failing case                                   Severity  Fix                                                Cover
====  =============================================  ========  =================================================  ==============================
P1    After a read, port 1's clock stays low, and    high      Each read port is also clocked at every write of   own-sram-clocks on the final
      the macro keeps that row's port 1 word line              port 0 (read_port_gate: csb1 low, or csb0 and      netlist and
      on until the port's next read, since the                 web0 low), so that at each write edge the macro    own-sram-clocks-rtl on all 12
      kit's control logic drives it from the low               registers its read select again and releases the   runs: no port 0 write while
      clock phase and the select registered at the             row before the write's low phase. The review's     the model's csb1_reg is on or
      last edge. Every track record write then                 first proposal, a closing edge from each unit's    unknown and port 1 takes no
      lands on the row that port 1 holds (18 of 18             read-pending register with the gates open in       edge (3,810 such writes in
      per bank in the workload), and 36 buffer                 reset, was built and dropped, because the reset    bank 0 on the first version of
      writes per bank do so, against none on                   term put rst_smp_n's path delay on the latches'    the gates). The macro's word
      release 1.5. In a SPICE run of the kit's bit             inputs. The specification no longer says that      line itself is not tested,
      cell at ss, with 100 to 200 fF bit lines, a              read data holds until the next access              since the model and views do
      write against the held port 1 word line does                                                                not show it
      not flip the cell
P2    No port takes an edge while rst_smp_n is       high      A read select left on is released at port 0's      the same own-sram-clocks
      asserted, because the enables are low, so                first write, as in P1, which is the only access    condition from the first edge
      each macro keeps the select state that it                that it can meet. The gates stay closed in reset,  after each reset (the reset
      powered up with, or that a reset in a read               and the specification says so                      runs and reset_sweep in
      cycle left. A port 1 word line left on then                                                                 own-sram-clocks-rtl)
      meets the track clear or the first table load
      as in P1. In the four-state run 16 of the 20
      ports still hold an unknown select 300 cycles
      after reset, and the four track write ports
      hold the clear's last write
P3    The specification says that each port enable   low       Specification: the enables come from registers of  sign-off setup and hold at the
      comes from the gate's own region or from                 any region or of the ungated branch, and the       20 gate latches, func mode, ss
      u_control, but the calibration table's read              latch closes on the distribution cell, ahead of    and ff
      port is enabled by cal_rd_en from u_beam.                every register clock of its region
      Timing holds, because the latch closes at the
      distribution net, by the trunk plan's figures
      about 0.4 ns at ss and 0.1 ns at ff before
      the earliest register clock of any region
P4    The gates' own power (43.8 uW) counts their    low       Count the branch wires and padding cells in the    sign-off power of the new
      latch and NAND clock pins, but not the wire              plan's figure                                      layout at the workload,
      from the distribution cell to each gate nor                                                                 against the 80.0 mW limit
      the padding cells in front of a gate, which
      toggle in every cycle of the region. At 250
      um of wire a gate that is about 0.1 mW more
P5    rst_smp_n falling close to a rising edge       low       The enables of the regional gates and of the       reset capture check (the
      drops an enable inside a port latch's setup              calibration and steering table ports, and those    buffer and track banks are
      window, which can leave a runt pulse on the              tables' inputs, clear from registered reset        listed as not judged)
      SRAM clock                                               copies. The reply buffer and track bank gates
                                                               keep the exposure, since those contents are
                                                               rewritten or cleared after the reset
P6    The gate is 38.8 um2 (inv_1, dlxtn_1,          none      None: the synthesis with the 20 gates gives        outline check on the new
      nand2_4, clkinv_4), not about 36 um2                     46.061 % against 46 +- 0.070 %, and the P1 and P2  synthesis and layout
                                                               fixes add no register
P7    The NAND and inverter replace a tap and a      none      None: both stages invert, so the pin keeps four    own clock-tree check (levels
      leaf below the distribution cell                         levels and sees the rising edge, and the NAND and  and polarity) at ss and ff
                                                               latch see the true clock, so the latch is open in
                                                               its low phase
P8    Gating check at the port gate NAND             none      None: the latch and the NAND clock input hang on   sign-off clock gating checks
                                                               one net, and padding goes in front of both, so     at ff
                                                               the latch's own delay covers the hold, as at the
                                                               regional gates
P9    Unknown enables at power-up, scan shift and    none      None: the gated clock is unknown only until the    the review's unit simulation,
      capture                                                  enables fall in reset, and the model writes        the scan run and the
                                                               nothing on an unknown edge. scan_en closes every   four-state output checks
                                                               gate (no port edge in four shift cycles), and
                                                               capture follows the enables
P10   Consecutive accesses, a read then an idle      none      None: the model registers only at the port's own   the review's unit simulation
      port, a write then a read of that word on the            edges, the captured data is right, and a region    and the bench runs (12 of 12,
      other port, and a region stopped and reopened            that reopens with a changed enable passes the      and 12 of 12 with one lane)
      with a changed enable                                    edge that the latch then holds
P11   The power plan's counts and energies           none      None: the edge, read and write counts match the    own-sram-clocks on the final
                                                               review's own count of the workload, and 13.808     netlist
                                                               and 9.589 pJ for each rising and falling edge
                                                               give 16.70 mW now and 0.85 mW gated for the first
                                                               version. The Power section now counts the read
                                                               ports' edges at port 0's writes too
P12   The last equivalence proof predates the        none      None: both sides hold the same kit cells, and      equivalence of the new
      gates, and it does not look for glitches on              glitch freedom is the gating check's job (P8)      synthesis and placed netlist
      clocks
====  =============================================  ========  =================================================  ==============================
