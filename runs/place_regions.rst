.. ------------------------------------------------------------------
.. place_regions.rst    lane regions and fixed bus flops
.. ------------------------------------------------------------------

==============================================
Run place-regions: lane regions and bus flops
==============================================

1. Purpose
==========

Run place-e16 met setup at placement by only 1.0 ps, with the cell-bus
outputs worst, and its picture showed lane logic on both sides of each SRAM.
This run placed the same netlist with the changes below, from 160b953 to
ecb713e, in a clean build folder with four threads.

- Each lane's logic, with the drivers of its pipe's ports, is kept in a 25 um
  region on the pin side of its own SRAM.
- The 544 stage-1 bus flops are fixed beside their pins at the west edge and
  the 544 stage-2 flops at the east edge, each with its output inverter, after
  the scan swap.
- The clock ports and ``scan_en`` get a port buffer by hand, since the port
  buffering step skips them.
- Port and repair buffers that stand inside a region join it before
  legalization. Without this the legalizer moved them out of the lanes by up
  to 25 um and setup fell to -137.7 ps.

2. Results
==========

The figures before and after are listed below. Congestion is read from the
route guides of a global route in a scratch session, which over-counts, so it
only compares the two runs.

=========================================  ===============  ===============
Figure                                     place-e16        place-regions
=========================================  ===============  ===============
WNS / TNS at SS                            +1.0 / 0 ps      +21.9 / 0 ps
Worst ``bus_out`` slack                    +1.0 ps          +209.6 ps
Worst bus stage-1 input slack              +18.0 ps         +354.2 ps
Utilization, floorplan / placed            50.3 / 52.2%     50.3 / 52.3%
Components in the placed DEF               70,171           72,002
Legalization move, mean / largest          0.2 / 14.4 um    0.3 / 20.7 um
Global-route overflow                      0                0
M6 use, whole die                          25.4%            31.3%
Bus-band M6 demand, bus nets (mean)        27%              42%
Bus-band M6 demand, other nets (mean)      22%              33%
=========================================  ===============  ===============

3. Diagnosis and open points
============================

Timing improved as expected. The bus band did not get cooler: its M6 demand
rose for the bus, which now spans the whole die as planned, and also for other
nets, which this run did not explain. The extra 1,800 components are mostly
repeaters on the bus wires. The band carries no overflow, so routing goes on
from this placement, and the band is to be read again from the detailed
router's congestion.
