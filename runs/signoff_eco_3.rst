.. ------------------------------------------------------------------
.. signoff_eco_3.rst    whole sign-off runs of the recovery round
.. ------------------------------------------------------------------

=====================================================
Runs signoff-eco-3a and signoff-eco-3: recovery round
=====================================================

1. Purpose
==========

These were whole sign-off runs of ``signoff/tbe_eco.toml`` on the layout of
the recovery round (run eco-3), with four threads, ``patience = 6`` and
``--record``. Every corner was extracted with the raised rules of the kit
update, and the frozen start was the baseline's final DEF. Run
signoff-eco-3a judged the third build (617c252, DEF ``005a995d...``) and
run signoff-eco-3 the fourth and final one (d73d63b, DEF ``8feb7f2a...``).

2. Run signoff-eco-3a
=====================

Every check passed but one. Sign-off's comparison of the final netlist with
the synthesized one stopped undecided:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 4535 s
           error registers: 7691 of 16247 registers' next states are undecided:
           u_ingress.record_word[120], u_ingress.record_word[121],
           u_ingress.record_word[127], u_lane0.u_buffer.g_entry[0].stored[0], ...
   SIGNOFF FAIL tbe-eco (not signed off): 28 passed; failed: equiv

The undecided registers are the lane buffer entries and the ingress record
word, which the ECC encoder's XOR trees feed. The round's own proof of the
same netlist against the RTL had passed (exit 0), so the fault was not in
the function. The remapped cones held those XOR trees, and a rebuilt XOR
tree has no internal point in common with the synthesized one, which the
sign-off comparison needs to split the proof. The fourth build keeps the
XOR, XNOR, majority and adder cells out of the cones. On its layout the
same check, run alone, passed in 44 s.

The other figures of this run were setup +43.4 ps at SS, hold +8.6 ps at
FF and 89.71 mW at TT.

3. Run signoff-eco-3
====================

The run ended as below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 1466 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  sdc          21 of 21 items passed, 4194 s
   PASS  drc          3 of 3 items passed, 4820 s
   PASS  gatesim      24 of 24 items passed, 5218 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below, with those of run signoff-eco-2
(release 1.1) beside them.

=================================  ==================  ==================
Figure                             Release 1.1         Recovery round
=================================  ==================  ==================
Setup at SS, functional mode       +47.6 ps            +40.6 ps
Hold at FF                         +12.5 ps            +9.2 ps
Clock-pin slew at TT               39.7 ps             43.0 ps
Port-register skew                 35.0 ps             33.2 ps
Static IR drop, worst rail         12.1 mV (1.73%)     12.4 mV (1.78%)
Power at TT                        90.6 mW             89.8 mW
Standard-cell area                 12,613.8 um2        11,000.2 um2
Placed cells                       89,758              74,561
Wire length                        815 mm              766 mm
Wire capacitance, all nets         155.8 pF            143.2 pF
Router and deck violations         0, 0                0, 0
Gate-level runs                    24 of 24            24 of 24
=================================  ==================  ==================

The power includes 64.33 mW for the eight SRAMs, each its Liberty power at
the workload's activity plus the 5 mW that the limits add. By class
(``eco3/power_classes.py``) the standard cells draw 4.08 mW in the clock
tree, 9.53 mW in registers and 11.86 mW in combinational cells, and leak
26.0 uW. The spare cells needed no entry in the configuration: the checks
``structure`` and ``constrained`` passed with them. The rtl check rests
7,700 of its 51,415 compare points on 20,000 random cycles, as before.

The frozen check found the ports, pins, pin order, outline and grid layers
unchanged against the baseline, with 29,127 cells added, 24,572 removed,
12,820 resized and 5,010 moved. The mutant check passed with survivor 14
noted, as before. The run took 88 minutes, and the gate-level runs ended
last.
