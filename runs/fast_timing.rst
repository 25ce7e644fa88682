.. ------------------------------------------------------------------
.. fast_timing.rst    flow timing against sign-off on raised rules
.. ------------------------------------------------------------------

=====================================================
Run fast-timing: flow against sign-off, raised rules
=====================================================

1. Purpose
==========

After the second ECO round the flow's own timing read +34.0 ps of setup
slack at SS where sign-off read +47.6 ps, with another worst endpoint, and
the difference was left open (run eco-2). The 1.25 GHz grade is closed on
the same raised rules, so the gap was traced on the grade's layout of run
fast-2 and checked on the round-two database. Every session below times the
same routed database at SS with 5% OCV.

2. Diagnosis
============

Each candidate cause was taken alone, as listed below for the grade.

===============================================================  ===========  ================================
Session                                                          Setup at SS  Worst endpoint
===============================================================  ===========  ================================
Flow's final report: both corners, router extraction             +6.2 ps      ``u_lane3.shadow_pending[8]``
Router extraction, slow corner alone                             +6.2 ps      ``u_lane3.shadow_pending[8]``
Sign-off extractor's SPEF, slow corner alone (final timing)      +16.2 ps     ``u_lane3.shadow_pending[8]``
Sign-off (run signoff-fast-2)                                    +16.1 ps     ``u_lane3.shadow_pending[8]``
===============================================================  ===========  ================================

The corners loaded in the session change nothing, and the constraints are
read after each extraction in both. The whole gap is extraction: on the same
path the router's own extraction gives 12.0 ps more arrival and 2.0 ps more
required time. Over all 76,720 nets its total capacitance is 13.2% above the
sign-off extractor's at the median, with a tenth of the nets under 5.4% above
and a tenth over 31.9% above, from the same raised rules. The raised rules widen the difference
that run flow-timing measured on the installed rules (9.3 ps).

On the round-two database, ``flow/final_timing.tcl`` on the sign-off
extractor's SPEF of the raised rules reads +47.6 ps at SS, with
``u_lane2.u_tracker.epoch_slot_free`` as the worst endpoint, which is sign-off's
figure and endpoint (run signoff-eco-2). The 13.6 ps of that round are
therefore the router's extraction too, and the other worst endpoint is the
path that its extra capacitance ranks first.

3. Result
=========

The grade's final figures are timed by ``make fast-final-timing``, one
corner to a session on the sign-off extractor's parasitics, and agree with
sign-off within 0.1 ps at SS and FF. Repair still runs on the router's
extraction, which is the more pessimistic for setup, so the flow closes with
about 10 ps in hand that sign-off then shows. Hold at FF reads +10.0 ps in
the flow's report and +9.2 ps at sign-off.
