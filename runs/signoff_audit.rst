.. ------------------------------------------------------------------
.. signoff_audit.rst    constraint and clock checks run alone
.. ------------------------------------------------------------------

==============================================
Run signoff-audit: constraint and clock checks
==============================================

1. Purpose
==========

Run signoff-1 was stopped in the port audit, which a whole run makes for every
port alone. This run took the four checks that wait on it (``sdc``,
``constrained``, ``exceptions`` and ``clocks``) alone, with ``--only``, on the
routed layout of signoff-1 and the constraints at 04218ea, which are the
constraints of every later run.

2. Results
==========

All four checks passed after 66 minutes, as below.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3996 s
   PASS  clocks       16 of 16 items passed, 3996 s
   PASS  constrained  19 of 19 items passed, 3996 s
           note: timed by set_max_delay alone, with no port budget: rst_pipe_n, rst_ring_n
   PASS  sdc          21 of 21 items passed, 3998 s
   figures: timed_endpoints=70874 exceptions=10 excepted_endpoints=280 max_delays_ns=0.941

The audit spends most of its time on the input ports, one path search of 2 to
3.5 s each with parasitics, so a whole run on this block takes about 70
minutes, which is the length of these four checks.

3. Notes
========

The clock check ran on the layout before the grid rework of run ir-grid. The
clock trees of the later layout come from the same scripts, and the whole run
signoff-3 judges them again.
