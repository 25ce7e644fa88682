.. ------------------------------------------------------------------
.. signoff_3.rst    whole sign-off run on the final layout
.. ------------------------------------------------------------------

=========================================
Run signoff-3: whole run, final layout
=========================================

1. Purpose
==========

This was the whole sign-off run on the layout of run signoff-2 (62ebcfc), with
the slew row closed (c6181ff), four threads and ``--record``. It wrote
``runs/signoff.csv``.

2. Results
==========

Twenty-four checks passed, and the four that wait on the port audit stopped at
its time-out, as below.

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 5011 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 5011 s
   ERROR clocks       0 of 1 items passed, 5011 s
   ERROR constrained  0 of 1 items passed, 5011 s
   SIGNOFF FAIL tbe (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed with the figures of run signoff-2: setup +44.8 ps at
SS, hold +8.3 ps at FF, 12.21 mV of drop, no router or deck violation, 24 of 24
gate-level runs, 517 of 517 lines and 188 of 188 branches.

3. Diagnosis
============

The audit traces each of the 2,326 ports alone, and each input port costs a
path search of 2 to 3.5 s with parasitics. Alone, in run signoff-audit, it
took 66 minutes. Here it shared the machine with the gate-level runs, the
deck and the mutants, and passed the 60-minute limit with about 370 of the
input ports still to trace. The configuration now sets ``patience = 6``
(6bdb23f), which gives the audit 120 minutes, and the four checks stand in
``signoff/pending`` until a whole run passes them.

4. Not run
==========

No whole run has yet passed the four audit checks on this layout. They passed
on the layout of signoff-1 (run signoff-audit), whose constraints are the same.
