.. ------------------------------------------------------------------
.. flow_timing.rst    flow timing against sign-off timing
.. ------------------------------------------------------------------

==========================================
Run flow-timing: flow against sign-off
==========================================

1. Purpose
==========

The flow's final report read +31.5 ps of setup slack at SS on the layout of
62ebcfc, where sign-off read +44.8 ps, and the flow's figure had fallen from
+42.0 ps when the power grid changed. The kit update is repaired on the
flow's own timing, so this run found where the two part and made the flow's
final figures agree with sign-off's. All figures are at SS for setup and FF
for hold, with 5% OCV and the specification's uncertainty.

2. Diagnosis
============

The worst path of the flow on the 62ebcfc layout was the input path from
``wr_entry[56]`` to ``u_ingress.input_entry[56]``. Its port budget counts from
the mean clock arrival at the registers, which the constraints take when they
are read. The flow read them once after the tree, on estimated wires, and
then extracted. Sign-off reads them after its parasitics. The reference pin
that each chose differed by 8 ps (0.4822 against 0.4742 ns of arrival), and
the budget moved with it. The grid change had moved the flow's worst path onto
this port path, which is why the figure fell with it.

The rest of the gap is extraction. The router's own extraction, which the flow
used, gives clock and data wires more delay than the sign-off extractor. Each
candidate cause was tried alone on the same database, as listed below.

=========================================================  ===============  ========
Session on the same routed database                        Setup at SS      Change
=========================================================  ===============  ========
Flow's report: both corners, router extraction             +31.5 ps         --
Same, cut resistance set as in sign-off                    +31.5 ps         0
Same, extraction written to SPEF and read back             +31.5 ps         0
Constraints read again after extraction                    +42.5 ps         +11.0
Same, slow corner alone                                    +41.9 ps         -0.6
Slow corner alone, sign-off's SPEF, constraints after it   +44.3 ps         +2.4
Sign-off (run signoff-3)                                   +44.8 ps         +0.5
=========================================================  ===============  ========

On the layout of a97171e the worst path is a register path in lane 1
(``cursor_slot[0]`` to ``shadow_pending[8]``), where extraction alone parts
the two by 9.3 ps: the flow's report reads +49.4 ps on the router's
extraction and +58.7 ps on the sign-off extractor's parasitics.

3. Change
=========

The route and finish stages read the constraints again after each
extraction (a97171e). The final figures are now timed by ``make
final-timing`` on parasitics from the sign-off extractor, with the platform's
cut resistance, one corner to a session with the constraints read after the
parasitics (cd3a47c). The ECO gets the same report on the raised rules
(``make eco-timing``). The router's repair still runs on its own extraction,
which is the more pessimistic of the two for setup.

4. Results
==========

The figures of the layout built at a97171e are listed below. The sign-off
figures come from run signoff-4.

================  ==================  =====================  ==========
Figure            Router extraction   ``make final-timing``  Sign-off
================  ==================  =====================  ==========
Setup at SS       +49.4 ps            +58.7 ps               +60.1 ps
Hold at FF        +12.5 ps            +12.4 ps               +12.4 ps
================  ==================  =====================  ==========

The final figures agree with sign-off within 1.4 ps at SS and 0.1 ps at FF.
The 1.4 ps that remain at SS were not traced. Sign-off reads its own copy of
the sequential libraries, in which the clock gate's timing arcs lose their
``when`` conditions, and that is the one known difference left; it was not
measured alone.
