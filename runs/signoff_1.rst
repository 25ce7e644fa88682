.. ------------------------------------------------------------------
.. signoff_1.rst    first whole sign-off run on the routed layout
.. ------------------------------------------------------------------

=========================================
Run signoff-1: first whole sign-off run
=========================================

1. Purpose
==========

The first full pass took the frozen RTL (f8355f7) from synthesis to a routed,
filled GDS with ``make signoff`` in a clean build folder, four threads, and ran
the whole sign-off command on it, however dirty, so that every class of
violation is known. The layout came from the flow at c50938e with the
back-end stages as they stood then, before the slew repair of 2cd2d8d.

2. Results
==========

The run was stopped after 65 minutes with four checks still at their per-port
audit (section 3). Every other check finished, as listed below.

=============  =======  ===================================================
Check          Verdict  Figure or failing items
=============  =======  ===================================================
lock           pass
design         pass
bench          pass     16 of 16 items, all twelve runs
coverage       pass     lines 517 of 517, branches 188 of 188
mutants        pass
gatesim        pass     24 of 24 items, synthesized and final netlists
size           pass     49,984 cells of the 100,000 ceiling
equiv, rtl     pass
structure      pass
crossings      pass
placement      pass
macros, grid   pass
routing        pass     no router violation, open or short
parasitics     pass
slack          pass     36 of 36 items, both modes, SS, TT and FF
corners        pass
power          pass
electrical     fail     slew over 227 ps on 36 pins at SS (worst 402 ps)
ir             fail     VSS 3.58% (25.1 mV) against 2.5%, VDD 2.31% passed
drc            fail     rule M6.W.2, 104 markers in the sampled windows
clocks         not run  stopped in the port audit
sdc            not run  stopped in the port audit
constrained    not run  stopped in the port audit
exceptions     not run  stopped in the port audit
=============  =======  ===================================================

The flow's own timing of the final database gave setup +44.3 ps at SS and hold
+6.3 ps at FF.

3. Diagnosis
============

**Slew.** Detours in the detailed route pushed 36 pins past the 227 ps limit
that the constraints set on every net. The back end now repairs on extracted
wires after the detailed route (2cd2d8d), which took them to none in a later
run of the flow.

**IR drop.** The worst VSS drop lies in the bus band and the SRAM interleave
band in the middle of the lane field (x 50 to 175 um, y 60 to 100 um), up to
25 mV, against under 8 mV elsewhere. The grid there is fed only along the M5
straps from outside the band.

**DRC.** ``M6.W.2`` limits the vertical width of M6 to 640 nm. The grid's
M5-to-M8 via stacks under each 1.0 um M8 strap leave M6 pads about
0.44 x 0.99 um. Limiting those connections to seven cut rows shrinks the pads
to about 0.52 um, and a trial flow with that change passed the deck.

**Port audit.** The sign-off timing audit traces each port alone in a whole
run. A path search from one input port takes 2 to 3.5 s on this layout with
its parasitics, and about 9 s per input port with every pass, so the func and
shift sessions need about two hours for the 750 input ports. The early run,
which traces the bits of a bus together, passes the same three constraint
checks in CI.

4. What followed
================

The grid is reworked for the drop and the M6 pads, the constraint checks and
the clock check are run alone with ``--only`` on the routed layout, and a
second whole run follows on the corrected layout.
