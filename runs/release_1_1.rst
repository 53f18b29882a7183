.. ============================================================================
.. release_1_1.rst    Release 1.1: runs r23 and r24, views
.. ============================================================================

===========
Release 1.1
===========

Runs
====

Release 1.1 is the layout that a clean checkout of commit 4a6b0a1 builds. In a
clean clone of that commit, with an empty home folder,
``make signoff SIGNOFF_ARGS=--record RUN=r23`` rebuilt the design from
synthesis (final DEF sha256 6672f6d4..., the same as that of the working
tree's run r22) and recorded its figures in runs/signoff.csv. The release
bars then ran on the same layout with
``signoff run signoff/aosta_tle.toml --release`` (run r24). The verdict lines
are given below.

.. code-block:: text

   r23  SIGNOFF PASS aosta_tle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   r23  own checks: 8 passed, 1 failed (own-clock-tree)
   r24  PASS  record       18 of 18 items passed, 0 s
   r24  SIGNOFF PASS aosta_tle: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not run the project's own checks, so the clock-tree miss
of r23 (clk_smp insertion 3.071 ns and port registers up to 2.864 ns at ss,
runs/clock_redesign.rst) stays open in release 1.1.

Views
=====

``make views-from`` built the hand-off views from the final database of r23
in the same clone (GDS sha256 c9fa3019...), and ``make views-check`` passed on
all of them (5 passed, 0 failed). ``make views`` was first started there with
four threads, which the layout stages count among their inputs, so it began to
rebuild them; it was stopped at the clock tree stage, whose outputs and the
scan chain report came out identical to r23's, and the final folder was left
untouched. ``make views-compare`` (commit 32228cf, after the release commit)
put every func timing model within 10 ps of flat timing, as the table below
gives (model less flat, ps).

======================  ===============  ===============
Ports                   ss               ff
======================  ===============  ===============
inputs, setup           -0.4 to +4.1     -0.5 to +0.0
inputs, hold            -0.6 to +2.6     -0.1 to +1.0
outputs, setup          -9.2 to -0.1     -2.0 to +0.0
outputs, hold           +1.8 to +4.1     -0.2 to +0.3
======================  ===============  ===============

The integration notes were refreshed from these runs and views.
