.. ------------------------------------------------------------------
.. signoff_eco_2.rst    whole sign-off run after the second ECO round
.. ------------------------------------------------------------------

===================================================
Run signoff-eco-2: whole run after the second round
===================================================

1. Purpose
==========

This was the whole sign-off run of ``signoff/tbe_eco.toml`` on the layout of
run eco-2, at 237b26a, with four threads, ``patience = 6`` and ``--record``.
Every corner was extracted with the raised rules of the kit update, and the
frozen start was the baseline's final DEF.

2. Results
==========

The run ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 186 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  sdc          21 of 21 items passed, 3881 s
   PASS  drc          3 of 3 items passed, 4111 s
   PASS  gatesim      24 of 24 items passed, 5397 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below, with those of run signoff-eco-1 (release
1.0) beside them.

=================================  ==================  ==================
Figure                             Release 1.0         After round two
=================================  ==================  ==================
Setup at SS, functional mode       +37.5 ps            +47.6 ps
Hold at FF                         +12.5 ps            +12.5 ps
Clock-pin slew at TT               39.7 ps             39.7 ps
Port-register skew                 33.2 ps             35.0 ps
Static IR drop, worst rail         12.1 mV (1.73%)     12.1 mV (1.73%)
Power at TT                        89.6 mW             90.6 mW
Placed cells, utilization          70,388, 53.5%       89,758, 57.6%
Wire length                        773 mm              815 mm
Wire capacitance, all nets         144.6 pF            155.8 pF
Router and deck violations         0, 0                0, 0
Gate-level runs                    24 of 24            24 of 24
=================================  ==================  ==================

The worst setup path runs from ``u_lane2.u_tracker.tail_slot[2]`` to
``u_lane2.u_tracker.epoch_slot_free``, and the worst hold path at FF is a
scan hop in lane 1's read word. The power includes 64.3 mW for the eight
SRAMs, each its Liberty power at the workload's activity (3.04 mW) plus the
5 mW that the limits add. The frozen check found the ports, pins, pin order,
outline and the grid layers unchanged against the baseline, with 28,878 cells
added, 9,126 removed, 6,463 resized and 779 moved, and 57,556 nets rerouted.
The rtl check rests 7,700 of its 51,415 compare points on 20,000 random
cycles, as before. The mutant check passed with 96.7% of its mutants killed
and survivor 14 noted.

3. Time
=======

The run took 90 minutes. The gate-level runs ended last.
