.. ------------------------------------------------------------------
.. release_2.rst    release run of both configurations, release 1.1
.. ------------------------------------------------------------------

=========================================
Run release-2: release 1.1 sign-off
=========================================

1. Purpose
==========

This was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
d5df834 with an empty build folder, four threads for the flow and four for
each sign-off run. It rebuilt the baseline and both ECO rounds from the
committed files, signed off ``signoff/tbe.toml`` and ``signoff/tbe_eco.toml``
side by side with the release bars, and then ran the own checks on both
final netlists. ``make handoff`` followed in the same checkout.

2. Results
==========

The rebuilt baseline DEF and the DEF after the second round are the same
files as those of runs signoff-4 and eco-2 (same SHA-256). A clean-checkout
build of 2384175 gave the same three released DEFs, listed below, and a
release run must rebuild them with these SHA-256 sums.

============================  ====================================================================
DEF                           SHA-256
============================  ====================================================================
``build/flow/tbe_final.def``  ``7ba0b489fa99f05b0845fe267e92b0d5d6d255df2e251ad543a01f28824bd4b8``
``build/eco/tbe_eco.def``     ``f21e81ab15ea9468341a4fce07255f108b7debd44134d54066a6a612010d5389``
``build/eco2/tbe_eco.def``    ``f137bc4ce1211f43a5ad2a9934c9c8f1f6070d50cf4fe9e345c62a43fb7eb87a``
============================  ====================================================================

The verdicts and own checks were as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s                         (tbe)
   PASS  frozen       7 of 7 items passed, 187 s                       (tbe-eco)
   PASS  sdc          21 of 21 items passed, 3764 s                    (tbe-eco)
   PASS  drc          3 of 3 items passed, 4468 s                      (tbe-eco)
   PASS  gatesim      24 of 24 items passed, 5208 s                    (tbe-eco)
   PASS  record       21 of 21 items passed, 0 s                       (both)
   SIGNOFF PASS tbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tbe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 1356 cycles, 259952 flop contents     (both netlists)
   RESET XCHECK PASS                                                 (both netlists)
   SLVT PASS: 5.34 % of instances, limit 32.0 %                      (baseline)
   SLVT PASS: 4.50 % of instances, limit 32.0 %                      (post-ECO)
   BANNED PASS: no banned instance among 198830 in build/eco2/eco_final.netlist.v
   FROZEN PASS: build/eco2/tbe_eco.def keeps the outline, ports, SRAMs, bus flops and QN inverters of build/flow/tbe_final.def
   FROZEN PASS: build/eco2/tbe_eco.def keeps the outline, ports, SRAMs, bus flops and QN inverters of build/eco/tbe_eco.def
   post-ECO netlist equivalent to the RTL, exit 0

The banned count ran with the wider list. The main figures are those of runs
signoff-4 and signoff-eco-2, listed below, and the record check found every
figure within its bound of ``runs/signoff.csv``.

============================  ===============  ===============
Figure                        Baseline         After the ECO
============================  ===============  ===============
Setup at SS, functional mode  +60.1 ps         +47.6 ps
Hold at FF                    +12.4 ps         +12.5 ps
Static IR drop, worst rail    11.8 mV (1.69%)  12.1 mV (1.73%)
Power at TT                   88.8 mW          90.6 mW
Placed cells, utilization     70,006, 53.3%    89,758, 57.6%
Gate-level runs               24 of 24         24 of 24
============================  ===============  ===============

3. Time
=======

The whole target took 97 minutes: 9 for the rebuild and 88 for the two
sign-off runs side by side and the own checks. The gate-level runs of the
bench were the last to end. ``make handoff`` then wrote every view of TBE
integration notes, section 7, from the database after the second round.
