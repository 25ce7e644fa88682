.. ------------------------------------------------------------------
.. m6_band.rst    M6 use in the bus band by kind of net
.. ------------------------------------------------------------------

=====================================
Run m6-band: what fills M6 in the bus
=====================================

1. Purpose
==========

Run place-regions found the mean M6 demand of other nets in the bus band up
from 22% to 33% when the lane regions came in, with no cause given. This run
reads the routed wires of the layout built at commit a97171e (the same layout
that run signoff-4 signs off) and sorts the M6 wire inside the band by the
kind of net that owns it. Nothing in the design was changed.

2. Method
=========

The M6 segments of every net are read from the routed DEF, and the length
that lies between y = 66.768 and 105.168 um (the bus pins' band) is summed.
A net is a bus net when it reaches a bus port or a bus flip-flop. A repeater
segment is a net that is joined to a bus net through a chain of buffers and
inverters that repair put on the bus wires. Every other net is counted as
other. Place-regions had sorted nets by name, and repair names a repeater's
output net afresh (``netNNNN``), so there each repeater segment of the bus
counted as another net.

3. Results
==========

The M6 wire in the band, by kind of net, is given below.

=================================  =======  ============  =====
Kind                               Nets     M6 in band    Share
=================================  =======  ============  =====
Bus nets, at a port or flip-flop   3,429    6.6 mm        9%
Repeater segments of the bus       6,994    44.4 mm       59%
Other nets                         2,178    24.0 mm       32%
All                                12,601   74.9 mm       100%
=================================  =======  ============  =====

Most of the bus's M6 is in its repeater segments. The bus spans the whole core
since the bus flip-flops were fixed at the west and east edges, and repair
splits each of its 544 wires into about 13 segments (6,994 in all) to hold
the slew limit. Sorted
by name, these segments raise the other nets' share, which accounts for the
rise that place-regions reported. The nets that remain are mostly repeater
chains of the record broadcast from the west strip to the lane regions, which
run east and west across the band on M6, the only horizontal layer over the
SRAMs there.

4. Conclusion
=============

The rise was a count of the bus's own repeater segments as other nets, not a
fault, so nothing was changed. The band routes with no violation in every
run since place-regions. The global-route demand figures of place-regions
were not measured again.
