.. ------------------------------------------------------------------
.. signoff_2.rst    sign-off run after the grid rework
.. ------------------------------------------------------------------

===========================================
Run signoff-2: after the grid rework
===========================================

1. Purpose
==========

After run signoff-1, the slew repair on extracted wires (2cd2d8d) and the
paired M5 straps with seven cut rows in the M5-to-M8 stacks (1314c50) went in,
and the outline was frozen (62ebcfc). The layout was rebuilt at 62ebcfc with
four threads, and every check but the four of run signoff-audit was run on it
with ``--only`` and ``--record``.

2. Results
==========

Every check that ran passed, except ``electrical``, which failed on the
sign-off rule that a pending row must be removed once nothing fails under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 641 s
           fail pending/slew/*: nothing fails under the pending row tbe:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 644 s
   PASS  ir           2 of 2 items passed, 1829 s
   PASS  gatesim      24 of 24 items passed, 1875 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  mutants      2 of 2 items passed, 2255 s
   PASS  goals        3 of 3 items passed, 0 s

The row was removed in c6181ff. The main figures are listed below, from the
run's report.

===================================  =======================
Figure                               Value
===================================  =======================
Setup slack, func at SS              +44.8 ps
Setup slack, func at TT / FF         +172.6 / +235.3 ps
Hold slack, func at SS / TT / FF     +22.6 / +16.4 / +8.3 ps
Power, workload at TT                90.6 mW (64.3 mW SRAMs)
Clock power                          4.3 mW
Static IR drop, worst rail           12.21 mV (1.74%)
Router violations, DRC violations    0, 0
Placed cells                         71,760
Utilization                          53.9%
Wire length                          868 mm (M6 200 mm)
===================================  =======================

3. Notes
========

The SRAM's power is the 5 mW per instance that the specification assumes on
top of its Liberty figures, and its timing view is typical only, so the power,
the drop and the SRAM paths are estimates. The deck's markers in the rules
that stock blocks also break (109,486 in the sampled windows) are not counted
by the check. Routed setup in the flow's own timing fell from +42.0 ps before
the grid change to +31.5 ps, which run ir-grid records and does not explain.
