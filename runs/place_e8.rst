.. ------------------------------------------------------------------
.. place_e8.rst    first placement and congestion of the bus band
.. ------------------------------------------------------------------

=====================================
Run place-e8: first placement
=====================================

1. Purpose
==========

The first placement of the full netlist at E = 8 tested the floorplan of the
specification (SRAM rows, interleave band, commit region, pin sides) and read
the global-route congestion of the bus band and the commit path. It ran on the
flow at 3ebdbf5, while lane RTL changes that landed in 8e3f2fb and e9cc784 were
still being made, so its figures are for that netlist only.

2. Results
==========

The figures below are from the placement log and a global route in a scratch
session.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Synthesized cells                      44,094
Placed instances, taps apart           57,277
Core                                   244.782 x 163.080 um
Utilization, floorplan / placed        50.6% / 52.5%
WNS / TNS at placement                 +41.2 ps / 0
WNS / TNS after global route           -5.9 ps / -5.9 ps
Global-route overflow                  0
=====================================  ======================

3. Congestion
=============

In the bus band the mean M6 use was 49%, against 26% elsewhere, and 4.7% of
the band's M6 cells were over capacity by the guide count. The hot spots lie
over the SRAM ends at the interleave band, where the broadcast words and
addresses cross on M6, and where lane logic placed on the far side of its own
SRAM sends read data across the macro. The commit region showed 26% on M6 and
about 10% on M5 and M7, with no hot spot. The decision path (``uncorrectable``
to ``marker_valid``) arrived at 589 ps after global route, which matches the
plan's estimate of about 600 ps.

4. What followed
================

Lane logic is to be kept on the pin side of its SRAM, and the bus flops placed
at their edges by script (run place-e16). The global-route miss of 5.9 ps was
left for the clock-tree stage, which repairs with propagated clocks.
