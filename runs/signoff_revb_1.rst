.. ------------------------------------------------------------------
.. signoff_revb_1.rst    whole sign-off run of revision B
.. ------------------------------------------------------------------

==========================================
Revision B sign-off (run signoff-revb-1)
==========================================

1. Purpose
==========

Run signoff-revb-1 is the first whole sign-off run of level ``tbe-revb``
(``signoff run signoff/tbe_revb.toml -j 4``), on the layout of run revb-1
with the bench patch of 5fe99d0 (the same patch as the run used; it was
committed after the run). It took 85 minutes, with the timing audit of the
clock check the longest part.

2. Result
=========

29 checks passed and four had nothing to judge. The record check ended in
an error, because ``runs/signoff.csv`` had no row for ``tbe-revb`` yet:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 782 s
   PASS  bench        16 of 16 items passed, 1278 s
   PASS  coverage     3 of 3 items passed, 1409 s
   PASS  gatesim      24 of 24 items passed, 4966 s
   PASS  drc          3 of 3 items passed, 4994 s
   PASS  mutants      2 of 2 items passed, 5078 s
           note: survivor 14 (all): ...tbe_ring_access.sv:68: u_ring.u_access.pipe_ack stuck at 0
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tbe-revb: run once with --record, and commit it
   SIGNOFF FAIL tbe-revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The rows were then written by a run of the checks that give the recorded
figures with ``--record`` (run signoff-revb-1r, section 4).

3. Figures
==========

The figures of the run's report are listed below against release 1.3
(run signoff-eco-3).

=======================================  ==============  ==============
Figure                                   Release 1.3     Revision B
=======================================  ==============  ==============
Setup slack at SS, functional mode       +40.6 ps        +40.3 ps
Hold slack at FF                         +9.2 ps         +9.3 ps
Power at TT, workload                    89.79 mW        89.79 mW
Static IR drop, worst rail               1.78% (VSS)     1.78% (VSS)
Standard-cell area                       11,000.2 um2    11,000.2 um2
Placed cells                             74,561          74,561
Cells added, removed, resized, moved     --              0, 0, 0, 0
Nets rerouted                            --              84
Clock skew, port skew                    --              57.7, 33.6 ps
Line and branch coverage of the RTL      --              100%, 100%
Mutants caught, all and control          --              96.7%, 100%
Throughput, commit latency               3.000, 4        3.000, 4
DRC violations (judged rules)            0               0
=======================================  ==============  ==============

The power by class is 4.08 mW in the clock tree, 9.53 mW in registers,
11.86 mW in combinational cells and 64.33 mW in the SRAMs, equal to
release 1.3 to 0.01 mW. The static drop is 12.0 mV (1.72%) on VDD and
12.5 mV (1.78%) on VSS.

4. Record
=========

``signoff run signoff/tbe_revb.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
wrote the 19 rows of ``tbe-revb`` into ``runs/signoff.csv`` from the same
layout (run signoff-revb-1r). The rows of the other levels are unchanged.

5. Open
=======

Mutant 14 of the ring handshake survives, as in every level before. The
run's draw of 30 mutants held none of revision B's new logic. Draws with
seeds 2 to 5, run with ``--only coverage,mutants`` outside this run, held
two mutants of the new logic (the repeat gate of a lane's armed clear
inverted, and write-data bit 6 stuck at 1 in the repeat register), and both
were caught. Their survivors, ten in all, are in revision A's logic. The
run was made before the release run, so the whole chain from a clean
checkout (release 1.4) is still to be run.
