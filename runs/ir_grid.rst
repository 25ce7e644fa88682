.. ------------------------------------------------------------------
.. ir_grid.rst    power grid rework for static IR drop
.. ------------------------------------------------------------------

=======================================
Run ir-grid: M5 strap pairs for IR drop
=======================================

1. Purpose
==========

Run signoff-1 failed static IR drop on VSS with 25.1 mV (3.58%) at
``clkbuf_0_clk_pipe_port14062`` (165.3, 71.8 um), against the specification's
17.5 mV. VDD passed with 16.1 mV at the west edge (2.4, 92.6 um). This run
found the cause, reworked the M5 straps of the core grid and confirmed the
result through a full build and the sign-off ``ir`` and ``drc`` checks, with
the bus pins and the M8 and M9 mesh unchanged.

2. Diagnosis
============

The workload draws 89.4 mW, of which the eight SRAMs take 64 mW (8.0 mW each
with the assumed 5 mW). The M8 straps over the bus band are all present (VSS
at y = 66.16 and 86.16 um, VDD at 68.16 and 88.16 um). The hot spots lie in
the lane strips beside the SRAM interleave band, where the core M5 straps stop
at the halo of the other row's SRAM. The VSS straps at x = 149.16 and
161.16 um, for example, end at y = 84.26 um under lane 2's SRAM, so the last
18 um of each has only one M8 crossing, at y = 66.16 um, below it. The rows
between y = 86.2 and 87.7 um above the south SRAMs are in the same position.

VSS is worse than VDD because of how the analysis builds its network. A strap
is joined to an M5-to-M8 via stack only through the rail landings that fall
inside the stack. The VSS rails lie on multiples of 0.54 um, and the first
landing above the VSS stacks (y = 66.96 um) is outside them, so the network
has no resistor from that strap segment to the stack. The segment is then fed
only along the 18 nm rails (about 28 ohm/um for M1 and M2 together) from other
straps. The VDD stacks at y = 68.16 um catch the rail at 68.85 um and are
joined on both sides. Moving the VSS M8 straps up by 0.11 um made both nets
alike and gave 16.3 mV. That move only suits the model, so it was not taken.

The VDD worst point is set by the west edge. The first VDD strap stood at
x = 11.16 um against 5.16 um for VSS, and the 544 bus input buffers at the
edge were fed over 9 um of rail.

3. Change
=========

The core M5 straps are laid in VSS/VDD pairs (0.504 um straps, 1.0 um apart)
on an 8 um pitch instead of alternating on 12 um. Every row end then has a
strap of each net within the same distance, and the one-sided segments beside
the SRAM halos are shorter and fewer. The offset of 4.1 um centres the 31
pairs in the 249.75 um core. The M5-to-M8 via stacks keep seven cut rows,
which shrinks their M6 pads from 0.99 to about 0.52 um and answers rule
``M6.W.2`` from signoff-1.

Nothing above M5 moved, so the bus pins stay on the same M6 tracks, y = 66.768
to 105.168 um, and the pin order file is unchanged.

4. Candidates
=============

Each candidate grid was rebuilt on the routed layout of signoff-1 and analysed
with the sign-off check's sources (the 13 M9 straps of each net), layer
resistances and instance powers. The current grid gave 25.1 and 16.1 mV in
this setup, exactly the sign-off figures. The results are listed below.

==========================================================  ========  ========
Core grid                                                   VSS mV    VDD mV
==========================================================  ========  ========
M5 alternating on 12 um (signoff-1)                         25.1      16.1
Same, VSS M8 straps 0.11 um higher                          16.3      16.1
M5 alternating on 6 um                                      10.3      8.7
M5 pairs on 12 um                                           26.3      13.5
M5 pairs on 10 um                                           20.5      10.5
M5 pairs on 8 um, offset 2.5 um                             12.9      9.5
M5 pairs on 8 um, offset 3.3 um                             14.1      10.9
M5 pairs on 8 um, offset 2.5 um, seven cut rows             13.0      9.9
M5 pairs on 8 um, offset 4.1 um, seven cut rows             10.6      11.3
==========================================================  ========  ========

Pairs on 8 um are the widest pitch that meets 14 mV. The 6 um pitch gives
more margin but blocks 18% of the M5 tracks. The drop moves by up to 2 mV with the
offset alone, because it decides which straps survive the SRAM halos in each
lane strip.

An extra M8 pair in the band was not tried, because it would block about 40
more M6 tracks and the band already uses 38.4 of its 40 um.

5. Results
==========

Both layouts were built from a clean folder with four threads. The old grid
was built from the same scripts (4d4768c) for the timing comparison. The
figures are listed below.

=================================  ============  ============  ============
Figure                             Old grid      Pairs, 2.5    ir-grid
=================================  ============  ============  ============
VDD drop, estimate                 16.1 mV       9.5 mV        11.3 mV
VSS drop, estimate                 25.1 mV       12.9 mV       10.6 mV
VDD drop, sign-off                 16.1 mV       10.1 mV       11.9 mV
VSS drop, sign-off                 25.1 mV       13.2 mV       12.2 mV
M6 tracks kept by the bus          544 of 544    544 of 544    544 of 544
Setup WNS at SS, placed            +21.9 ps      +32.3 ps      +27.7 ps
Setup WNS at SS, routed            +42.0 ps      +17.6 ps      +31.5 ps
Hold WNS at FF, routed             +11.3 ps      +10.2 ps      +10.0 ps
Global-route overflow, tracks      49            42            66
Router violations                  0             0             0
Deck DRC, rule M6.W.2              104           not run       0
=================================  ============  ============  ============

The old grid's sign-off figures are those of signoff-1. In ir-grid the worst
VSS point is at (189.0, 87.5 um), in the rows above lane 6's SRAM, and the
worst VDD point at (2.5, 91.0 um), among the bus input buffers. The deck ran on
94 of 468 windows. Its markers in the rules that stock blocks also break rose
from about 920 to 1,160 a window, mostly via enclosures of the added stacks,
and are not judged.

6. Open points
==============

Routed setup came out 10 and 24 ps below the old grid's in the two builds with
pairs, while placed setup and signal wire length improved, and global-route
overflow moved from 49 to 42 and 66 tracks with a clean detailed route. The worst path of the 2.5
um build is one lane 6 endpoint whose capture clock arrives 72 ps early, and
the next endpoint has +38 ps, so the loss is not traced to the straps. The
pairs block about 14% of the M5 tracks against 9% before, which leaves about
21 um of M5 in each 25 um lane strip for the 6.7 um that the broadcast taps
need.

The analysis still joins VSS straps to their M8 stacks on one side only.
Only the ``ir`` and ``drc`` checks were run on the new layout.
