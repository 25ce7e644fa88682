.. ------------------------------------------------------------------
.. signoff_revb_2.rst    sign-off of revision B's mends
.. ------------------------------------------------------------------

===============================================
Revision B mends, sign-off (run signoff-revb-2)
===============================================

1. Purpose
==========

Run signoff-revb-2 is the whole sign-off run of level ``tbe-revb``
(``signoff run signoff/tbe_revb.toml -j 4 --record``) on the layout of run
revb-2, at 3b78038, with the bench patch of f56259c. Beside it ran
run signoff-shift-1, the checks that read the shift constraints on the
three other levels (section 4). A first attempt of the four whole runs side
by side ran out of memory, and its lock check failed on every level because
a define had been written into the locked reset check bench. The bench was
restored and revision B's reset check moved to a patched copy (68d1160).
A second attempt of revision B failed ``constrained`` and ``exceptions`` on
the early netlist, because false paths through ``scan_en`` removed the
crossing bound; the constraints now bound it by one shift period (3b78038),
and this run started again after that.

2. Result so far
================

The run had not ended when this record was written, 2 hours after its
start: the timing audits of the clock, ``constrained`` and ``exceptions``
checks (each mode at SS now times every functional path with ``scan_en``
free, and took over 73 minutes of one core), the gate-level bench, the
mutants and DRC were still running. The checks that had ended all passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  frozen       8 of 8 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  crossings    11 of 11 items passed, 1086 s
   PASS  routing      5 of 5 items passed, 1887 s
   PASS  power        4 of 4 items passed, 2055 s
   PASS  equiv        6 of 6 items passed, 2117 s
   PASS  electrical   13 of 13 items passed, 2220 s
   PASS  slack        36 of 36 items passed, 2226 s
   PASS  rtl          7 of 7 items passed, 2922 s
   PASS  ir           2 of 2 items passed, 2968 s
   PASS  coverage     3 of 3 items passed, 2990 s
   PASS  bench        16 of 16 items passed, 3045 s

with ``size``, ``structure``, ``grid``, ``macros``, ``parasitics`` and
``corners`` passed as well, 21 in all. Without the end of the run there is
no verdict, and the rows of ``runs/signoff.csv`` for ``tbe-revb`` still
hold revision B's first figures, so revision B is not signed off.

3. Figures
==========

The figures read from the run's reports are listed below against run
signoff-revb-1.

=======================================  ==============  ==============
Figure                                   signoff-revb-1  signoff-revb-2
=======================================  ==============  ==============
Setup slack at SS, functional mode       +40.3 ps        +10.0 ps
Hold slack at FF, functional mode        +9.3 ps         +9.5 ps
Hold slack at SS, functional mode        --              +19.7 ps
Shift mode, setup at SS and FF           +589.2 ps       +589.2, +776.8 ps
Shift mode, hold at SS and FF            ``scan_en``     +19.7, +9.5 ps
                                         held
Power at TT, workload                    89.79 mW        89.8 mW
Static IR drop, VDD and VSS              1.72%, 1.78%    1.72%, 1.78%
Line and branch coverage of the RTL      100%, 100%      100%, 100%
=======================================  ==============  ==============

4. Other levels (run signoff-shift-1)
=====================================

The baseline, release 1.3 and the grade ran the checks that read the shift
constraints, ``--only slack,clocks,electrical,sdc,constrained,exceptions,
crossings --record``, two jobs each. Slack, crossings and electrical had
ended when this record was written, the timing audits had not:

====================  ===========  ============  =================================================
Level                 crossings    electrical    slack
====================  ===========  ============  =================================================
``tbe``               pass         pass          pass, 36 of 36
``tbe-eco``           pass         pass          hold/shift at SS, TT and FF: -59.0, -44.9 and
                                                 -38.7 ps at ``bus_out_data[0]``/SE, open in
                                                 ``signoff/pending``
``tbe-fast``          pass         pass          hold/shift at SS, TT and FF: -37.1, -30.2 and
                                                 -27.9 ps at ``bus_out_data[10]``/SE and 3 more,
                                                 open in ``signoff/pending``
====================  ===========  ============  =================================================

5. Not done
===========

The end of both runs, their ``--record`` rows, the own checks of the
released levels after them, and a release run from a clean checkout. The
own checks of revision B ran separately on the same layout and passed
(``make revb-own-checks``, 15 minutes).
