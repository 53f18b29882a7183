.. ============================================================================
.. release_1_2.rst    Release 1.2: runs r28 to r30, views
.. ============================================================================

===========
Release 1.2
===========

Runs
====

Release 1.2 is the layout that a clean checkout of commit 510ada9 builds. In a
clean clone of that commit, with an empty home folder,
``make signoff SIGNOFF_ARGS=--record RUN=r29`` rebuilt the design from
synthesis and recorded its figures in runs/signoff.csv, which they left
unchanged. The release bars then ran on the same layout with
``signoff run signoff/aosta_tle.toml --release`` (run r30). The verdict lines
are given below.

.. code-block:: text

   r29  SIGNOFF PASS aosta_tle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   r29  own checks: 9 passed, 0 failed
   r30  PASS  record       18 of 18 items passed, 0 s
   r30  SIGNOFF PASS aosta_tle: 30 passed; not applicable: frozen, rebuilt, levels, faults

A rehearsal of the same steps from commit 953fed1 (run r28) gave the same
verdict and own checks before the one-lane bench runs were committed.

The final DEF of r28 and r29 is identical to that of r27 (sha256
7988bdb9...), since no file that the layout stages read changed after commit
7987b79. The GDS files differ in 544 records, which are the creation dates in
the library header and in each cell's header. With those records left out,
the GDS of r27 and r29 are byte for byte the same (9,467,504 records).

Figures
=======

The main figures of r29 are given below. They equal those of r27.

===========================================  ==============
Figure                                       r29
===========================================  ==============
setup slack, func, ss (registers, ports)     +0.052 ns
clock gating setup at the gate NANDs, ss     +1.80 ns
hold slack, func and shift, ff               +0.095 ns
clk_smp insertion and skew at ss             2.925, 0.413 ns
clk_smp insertion and skew at ff             1.118, 0.166 ns
port registers at ss                         2.623 to 2.654 ns
shift port skew at ss                        0.982 ns
clock-pin slew at tt                         128.9 ps
static IR drop                               0.078 %
power, workload at tt                        93.1 mW
===========================================  ==============

Sign-off reports its worst setup slack as 0, at the sample gate's latch,
where smp_window borrows 3.496 ns of its 5.603 ns limit at ss.

Views
=====

``make views-from`` built the hand-off views from the final database of r29
in the same clone, and ``make views-check`` passed on all of them (5 passed, 0
failed). The views equal those built from r27.

``make views-compare`` passed: every func timing model is within 10 ps of flat
timing at ss and ff. smp_window now agrees (+0.462 ns in the model against
+0.461 ns flat at ss), because flat timing gives an input that borrows at a
latch its margin there, the borrow left or the slack of the paths that the
latch passes on, and takes the least of that and the input's other ends. On
r27's views without that rule, the comparison had failed with +462.4 ps at ss
and +2,961.3 ps at ff on smp_window. ``make views-check-faults`` passed 10 of
10. The new fault moves the ss model's smp_window setup by 50 ps, and the
comparison fails on it with the line below.

.. code-block:: text

   FAIL  compare  ss_100C_1v60 inputs, setup: smp_window differs by -48.2 ps, over the 10 ps tolerance

The differences, model less flat in ps, are given below.

======================  ===============  ===============
Ports                   ss               ff
======================  ===============  ===============
inputs, setup           -0.3 to +3.5     -0.4 to +0.3
inputs, hold            -0.5 to +1.4     -0.4 to +0.4
outputs, setup          -5.5 to -0.4     -1.4 to -0.5
outputs, hold           +0.2 to +2.7     +0.0 to +0.4
======================  ===============  ===============

The checks on smp_window were read from flat timing of the r29 views at ss
(report_checks from the port, excerpts below). The register u_control.window_q
binds at +0.46 ns, before the gating check at the sample gate's NAND (+1.817
ns) and the borrow limit (2.107 ns left).

.. code-block:: text

   u_clocks.u_gate_sample.u_latch/D (sky130_fd_sc_hd__dlxtn_1)    9.85    9.85    0.00 (MET)
   u_control.window_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   13.47   13.01    0.46 (MET)
   u_intake.window_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   13.51   11.90    1.60 (MET)
   max time borrow                         5.603
   actual time borrow                      3.496
             (rising clock gating-check end-point clocked by clk_smp)
               1.817   slack (MET)

One MAC lane
============

The bench was built with the top's LANES at 1 (``make sim-lanes1``, now a step
of ``make ci``) and ran all 12 runs against the model's cases. All 12 passed.
The workload run's worst report latency was 1,124 cycles against the one-lane
bound of 1,500 (869 cycles at two lanes). No mismatch was found, so the RTL
was not changed. The step was seen to fail on a bound of 1,000 cycles and on a
case file with one expected report word changed.
