.. ------------------------------------------------------------------
.. signoff_eco_1.rst    whole sign-off run of the kit-update ECO
.. ------------------------------------------------------------------

=========================================
Run signoff-eco-1: whole run of the ECO
=========================================

1. Purpose
==========

This was the whole sign-off run of ``signoff/tbe_eco.toml`` on the layout of
run eco-1, taken on the baseline of run signoff-4, with four
threads, ``patience = 6`` and ``--record``. Every corner was extracted with
the raised rules of the kit update.

2. Results
==========

The run ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 3103 s
   PASS  sdc          21 of 21 items passed, 5166 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbe-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the scratch checkout that the run
used, because the locked limits that it compares against were not reachable
from that checkout. The main figures are
listed below, with those of the baseline (run signoff-4) beside them.

=================================  ==================  ==================
Figure                             Baseline            After the ECO
=================================  ==================  ==================
Extraction rules                   installed           M1 to M7 C +10%
Wire capacitance, all nets         131.4 pF            144.6 pF
Setup at SS, functional mode       +60.1 ps            +37.5 ps
Hold at FF                         +12.4 ps            +12.5 ps
Clock-pin slew at TT               38.3 ps             39.7 ps
Port-register skew                 30.2 ps             33.2 ps
Static IR drop, worst rail         11.8 mV (1.69%)     12.1 mV (1.73%)
Power at TT                        88.8 mW             89.6 mW
Placed cells, utilization          70,006, 53.3%       70,388, 53.5%
Wire length                        775 mm              773 mm
Router and deck violations         0, 0                0, 0
Gate-level runs                    24 of 24            24 of 24
=================================  ==================  ==================

The frozen check found the ports, pins, pin order, outline and the grid
layers unchanged, with 702 cells added, 320 removed, 6,418 resized and 777
moved, and 11,792 nets rerouted. The rtl check proved the synthesized netlist
with 7,700 of its 51,415 compare points resting on 20,000 random cycles, as
in the baseline.

3. Time
=======

The run took 86 minutes. The functional-mode port audit was the last to end,
as in the baseline.
