.. ------------------------------------------------------------------
.. place_e16.rst    placement at sixteen epochs
.. ------------------------------------------------------------------

=====================================
Run place-e16: sixteen epochs
=====================================

1. Purpose
==========

This run placed the netlist at E = 16 (f8355f7) with the scan chains ending on
registers that take a reset (ad6aa98), from a clean build folder with four
threads.

2. Results
==========

The figures below come from the stage logs.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Synthesized cells                      50,075
Components in the placed DEF           70,171 (7,664 taps and end caps)
Core                                   249.750 x 167.400 um
Die                                    254.070 x 171.720 um
Utilization at placement               52%
SLVT share of instances                12.0%
WNS / TNS at placement                 +1.0 ps / 0
Scan chains                            15 x 1,008 on clk_pipe, 1 x 233 on clk_ring
=====================================  ======================

The worst setup paths end at the cell-bus outputs, as below.

.. code-block:: text

   bus_out_data[147] (output)            443.0  442.0    1.0 (MET)
   bus_out_data[130] (output)            443.0  441.9    1.1 (MET)
   u_status.epochs_q[0]$_SDFF_PP0_/D     880.6  877.9    2.7 (MET)

3. Diagnosis
============

A path from a stage-2 bus flop to its port should take under 100 ps. Taking
442 ps means that the placer left the stage-2 flops away from the east edge,
because the stage-1 to stage-2 path has 913 ps and pulls them inward. The plan
places the bus flops by script and fixes them, which also serves the later ECO,
since no bus flop may move.

4. What followed
================

The bus flops are to be placed beside their pins and fixed before global
placement, and each lane's logic guided to the pin side of its SRAM.
