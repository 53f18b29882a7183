.. ============================================================================
.. spec.rst    Aosta-TLE design specification and floorplan
.. ============================================================================

==================================
Aosta-TLE design specification
==================================

.. sectnum::

Design
======

Aosta-TLE is the tag localization engine of an eight-element phased-array UHF
RFID reader. It integrates the element-interleaved baseband samples of each tag
reply into a reply buffer, correlates every element against the reference
rebuilt from the decoded reply bits, calibrates the eight correlations, measures
the Doppler phase, scans 64 steering angles for the peak, turns phase across
frequency hops into range, and filters range and angle for each tag. One report
of two 64-bit words leaves for each reply. The ports, registers and arithmetic
are given in the interface specification.

The block is one flat hardened level, ``aosta_tle``, in sky130hd with ten SRAMs
of the kit's sky130_sram_macros. clk_smp runs at 81.92 MHz (12.207 ns) and is
timed at ss_100C_1v60. The parameter ``LANES`` sets the number of complex MAC
lanes and is 2.

Clocks, modes and resets
========================

The block has four clocks, listed below with their uncertainties.

==========  ============  =========  ===================  ==========================================
Clock       Port edge     Period     Setup / hold unc.    Registers
==========  ============  =========  ===================  ==========================================
clk_smp     west, middle  12.207 ns  0.37 / 0.05 ns       all but the two rows below
clk_host    east          16.0 ns    0.48 / 0.05 ns       report FIFO read side and report port
clk_ring    north         50.0 ns    1.5 / 0.05 ns        ring node
clk_scan    south         40.0 ns    1.2 / 0.05 ns        every register, in shift mode only
==========  ============  =========  ===================  ==========================================

clk_smp, clk_host and clk_ring are asynchronous to each other. The two modes are
set by case analysis as follows.

=====  =================================================  ==========================================
Mode   Case analysis                                      Clocks
=====  =================================================  ==========================================
func   test_mode = 0, scan_en = 0                         clk_smp, clk_host, clk_ring
shift  test_mode = 1, scan_en = 1, all resets high        clk_scan through each domain's clock mux
=====  =================================================  ==========================================

Each domain's reset is asserted asynchronously and released by a two-stage
reset synchronizer, which test_mode bypasses. The cross-domain resets are
listed in Section 9.

Units
=====

Regions
-------

Data flows from west to east through four clock regions. Every top-level
instance belongs to one region, and the floorplan and the gated-register count
find regions by instance name.

==========  ==============  ================================================================
Region      Instance        Function
==========  ==============  ================================================================
sample      u_intake        sample port registers, subcarrier sign, eight time-shared
                            22-bit complex integrators, rounding, buffer writes
sample      u_buffer        reply banks B0 to B3, parity, read capture registers
correlator  u_reference     bit store, EPC hash, FM0 and Miller rebuild
correlator  u_correlator    buffer reads, +/-1 accumulation per element and half
correlator  u_calibration   calibration table, its capture register and parity
correlator  u_phase         iterative CORDIC, vectoring mode
beam        u_beam          calibration products, Doppler product, scan on ``LANES``
                            complex MAC lanes, power, peak, interpolation, steering table
tracker     u_range         channel step, phase difference, range division
tracker     u_tracker       track banks T0 to T3, record update, alpha-beta, report format
tracker     u_report        report FIFO (write side on clk_smp, read side on clk_host)
ungated     u_control       window and buffer states, pairing, sequencer, settings,
                            status, gate enables, smp_ready, dec_ready
ungated     u_clocks        clock muxes, regional gates, reset synchronizers
clk_ring    u_ring          ring node, frame decode, toggle handshake to clk_smp
==========  ==============  ================================================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through
wrappers (``sram_2k``, ``sram_1k``, ``clock_gate``, ``port_gate``,
``read_port_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).

Sequencing
----------

u_control pairs decoder replies with stored windows and runs one reply at a time
through the back end. A reply's job starts (``corr_start``) once its dec_last
has been accepted, the window has closed or holds the reply, and the previous
job has left the tracker. Each unit answers its start pulse with a one-cycle
done pulse. u_control latches the job context (record index, identity, channel,
H and the reply's settings) at ``corr_start`` and holds it until the tracker is
done.

Gate enables
------------

Region enables are computed in u_control from its own registers and two input
ports. Every region is enabled from the start of its phase until the cycle after
the done pulse that ends it, so pulse registers inside a region always see the
edge that clears them, and SRAM capture registers see the edge after the last
read.

==========  ========================================================================
Region      Enabled while
==========  ========================================================================
sample      smp_window, a stored window open or flushing, the correlator reading
correlator  dec_valid, a paired reply from its first beat to beam done, a
            calibration table access
beam        corr_start to beam done, a steering table access
tracker     corr_start to tracker done, the track clear
==========  ========================================================================

smp_window reaches the sample gate through one OR gate in the same cycle,
because the first sample of a window must be captured on the first edge. The
gate's own OR with scan_en follows it, ahead of the gate's latch.

Report flags
------------

u_control holds overrun_since_last on the ungated clock, because windows can
overrun while the tracker region is stopped. A pair written into the report
FIFO (report_store, on the tracker region's clock) loads the flag with the
overrun of that cycle, and the top level merges the flag into bit 32 of word 0
on its way into u_report.

u_control holds lost_since_last beside it on the ungated clock, because
buffers time out and replies are discarded while the tracker region is
stopped. Its events are the registered pulses that increment COUNT_TIMEOUT and
COUNT_DISCARDED (event_timeout and event_discarded). A pair written into the
report FIFO loads the flag with the OR of the two events in that cycle, and
otherwise either event sets it:

.. code-block:: text

   lost            = event_timeout | event_discarded
   lost_since_last <= report_store ? lost : (lost_since_last | lost)

rst_n (the synchronized rst_smp_n) clears it. The top level merges the flag
into bit 33 of word 0 on its way into u_report, as it does bit 32.

Unit interfaces
---------------

All signals below are in clk_smp unless noted. A pulse is high for exactly one
cycle. ``rst_n`` is the synchronized rst_smp_n. Each unit uses its region's
clock, and every unit that owns SRAMs also takes ``scan_en`` for their wrappers.
A unit is idle between jobs and holds no state that needs a clock edge.

Window and intake:

====================  =====  ===============  =====================  ============================================
Signal                Width  From             To                     Meaning
====================  =====  ===============  =====================  ============================================
win_start             1      u_control        u_intake               intake's port registers hold the first
                                                                     sample of a stored window (combinational)
cfg_shift             3      u_control        u_intake               shift s of the stored window
cfg_period            10     u_control        u_intake               subcarrier period P of the stored window
hs_stored             9      u_intake         u_control              half-symbols written for the stored window
win_flushed           1      u_intake         u_control              pulse: the last half-symbol is written
hs_overflow           1      u_intake         u_control              pulse: one half-symbol not stored
intake_busy           1      u_intake         u_control              window open or flush in progress
wr_en                 1      u_intake         u_buffer               write one sum
wr_element            3      u_intake         u_buffer               element
wr_hs                 8      u_intake         u_buffer               half-symbol index
wr_data               30     u_intake         u_buffer               I in 29:15, Q in 14:0
plant                 4      u_control        u_buffer, u_beam,      CONTROL parity inversion bits (live)
                                              u_calibration,
                                              u_tracker
====================  =====  ===============  =====================  ============================================

Decoder, reference and correlator:

====================  =====  ===============  =====================  ============================================
Signal                Width  From             To                     Meaning
====================  =====  ===============  =====================  ============================================
bit_valid             1      u_control        u_reference            one accepted bit of a paired data reply
bit_value             1      u_control        u_reference            the bit
bit_first             1      u_control        u_reference            first bit of the reply (restart hash, count)
nbits                 10     u_reference      u_control              data bits of the reply, saturating at 1023
hash                  24     u_reference      u_control              CRC-24 of the reply
corr_start            1      u_control        u_correlator,          pulse: start the job
                                              u_reference
job_h                 8      u_control        u_correlator, others   H, 1 to 128
job_line_code         1      u_control        u_reference            0 FM0, 1 Miller
level                 1      u_reference      u_correlator           current rebuilt level (1 = +1, 0 = -1)
level_next            1      u_correlator     u_reference            pulse: advance to the next half-symbol
rd_en                 1      u_correlator     u_buffer               read port 1 of all four banks
rd_addr               9      u_correlator     u_buffer               address 2h + (e & 1)
rd_valid              1      u_buffer         u_correlator           captured words valid (two cycles after rd_en)
rd_data               4x30   u_buffer         u_correlator           captured I and Q of banks 0 to 3
buf_parity_err        1      u_buffer         u_control,             pulse: a captured word failed parity
                                              u_correlator
y_valid               1      u_correlator     u_beam                 one correlation output
y_half                1      u_correlator     u_beam                 0 first half, 1 second half
y_element             3      u_correlator     u_beam                 element
y_i, y_q              16+16  u_correlator     u_beam                 Yk[e]
corr_done             1      u_correlator     u_control              pulse: all 16 outputs sent, buffer read
corr_reading          1      u_correlator     u_control              buffer reads or captures in progress
====================  =====  ===============  =====================  ============================================

The 16 outputs leave in the order first half elements 0 to 7, then second half
elements 0 to 7, at most one a cycle.

Back end:

====================  =====  ===============  =====================  ============================================
Signal                Width  From             To                     Meaning
====================  =====  ===============  =====================  ============================================
job_channel           6      u_control        u_beam, u_tracker      channel c
job_index             8      u_control        u_tracker              record index
job_identity          16     u_control        u_tracker              identity
job_alpha, job_beta   8+8    u_control        u_tracker              gains of the reply
job_buf_parity        1      u_control        u_tracker              a buffer parity error was seen in this job
cal_rd_en             1      u_beam           u_calibration          read port 1
cal_rd_addr           9      u_beam           u_calibration          8c + e
cal_rd_valid          1      u_calibration    u_beam                 captured word valid (two cycles later)
cal_rd_data           30     u_calibration    u_beam                 K.I in 29:15, K.Q in 14:0
cal_parity_err        1      u_calibration    u_control, u_beam      pulse: a captured word failed parity
ph_start              1      u_beam           u_phase                pulse: start a CORDIC
ph_x, ph_y            24+24  u_beam           u_phase                input, held until ph_done
ph_done               1      u_phase          u_beam                 pulse: ph_z valid
ph_z                  16     u_phase          u_beam                 phase, held until the next start
beam_done             1      u_beam           u_tracker, u_control   pulse: results valid
theta_m               16     u_beam           u_tracker              measured angle, held
phi_b, phi_d          16+16  u_beam           u_tracker              beam and Doppler phase, held
beam_flags            2      u_beam           u_tracker              calibration and steering parity seen
steer_parity_err      1      u_beam           u_control              pulse: a steering word failed parity
range_start           1      u_tracker        u_range                pulse: measure
range_dphi            16     u_tracker        u_range                dphi of the interface specification
range_dc              6      u_tracker        u_range                abs(dc), 1 to 63
range_done            1      u_range          u_tracker              pulse: range_cm valid
range_cm              15     u_range          u_tracker              R, held
fifo_write            1      u_tracker        u_report               pulse: write one report pair
fifo_word0, word1     64+64  u_tracker        u_report               report words but word 0 bits 33:32
fifo_full             1      u_report         u_tracker              no room for a pair
report_dropped        1      u_report         u_control              pulse: dropped in host reset
report_written        1      u_report         u_control              pulse: written
report_store          1      u_report         u_control              a pair is written in this cycle
overrun_since_last    1      u_control        top                    word 0 bit 32, merged into fifo_word0
lost_since_last       1      u_control        top                    word 0 bit 33, merged into fifo_word0
track_done            1      u_tracker        u_control              pulse: report written or dropped
track_parity_err      1      u_tracker        u_control              pulse: a record word failed parity
clear_start           1      u_control        u_tracker              pulse: clear all 256 records
clear_done            1      u_tracker        u_control              pulse: clear finished
====================  =====  ===============  =====================  ============================================

Register and table access:

====================  =====  ===============  =====================  ============================================
Signal                Width  From             To                     Meaning
====================  =====  ===============  =====================  ============================================
reg_req               1      u_ring           u_control              pulse: one ring request in clk_smp
reg_write             1      u_ring           u_control              write (else read)
reg_addr              16     u_ring           u_control              address
reg_wdata             32     u_ring           u_control              data
reg_ack               1      u_control        u_ring                 pulse: request done
reg_rdata             32     u_control        u_ring                 read data
reg_refused           1      u_control        u_ring                 table access refused
tbl_req               1      u_control        u_calibration, u_beam  pulse: table access
tbl_steer             1      u_control        u_calibration, u_beam  1 steering, 0 calibration
tbl_write             1      u_control        u_calibration, u_beam  write (else read)
tbl_addr              9      u_control        u_calibration, u_beam  table address
tbl_wdata             31     u_control        u_calibration, u_beam  data bits 30:0
tbl_ack               1      u_calibration,   u_control              pulse: access done (ORed)
                             u_beam
tbl_rdata             32     u_calibration,   u_control              stored word (ORed, zero when not acking)
                             u_beam
====================  =====  ===============  =====================  ============================================

Memories
========

Every SRAM word holds 31 data bits and an even-parity bit in bit 31, generated
on write and checked on every read by a two-rail checker (two XOR trees over
disjoint halves of the word, after the reference on self-checking checkers,
section on parity-code checkers).

=================  ======  ===================================  =================  ==================
Table              Macros  Macro                                Port 0             Port 1
=================  ======  ===================================  =================  ==================
reply buffer       4       sky130_sram_2kbyte_1rw1r_32x512_8    intake write       correlator read
calibration        1       sky130_sram_2kbyte_1rw1r_32x512_8    ring write, read   calibration read
steering           1       sky130_sram_2kbyte_1rw1r_32x512_8    ring write, read   scan read
track              4       sky130_sram_1kbyte_1rw1r_32x256_8    tracker write      tracker read
=================  ======  ===================================  =================  ==================

The SRAMs register their inputs on the rising edge and give read data after the
falling edge. Each read port's data is therefore taken by a capture register in
the unit that owns the SRAM, on the same clock branch, with no logic between
dout and that register. The capture register's output is valid two cycles after
the read request. The steering table's two read ports deliver two weights a
cycle, one for each lane; with one lane only port 1 is read.

Reply timeline
==============

The steps of a reply and their cycle counts after t0 (the cycle in which
dec_last is accepted) are given below for ``LANES`` = 2 and a stored reply of
256 half-symbols, the longest. The correlation starts three cycles after t0,
or twelve cycles after the last sample of the reply's last data bit if that is
later, and every step below moves with it.

=========================  ================================================  =========
Step                       Work                                              Ends by
=========================  ================================================  =========
correlation                one half-symbol (8 elements) every 2 cycles,      t0 + 538
                           dec_ready is high again from that cycle
calibration                16 complex products on the lanes                  t0 + 544
Doppler product            8 complex products, summed                        t0 + 556
scan                       512 complex MACs, power, running peak             t0 + 808
interpolation and phase    division, two CORDIC operations                   t0 + 842
range and tracking         record read, range division, alpha-beta, write    t0 + 848
report                     two words into the FIFO, crossing to clk_host     t0 + 850
=========================  ================================================  =========

The bound is 1,200 cycles at two lanes. With one lane the scan takes 255
cycles more, and the report's first word is presented by about t0 + 1,106
against 1,500 cycles.
Two lanes is the most that the steering table's two read ports can feed.

Planned size
------------

The planned size is the count of the first synthesis at two lanes, 24,818
cells, rounded to 25,000. It replaces the earlier estimate of 38,000 cells,
and the sign-off cell ceiling is twice the planned size (50,000 cells). Two
lanes is the most that the steering table feeds, so nothing was added to reach
the estimate. The table gives the count of each unit.

==============  ======
Unit            Cells
==============  ======
u_beam          12,174
u_tracker        2,892
u_correlator     2,871
u_control        1,503
u_intake         1,292
u_report         1,143
u_phase          1,013
u_reference        680
u_range            323
u_ring             320
u_buffer           308
u_calibration      206
u_clocks, glue      93
total           24,818
==============  ======

Floorplan
=========

Outline
-------

Starting utilization is the synthesized cell area plus the macro area over the
core area. The ten macros take 6 x 683.1 x 416.54 + 4 x 479.78 x 397.5 =
2.470 mm2.

The outline was derived from the first synthesis, which gave 0.291 mm2 of
cells. At 46 % the core is (0.291 + 2.470) / 0.46 = 6.00 mm2, which is
3,000.6 x 1,999.2 um after snapping to the rows and sites, a ratio of 1.501.
The die adds 10 um on every side.

Columns
-------

The first placement is in columns from west to east, following the data flow,
with 60 um between columns.

=============  =======  ==========================================  ====================================
Column         Width    Macros                                      Logic
=============  =======  ==========================================  ====================================
west channel   120 um   none                                        clock root, regional gates,
                                                                    sample and decoder port registers
sample         684 um   B0 to B3 stacked 60 um apart, 180 um        intake, write drivers, capture
                        channel at mid-height                       registers
correlator     684 um   calibration table near the north edge       correlator, reference, CORDIC
beam           684 um   steering table at mid-height                lane 0 below, lane 1 above
tracker        480 um   T0 to T3 stacked 60 um apart, 180 um        range, tracker, FIFO storage
                        channel at mid-height
east channel   253 um   none                                        FIFO read side, clk_host tree,
                                                                    report port registers
=============  =======  ==========================================  ====================================

Macros stand at least 60 um apart, and each keeps at least 30 um of rows to the
core edge, so that those rows get taps. In the 1,999 um high core, four banks of
416.54 um with 60 um between them and 30 um of rows at each edge leave 136 um
for the channel at mid-height in place of the planned 180 um. The east channel
takes the width left over, 170 um. Port 0 pins lie mostly on the bottom and
left edges and port 1 pins on the top and right edges in orientation N. Each SRAM
is turned so that its read port faces the register that captures it. The beam
column is the most congested, so the two lanes sit on opposite sides of the
steering table and placement density there is held lower.

Pins
----

Pins are placed by interface edge: sample and decoder on the west edge around
clk_smp at mid-height, report and clk_host on the east edge, ring and clk_ring on
the north edge, test and clk_scan on the south edge.

Clock structure
===============

clk_smp enters at mid-height of the west edge straight into the test clock
mux, which stands at the pin. The mux feeds four regional gates and one
ungated branch, all within 100 um of the root. Each regional gate is built in
the ``clock_gate`` wrapper from kit cells: a latch (sky130_fd_sc_hd__dlxtn_1),
open while the clock is low, holds the enable ORed with scan_en; a NAND passes
the clock while the latch holds a one; and a clock inverter after the NAND
restores the polarity and drives the region's trunk. The enable must reach the
latch before the clock's rising edge at the gate, and the latch output must
settle at the NAND before that edge, which sign-off times as the NAND's clock
gating check. Each branch runs east on a trunk on met5 at minimum width and
spacing, in a gap of its own between the straps, to its region. Below the
trunk every clock pin sits under four levels of clock cells (a spine, a
distribution cell, a tap and a leaf), each at the centre of what it drives.
The trunk plan gives the structure, its stage budget and its measured
arrivals. The ungated branch serves u_control, the reset synchronizers and the
clk_smp side of the crossings.

Each of the 20 SRAM clock pins is clocked through a port gate of its own,
behind its region's gate, in the SRAM wrapper. The gate is built like a
regional gate and sized for its one pin: a latch (sky130_fd_sc_hd__dlxtn_1),
open while the region's clock is low, holds the gate's enable; a NAND
(nand2_2) passes the region's clock while the latch holds a one; and a clock
inverter (clkinv_4) drives the pin. The gate's NAND and inverter are the last
two stages of the pin's own branch, in place of a tap and a leaf, and stand
beside the macro with the latch, so the pin keeps the four levels below the
trunk. The enable is a kit cell in the gate, as follows.

=========  ====================  ===================================================
Port       Gate module           Gate open at the edge when
=========  ====================  ===================================================
0 (clk0)   ``port_gate``         csb0 is low
1 (clk1)   ``read_port_gate``    csb1 is low, or csb0 and web0 are low (port 0
                                 writes)
=========  ====================  ===================================================

A port is therefore clocked at the edges at which the SRAM registers an
access, and the read port also at every write of port 0. The macro drives a
read word line while its clock is low and its select of the last edge is on,
so a read port whose clock stopped after a read holds that row until its next
edge. A write of port 0 into that row would then fight the held word line. At
each write edge the read port registers its select again, and the row is
released in the same cycle, before the write's low phase. A port 0 whose
clock stopped after an access holds its row too, which the read port can
only read. Read data is given after the falling edge of the access's pulse,
as before, and the capture registers take it at the next edge.

Each enable is decoded from registers of the regions or of the ungated branch
on the edge before, and the latch closes on the region's distribution cell,
ahead of every register clock of that region, so the enable is timed to the
latch as any register input of clk_smp, and the latch output settles at the
NAND before the clock's rising edge there, which sign-off times as the NAND's
clock gating check in both modes at every corner. While rst_smp_n is asserted
every port enable is low, since each is decoded from registers that the reset
clears, and the gates stay closed. A read select that a macro powered up
with, or that a reset in a read cycle left, is released at port 0's first
write in the same way. In shift mode scan_en holds every chip
select off, which closes every gate, so the SRAMs take no clk_scan edge. In
capture (test_mode high, scan_en low) the gates follow the enables as in
func mode.

The insertion delay limit follows from the output budget. 12.207 - 7.93 - 0.37
= 3.90 ns covers the port register's clock arrival, its clock-to-output and the
output buffer and wire (1.0 ns at ss, derated), and 0.1 ns of margin. The port
registers of the sample and decoder ports are therefore clocked between 0.5 ns
before the mean arrival and 2.8 ns, at their pins. Every other register and SRAM
clock pin is clocked within 3.0 ns, with 0.6 ns of skew, at ss and ff. The
limits apply to the rising edge, which clocks the registers. The tree is
budgeted stage by stage at ss for the farthest region as follows.

=========================================================  ========
Stage                                                      Budget
=========================================================  ========
test clock mux at the pin                                  0.41 ns
regional gate NAND                                         0.20 ns
gate inverter and trunk to the tracker column, 2.4 mm      0.61 ns
spine, distribution, tap and leaf                          1.40 ns
total, with 0.03 ns at the port                            2.65 ns
=========================================================  ========

The budget leaves 0.35 ns against the limit for the difference between the
budget and the extracted layout (trunk plan, section 2). Nearer regions get
padding at their taps to come within the skew limit. Register clock pins are
held under 0.22 ns of slew at ss, which keeps them within the clock-pin limit
at tt. clk_host and clk_ring have small trees near their edges, with skew
within 0.5 ns. Every input's minimum delay is 0 ns at the pin, so input paths
need hold delay about equal to the insertion delay.

Power
=====

Rails run on met1, straps on met4 (vertical) and met5 (horizontal). Over the
SRAMs only met5 straps cross, tied to the macros' met4 supply pins (vccd1 and
vssd1). The block's supply pins are its met5 straps. Static IR drop is held
within 3 % on each rail, with 6 mW for each SRAM.

Test
====

Every flip-flop is a scan register and every chain stays in one clock domain:
14 chains on clk_smp, one on clk_host and one on clk_ring, each of at most 600
registers, stitched by placement. Chains begin and end at the south edge. Scan
outputs are gated by test_mode, so they are constant in func mode. SRAM chip
selects are forced off while scan_en is high. The four enable latches of the regional
gates are not scanned: in shift, scan_en holds each latch input high, so
its gate passes clk_scan. The 20 latches of the SRAM port gates are not
scanned either: in shift, scan_en holds each latch input low.

Crossings
=========

The crossings and their schemes are listed below.

=============  ==========  ===================================================================
From           To          Scheme
=============  ==========  ===================================================================
clk_smp        clk_ring    result data and status held stable, qualified by the acknowledge
                           toggle through a two-stage synchronizer
clk_smp        clk_host    report FIFO, Gray pointers through two-stage synchronizers, words
                           qualified by the synchronized pointer
clk_ring       clk_smp     request toggle through a two-stage synchronizer, address and data
                           held stable (qualified)
rst_smp_n      clk_smp     reset synchronizer
rst_smp_n      clk_ring    reset synchronizer and its registered copy, which clears the
                           handshake toggles at a clock edge
rst_smp_n      clk_host    two-stage synchronizer, flushes the FIFO read side
rst_host_n     clk_host    reset synchronizer
rst_host_n     clk_smp     reset synchronizer, clears the FIFO write pointer, and its registered
                           copy, which gates the FIFO writes
rst_ring_n     clk_ring    reset synchronizer
=============  ==========  ===================================================================

rst_smp_n reaches the FIFO read side through a plain synchronizer, so that the
flush is synchronous to clk_host. The write pointer is not cleared by rst_smp_n;
the read side flushes by taking the synchronized write pointer as its read
pointer. No pointer changes asynchronously under the read side, so a report
already loaded in the output stage is completed, and no load can capture a
half-cleared entry. The flush can move the read pointer by more than one Gray
step, which the write side may see wrongly for a cycle. Apart from a pair
written in the first two cycles of rst_smp_n, which the flush removes with the
rest, nothing is written to the FIFO until the track clear after rst_smp_n has
finished, 256 cycles later, so that reading is never used.

A reset changes the registers that it clears between clock edges. A register
that another reset clears, or none, must not take a net that such a change
reaches, since a multi-bit load would then split at the next edge. The sources
that cross a reset domain therefore change only at clock edges. Each of them
either has no reset or clears from a registered copy of its reset, taken in
its own clock. These sources are listed below.

==============================  ==========================================================
Source                          Loads
==============================  ==========================================================
u_ring.issue_q, take7_q,        request toggle and held request, which rst_ring_n does not
last_byte                       clear (one register decides the issue, a cycle after byte 7)
u_ring.smp_alive                registered copy of rst_smp_n in clk_ring. Clears the toggles,
                                the acknowledge synchronizer and issued at a clock edge
u_ring.reg_req, result_data     table port registers in u_control, ring_out_data (the result
                                has no reset)
u_report.host_ready             registered copy of the FIFO write side's reset. Gates the
                                writes, report_written, report_dropped and report_store
u_report.fifo_full              registered full flag for the tracker's report state
u_tracker.fifo_write            FIFO write pointer, which rst_smp_n does not clear
u_control: plant, tbl_*,        clock gate latches, calibration and steering table ports
idle, window_q, sample_hold,
gate enables
u_beam: sequencer,              steering table read port, calibration read enable
cal_rd_en
==============================  ==========================================================

The reply buffer and the track banks, and their port gates, may take such a
change during rst_smp_n, because the buffer is written again before it is read
and the track table is cleared after the reset. The project's reset capture
check holds the netlist to this rule.

Sign-off
========

The level is ``aosta_tle``, configured for sign-off with the locked limits. The
modes are func and shift. The workload run prints ``FIGURE samples_per_cycle``
and ``FIGURE report_latency_cycles``.
