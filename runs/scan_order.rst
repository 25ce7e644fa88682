.. ------------------------------------------------------------------
.. scan_order.rst    scan chain order by clock gate
.. ------------------------------------------------------------------

=============================================
Run scan-order: chains ordered by clock gate
=============================================

1. Purpose
==========

The layout of 62ebcfc carried 5,948 hold buffers, 3,325 of them on scan-shift
hops, for a register-to-register shift path that has no logic. This run found
the cause in the routed database and changed the chain order at the stitch
stage (b0988ea). The layout was then built again with the flow changes up to
a97171e, which touch neither the stitch nor the hold repair.

2. Diagnosis
============

Every scan hop was sorted by the clocks of its two flip-flops: the same leaf
net of the clock tree, the same clock gate on different leaves, or different
gates. The hold buffers on each kind in the 62ebcfc layout are listed below.

==========================  ======  ===============  =============
Hop between flip-flops      Hops    Hops buffered    Hold buffers
==========================  ======  ===============  =============
on the same leaf            5,144   0                0
under the same gate         1,047   48               67
under different gates       8,728   2,957            3,187
other (repair buffer)       1,328   43               71
==========================  ======  ===============  =============

No hop between flip-flops on one leaf needed a buffer, while a third of the
hops between clock gates did. A shift hop is the clock-to-output of one
flip-flop and a short wire, about 20 ps at FF, and the hold target is the
8 ps hold uncertainty with the 10 ps hold margin of the route repair. Skew
between two gated branches of a few picoseconds in the wrong direction is
enough to miss it. The chains were ordered by location alone, so they crossed
from one gate's registers to another's at almost every other hop.

3. Change
=========

Within each half band of a pipe chain, the registers of one clock gate are
now visited in one run, ordered along the band, and the runs follow each
other by their mean position. Ungated registers, which share the tree's
leaves by location, each stand at their own place between the runs. The chain
bands, their lengths (1,067 or 1,068 flip-flops on ``clk_pipe``, 233 on
``clk_ring``), the end on a register with a reset and the ring chain are
unchanged. The boundary hops between two gates' runs are left to hold repair,
which buffers about four in five of them.

4. Results
==========

The figures before and after are listed below. Timing and power come from
the sign-off runs on each layout, signoff-3 on 62ebcfc and signoff-4 on
a97171e.

===============================  ==========  ==========
Figure                           62ebcfc     a97171e
===============================  ==========  ==========
Hold buffers, all                5,948       4,520
Hold buffers on scan hops        3,325       1,343
Scan hops with a hold buffer     3,048       1,061
Hops under different gates       8,728       1,204
Placed cells (no fill or tap)    71,770      70,016
Cell area (flow report)          22,533 um2  22,281 um2
Clock latency at SS, pipe clock  442 ps      393 ps
Power at TT                      90.6 mW     88.8 mW
Setup at SS (sign-off)           +44.8 ps    +60.1 ps
Hold at FF (sign-off)            +8.3 ps     +12.4 ps
===============================  ==========  ==========

The hold buffers on scan hops fell by 60%. Hold buffers on other paths rose
from 2,623 to 3,177, mostly chains into SRAM inputs and register D pins, as
the new placement gave a different clock tree. Scan shift through all 16
chains passes on the new final netlist (own checks). The remaining scan hold
buffers sit on the 1,204 hops between gates, 902 of them on hops from one
gated run to another.
